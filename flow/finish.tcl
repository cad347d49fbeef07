set design_in $::env(BUILD)/8_eco.odb
source flow/setup.tcl
source flow/report.tcl
source flow/constraints.tcl

set design [[ord::get_db_block] getName]

# FILL
# Every gap in the rows takes a filler, in the threshold flavours that the rows need.
# Decap cells are left out, because their M1 shapes can break spacing to wires that
# are already routed, and static drop, the only supply limit, does not depend on them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# LAYOUT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# CONSTRAINTS
# One SDC a mode as timed on this layout, with the port budgets' reference registers.
read_constraints_with_tree {func shift capture}
foreach mode {func shift capture} {
    write_sdc -mode $mode $build/final_$mode.sdc
}

# PARASITICS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing final
report_design_area

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/$design.lef
