set design_in $::env(BUILD)/6_cts.odb
source flow/setup.tcl
source flow/fast_corner.tcl
source flow/report.tcl
source flow/constraints.tcl

set_routing_layers -signal M2-M7 -clock M5-M7

read_constraints_with_tree {func shift capture}

# GLOBAL ROUTE
# The buses run west to east, and over the macros, whose obstructions reach M4, M6 is
# the only horizontal layer. With 45% of M2, 30% of M3 and 15% of the rest held back,
# the overflow lay on M6, M2 and M4 (1630, 1217 and 465 tracks) while the vertical
# layers were about 40% used. With 20% of M2, 25% of M3 and 5% of M4 held back, 13
# tracks still overflowed in the bank channels, where the router saw free tracks.
# Holding back less on those layers left one M3 edge in a channel one track over, at
# 15% and 20%, so M3 keeps 5%. The router also gets twice its usual rounds, since it
# was still gaining when it stopped.
# With the RTL of 294741e, 24 of 25 overflowing edges stood in one row of gcells just
# inside the lower edge of banks 4 and 6, each one track over with 3 to 4 tracks still
# free: the bank wrappers' nets of banks 1, 2, 4, 5 and 7 rise there from the open
# array slot, and over a bank only M5 and M7 run vertically. Both now hold back 10%.
# With the RTL of 10bf6c2 (R29) the router stopped at 4 tracks over on 4 edges, each
# one track over with free tracks: three M2 edges in the channel between banks 4 and
# 5 and one M5 edge just inside the lower edge of bank 7. M2 and M5 hold back 5%.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
set congestion_report $build/7_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON GLOBAL ROUTES
# Sign-off's extraction read a hold buffer's input at 322.5 ps against the 320 ps limit
# on the layout of a84ef9d, so slew and load are repaired with a margin first.
# Case analysis holds test_mode constant in every mode and scan_en in func and shift, and
# the timer gives their trees no slew there, so repair passed them by. Sign-off judges
# those nets all the same (R18: 265 pins at up to 525 ps behind one scan_en net of 290 um
# on an INVx2). Their case analysis is therefore lifted for this repair and read again
# after it.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -case_ports
read_constraints_with_tree {func shift capture}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
file delete $congestion_report
global_route -end_incremental

# The incremental update reroutes only near the repairs and once left one M4 edge
# over by a track in the west band, where a full route had none. The whole design is
# then routed again.
if {[file exists $congestion_report]} {
    file delete $congestion_report
    global_route -congestion_report_file $congestion_report -congestion_iterations 100
}

estimate_parasitics -global_routing
report_stage_timing repaired

# OVERFLOW
# The router writes the congestion report only while gcell edges are over capacity,
# one entry an edge, so no file means no overflow. Any overflow stops the stage:
# detailed routing starts only from a global route within capacity.
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    foreach {all tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr overflow $tracks
    }
    close $report
}
puts "route overflow $overflow"
if {$overflow > 0} {
    write_db $build/7_route_global.odb
    error "global route overflows by $overflow tracks, see $congestion_report"
}

# ANTENNAS
# The kit's technology LEF states no antenna rule and the library has no diode, so the
# check stands for the record and a violation stops the stage.
set antenna_violations [check_antennas -report_file $build/7_route_antennas.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations with no diode to repair them"
}

# DETAILED ROUTE
detailed_route -output_drc $build/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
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
