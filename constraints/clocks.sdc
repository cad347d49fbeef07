# CORE AND RX CLOCKS
# Each is created at its pin and reaches its registers through the OCC's clock gate
# and clock mux, whose select follows test_mode and scan_en by case analysis. In shift
# mode they clock only the OCC control flops, which run on the ungated clock.
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
set_clock_uncertainty -setup 38 [get_clocks rx_clk]

# RING CLOCK
if {$mode eq "func"} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 300 [get_clocks ring_clk]
}

# SCAN CLOCK
if {$mode ne "func"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}
