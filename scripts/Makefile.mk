# ======================================================================
# Makefile.mk
# Project checks, final-netlist simulations, hand-off parts
# ======================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Options of the four-state run, for example --netlist FILE for each netlist
# Icarus cannot compile some slice constructs (a loop index into a 2-D packed
# array with a part-select, variable indices into struct members), so the RTL
# is elaborated by yosys first and the four-state run is then Icarus's.
FOUR_STATE_OPTIONS ?= --elaborate

# ----------------------------------------------------------------------
# Scan chain definitions and final-netlist simulations
# ----------------------------------------------------------------------

SLICE_DIR := $(CHECKS_ROOT)/build/cfm_slice
TOP_DIR   := $(CHECKS_ROOT)/build/cfm_top

# Level of the scan run: cfm_slice or cfm_top
SCAN_LEVEL ?= cfm_slice

.PHONY: four-state split-reset chains-cfm_slice chains-cfm_top scan-sim scan-sim-cfm_slice scan-sim-cfm_top bist-sim

four-state:
	cd $(CHECKS_ROOT) && scripts/four_state_sim.sh $(FOUR_STATE_OPTIONS)

# Table writes with the core reset reaching the register block and a table
# unit on different edges
split-reset:
	cd $(CHECKS_ROOT) && scripts/split_reset_sim.sh

# Chains traced in the final netlists and held to the stitch stage's record
chains-cfm_slice: $(SLICE_DIR)/chain_definitions.txt
chains-cfm_top: $(TOP_DIR)/chain_definitions.txt

$(SLICE_DIR)/chain_definitions.txt: $(SLICE_DIR)/8_final.odb $(CHECKS_ROOT)/scripts/scan_chains.py
	cd $(CHECKS_ROOT) && python3 scripts/scan_chains.py --top cfm_slice --expect 8 \
	    --stitch build/cfm_slice/cfm_slice.chains --out $@ build/cfm_slice/8_final.v

$(TOP_DIR)/chain_definitions.txt: $(TOP_DIR)/8_final.odb $(SLICE_DIR)/8_final.odb $(CHECKS_ROOT)/scripts/scan_chains.py
	cd $(CHECKS_ROOT) && python3 scripts/scan_chains.py --top cfm_top --expect 6 \
	    --stitch build/cfm_top/cfm_top.chains --block-stitch cfm_slice=build/cfm_slice/cfm_slice.chains \
	    --out $@ build/cfm_top/8_final.v build/cfm_slice/8_final.v

scan-sim: scan-sim-$(SCAN_LEVEL)

scan-sim-cfm_slice: $(SLICE_DIR)/chain_definitions.txt
	cd $(CHECKS_ROOT) && scripts/scan_shift_sim.sh cfm_slice

scan-sim-cfm_top: $(TOP_DIR)/chain_definitions.txt
	cd $(CHECKS_ROOT) && scripts/scan_shift_sim.sh cfm_top

# March C- over the 19 macros of the top and slice netlists. BIST_FAULT
# names one macro instance whose model gets a stuck bit, for example
# make bist-sim BIST_FAULT='u_slice_2/g_half[1].u_collar.g_wide.u_sram.u_macro'
# Such a run takes the fault-free run's bench where its files are the same.
BIST_FAULT ?=

bist-sim: $(TOP_DIR)/8_final.odb $(SLICE_DIR)/8_final.odb
	cd $(CHECKS_ROOT) && scripts/bist_sim.sh \
	    $(if $(BIST_FAULT),--fault '$(BIST_FAULT)' --build build/bist_sim --out build/bist_sim_fault)

# ----------------------------------------------------------------------
# Final-netlist simulations on bad inputs
# ----------------------------------------------------------------------

# A netlist copy with two links of one chain swapped, at top level cells
# of that level: the chain then skips ten cells, which loop on their own
BROKEN_cfm_slice := 1 100 110
BROKEN_cfm_top   := 2 100 110
BROKEN           := $(CHECKS_ROOT)/build/scan_sim_broken
BIST_DEMO_FAULT  ?= u_slice_2/g_half[1].u_collar.g_wide.u_sram.u_macro

.PHONY: check-sims chains-reordered bist-sim-fault handoff-missing

check-sims: chains-reordered scan-sim-broken-cfm_slice scan-sim-broken-cfm_top bist-sim-fault handoff-missing
	@echo "check-sims: PASS, each simulation and check failed on its bad input"

# Two neighbouring cells of a slice chain swapped: the chain still shifts,
# and only the order that the stitch stage recorded shows the change
chains-reordered: $(SLICE_DIR)/chain_definitions.txt
	@mkdir -p $(BROKEN)/reordered
	@cd $(CHECKS_ROOT) && python3 scripts/swap_chain_links.py --chains build/cfm_slice/chain_definitions.txt \
	    --chain 4 --positions 500,501,502 build/cfm_slice/8_final.v $(BROKEN)/reordered/cfm_slice.v
	@cd $(CHECKS_ROOT) && if python3 scripts/scan_chains.py --top cfm_slice --expect 8 \
	    --stitch build/cfm_slice/cfm_slice.chains --out $(BROKEN)/reordered/chain_definitions.txt \
	    $(BROKEN)/reordered/cfm_slice.v > $(BROKEN)/reordered.log 2>&1; then \
	    echo "chains-reordered: the chain check passed a reordered chain"; exit 1; \
	  fi; \
	  grep -F 'chain 4 item 500: the netlist has cell' $(BROKEN)/reordered.log && \
	  echo "chains-reordered: the chain check fails as it must"

# Passes only when the run fails and the broken chain alone fails in
# shift. Cells of other chains that capture from the broken chain's
# misloaded cells fail in capture too.
define scan_sim_broken
.PHONY: scan-sim-broken-$(1)
scan-sim-broken-$(1): $(CHECKS_ROOT)/build/$(1)/chain_definitions.txt
	@mkdir -p $(BROKEN)/$(1)
	@cd $(CHECKS_ROOT) && set -- $(BROKEN_$(1)) && python3 scripts/swap_chain_links.py \
	    --chains build/$(1)/chain_definitions.txt --chain $$$$1 --positions $$$$2,$$$$3 build/$(1)/8_final.v \
	    $(BROKEN)/$(1)/$(1).v
	@cd $(CHECKS_ROOT) && set -- $(BROKEN_$(1)) && \
	  if scripts/scan_shift_sim.sh $(1) --netlist $(BROKEN)/$(1)/$(1).v \
	      $(if $(filter cfm_top,$(1)),--netlist build/cfm_slice/8_final.v) --out $(BROKEN)/$(1)/run \
	      > $(BROKEN)/$(1).log 2>&1; then \
	    echo "scan-sim-broken-$(1): the scan simulation passed a broken chain"; exit 1; \
	  fi; \
	  grep -E "^chain .*(differs|FAIL)|^chain [0-9]+: (unload|shift) cycle" $(BROKEN)/$(1).log | head -12; \
	  shifted=$$$$(grep -E '^chain [0-9]+ cells [0-9]+ shift [0-9]+ bits [1-9]' $(BROKEN)/$(1).log | cut -d' ' -f2); \
	  if [ "$$$$shifted" != "$$$$1" ]; then \
	    echo "scan-sim-broken-$(1): chains '$$$$shifted' fail in shift, chain $$$$1 alone expected"; exit 1; \
	  fi; \
	  echo "scan-sim-broken-$(1): chain $$$$1 fails in shift as it must, the others only where they capture from it"
endef
$(foreach level,cfm_slice cfm_top,$(eval $(call scan_sim_broken,$(level))))

# Passes only when the run fails and names the faulty macro alone
bist-sim-fault: bist-sim
	@cd $(CHECKS_ROOT) && if scripts/bist_sim.sh --build build/bist_sim --out build/bist_sim_fault \
	    --fault '$(BIST_DEMO_FAULT)' > build/bist_sim_fault.log 2>&1; then \
	    echo "bist-sim-fault: BIST passed with a stuck bit in $(BIST_DEMO_FAULT)"; exit 1; \
	  fi; \
	  grep -E '^(MBIST_STATUS|sram model: .* stuck)' build/bist_sim_fault.log; \
	  named=$$(sed -n 's/^MBIST_STATUS bit [0-9]* names //p' build/bist_sim_fault.log); \
	  if [ "$$named" != '$(BIST_DEMO_FAULT)' ]; then \
	    echo "bist-sim-fault: MBIST_STATUS names '$$named', not $(BIST_DEMO_FAULT) alone"; exit 1; \
	  fi; \
	  echo "bist-sim-fault: BIST fails and names $(BIST_DEMO_FAULT) alone"

# The hand-off folder without one view, which the check must name
handoff-missing: handoff
	@cd $(CHECKS_ROOT) && rm -rf build/handoff_missing && mkdir -p build/handoff_missing/sdc && \
	  for file in $$(cd build/handoff && find . -type f ! -name cfm_top_tap.sdc); do \
	    ln -s $(CHECKS_ROOT)/build/handoff/$$file build/handoff_missing/$$file; \
	  done; \
	  if python3 scripts/handoff_check.py build/handoff_missing > build/handoff_missing.log 2>&1; then \
	    echo "handoff-missing: the check passed without sdc/cfm_top_tap.sdc"; exit 1; \
	  fi; \
	  grep -F 'sdc/cfm_top_tap.sdc is missing' build/handoff_missing.log && echo "handoff-missing: the check fails as it must"

# ----------------------------------------------------------------------
# Hand-off SDC and TAP table
# ----------------------------------------------------------------------

HANDOFF_SDC     := $(CHECKS_ROOT)/build/handoff_sdc
HANDOFF_THREADS ?= 2
cfm_top_MODES   := func scan_shift scan_capture mbist tap
cfm_slice_MODES := func scan_shift scan_capture mbist

# Each mode's SDC sources the clock, port and crossing files and places
# its port budgets on the routed tree, so a plain copy is written from the
# final database, one session a mode
define handoff_sdc
$(HANDOFF_SDC)/$(1)_$(2).sdc: $(CHECKS_ROOT)/build/$(1)/8_final.odb $(wildcard $(CHECKS_ROOT)/constraints/$(1)/*.sdc) \
    $(CHECKS_ROOT)/scripts/handoff_sdc.tcl $(if $(filter cfm_top,$(1)),$(SLICE_DIR)/views/cfm_slice.gds)
	@mkdir -p $(HANDOFF_SDC)
	cd $(CHECKS_ROOT) && LEVEL=$(1) MODE=$(2) SDC_OUT=$$@ HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_SDC)/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_SDC)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,cfm_top cfm_slice,$(foreach mode,$($(level)_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
HANDOFF_SDC_FILES := $(foreach level,cfm_top cfm_slice,$(foreach mode,$($(level)_MODES),$(HANDOFF_SDC)/$(level)_$(mode).sdc))

.PHONY: handoff-sdc tap-table
handoff-sdc: $(HANDOFF_SDC_FILES)

# doc/tap.rst must hold the tables that doc/tap_table.toml gives
tap-table:
	cd $(CHECKS_ROOT) && python3 scripts/tap_table.py --check-rst doc/tap.rst

# ----------------------------------------------------------------------
# Flat timing and the targets that sign-off does not measure
# ----------------------------------------------------------------------

TOP_SIGNOFF    ?= build/signoff/cfm_top
SLICE_SIGNOFF  ?= build/signoff/cfm_slice
SLICE_BUILD    ?= build/cfm_slice
TOP_BUILD      ?= build/cfm_top
FLAT_OUT       ?= build/flat_timing
FINAL_STAGE    ?= 8_final
TARGETS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: flat-timing targets scan-hops

flat-timing:
	cd $(CHECKS_ROOT) && scripts/flat_timing.sh $(TOP_SIGNOFF) $(SLICE_SIGNOFF) $(FLAT_OUT)

# The top's IR drop with each slice's current spread along its supply
# pins, on the top's final database and both sign-off runs' power; and
# the same run with the pins left whole, as sign-off reads them, which
# must fail (the model's bad input)
.PHONY: ir-spread check-ir-spread
ir-spread:
	cd $(CHECKS_ROOT) && openroad -exit -no_init -threads 4 scripts/ir_spread.tcl

check-ir-spread:
	@mkdir -p $(CHECKS_ROOT)/build/ir_spread_whole
	@cd $(CHECKS_ROOT) && if IR_SPREAD_PIECE=0 IR_SPREAD_OUT=build/ir_spread_whole \
	    openroad -exit -no_init -threads 4 scripts/ir_spread.tcl > build/ir_spread_whole/run.log 2>&1; then \
	  echo "check-ir-spread: passed with the pins whole"; exit 1; \
	elif ! grep -q '^IR SPREAD FAIL: worst drop' build/ir_spread_whole/run.log; then \
	  tail -5 build/ir_spread_whole/run.log; echo "check-ir-spread: failed without a drop figure"; exit 1; \
	else \
	  grep '^ir_spread: V\|^IR SPREAD' build/ir_spread_whole/run.log; \
	  echo "check-ir-spread: failed as it must with the pins whole"; \
	fi

targets:
	cd $(CHECKS_ROOT) && $(TARGETS_PYTHON) scripts/targets.py --top-signoff $(TOP_SIGNOFF) \
	    --slice-signoff $(SLICE_SIGNOFF) --top-build $(TOP_BUILD) --slice-build $(SLICE_BUILD) \
	    --final-stage $(FINAL_STAGE)

# The top's setup false path through the slice scan outputs holds only
# while this structural proof passes on the final netlists
scan-hops:
	cd $(CHECKS_ROOT) && python3 scripts/scan_hops.py $(TOP_BUILD)/$(FINAL_STAGE).v $(SLICE_BUILD)/$(FINAL_STAGE).v

# ----------------------------------------------------------------------
# Hierarchy test case of the flat timing and targets scripts
# ----------------------------------------------------------------------

CASE_SOURCE  := tests/cases/hierarchy
FLAT_CASE    ?= build/flat_case
CASE_RUNS    := $(FLAT_CASE)/runs
CASE_THREADS ?= 2
comma        := ,
CASE_FLAT    := FLAT_SDC_DIR=$(CASE_SOURCE) FLAT_THREADS=$(CASE_THREADS) scripts/flat_timing.sh
CASE_TARGETS := $(TARGETS_PYTHON) scripts/targets.py --top-sdc $(CASE_SOURCE)/func.sdc \
                --slice-sdc $(CASE_SOURCE)/func.sdc --top-build $(FLAT_CASE)/top_build \
                --slice-build $(FLAT_CASE)/slice_build --slice-signoff $(FLAT_CASE)/slice

# Scan hop case
HOPS_SOURCE  := tests/cases/scan_hops
HOPS_CASE    ?= build/scan_hops/case
CASE_HOPS    := python3 scripts/scan_hops.py

# Run $(2) with its output in $(CASE_RUNS)/$(1).log, which must pass
define case_pass
@cd $(CHECKS_ROOT) && if $(2) > $(CASE_RUNS)/$(1).log 2>&1; then \
	  echo "check-scripts: $(1) passed"; \
	else \
	  tail -5 $(CASE_RUNS)/$(1).log; echo "check-scripts: $(1) failed on the good case"; exit 1; \
	fi
endef

# Run $(3) on a bad input, which must fail and print $(2). The message is
# required so that a run that fails for another reason (a missing tool,
# for example) is not taken as evidence.
define case_fail
@cd $(CHECKS_ROOT) && if $(3) > $(CASE_RUNS)/$(1).log 2>&1; then \
	  echo "check-scripts: $(1) passed on a bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(CASE_RUNS)/$(1).log; then \
	  tail -5 $(CASE_RUNS)/$(1).log; echo "check-scripts: $(1) failed without printing '$(2)'"; exit 1; \
	else \
	  echo "check-scripts: $(1) failed as it must: $(2)"; \
	fi
endef

.PHONY: flat-case check-scripts

flat-case:
	cd $(CHECKS_ROOT) && rm -rf $(FLAT_CASE) && python3 $(CASE_SOURCE)/make_case.py $(FLAT_CASE)
	cd $(CHECKS_ROOT) && CASE=$(FLAT_CASE) openroad -exit -no_splash -threads 1 $(CASE_SOURCE)/databases.tcl \
	    > $(FLAT_CASE)/databases.log 2>&1 || { tail -5 $(FLAT_CASE)/databases.log; exit 1; }

check-scripts: flat-case
	cd $(CHECKS_ROOT) && mkdir -p $(CASE_RUNS)
	$(call case_pass,flat_good,FLAT_MODES=func FLAT_CORNERS=SS $(CASE_FLAT) \
	    $(FLAT_CASE)/top $(FLAT_CASE)/slice $(CASE_RUNS)/flat_good)
	$(call case_pass,targets_good,$(CASE_TARGETS) --top-signoff $(FLAT_CASE)/top)
	$(call case_fail,flat_unannotated,4 unannotated drivers$(comma) for example u_slice_0/input_buffer/Y,\
	    FLAT_MODES=func FLAT_CORNERS=SS $(CASE_FLAT) $(FLAT_CASE)/top $(FLAT_CASE)/slice_unannotated \
	    $(CASE_RUNS)/flat_unannotated)
	$(call case_fail,flat_garbled,$(FLAT_CASE)/slice_garbled/parasitics/SS.spef line 63,\
	    FLAT_MODES=func FLAT_CORNERS=SS $(CASE_FLAT) $(FLAT_CASE)/top $(FLAT_CASE)/slice_garbled \
	    $(CASE_RUNS)/flat_garbled)
	$(call case_fail,flat_slow,4 pins over their slew limit$(comma) worst 427.9 ps against 320.0 ps,\
	    FLAT_MODES=func FLAT_CORNERS=SS $(CASE_FLAT) $(FLAT_CASE)/top $(FLAT_CASE)/slice_slow \
	    $(CASE_RUNS)/flat_slow)
	$(call case_fail,flat_tight,flat_timing: setup slack -,\
	    FLAT_MODES=tight FLAT_CORNERS=SS $(CASE_FLAT) $(FLAT_CASE)/top $(FLAT_CASE)/slice $(CASE_RUNS)/flat_tight)
	$(call case_fail,flat_no_ff,$(FLAT_CASE)/top/parasitics/FF.spef is missing,\
	    FLAT_MODES=func FLAT_CORNERS=FF $(CASE_FLAT) $(FLAT_CASE)/top $(FLAT_CASE)/slice $(CASE_RUNS)/flat_no_ff)
	$(call case_fail,targets_no_ir,$(FLAT_CASE)/top_no_ir/report.json has no ir check,\
	    $(CASE_TARGETS) --top-signoff $(FLAT_CASE)/top_no_ir)
	$(call case_fail,targets_over_plan,rows missed or not measured: cfm_slice cells at placement,\
	    $(CASE_TARGETS) --top-signoff $(FLAT_CASE)/top --slice-build $(FLAT_CASE)/slice_over_build)
	$(call case_fail,targets_unplaced,$(FLAT_CASE)/top_unplaced_build/5_place.odb is missing,\
	    $(CASE_TARGETS) --top-signoff $(FLAT_CASE)/top --top-build $(FLAT_CASE)/top_unplaced_build)
	cd $(CHECKS_ROOT) && rm -rf $(HOPS_CASE) && python3 $(HOPS_SOURCE)/make_case.py $(HOPS_CASE)
	$(call case_pass,hops_good,$(CASE_HOPS) $(HOPS_CASE)/top.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_nand,u_slice_1/scan_out[1]: net slice_scan_out[3] reaches status_gate/A (NAND2x1_ASAP7_75t_R),\
	    $(CASE_HOPS) $(HOPS_CASE)/top_hop_nand.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_flop_d,u_slice_0/scan_out[0]: net hop_0_buf reaches status_register/D (DFFHQNx1_ASAP7_75t_L),\
	    $(CASE_HOPS) $(HOPS_CASE)/top_hop_flop.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_latch_logic,net scan_lockup_0_0_q reaches status_gate/B (NAND2x1_ASAP7_75t_R),\
	    $(CASE_HOPS) $(HOPS_CASE)/top_latch_logic.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_top_se,net se_gated is driven by se_gate/Y (OR2x2_ASAP7_75t_R)$(comma) not by a buffer,\
	    $(CASE_HOPS) $(HOPS_CASE)/top_se_logic.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_block_se,net se_inverted is driven by se_inverter/Y (INVx1_ASAP7_75t_R)$(comma) not by a buffer,\
	    $(CASE_HOPS) $(HOPS_CASE)/top_block_se_inverted.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_slice_se,net se_gated is driven by se_gate/Y (AND2x2_ASAP7_75t_R)$(comma) not by a buffer,\
	    $(CASE_HOPS) $(HOPS_CASE)/top.v $(HOPS_CASE)/slice_se_logic.v)
	$(call case_fail,hops_slice_in_flop,scan_in[1]: net scan_in_delayed reaches stray_register/D (DFFHQNx1_ASAP7_75t_L),\
	    $(CASE_HOPS) $(HOPS_CASE)/top.v $(HOPS_CASE)/slice_in_flop.v)
	$(call case_fail,hops_open_scan_out,u_slice_1/scan_out[0] is not connected,\
	    $(CASE_HOPS) $(HOPS_CASE)/top_open_scan_out.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_no_slice,cfm_top has no cfm_slice instance,\
	    $(CASE_HOPS) $(HOPS_CASE)/top_no_slice.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_unknown_cell,cannot classify cell type SDFRx1_ASAP7_75t_L of instance status_register,\
	    $(CASE_HOPS) $(HOPS_CASE)/top_unknown_cell.v $(HOPS_CASE)/slice.v)
	$(call case_fail,hops_positional,slice_positional.v line 41: instance output_inverter: only named connections,\
	    $(CASE_HOPS) $(HOPS_CASE)/top.v $(HOPS_CASE)/slice_positional.v)
	$(call case_fail,hops_missing,cannot read $(HOPS_CASE)/missing.v,\
	    $(CASE_HOPS) $(HOPS_CASE)/missing.v $(HOPS_CASE)/slice.v)
	$(call case_pass,tap_table_good,python3 scripts/tap_table.py --check-rst doc/tap.rst)
	$(call case_fail,tap_table_shared,MBIST_STATUS and MBIST_CTRL share code 1000,\
	    python3 scripts/tap_table.py --table tests/cases/tap_table/shared_code.toml)
	cd $(CHECKS_ROOT) && sed -E 's/^(   MBIST_CTRL +)1000 /\11010 /' doc/tap.rst > $(CASE_RUNS)/tap_stale.rst
	$(call case_fail,tap_table_stale,the written tables differ from doc/tap_table.toml,\
	    python3 scripts/tap_table.py --check-rst $(CASE_RUNS)/tap_stale.rst)
	@echo "check-scripts: PASS, good case passed and every bad input failed"
