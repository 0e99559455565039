# ======================================================================
# func.sdc
# Slice functional mode
# ======================================================================

set mode func
source constraints/cfm_slice/clocks.sdc

# Shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/cfm_slice/ports.sdc
