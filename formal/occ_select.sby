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
read_slang sync_bit.sv clock_gate.sv clock_mux.sv occ.sv occ_select.sv --top occ_select
prep -top occ_select
formalff -clk2ff occ_select/t:$dff occ_select/c:$driver$dut.* %d

[files]
../tb/cells/INVx2_ASAP7_75t_SL.v
../tb/cells/AO22x2_ASAP7_75t_SL.v
../tb/cells/ICGx2_ASAP7_75t_SL.v
../rtl/sync_bit.sv
../rtl/clock_gate.sv
../rtl/clock_mux.sv
../rtl/occ.sv
occ_select.sv
