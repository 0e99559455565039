# ======================================================================
# scan_shift.sdc
# Top scan shift at the tester clock
# ======================================================================

set mode scan_shift
source constraints/cfm_top/clocks.sdc

# Chains shift with scan_en high and the TAP held in reset
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects shift on every scan flop and clock gate
set_case_analysis 1 [get_ports scan_en]
# trst_n low holds the TAP in Test-Logic-Reset
set_case_analysis 0 [get_ports trst_n]

source constraints/cfm_top/ports.sdc
source constraints/cfm_top/crossings.sdc
