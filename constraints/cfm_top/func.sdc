# ======================================================================
# func.sdc
# Top functional mode
# ======================================================================

set mode func
source constraints/cfm_top/clocks.sdc

# Functional operation with scan off and the TAP held in reset
set_case_analysis 0 [get_ports scan_mode]
# scan_en selects shift on every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]
# trst_n low holds the TAP in Test-Logic-Reset
set_case_analysis 0 [get_ports trst_n]

source constraints/cfm_top/ports.sdc
source constraints/cfm_top/crossings.sdc
