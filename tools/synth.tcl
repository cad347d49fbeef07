lassign $argv build engines threads
set sources [lrange $argv 3 end]
set kit $env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' Liberty comes last.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# Every inferred flop must have an SDFH twin for the scan swap after the floorplan. The
# reset synchronizers keep DFFASRHQNx1, which only their asynchronous clears can infer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
read_rtl -top eupheme_rxde -parameter NUM_ENGINES=$engines {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# CLOCK CELLS
# The OCC gates and the clock muxes are kept exactly as their wrappers place them.
set clock_cells [get_cells -hierarchical {*.u_icg *.u_mux *.u_select_inv}]
puts "clock cells kept: [llength $clock_cells]"
set_dont_touch $clock_cells

# EFFORT
# The engines' CRC folds set the clock, and their mapping moves by about 2% of the period
# with any change of the text. The two-gate reset mask of 6a7942e remapped the header CRC
# of engine 0 some 50 ps slower, and the layout then missed by 35 ps after repair on the
# global routes. High effort also builds at medium and keeps the better of the two.
synthesize -effort high -stages $build/stages
report_results
report_cell_usage > $build/synth_cells.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
write_netlist $build/1_synth.v
