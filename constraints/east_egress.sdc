# EAST EGRESS AND TAG INSTALL
set core [at_mean_arrival core_clk]
set east_inputs [get_ports {eg_* tag_*} -filter "direction == input"]
set_input_delay {*}$core -max 285 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs

set east_outputs [get_ports {eg_* tag_*} -filter "direction == output"]
set_output_delay {*}$core -max 285 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
