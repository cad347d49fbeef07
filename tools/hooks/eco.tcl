# ROUTED REPAIR
# laypnr repairs setup and hold on its own extraction of the routed wires, routes the
# changed nets again and takes back a round that loses. The margins and the
# extraction rules are the ECO stage's.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds \
    -extract_args [list -ext_model_file $kit/rcx_patterns.rules]
