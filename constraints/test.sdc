# SCAN PORTS OUTSIDE SHIFT
# scan_in reaches only the scan inputs of the first flops of the chains, which take
# it only while scan_en is 1: bounded to one core_clk period in the other modes, and
# hold is not checked there. scan_out passes the last flop of its chain through an
# AND with scan_en, whose scan_en input case analysis holds at 0 in func and capture,
# so scan_out is a constant there and no path reaches it. It needs no exception (an
# exception on it would match no path).
if {$mode ne "shift"} {
    set_max_delay 709 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
}

# PORTS IN SHIFT
# Every data port is timed on scan_clk while the chains shift, with half the scan
# period on each side, as the neighbours shift on the same clock.
if {$mode eq "shift"} {
    set scan [at_mean_arrival scan_clk]
    set shift_inputs [get_ports {seg_* eg_* tag_* scan_in*} -filter "direction == input"]
    set_input_delay {*}$scan -max 5000 $shift_inputs
    set_input_delay {*}$scan -min 0 $shift_inputs
    set shift_outputs [get_ports {seg_* eg_* tag_* scan_out*} -filter "direction == output"]
    set_output_delay {*}$scan -max 5000 $shift_outputs
    set_output_delay {*}$scan -min 0 $shift_outputs
}
