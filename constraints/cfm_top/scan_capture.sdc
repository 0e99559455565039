# ======================================================================
# scan_capture.sdc
# Top at-speed scan capture
# ======================================================================

set mode scan_capture
source constraints/cfm_top/clocks.sdc

# Capture cycles at the functional period with the TAP held in reset
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects shift on every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]
# trst_n low holds the TAP in Test-Logic-Reset
set_case_analysis 0 [get_ports trst_n]

source constraints/cfm_top/ports.sdc
source constraints/cfm_top/crossings.sdc
