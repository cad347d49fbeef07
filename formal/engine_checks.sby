[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 16

[engines]
smtbmc yices

[script]
read_slang rxde_pkg.sv beat_reader.sv crc32c_beat.sv placement_packer.sv engine.sv engine_checks.sv --top engine_checks
prep -top engine_checks
memory_map
opt_clean
setundef -init -zero
chformal -assert2assume a:src=*beat_reader.sv:251* a:src=*beat_reader.sv:252* a:src=*engine.sv:1480*
chformal -remove a:src=*engine.sv:1487*

[files]
../rtl/rxde_pkg.sv
../rtl/beat_reader.sv
../rtl/crc32c_beat.sv
../rtl/placement_packer.sv
../rtl/engine.sv
engine_checks.sv
