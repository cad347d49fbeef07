set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# CLOCK DOMAINS
# A flop belongs to the functional clock that reaches it through the OCC: the walk back
# from its clock pin takes the A1 input at a clock mux and the CLK input at a gate.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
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

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
}

# CHAIN PLAN
# Each domain starts with one chain, and each further chain goes to the domain whose
# chains are longest, so the longest chain is as short as it can be. A domain's flops
# are cut into chains whose lengths differ by one flop at most.
set plan [dict create]
foreach root [dict keys $domains] {
    dict set plan $root 1
}
for {set given [dict size $plan]} {$given < $chain_count} {incr given} {
    set best ""
    foreach root [lsort [dict keys $plan]] {
        set per [expr {[llength [dict get $domains $root]] / double([dict get $plan $root])}]
        if {$best eq "" || $per > $best_per} {
            set best $root
            set best_per $per
        }
    }
    dict incr plan $best
}

# ORDER
# Placed flops of a domain are cut by x into one strip for each chain. A chain climbs
# the west half of its strip and comes back down the east half, so that both of its
# ends lie near the scan pins on the south edge. Unplaced flops go by name, which keeps
# the flops of a unit together until placement.
proc strip_order {flops count} {
    set placed 1
    foreach inst $flops {
        if {![$inst isPlaced]} {
            set placed 0
        }
    }
    if {!$placed} {
        set sorted [lmap entry [lsort -index 0 [lmap inst $flops { list [$inst getName] $inst }]] { lindex $entry 1 }]
        set length [llength $sorted]
        set parts {}
        for {set part 0} {$part < $count} {incr part} {
            lappend parts [lrange $sorted [expr {$part * $length / $count}] [expr {($part + 1) * $length / $count - 1}]]
        }
        return $parts
    }
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]]
    set length [llength $by_x]
    set strips {}
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $by_x [expr {$part * $length / $count}] [expr {($part + 1) * $length / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        lappend strips [lmap entry [concat $up $down] { lindex $entry 2 }]
    }
    return $strips
}

# PORTS
# Each chain takes the free scan port pair nearest to the start of its strip.
proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        return ""
    }
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set chains {}
foreach root [lsort [dict keys $plan]] {
    foreach strip [strip_order [dict get $domains $root] [dict get $plan $root]] {
        lappend chains [list $root $strip]
    }
}
set free {}
for {set port 0} {$port < $chain_count} {incr port} {
    lappend free $port
}
set assigned {}
foreach chain $chains {
    lassign $chain root strip
    set start [lindex $strip 0]
    set best [lindex $free 0]
    if {[$start isPlaced] && [port_x "scan_in\[$best\]"] ne ""} {
        set start_x [lindex [$start getLocation] 0]
        foreach port $free {
            if {abs([port_x "scan_in\[$port\]"] - $start_x) < abs([port_x "scan_in\[$best\]"] - $start_x)} {
                set best $port
            }
        }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    lappend assigned [list $best $root $strip]
}

# STITCH
# ASAP7's SDFH has only QN, so each flop shifts the inverse of its predecessor. The last
# flop reaches its scan_out pin through an AND gate with scan_en. Outside shift the pin
# is then held low as in the RTL, so no flop without a reset drives an unknown value
# out of the block after reset, and equivalence with scan held off sees the tie.
set scan_enable [[$block findBTerm scan_en] getNet]
set report {}
foreach entry [lsort -integer -index 0 $assigned] {
    lassign $entry chain root strip
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $strip {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The buffer or tie that synthesis left on the output gives way to the gate. A gate
    # from an earlier stitch is kept, with any buffer that placement put behind it.
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            } else {
                $iterm disconnect
            }
        }
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
        [$gate findITerm Y] connect $out_net
        [$gate findITerm B] connect $scan_enable
    }
    set gate_input [$gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
    set out_x [port_x "scan_out\[$chain\]"]
    if {[[lindex $strip end] isPlaced] && $out_x ne ""} {
        $gate setLocation $out_x [[$block getCoreArea] yMin]
        $gate setPlacementStatus PLACED
    }
    lappend report [format "chain %2d %-9s %5d flops" $chain $root [llength $strip]]
}
puts [join $report \n]
set chain_list [open $::env(BUILD)/scan_chains.txt w]
puts $chain_list [join $report \n]
close $chain_list

# Tie cells whose constant no longer reaches any pin are removed.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
