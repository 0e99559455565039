# ======================================================================
# flow.sdc
# Top constraints for synthesis, placement and repair
# ======================================================================

# scan_en, scan_mode and trst_n stay free here, so that shift paths get
# hold repair in the flow. Sign-off holds them by case analysis in each
# mode.
set mode flow
source constraints/cfm_top/clocks.sdc
source constraints/cfm_top/ports.sdc
source constraints/cfm_top/crossings.sdc
