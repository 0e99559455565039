# ======================================================================
# scan_shift.sdc
# Slice scan shift at the tester clock
# ======================================================================

set mode scan_shift
source constraints/cfm_slice/clocks.sdc

# Chains shift while the tester holds scan_en high
set_case_analysis 1 [get_ports scan_en]

source constraints/cfm_slice/ports.sdc
