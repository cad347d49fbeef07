set mode shift
source constraints/clocks.sdc

# MODE
# Shift mode moves every domain onto scan_clk and selects the scan inputs of the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/ring.sdc
source constraints/crossings.sdc
source constraints/test.sdc
