set mode func
source constraints/clocks.sdc

# MODE
# Functional mode holds the test straps low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/west_ingress.sdc
source constraints/east_egress.sdc
source constraints/ring.sdc
source constraints/crossings.sdc
source constraints/test.sdc
