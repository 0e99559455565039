# ======================================================================
# mbist.sdc
# Slice memory BIST at speed
# ======================================================================

set mode mbist
source constraints/cfm_slice/clocks.sdc

# BIST runs on the functional paths with shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/cfm_slice/ports.sdc
