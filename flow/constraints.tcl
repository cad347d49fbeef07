# CONSTRAINTS WITH THE TREE
# The SDC is read again once the tree stands, so that clocks are propagated and the
# port budgets count from the registers' mean arrival. The budget helper ranks the
# registers over every scene of the session, and in capture mode it took a core flop,
# which scan_clk reaches only in shift mode, as the reference of the ring ports, 344 ps
# early. Each mode's SDC is therefore read while the helper sees that mode's scenes alone.
proc read_constraints_with_tree {modes} {
    set ::clock_tree_built 1
    rename ::sta::scenes ::sta::every_scene
    foreach mode $modes {
        set ::constraints_mode $mode
        proc ::sta::scenes {} {
            lmap scene [::sta::every_scene] {
                if {![string match "${::constraints_mode}_*" [$scene name]]} continue
                set scene
            }
        }
        read_sdc -mode $mode constraints/$mode.sdc
    }
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
}
