set design_in $::env(BUILD)/5_place.odb
source flow/setup.tcl
source flow/fast_corner.tcl
source flow/clock_tree.tcl
source flow/report.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Options that only the layout tool takes come from its hook, where there is one.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/cts.tcl]} {
    source $::env(LAYOUT_HOOKS)/cts.tcl
}

# OCC AT THE SOUTH EDGE
# Each OCC and the ring clock mux are moved into the first rows above their clock pin,
# so that the ungated root net stays a few microns long and the tree starts at the
# pin. The OCC's control flops come along with the gates that drive them, whose names
# synthesis has flattened.
proc driving_logic {insts} {
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                set driver [$other getInst]
                if {![$other isOutputSignal] || $driver in $insts || $driver in $found} continue
                set cell [get_cells [$driver getName]]
                if {[get_property $cell is_sequential] || [passes_clock $driver]} continue
                lappend found $driver
            }
        }
    }
    return $found
}

# core_clk and rx_clk met their OCC's gates straight from the pin, which sign-off
# rejects, so each takes a buffer at the pin, placed first beside it.
foreach port {core_clk rx_clk} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_port
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {core_clk rx_clk ring_clk} {
    lassign [clock_path $port] path stages
    set prefix [lindex [split [[lindex $stages 0] getName] .] 0]
    set cells [lmap inst [$block getInsts] {
        if {[lindex [split [$inst getName] .] 0] ne $prefix} continue
        set inst
    }]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm getInst] ni $cells} {
            set cells [linsert $cells 0 [$iterm getInst]]
        }
    }
    lappend cells {*}[driving_logic $cells]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set slot 0
    foreach inst $cells {
        $inst setLocation [expr {$pin_x + (($slot % 4) - 2) * 3 * $dbu / 2}] \
            [expr {[$core yMin] + ($slot / 4) * $row_height}]
        $inst setPlacementStatus PLACED
        incr slot
    }
    puts "clock root $port: $slot cells of $prefix at [expr {double($pin_x) / $dbu}] um"
}

# SCAN ENABLE
# test_mode is held by case analysis in every mode and scan_en in func and shift, and
# repair leaves such nets whole unless told, so their buffer trees are built here.
repair_design -case_ports
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    puts "$port drives [llength [$net getITerms]] pins"
}
detailed_placement

# CLOCK WIRES
# Trunks run on M5 to M7 over the macros, and the estimate takes M5 for every clock wire.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# TREES
# The nets from each pin to its OCC mux are left as they are. Below the mux the
# builder balances flops and SRAM clock pins together, which gave less skew on trial
# trees than hanging the SRAMs on the nearest leaves afterwards. The scan_clk branches
# to the three muxes are balanced against the trees behind them.
set skipped {}
foreach port {core_clk rx_clk ring_clk} {
    lassign [clock_path $port] path stages
    foreach net [lrange $path 0 end-1] {
        lappend skipped [$net getName]
    }
}
set_cts_config -skip_nets $skipped
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -apply_ndr none \
    {*}$tree_options
report_cts -out_file $build/6_cts_tree.rpt

# TRUNK RULE
# Every tree net that reaches no register is a trunk net and takes double spacing.
# The kit's width tables allow no double width on M5 to M7, where the next legal
# widths are five times the least. Trunks that wide came out 27 ps later for their
# capacitance than trunks of the least width at double spacing, so width stays.
create_ndr -name clock_trunk -spacing *2
foreach port {core_clk rx_clk ring_clk scan_clk} {
    lassign [clock_path $port] path stages
    lassign [tree_below [lindex $path end]] trunk leaves sinks
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts [format "tree %-8s %5d sinks, %3d trunk nets, %4d leaf nets" $port [llength $sinks] \
        [llength $trunk] [llength $leaves]]
}

# POST-TREE REPAIR
read_constraints_with_tree {func shift capture}
estimate_parasitics -placement
report_stage_timing tree
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing repaired
report_design_area

write_db $build/6_cts.odb
write_def $build/6_cts.def
