# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAM views are typical only, so they take twice the derate of the cells.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
