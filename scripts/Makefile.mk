# ======================================================================
# Makefile.mk
# Four-state reset and scan shift simulations
# ======================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Options of the four-state run, for example --netlist FILE for each netlist
# Icarus cannot compile some slice constructs (a loop index into a 2-D packed
# array with a part-select, variable indices into struct members), so the RTL
# is elaborated by yosys first and the four-state run is then Icarus's.
FOUR_STATE_OPTIONS ?= --elaborate

# Level of the scan shift run: cfm_slice, or cfm_top once it is placed
SCAN_LEVEL ?= cfm_slice

.PHONY: four-state scan-sim scan-sim-cfm_slice scan-sim-cfm_top

four-state:
	cd $(CHECKS_ROOT) && scripts/four_state_sim.sh $(FOUR_STATE_OPTIONS)

scan-sim: scan-sim-$(SCAN_LEVEL)

scan-sim-cfm_slice:
	cd $(CHECKS_ROOT) && scripts/scan_shift_sim.sh cfm_slice

scan-sim-cfm_top:
	cd $(CHECKS_ROOT) && scripts/scan_shift_sim.sh cfm_top
