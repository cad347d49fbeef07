set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# A session with both corners loaded gives the fast view the slow clock-to-output,
# which hides hold at the next level, so each view has a session of its own.
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $build/final.odb
set design [[ord::get_db_block] getName]

# FUNCTIONAL CONSTRAINTS
# The model's arcs would count the driving cell of the clock port, so the view is
# written from the functional SDC without its set_driving_cell lines.
set source [open $build/final_func.sdc]
set sdc [open $build/views_func.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_sdc $build/views_func.sdc
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
