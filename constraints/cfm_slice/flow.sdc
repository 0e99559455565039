# ======================================================================
# flow.sdc
# Slice constraints for synthesis, placement and repair
# ======================================================================

# scan_en stays free here, so that shift paths get hold repair in the
# flow. Sign-off holds it by case analysis in each mode.
set mode flow
source constraints/cfm_slice/clocks.sdc
source constraints/cfm_slice/ports.sdc
