# SLACK BY PATH GROUP
# Worst setup and hold slack in ps for each scene and path group, over all paths, those
# from the inputs and those to the outputs. The port budgets move only the last two, so
# a group's worst path alone would miss a lost port delay. An empty set reads "none".
proc group_slack {} {
    set rows {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach group [lsort [sta::path_group_names]] {
            if {$group eq "unconstrained"} continue
            foreach {paths selection} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
                foreach {side delay} {setup max hold min} {
                    set ends [find_timing_paths -path_delay $delay -scene $scene -path_group [list $group] \
                        -group_path_count 1 {*}$selection]
                    set slack none
                    if {[llength $ends]} {
                        set slack [format %.3f [get_property [lindex $ends 0] slack]]
                    }
                    lappend rows [list $scene $group $paths $side $slack]
                }
            }
        }
    }
    return $rows
}
