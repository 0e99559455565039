# ======================================================================
# scan_capture.sdc
# Slice at-speed scan capture
# ======================================================================

set mode scan_capture
source constraints/cfm_slice/clocks.sdc

# Capture cycles run with scan_en low at the functional period
set_case_analysis 0 [get_ports scan_en]

source constraints/cfm_slice/ports.sdc
