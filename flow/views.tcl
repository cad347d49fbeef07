set corner $::env(VIEW_CORNER)
source flow/corners.tcl

# ONE CORNER
# A session with both corners loaded gives the fast view the slow clock-to-output,
# which hides hold at the next level, so each view has a session of its own.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $build/final.odb
set design [[ord::get_db_block] getName]

# FUNCTIONAL CONSTRAINTS
# The model's arcs would count the driving cell of the clock port, so the view is
# written from the functional SDC without its set_driving_cell lines. Each corner
# filters into a file of its own, since both sessions can run at once.
set source [open $build/final_func.sdc]
set sdc [open $build/views_func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_sdc $build/views_func_$corner.sdc
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
