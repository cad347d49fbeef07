set design_in $::env(BUILD)/6_patch.odb
source flow/setup.tcl
source flow/fast_corner.tcl
source flow/report.tcl
source flow/constraints.tcl
set block [ord::get_db_block]
set prefix eco1

# LAYERS
# The 1.0 route stage's layers. Its capacity adjustments are left at zero: they keep room
# for the detailed routing of every net, and here only the touched nets are routed again
# among wires that are already in place. With the 1.0 adjustments, ten gcell edges
# beside the engines ended one track over the adjusted capacity, each with free tracks.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.0
}
read_constraints_with_tree {func shift capture}

# INCREMENTAL GLOBAL ROUTE
# The patch step lists every net that gained or lost a pin. Each loses its wires, and one
# of its pins is connected again, which marks it for the incremental global route.
set congestion_report $build/7_route_congestion.rpt
file delete $congestion_report
global_route -start_incremental
set nets_file [open $build/6_patch_nets.txt]
set rerouted 0
foreach name [split [string trim [read $nets_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the patch list is not in the layout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
close $nets_file
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
puts "eco route: $rerouted nets routed again"

# OVERFLOW
# The incremental route may leave a few edges a track over among the wires in place. The
# detailed router settles them, and its own check below stops the step on any marker.
# More than a few tracks means that the new cells stand in a crowded place.
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    foreach {all tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr overflow $tracks
    }
    close $report
}
puts "eco route overflow $overflow"
if {$overflow > 4} {
    error "the incremental global route overflows by $overflow tracks, see $congestion_report"
}

# REPAIR ON GLOBAL ROUTES
# Slew, setup and hold are repaired on the global routes, as in the 1.0 route stage, with
# every start cell held: the repair may buffer and size the new cells alone. The new
# register's output crosses the die to the engines, and its copied cones come from
# synthesis unsized for their wires.
estimate_parasitics -global_routing
report_stage_timing global_route
# Start cells are held, but for the logic ahead of the changed registers: the new gate at
# the end of each changed cone takes 20 to 30 ps from paths that met by less in 1.0.
set cone [dict create]
set edits [open $build/edits.tcl]
set frontier {}
foreach line [split [read $edits] \n] {
    if {[lindex $line 0] eq "eco_rewire"} {
        lappend frontier [[[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] getNet]
    }
}
close $edits
for {set level 0} {$level < 16 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend next [$input getNet]
                }
            }
        }
    }
    set frontier $next
}
puts "eco route: [dict size $cone] cells ahead of the changed registers may be sized"
set held {}
foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]] && ![$inst isDoNotTouch]
        && [[$inst getMaster] getType] eq "CORE" && ![dict exists $cone [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
# The repair sizes and rebuilds logic but adds no buffers for setup: with buffering it
# added 632 buffers, most of them on 1.0 nets that the global routes read slower than
# their wires. It changes cells of failing paths alone (-few_cells): sizing every cell of
# the cone together added 521 cells and moved 639 start cells, against 331 and 417 so, and
# the ECO stage on extracted wires ended 13 ps lower. Hold is repaired where it fails,
# without the padding of ends that meet it.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffering -few_cells
repair_timing -hold -hold_margin -0.001

# The legalizer moves only the cells that the repair added or sized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held {
    $inst setDoNotTouch 0
}
check_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_stage_timing repaired
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}
puts "eco route: the repair added $added cells"

# DETAILED ROUTE
set drc_report $build/7_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7
global_connect
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
} else {
    close [open $drc_report w]
}
puts "eco route: router DRC markers $markers"
if {$markers > 0} {
    error "$markers router DRC markers after the incremental route, see $drc_report"
}

write_db $build/7_route.odb
write_def $build/7_route.def

# ROUTED TIMING
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_stage_timing routed
report_design_area

set figures_stage 7_route
set drc_report_file $build/7_route_drc.rpt
source flow/route_figures.tcl
