# WEST INGRESS
set rx [at_mean_arrival rx_clk]
set segment_inputs [get_ports seg_* -filter "direction == input"]
set_input_delay {*}$rx -max 570 $segment_inputs
set_input_delay {*}$rx -min 60 $segment_inputs

# The requirements give seg_ready and the drop report no budget. They take the same
# 570 ps as the inputs, because the offload engine abuts and registers them on rx_clk
# as we register its segments.
set segment_outputs [get_ports seg_* -filter "direction == output"]
set_output_delay {*}$rx -max 570 $segment_outputs
set_output_delay {*}$rx -min 0 $segment_outputs
