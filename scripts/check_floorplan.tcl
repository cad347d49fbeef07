set kit $::env(FLOW_HOME)/platforms/asap7
set layout $::env(CHECK_DEF)
set failures 0

proc verdict {name ok detail} {
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# LAYOUT
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_lef $kit/lef/$macro.lef
}
if {![file readable $layout] || [catch {read_def $layout} message]} {
    puts "FAIL read           cannot read $layout"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set halo 1.08

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $macros] != 28 || [llength $cells] == 0} {
    verdict contents 0 "[llength $macros] macros and [llength $cells] cells, expected 28 macros and a netlist"
    exit 1
}

# OUTLINE AND UTILIZATION
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {$aspect >= 1.20 && $aspect <= 1.30}] \
    [format "core %.1f x %.1f um, %.3f taller than wide (1.20 to 1.30)" $core_width $core_height $aspect]
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_width / $core_height}]
verdict utilization [expr {$utilization >= 60.0 && $utilization <= 68.0}] \
    [format "%.1f%% of the core holds cells, taps and macros (60 to 68)" $utilization]

# KEEP-OUTS
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {round($halo * $dbu) - 1}]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
set unplaced [llength [lsearch -all -inline -not [lmap inst $cells { $inst isPlaced }] 1]]
verdict keep-out [expr {[llength $intruders] == 0 && $unplaced == 0}] \
    "[llength $intruders] cells inside the ${halo} um halo of a macro, $unplaced unplaced [lrange $intruders 0 2]"

# MACRO ORIENTATION
# Pins of every macro are on its west edge, so R0 faces west and MY faces east.
proc pin_edge {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}
proc kind {name} {
    lmap inst $::macros { expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]} }
}
proc index_of {inst} {
    set index 0
    regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
    return $index
}
set banks [kind fakeram_256x128]
set wrong {}
set rows {}
foreach bank $banks {
    set orient [$bank getOrient]
    set box [$bank getBBox]
    dict set rows [$box yMin] 1
    if {$orient ni {R0 MY}} {
        lappend wrong "[$bank getName] $orient"
        continue
    }
    # The pin edge must face an open channel, and a macro across it must face back.
    set edge [pin_edge $bank]
    set reach [expr {round(10.0 * $dbu)}]
    foreach other $macros {
        if {$other eq $bank} continue
        set near [$other getBBox]
        if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
        if {$orient eq "R0" && [$near xMax] > $edge - $reach && [$near xMax] <= $edge} {
            lappend wrong "[$bank getName] faces [$other getName] within 10 um"
        }
        if {$orient eq "MY" && [$near xMin] < $edge + $reach && [$near xMin] >= $edge} {
            lappend wrong "[$bank getName] faces [$other getName] within 10 um"
        }
    }
    set across ""
    set nearest [expr {2.5 * $reach}]
    foreach other $macros {
        set near [$other getBBox]
        if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
        set distance [expr {$orient eq "MY" ? [$near xMin] - $edge : $edge - [$near xMax]}]
        if {$distance >= 0 && $distance < $nearest} {
            set across $other
            set nearest $distance
        }
    }
    if {$across ne "" && [$across getOrient] eq $orient} {
        lappend wrong "[$bank getName] and [$across getName] both $orient across their channel"
    }
}
verdict banks [expr {[llength $banks] == 16 && [dict size $rows] == 3 && [llength $wrong] == 0}] \
    "[llength $banks] banks in [dict size $rows] rows, face to face: [expr {[llength $wrong] ? [lrange $wrong 0 2] : "yes"}]"

set fifo [lsort -command {apply {{a b} { expr {[index_of $a] - [index_of $b]} }}} [kind fakeregfile_64x64]]
set order_ok [expr {[llength $fifo] == 8}]
set previous ""
foreach slice $fifo {
    set box [$slice getBBox]
    if {[$slice getOrient] ne "MY" || [$box xMin] != [[[lindex $fifo 0] getBBox] xMin]} {
        set order_ok 0
    }
    if {$previous ne "" && [$box yMin] <= [[$previous getBBox] yMin]} {
        set order_ok 0
    }
    set previous $slice
}
verdict fifo-column $order_ok "[llength $fifo] FIFO slices in one MY column, rising in bus-bit order"
set state_ok 1
foreach state [kind fakeram_32x46] {
    if {[$state getOrient] ne "MY"} {
        set state_ok 0
    }
}
set tag [lindex [kind fakeram_256x64] 0]
verdict side-macros [expr {$state_ok && [$tag getOrient] in {R0 MY}}] \
    "context macros face east, tag table [$tag getOrient]"

# PIN SIDES
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
set layers_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    switch -glob $name {
        seg_* { set wanted west }
        eg_* - tag_* { set wanted east }
        default { set wanted south }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    if {[side $bterm] ne $wanted} {
        lappend misplaced "$name [side $bterm]"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                set layers_ok 0
            }
        }
    }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side [lrange $misplaced 0 3]"
proc pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_x [lmap name {rx_clk scan_clk core_clk} { pin_x $name }]
lassign $clock_x rx_x scan_x core_x
verdict clock-pins [expr {$rx_x < $scan_x && $scan_x < $core_x && abs($core_x - $middle) < 0.1 * $core_width}] \
    [format "rx_clk %.1f, scan_clk %.1f, core_clk %.1f um, middle %.1f um" $rx_x $scan_x $core_x $middle]

# ROUTING LAYERS
set settings [read [open flow/setup.tcl]]
set layer_ok [regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $settings]
# Routed signal wires are read from the DEF's NETS section, where no M8 or M9 may appear.
set high_wires 0
set text [read [open $layout]]
set nets_start [string first "\nNETS " $text]
if {$nets_start >= 0} {
    set section [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
    set high_wires [regexp -all {\m(ROUTED|NEW|FIXED|COVER) M[89]\M} $section]
}
set supply_ok 1
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set supply_ok 0
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                set supply_ok 0
            }
        }
    }
}
verdict routing-layers [expr {$layer_ok && $layers_ok && $high_wires == 0 && $supply_ok}] \
    "signals and clocks on M2 to M7 in the flow, pins on M7 or below, $high_wires wires above M7, supply pins on M9"

# SCAN CHAINS
# A chain runs from scan_in[i] through the SI pins to the buffer that drives scan_out[i].
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        switch -glob [[$driver getMaster] getName] {
            AO22* { set iterm [$driver findITerm A1] }
            ICG* { set iterm [$driver findITerm CLK] }
            default {
                foreach candidate [$driver getITerms] {
                    if {[$candidate isInputSignal]} {
                        set iterm $candidate
                        break
                    }
                }
            }
        }
    }
    return ""
}
# Buffers and inverters that repair put on a chain, clock inverters among them, are
# followed to the next SI pin, and the last flop reaches scan_out through the chain's
# own AND gate with scan_en (input A).
proc chain_step {net chain} {
    set found [list "" 0]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lset found 1 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lset found 0 $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
                || ([$inst getName] eq "scan_out_gate_$chain" && [string match AND2* $master]
                    && [[$iterm getMTerm] getName] eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set chains {}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domains {}
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
        lassign [chain_step $net $chain] next ended
        if {$next eq ""} break
        incr length
        dict set domains [clock_root [$next findITerm CLK]] 1
        if {[regexp {(^|\.)(meta|occ_)} [$next getName]]} {
            lappend chain_faults "chain $chain holds [$next getName]"
        }
        set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    if {!$ended || [dict size $domains] != 1} {
        lappend chain_faults "chain $chain: $length flops, ends at scan_out $ended, domains [dict keys $domains]"
        continue
    }
    dict lappend chains [dict keys $domains] $length
}
set balance {}
dict for {domain lengths} $chains {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    lappend balance "$domain [llength $lengths]x$shortest-$longest"
    if {$longest > 1.10 * $shortest} {
        lappend chain_faults "$domain chains from $shortest to $longest flops"
    }
}
set scan_flops [llength [lsearch -all [lmap inst $cells { string match SDFH* [[$inst getMaster] getName] }] 1]]
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops on chains"
}
verdict chains [expr {[llength $chain_faults] == 0}] \
    "[join $balance ", "] [lrange $chain_faults 0 2]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
