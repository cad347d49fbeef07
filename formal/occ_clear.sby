[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -sv INVx2_ASAP7_75t_SL.v AO22x2_ASAP7_75t_SL.v ICGx2_ASAP7_75t_SL.v
read_slang sync_bit.sv clock_gate.sv clock_mux.sv occ.sv occ_stale_window.sv occ_clear.sv --top occ_clear
prep -top occ_clear
formalff -clk2ff occ_clear/t:$dff occ_clear/c:$driver$dut.* occ_clear/c:$driver$stale.* %u %d

[files]
../tb/cells/INVx2_ASAP7_75t_SL.v
../tb/cells/AO22x2_ASAP7_75t_SL.v
../tb/cells/ICGx2_ASAP7_75t_SL.v
../rtl/sync_bit.sv
../rtl/clock_gate.sv
../rtl/clock_mux.sv
../rtl/occ.sv
../build/formal/mutants/occ_stale_window.sv
occ_clear.sv
