# ======================================================================
# Makefile
# Dangjin-CFM build, checks and hand-off views
# ======================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-flow bench mutants early-cfm_slice early-cfm_top model clean
.PHONY: signoff signoff-cfm_slice signoff-cfm_top project-checks handoff

all: ci

# ----------------------------------------------------------------------
# Function: lock, design, bench and coverage at both levels
# ----------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/cfm_slice.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_slice
	$(SIGNOFF) run signoff/cfm_top.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_top

mutants:
	$(SIGNOFF) run signoff/cfm_slice.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_slice
	$(SIGNOFF) run signoff/cfm_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_top

# ----------------------------------------------------------------------
# Early constraint and tap checks on the placed slice and the top netlist
# ----------------------------------------------------------------------

early-cfm_slice: $(BUILD)/cfm_slice/5_place.odb
	$(SIGNOFF) run signoff/cfm_slice.toml --early $(BUILD)/cfm_slice/5_place.odb -j $(THREADS) --out $(BUILD)/signoff/early_slice

# The top's netlist is judged without the slice's arcs, because the slice
# has a slow timing view only at this stage.
early-cfm_top: $(BUILD)/cfm_top/1_synth.v
	mkdir -p $(BUILD)/no_views
	$(SIGNOFF) run signoff/cfm_top.toml --early $(BUILD)/cfm_top/1_synth.v -D slice_views=$(BUILD)/no_views -j $(THREADS) --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------
# Whole sign-off, both levels to GDS, then the project's own checks
# ----------------------------------------------------------------------

# The slice's run must pass before the top's levels check can; a failing
# run still lets the rest go on, and the last step reports every result.
# SIGNOFF_SLICE_THREADS keeps the slice's run small while the top's
# detailed route holds twelve threads beside it. Each whole run writes
# its figures to runs/signoff.csv (--record).
SIGNOFF_SLICE_THREADS ?= 4

signoff-cfm_slice: gds-cfm_slice
	-$(SIGNOFF) run signoff/cfm_slice.toml --record -j $(SIGNOFF_SLICE_THREADS) > $(BUILD)/signoff_cfm_slice.log 2>&1
	tail -3 $(BUILD)/signoff_cfm_slice.log

# The top's run reads the slice's report for its levels and power checks,
# so it starts only once the slice's run has ended: started together in
# the fifth pass, the top's run found no slice run for the slice's GDS and
# counted the slices' power as nothing.
signoff-cfm_top: gds-cfm_top views-cfm_slice | signoff-cfm_slice
	-$(SIGNOFF) run signoff/cfm_top.toml --record -j $(THREADS) > $(BUILD)/signoff_cfm_top.log 2>&1
	tail -3 $(BUILD)/signoff_cfm_top.log

# Scan shift on each level's final database, as soon as it is streamed
.PHONY: final-scan-sim-cfm_slice final-scan-sim-cfm_top
final-scan-sim-cfm_slice: gds-cfm_slice
	-$(MAKE) --no-print-directory scan-sim-cfm_slice > $(BUILD)/scan_sim_cfm_slice.log 2>&1
	tail -2 $(BUILD)/scan_sim_cfm_slice.log
final-scan-sim-cfm_top: gds-cfm_top
	-$(MAKE) --no-print-directory scan-sim-cfm_top > $(BUILD)/scan_sim_cfm_top.log 2>&1
	tail -2 $(BUILD)/scan_sim_cfm_top.log

# March C- through the TAP on both final netlists
.PHONY: final-bist-sim
final-bist-sim: gds-cfm_top gds-cfm_slice
	-$(MAKE) --no-print-directory bist-sim > $(BUILD)/bist_sim.log 2>&1
	tail -2 $(BUILD)/bist_sim.log

# Flat timing and the targets read both sign-off runs' parasitics
project-checks:
	-$(MAKE) --no-print-directory -k flat-timing targets four-state scan-sim-cfm_slice scan-sim-cfm_top bist-sim

# Both levels' flows run side by side up to the top's placement, which
# needs only the slice's placement abstract. The top's tree waits for the
# routed slice's views. Three jobs at most: the slice's detailed route
# (twelve threads) beside the top's stages (six) or the scan simulations
# (one each).
signoff:
	-$(MAKE) --no-print-directory -k -j3 signoff-cfm_slice signoff-cfm_top four-state \
	    final-scan-sim-cfm_slice final-scan-sim-cfm_top final-bist-sim
	-$(MAKE) --no-print-directory -k flat-timing targets scan-hops check-floorplan-cfm_slice check-floorplan-cfm_top
	grep -h "^SIGNOFF" $(BUILD)/signoff_cfm_slice.log $(BUILD)/signoff_cfm_top.log

# ----------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

# The kit's extraction rules hold one RC corner, so the flow's extraction
# of the final database serves SS, TT and FF alike
handoff: views-cfm_top views-cfm_slice handoff-sdc chains-cfm_top chains-cfm_slice
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	cp $(BUILD)/cfm_top/8_final.gds $(HANDOFF)/cfm_top.gds
	cp $(BUILD)/cfm_top/views/cfm_top.lef $(BUILD)/cfm_slice/views/cfm_slice.lef $(HANDOFF)/
	cp $(HANDOFF_SDC_FILES) $(HANDOFF)/sdc/
	for level in cfm_top cfm_slice; do \
	  cp $(BUILD)/$$level/8_final.v $(HANDOFF)/$$level.v && \
	  cp $(BUILD)/$$level/chain_definitions.txt $(HANDOFF)/$${level}_chains.txt && \
	  cp $(BUILD)/$$level/views/$${level}_slow.lib $(HANDOFF)/$${level}_SS.lib && \
	  cp $(BUILD)/$$level/views/$${level}_typical.lib $(HANDOFF)/$${level}_TT.lib && \
	  cp $(BUILD)/$$level/views/$${level}_fast.lib $(HANDOFF)/$${level}_FF.lib && \
	  cp $(BUILD)/$$level/views/$${level}_slow_min.lib $(HANDOFF)/$${level}_SS_early.lib && \
	  cp $(BUILD)/$$level/views/$${level}_typical_min.lib $(HANDOFF)/$${level}_TT_early.lib && \
	  cp $(BUILD)/$$level/views/$${level}_fast_min.lib $(HANDOFF)/$${level}_FF_early.lib || exit 1; \
	  for corner in SS TT FF; do \
	    cp $(BUILD)/$$level/8_final.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	python3 scripts/tap_table.py --check-rst doc/tap.rst --handoff $(HANDOFF)/cfm_top_tap.txt
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	python3 scripts/handoff_check.py $(HANDOFF)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Function checks and the flow run side by side, four and six threads.
ci-function:
	$(MAKE) --no-print-directory bench mutants THREADS=4

ci-flow:
	$(MAKE) --no-print-directory place-cfm_slice check-floorplan-cfm_slice FLOW_THREADS=6
	$(MAKE) --no-print-directory early-cfm_slice synth-cfm_top FLOW_THREADS=6 THREADS=6
	$(MAKE) --no-print-directory -j2 early-cfm_top check-floorplan-stage-cfm_top THREADS=6 FLOW_THREADS=6

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

include model/Makefile.mk
-include flow/Makefile.mk
include scripts/Makefile.mk

clean:
	rm -rf $(BUILD)/*
