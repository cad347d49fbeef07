# CLOCK CROSSINGS
# Every path between two asynchronous clocks ends in a two-flop synchronizer or is a
# word held stable behind one: the Gray pointers of both segment FIFOs and the
# descriptor words they guard, the release and drop-report handshakes to the rx side,
# the peer reset indications, and the ring node's four-phase handshakes with the core
# and rx domains. Each path is bounded to one period of the faster clock, so that the
# bits of a pointer or of a held word settle within one cycle of the sampling clock.
# Hold is not checked across a crossing, since the two edges have no fixed phase.
if {$mode eq "func"} {
    set pairs {core_clk rx_clk 709 core_clk ring_clk 709 rx_clk ring_clk 1280}
} elseif {$mode eq "capture"} {
    set pairs {core_clk rx_clk 709 core_clk scan_clk 709 rx_clk scan_clk 1280}
} else {
    set pairs {core_clk rx_clk 709 core_clk scan_clk 709 rx_clk scan_clk 1280}
}
foreach {first second bound} $pairs {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $first] -to [get_clocks $second]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $second] -to [get_clocks $first]
    set_false_path -hold -from [get_clocks $first] -to [get_clocks $second]
    set_false_path -hold -from [get_clocks $second] -to [get_clocks $first]
}

# ASYNCHRONOUS AND STATIC INPUTS
# The three resets are asynchronous at the pins and enter only their own two-flop
# reset synchronizers. occ_core_en and occ_rx_en are set before a test and held for
# the whole of it. Each input is bounded to one core_clk period so that it stays short
# whichever clock samples it, and hold is not checked.
set asynchronous_inputs [get_ports {core_rst_n rx_rst_n ring_rst_n occ_core_en occ_rx_en}]
set_max_delay 709 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
