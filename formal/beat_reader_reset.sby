[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 24

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang rxde_pkg.sv beat_reader.sv beat_reader_stale.sv beat_reader_reset.sv --top beat_reader_reset
prep -top beat_reader_reset
memory_map
opt_clean
setundef -init -zero

[files]
../rtl/rxde_pkg.sv
../rtl/beat_reader.sv
../build/formal/mutants/beat_reader_stale.sv
beat_reader_reset.sv
