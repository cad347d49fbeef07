set design_in $::env(ECO_START)
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The finish stage fills the rows again once the new cells are placed.
remove_fillers

# EDITS
# The edit list comes from the cone script: new cells with their nets, the new
# registers beside a sibling of the same clock and scan enable, and the changed
# registers' data pins moved to the new cones.
set new_cells {}
set touched [dict create]
set lost_loads {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the layout"
    }
    dict set ::touched $name 1
    return $net
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect [find_net $net_name]
}

proc eco_cell {name master_name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
        connect_pin $inst $pin $net
    }
    lappend ::new_cells $inst
}

proc eco_register {name sibling_name data outputs scan_net following_name} {
    set sibling [$::block findInst $sibling_name]
    set following [$::block findInst $following_name]
    if {$sibling eq "NULL" || $following eq "NULL"} {
        error "no $sibling_name or $following_name in the layout"
    }
    set inst [odb::dbInst_create $::block [$sibling getMaster] $name]
    connect_pin $inst CLK [[[$sibling findITerm CLK] getNet] getName]
    connect_pin $inst SE [[[$sibling findITerm SE] getNet] getName]
    connect_pin $inst D $data
    foreach {pin net} $outputs {
        connect_pin $inst $pin $net
    }

    # SCAN
    # The register takes the place in the chain just ahead of the following flop.
    set scan_in [$following findITerm SI]
    if {[[$scan_in getNet] getName] ne $scan_net} {
        error "$following_name/SI is not on $scan_net"
    }
    $scan_in disconnect
    connect_pin $inst SI $scan_net
    $scan_in connect [find_net [lindex $outputs [expr {[lsearch $outputs QN] + 1}]]]
    lappend ::new_cells $inst
}

proc eco_rewire {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set ::touched [$old getName] 1
    lappend ::lost_loads [$old getName]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

source $build/edits.tcl
puts "eco: [llength $new_cells] cells added"

# DEAD GATES
# A gate whose outputs reach no pin and no port is removed, and its inputs' drivers are
# looked at in turn. Registers, macros and clock cells stay.
proc output_iterms {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]
        || [$inst isDoNotTouch]} {
        return 0
    }
    set outputs [output_iterms $inst]
    if {$outputs eq ""} {
        return 0
    }
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                return 0
            }
        }
    }
    return 1
}

set removed {}
set candidates {}
foreach name $lost_loads {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend candidates [[$iterm getInst] getName]
        }
    }
}
while {[llength $candidates] > 0} {
    set inst [$block findInst [lindex $candidates end]]
    set candidates [lrange $candidates 0 end-1]
    if {$inst eq "NULL" || [lsearch -exact $new_cells $inst] >= 0 || ![is_dead $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
            dict set touched [$net getName] 1
            lappend inputs [$net getName]
        }
    }
    lappend removed [$inst getName]
    foreach iterm [output_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict unset touched [$net getName]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach name $inputs {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [[$iterm getInst] getName]
            }
        }
    }
}
puts "eco: [llength $removed] dead cells removed"
set removed_file [open $build/6_patch_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that share its nets, clock
# and scan enable aside, and cells that see only new cells follow in later rounds. The
# legalizer then moves only new cells: every cell of the start is locked.
set waiting $new_cells
for {set round 0} {$round < 50 && [llength $waiting] > 0} {incr round} {
    set still {}
    foreach inst $waiting {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    set box [$neighbour getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting] > 0} {
    error "[llength $waiting] new cells reach no placed cell"
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

global_connect

# TOUCHED NETS
# Every net that gained or lost a pin is routed again by the route step.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
set nets_file [open $build/6_patch_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
puts "eco: [dict size $touched] nets to route again"

write_db $build/6_patch.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_patch.v
