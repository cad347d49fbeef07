set design_in $::env(BUILD)/7_route.odb
source flow/setup.tcl
source flow/fast_corner.tcl
source flow/report.tcl
source flow/constraints.tcl

# ECO ON THE ROUTED LAYOUT
# The last setup and hold misses are repaired on the routed database, from its own
# extraction, which read the routed slack of R13 within 0.1 ps of sign-off's. Only the
# changed nets are routed again. The finish stage then fills the rows and writes the
# final layout from this stage's database.
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
read_constraints_with_tree {func shift capture}

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_eco_start.spef
read_spef $build/8_eco_start.spef
report_stage_timing start

proc worst_over_scenes {kind} {
    set worst {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set slack [worst_slack $kind -scene $scene]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set setup_start [worst_over_scenes -max]
set hold_start [worst_over_scenes -min]
puts [format "eco: start setup %.1f ps, hold %.1f ps" $setup_start $hold_start]

# The targets keep some slack in hand for the fill and for sign-off's own extraction:
# with the RTL of 294741e the routed layout met setup by 2.3 ps, and a target of 3 ps
# stopped after one round at +3.4 ps.
set setup_margin 10
set hold_margin 5
set cells_before [llength [$block getInsts]]

if {$setup_start >= $setup_margin && $hold_start >= $hold_margin} {
    puts "eco: timing met with the margins, nothing repaired"
} elseif {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/eco.tcl]} {
    # The layout tool's own routed repair, where it has one, comes from its hook.
    source $::env(LAYOUT_HOOKS)/eco.tcl
} else {
    # REPAIR, THEN ROUTE THE TOUCHED NETS AGAIN
    proc net_pins {net} {
        lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    }
    set cells_old [dict create]
    foreach inst [$block getInsts] {
        dict set cells_old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets_old [dict create]
    foreach net [$block getNets] {
        dict set nets_old [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Cells that kept their size are locked while the new and resized ones are
    # legalized, so that no other wire has to move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_old $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $cells_old $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # A net whose pins changed, or that reaches a new, resized or moved cell, loses
    # its wires and is routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_old $name]
            && [dict get $cells_old $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_old $name] || [dict get $nets_old $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}
global_connect
check_placement
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more"

# ROUTING CHECK
# The router's own check of the whole layout after the repair; a marker stops the stage.
set drc_report $build/8_eco_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}
puts "eco: router DRC markers $markers"
if {$markers > 0} {
    error "$markers router DRC markers after the ECO, see $drc_report"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/8_eco.odb
write_def $build/8_eco.def

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef $build/8_eco.spef
report_stage_timing eco
puts [format "eco: end setup %.1f ps, hold %.1f ps" [worst_over_scenes -max] [worst_over_scenes -min]]
report_design_area

# ECO FIGURES
# The flow gate reads the layout after the ECO. Its routes grow from the route stage's
# global routes, whose overflow is carried over.
set route_figures [open $build/7_route.figures]
regexp -line {^overflow (\d+)$} [read $route_figures] -> overflow
close $route_figures
if {![file exists $drc_report]} {
    close [open $drc_report w]
}
set figures_stage 8_eco
set drc_report_file $drc_report
source flow/route_figures.tcl
