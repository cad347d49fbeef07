set design_in $::env(BUILD)/1_synth.v
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# NETLIST AREAS
# Units by the first level of their instance names, west of the bank array or east of it.
set west_units {u_ingress u_seg_fifo u_writer u_rx_regs}
set east_units {g_engine u_drain_sched u_ctx_state u_tag_table u_egress u_core_regs}
set unit_area [dict create west 0.0 east 0.0 ingress 0.0]
set cell_area 0.0
set swap_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set swap_area [expr {$swap_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
    set top [lindex [split [string map {\\ ""} [$inst getName]] ".\["] 0]
    if {$top in $west_units} {
        dict set unit_area west [expr {[dict get $unit_area west] + $area}]
    } elseif {$top in $east_units} {
        dict set unit_area east [expr {[dict get $unit_area east] + $area}]
    }
    if {$top eq "u_ingress"} {
        dict set unit_area ingress [expr {[dict get $unit_area ingress] + $area}]
    }
}

# HOLD ALLOWANCE
# Every SRAM data and control input driven by logic is given room for five hold
# buffers, since the SRAMs need about 50 ps of hold at every corner.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_inputs 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        incr hold_inputs $driven
    }
}
set hold_area [expr {5 * $hold_inputs * [um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]

# OUTLINE
# The core is 1.25 times taller than wide, with standard cells, scan flops, the hold
# allowance, taps and macros filling 64% of it.
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_distance 25
set utilization 0.64
set aspect 1.25
set placed_area [expr {$cell_area + $swap_area + $hold_area + $macro_area}]
set width [expr {sqrt($placed_area / $utilization / $aspect)}]
set tap_area [expr {$aspect * $width / $row_height * (ceil($width / $tap_distance) + 1) * [um [$tap getWidth]] * [um [$tap getHeight]]}]
set core_area [expr {($placed_area + $tap_area) / $utilization}]
set width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set height [expr {2 * $row_height * round($aspect * $width / 2 / $row_height)}]

# The outline was frozen with the RTL at a core of 239.54 x 299.70 um. A later netlist
# that asks for more is placed in it, a little above 64%, so that the die stays within
# the specification's 73,000 um2.
set frozen_width [expr {$site_width * round(239.54 / $site_width)}]
set frozen_height [expr {2 * $row_height * round(299.70 / 2 / $row_height)}]
if {$width * $height > $frozen_width * $frozen_height} {
    set width $frozen_width
    set height $frozen_height
}
set margin 1.08
puts [format "floorplan: cells %.0f, scan %.0f, hold %.0f (%d inputs), taps %.0f, macros %.0f um2" \
    $cell_area $swap_area $hold_area $hold_inputs $tap_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.1f%% used" $width $height \
    [expr {100 * ($placed_area + $tap_area) / $width / $height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# MACROS BY KIND
# Each list is sorted by the index in its instance name, the bit slice for the FIFO.
proc by_master {name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $name} {
            set index 0
            regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
            lappend found [list $index [$inst getName]]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set banks [by_master fakeram_256x128]
set fifo [by_master fakeregfile_64x64]
set states [by_master fakeram_32x46]
set tags [by_master fakeram_256x64]

foreach {kind master} {bank fakeram_256x128 fifo fakeregfile_64x64 state fakeram_32x46 tag fakeram_256x64} {
    set ${kind}_width [um [[$db findMaster $master] getWidth]]
    set ${kind}_height [um [[$db findMaster $master] getHeight]]
}
set halo 1.08
set fifo_pitch [expr {$row_height * ceil($fifo_height / $row_height)}]
set bank_pitch [expr {$row_height * ceil($bank_height / $row_height)}]
set state_pitch [expr {$row_height * ceil($state_height / $row_height)}]

# BANDS
# The middle array has six bank columns in three face-to-face pairs with a channel
# each. What is left of the width goes to the west and east bands by the area of their
# units, and the FIFO column stands in the west band after the ingress strip.
set channel 16.2
set array_width [expr {6 * $bank_width + 3 * $channel}]
set bands [expr {$width - $array_width - $fifo_width}]
set west_area [dict get $unit_area west]
set east_area [dict get $unit_area east]
if {$west_area + $east_area > 0} {
    set west_share [expr {$west_area / ($west_area + $east_area)}]
    set ingress_share [expr {[dict get $unit_area ingress] / max($west_area, 1.0)}]
} else {
    set west_share 0.4
    set ingress_share 0.4
}
set west_band [expr {$bands * $west_share}]
set ingress_strip [expr {max(14.0 + $halo, $west_band * $ingress_share)}]
set fifo_x [expr {$margin + $site_width * round($ingress_strip / $site_width)}]
set array_x [expr {$margin + $site_width * round(($west_band + $fifo_width) / $site_width)}]
set east_x [expr {$array_x + $array_width}]
puts [format "floorplan: west band %.1f um (ingress %.1f), array %.1f um, east band %.1f um" \
    $west_band $ingress_strip $array_width [expr {$width - $west_band - $fifo_width - $array_width}]]

# FIFO COLUMN
# Macro k holds bits 64k to 64k+63, so the column rises in bus-bit order beside the
# seg_data pins. Pins face east to the writer, which reads them on core_clk.
# About 1,100 nets cross the column between the ingress strip and the writer, the
# write side of every slice among them, and over a macro only M6 runs east to west.
# In R18 a third of them met within 20 um of its height and overflowed global routing
# there, so the slices stand in pairs with a channel between pairs, where M2 and M4
# cross as well.
set fifo_gap [expr {16 * $row_height}]
set fifo_pairs [expr {[llength $fifo] / 2}]
set column_height [expr {[llength $fifo] * $fifo_pitch + ($fifo_pairs - 1) * $fifo_gap}]
set fifo_y [expr {$margin + $row_height * round(($height - $column_height) / 2 / $row_height)}]
proc slice_y {slice} {
    expr {$::fifo_y + $slice * $::fifo_pitch + ($slice / 2) * $::fifo_gap}
}
set slice 0
foreach name $fifo {
    place_macro -macro_name $name -location [list $fifo_x [slice_y $slice]] -orientation MY
    incr slice
}

# BANK ARRAY
# Slots are three rows of six. In each pair the west column is mirrored so that both
# columns face their shared channel. The middle slot of the east column holds the tag
# table beside the engines, and the middle-row slot nearest the core_clk pin stays
# empty. The placer fills the open slot with the read-data selection of all sixteen
# banks and the registers that capture it. With the slot in the south row, the read
# data of the eleven banks of the middle and north rows climbed into it over banks 4
# and 6, where only M5 and M7 run vertically, and global routing overflowed in the
# gcell row along their lower edge. In the middle row, the slot is reached through the
# horizontal gaps between the rows and the mouths of its channel, from the north and the
# south alike, with no climb over a bank. The core OCC and clock root stand at the
# mouth of the channel beside the core_clk pin.
set gap [expr {$row_height * floor(($height - 3 * $bank_pitch) / 4 / $row_height)}]
set core_pin_x [expr {$margin + $width / 2}]
set slots {}
for {set column 0} {$column < 6} {incr column} {
    set pair [expr {$column / 2}]
    set x [expr {$array_x + $pair * (2 * $bank_width + $channel) + ($column % 2) * ($bank_width + $channel)}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    for {set row 0} {$row < 3} {incr row} {
        set y [expr {$margin + $gap + $row * ($bank_pitch + $gap)}]
        lappend slots [list $column $row $x $y $orientation]
    }
}
set empty ""
foreach slot $slots {
    lassign $slot column row x
    if {$row == 1 && $column != 5 && ($empty eq "" || abs($x + $bank_width / 2 - $core_pin_x) < $empty_distance)} {
        set empty $slot
        set empty_distance [expr {abs($x + $bank_width / 2 - $core_pin_x)}]
    }
}
set tag_slot [lsearch -inline -index 0 [lsearch -all -inline -index 1 $slots 1] 5]
set bank_index 0
foreach slot $slots {
    lassign $slot column row x y orientation
    if {$slot eq $empty} continue
    if {$slot eq $tag_slot} {
        set y [expr {$y + $row_height * round(($bank_height - $tag_height) / 2 / $row_height)}]
        place_macro -macro_name [lindex $tags 0] -location [list $x $y] -orientation $orientation
        continue
    }
    place_macro -macro_name [lindex $banks $bank_index] -location [list $x $y] -orientation $orientation
    incr bank_index
}

# CONTEXT STATE
# The three context macros stand at the west edge of the east band, mirrored so
# that their pins face the engines.
set state_x [expr {$east_x + $channel / 2}]
set state_y [expr {$margin + $row_height * round(($height - 3 * $state_pitch - 2 * $gap) / 2 / $row_height)}]
foreach name $states {
    place_macro -macro_name $name -location [list $state_x $state_y] -orientation MY
    set state_y [expr {$state_y + $state_pitch + $gap}]
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Clocks are fixed on the south edge, rx_clk under the FIFO column, core_clk in the
# middle and scan_clk between them. The segment data follows the FIFO column bit by bit.
set die_bottom 0
set rx_pin_x [expr {$fifo_x + $fifo_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $core_pin_x $die_bottom] -force_to_die_boundary
place_pin -pin_name rx_clk -layer M5 -location [list $rx_pin_x $die_bottom] -force_to_die_boundary

# scan_clk stands just west of core_clk. With scan_clk halfway between the OCCs the
# shift-mode core tree came to 377.5 ps against 380, while the rx tree had 28 ps to
# spare, so the longer branch now goes to the rx OCC. Three microns keep the pin
# clear of chain 7's scan pins further west.
set scan_pin_x [expr {$core_pin_x - 3.0}]
place_pin -pin_name scan_clk -layer M5 -location [list $scan_pin_x $die_bottom] -force_to_die_boundary

# Each chain's scan_in and scan_out stand side by side, the pairs spread evenly along
# the south edge, since every chain starts and ends at the south end of its strip.
for {set chain 0} {$chain < 16} {incr chain} {
    set x [expr {$margin + ($chain + 0.5) * $width / 16}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.5}] $die_bottom] \
        -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] $die_bottom] \
        -force_to_die_boundary
}

for {set slice 0} {$slice < [llength $fifo]} {incr slice} {
    set bits {}
    for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
        lappend bits "seg_data\[$bit\]"
    }
    set low [slice_y $slice]
    set_io_pin_constraint -pin_names $bits -region [format "left:%.2f-%.2f" $low [expr {$low + $fifo_pitch}]] \
        -group -order
}
set west_pins {}
foreach port [get_ports seg_*] {
    if {![string match seg_data* [get_name $port]]} {
        lappend west_pins [get_name $port]
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names [get_ports {eg_* tag_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {ring_* *_rst_n ring_clk test_mode scan_en occ_*}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
