set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(SDF_CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# Each corner is written in a session that loads its own libraries alone. The SRAM
# views are typical only and serve both corners, so SRAM delays are estimates.
set suffix [dict get {ss SS ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# ROUTED DESIGN
read_db $build/final.odb
read_sdc $build/final_func.sdc
read_spef $build/final.spef

# DELAYS
# The functional SDC holds test_mode and scan_en at 0, which leaves the OCC mux select,
# its inverter and every scan enable pin without a delay unless the hook asks for the
# arcs that timing does not use.
#
# Cells and wires without a delay in the file:
# - TIEHIx1 and TIELOx1, which have no arcs.
# - The wires from the output buffers to the output ports, which no cell loads.
# - The arcs of FAx1 from its CON output to its SN output. A Verilog specify path can't
#   start at an output, and the arcs from A, B and CI to SN are written.
# Fill and tap cells are left out of the final netlist.
set sdf_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/sdf.tcl]} {
    source $::env(LAYOUT_HOOKS)/sdf.tcl
}
write_sdf -divider / -digits 1 {*}$sdf_options $build/final_$corner.sdf
