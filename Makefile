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

# Each step writes its output to build/results/STEP.log and its exit
# status to STEP.status, and never stops the steps after it. The verdict
# then passes only on SIGNOFF PASS from both levels and status 0 from every
# project check: SIGNOFF OPEN, a pending row, or a step that left no
# result (its prerequisites failed) fails it.
RESULTS         := $(BUILD)/results
SIGNOFF_LEVELS  := cfm_slice cfm_top
PROJECT_CHECKS  := four-state split-reset scan-sim-cfm_slice scan-sim-cfm_top bist-sim flat-timing targets \
                   scan-hops ir-spread check-floorplan-cfm_slice check-floorplan-cfm_top

define run_step
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/$(1).log $(RESULTS)/$(1).status
	@echo "$(1): $(2)"
	@$(2) > $(RESULTS)/$(1).log 2>&1; echo $$? > $(RESULTS)/$(1).status
	@tail -3 $(RESULTS)/$(1).log
endef

.PHONY: signoff-run-cfm_slice signoff-run-cfm_top signoff-verdict

# The slice's run must pass before the top's levels check can; a failing
# run still lets the rest go on, and the verdict reports every result.
# SIGNOFF_SLICE_THREADS keeps the slice's run small while the top's
# detailed route holds twelve threads beside it. Each whole run writes
# its figures to runs/signoff.csv (--record).
SIGNOFF_SLICE_THREADS ?= 4

signoff-run-cfm_slice: gds-cfm_slice
	$(call run_step,signoff-cfm_slice,$(SIGNOFF) run signoff/cfm_slice.toml --record -j $(SIGNOFF_SLICE_THREADS))

# The top's run reads the slice's report for its levels and power checks,
# so it starts only once the slice's run has ended: started together in
# the fifth pass, the top's run found no slice run for the slice's GDS and
# counted the slices' power as nothing. Its IR drop is fed at the bump
# points in signoff/cfm_top_bumps.toml, which must match the grid.
signoff-run-cfm_top: gds-cfm_top views-cfm_slice bumps-cfm_top | signoff-run-cfm_slice
	$(call run_step,signoff-cfm_top,$(SIGNOFF) run signoff/cfm_top.toml --record -j $(THREADS))

signoff-cfm_slice: signoff-run-cfm_slice
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_LEVELS=cfm_slice PROJECT_CHECKS=
signoff-cfm_top: signoff-run-cfm_top
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_LEVELS=cfm_top PROJECT_CHECKS=

# Scan shift on each level's final database, as soon as it is streamed
.PHONY: final-scan-sim-cfm_slice final-scan-sim-cfm_top
final-scan-sim-cfm_slice: gds-cfm_slice
	$(call run_step,scan-sim-cfm_slice,$(MAKE) --no-print-directory scan-sim-cfm_slice)
final-scan-sim-cfm_top: gds-cfm_top
	$(call run_step,scan-sim-cfm_top,$(MAKE) --no-print-directory scan-sim-cfm_top)

# March C- through the TAP on both final netlists
.PHONY: final-bist-sim
final-bist-sim: gds-cfm_top gds-cfm_slice
	$(call run_step,bist-sim,$(MAKE) --no-print-directory bist-sim)

# Any project check as a recorded step, for example result-targets
result-%:
	$(call run_step,$*,$(MAKE) --no-print-directory $*)

# Flat timing and the targets read both sign-off runs' parasitics
project-checks:
	@rm -f $(foreach check,$(PROJECT_CHECKS),$(RESULTS)/$(check).status)
	-@$(MAKE) --no-print-directory -k $(addprefix result-,$(PROJECT_CHECKS))
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_LEVELS=

# Both levels' flows run side by side up to the top's placement, which
# needs only the slice's placement abstract. The top's tree waits for the
# routed slice's views. Three jobs at most: the slice's detailed route
# (twelve threads) beside the top's stages (six) or the scan simulations
# (one each).
signoff:
	rm -rf $(RESULTS)
	-$(MAKE) --no-print-directory -k -j3 signoff-run-cfm_slice signoff-run-cfm_top result-four-state result-split-reset \
	    final-scan-sim-cfm_slice final-scan-sim-cfm_top final-bist-sim
	-$(MAKE) --no-print-directory -k $(addprefix result-,flat-timing targets scan-hops ir-spread \
	    check-floorplan-cfm_slice check-floorplan-cfm_top)
	@$(MAKE) --no-print-directory signoff-verdict

# Verdict over the recorded steps, which RESULTS may point elsewhere
signoff-verdict:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  log=$(RESULTS)/signoff-$$level.log; \
	  line=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -1); \
	  status=$$(cat $(RESULTS)/signoff-$$level.status 2>/dev/null); \
	  case "$$status:$$line" in \
	    "0:SIGNOFF PASS "*) echo "verdict: $$level: $$line";; \
	    *) echo "verdict: $$level FAILS: $${line:-no SIGNOFF line in $$log} (status $${status:-missing})"; failed=1;; \
	  esac; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  status=$$(cat $(RESULTS)/$$check.status 2>/dev/null); \
	  if [ "$$status" = 0 ]; then \
	    echo "verdict: $$check passed"; \
	  else \
	    echo "verdict: $$check FAILS (status $${status:-missing}, see $(RESULTS)/$$check.log)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then echo "verdict: FAIL"; exit 1; fi; \
	echo "verdict: PASS, $(words $(SIGNOFF_LEVELS)) sign-off runs and $(words $(PROJECT_CHECKS)) project checks"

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
	$(MAKE) --no-print-directory bench mutants split-reset THREADS=4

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
