set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64}

# SLOW CORNER
set slow_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libraries [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $macro_masters {
    lappend slow_libraries $kit/lib/NLDM/$macro.lib
}
foreach library $slow_libraries {
    read_liberty $library
}

# DESIGN
if {[file extension $design_in] eq ".v"} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $kit/lef/$macro.lef
    }
    read_verilog $design_in
    link_design eupheme_rxde
} else {
    read_db $design_in
    set_routing_layers -signal M2-M7 -clock M2-M7
}

# WIRES
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS FOR REPAIR
# Repair buffers and sizes only with cells that keep the scan swap possible and route
# cleanly, and it never adds clock gates or latches.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_dont_use $repair_dont_use

# MODES
foreach mode {func shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
}
set_mode func
