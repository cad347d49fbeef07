set mode capture
source constraints/clocks.sdc

# MODE
# Capture mode fires the OCC pulse pairs with the flops on their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/west_ingress.sdc
source constraints/east_egress.sdc
source constraints/ring.sdc
source constraints/crossings.sdc
source constraints/test.sdc
