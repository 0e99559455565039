# ======================================================================
# tap.sdc
# Top TAP access
# ======================================================================

set mode tap
source constraints/cfm_top/clocks.sdc

# TAP active at its port budgets with scan off
set_case_analysis 0 [get_ports scan_mode]
# scan_en selects shift on every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]
# trst_n high lets the TAP leave Test-Logic-Reset
set_case_analysis 1 [get_ports trst_n]

source constraints/cfm_top/ports.sdc
source constraints/cfm_top/crossings.sdc
