set mode capture
source constraints/clocks.sdc

# MODE
# Capture mode fires the OCC pulse pairs with the flops on their functional inputs.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here, so that its fall is timed to the scan flops below. Its
# capture value of 0 is held instead on the OCC clock mux selects, which keep the
# functional clocks on the flops, and on the scan-out gates, which keep scan_out low.
set_case_analysis 0 [get_pins {*occ_clock_mux.u_select_inv/A *occ_clock_mux.u_mux/B2}]
set scan_out_enables [get_pins -quiet scan_out_gate_*/B]
if {[llength $scan_out_enables]} {
    set_case_analysis 0 $scan_out_enables
}

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/west_ingress.sdc
source constraints/east_egress.sdc
source constraints/ring.sdc
source constraints/crossings.sdc
source constraints/test.sdc

# SCAN ENABLE AGAINST THE LAUNCH
# Each OCC launches its first pulse three functional periods after the first stage of
# its scan_en synchronizer takes the fall. Every scan flop of the domain, and that
# synchronizer, is bounded to those three periods from the pin, less the setup
# uncertainty, because the synchronizer may take the fall long before the farthest
# flop sees it. The later clock arrival at the flops behind the OCC is not counted. The
# ring domain runs on scan_clk, which the tester holds low for one period after the
# fall. Hold is not checked, since scan_en rises only after the window has closed.
set_max_delay [expr {3 * 709 - 21}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay [expr {3 * 1280 - 38}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rx_clk]
set_max_delay [expr {10000 - 300}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports scan_en]
