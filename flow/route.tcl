set design_in $::env(BUILD)/6_cts.odb
source flow/setup.tcl
source flow/fast_corner.tcl
source flow/report.tcl
source flow/constraints.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M5-M7

read_constraints_with_tree {func shift capture}

# GLOBAL ROUTE
# The buses run west to east, and over the macros, whose obstructions reach M4, M6 is
# the only horizontal layer. With 45% of M2, 30% of M3 and 15% of the rest held back,
# the overflow lay on M6, M2 and M4 (1630, 1217 and 465 tracks) while the vertical
# layers were about 40% used, so the horizontal layers keep less in reserve. Detailed
# routing left no violation on signal nets with either setting.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_report_file $build/7_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing repaired

# ANTENNAS
# The kit's technology LEF states no antenna rule and the library has no diode, so the
# check stands for the record and a violation stops the stage.
set antenna_violations [check_antennas -report_file $build/7_route_antennas.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations with no diode to repair them"
}

# DETAILED ROUTE
detailed_route -output_drc $build/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/7_route.odb
write_def $build/7_route.def

# ROUTED TIMING
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_stage_timing routed
report_design_area
