# ROUTED REPAIR OF THE ECO
# The 1.0 layout is frozen around the ECO: its cells keep their places and the clock tree
# stays, so the repair moves no cell and leaves out its last steps, which change the
# clock tree. The margins and the extraction rules are the ECO stage's.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds \
    -extract_args [list -ext_model_file $kit/rcx_patterns.rules] \
    -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-skip_cell_moves}
