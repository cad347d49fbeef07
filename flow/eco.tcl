set design_in $::env(BUILD)/final.odb
source flow/setup.tcl
source flow/fast_corner.tcl
source flow/report.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

read_constraints_with_tree {func shift capture}

# PARASITICS
# Sign-off's own extraction is read where a run has left it, one file a corner, and
# the layout's extraction stands in otherwise.
set parasitics $::env(ECO_PARASITICS)
if {[file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef]} {
    foreach mode {func shift capture} {
        read_spef -corner ${mode}_slow $parasitics/SS.spef
        read_spef -corner ${mode}_fast $parasitics/FF.spef
    }
    puts "parasitics from $parasitics"
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/eco_start.spef
    read_spef $build/eco_start.spef
    puts "parasitics from the layout's own extraction"
}
report_stage_timing start

# REPAIR
remove_fillers
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Cells that kept their size are locked while the new and resized ones are legalized,
# so that no other wire has to move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell, loses its
# wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more, $rerouted nets routed again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $build/eco.odb
write_def $build/eco.def

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage_timing eco
report_design_area
