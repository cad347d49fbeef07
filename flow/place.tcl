set design_in $::env(BUILD)/4_pdn.odb
source flow/setup.tcl

# OCC CLOCK CELLS
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_mux *.u_select_inv}]

# The platform's clock wire figure is the M1 to M3 mean, while the trunks run on M5.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62

# Chains are stitched again by place before the cells are legalized.
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The clock ports feed their OCCs
# directly and are left out. test_mode is held by case analysis in every mode and
# reaches the kept clock mux cells, which buffer_ports will not drive from a new cell,
# so it and any other port left bare takes one by hand. Trees grow behind these
# buffers after the clock tree.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $loads] == 1 && [get_property [get_cells [[lindex $loads 0] getName]] is_buffer]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name ${port}_port
}

# The net between a port and its buffer is kept, so that no later repair takes the
# buffer out: in R15 setup repair after the tree removed the buffer of rx_rst_n, whose
# only loads are the two flops of its reset synchronizer, and sign-off's electrical
# check failed that port. The buffer itself may still be sized.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 1 && [get_property [get_cells [[lindex $cells 0] getName]] is_buffer]} {
        set_dont_touch [get_nets [$net getName]]
        incr kept
    }
}
puts "port nets kept with their buffer: $kept"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
foreach mode {func shift capture} {
    set scene ${mode}_slow
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {[llength $clock] ? [get_name $clock] : "unclocked"}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    set groups [lmap {clock slack} $worst { format "%s %.1f" $clock $slack }]
    puts [format "timing %s: setup %.1f (tns %.1f), hold %.1f, by clock: %s" $mode \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [join $groups ", "]]
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
        > $build/5_place_${mode}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 > $build/5_place_${mode}_hold.rpt
}
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
