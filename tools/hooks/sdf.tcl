# laypnr writes 0 for arcs that case analysis switches off, which in the functional SDC
# are the OCC mux select, its inverter and the scan enables. It works them out for the
# file when asked.
lappend sdf_options -compute_unused_arcs
