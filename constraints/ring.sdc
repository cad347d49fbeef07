# REGISTER RING
# The ring node runs on ring_clk in functional mode and on scan_clk, through the ring
# clock mux, in both test modes.
if {$mode eq "func"} {
    set ring [at_mean_arrival ring_clk]
} else {
    set ring [at_mean_arrival scan_clk]
}
set ring_inputs [get_ports {ring_in_* ring_out_*} -filter "direction == input"]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {ring_in_* ring_out_*} -filter "direction == output"]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
