# ROUTE FIGURES
# One name and value a line for the flow gate, slacks in ps. The stage script sets
# figures_stage, overflow and the router's DRC report before this.
set block [ord::get_db_block]
set figures [open $build/$figures_stage.figures w]
puts $figures "overflow $overflow"

set drc_report [open $drc_report_file]
puts $figures "router_drc [regexp -all {violation type:} [read $drc_report]]"
close $drc_report

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $figures "unrouted_nets $unrouted"

foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $figures [format "setup_%s %.1f" $scene [worst_slack -max -scene $scene]]
    puts $figures [format "hold_%s %.1f" $scene [worst_slack -min -scene $scene]]
}

set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad_macros 0
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set overlap 0
    foreach other $macros {
        if {$other eq $macro} continue
        set near [$other getBBox]
        if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax]
            && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
            set overlap 1
        }
    }
    if {![$macro isPlaced] || !$inside || $overlap} {
        incr bad_macros
    }
}
puts $figures "illegal_macros $bad_macros"

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts $figures "unconnected_supply_pins $open_supply"
close $figures
