# ======================================================================
# Makefile.mk
# Synthesis, floorplan, power grid, scan and placement per level
# ======================================================================

# A stage is redone when the content of its inputs changes, never for a
# date alone. Each stage keeps a hash file of its inputs, rewritten only
# when the hash differs, and its database depends on that file.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 6
FLOW_LEVELS  := cfm_slice cfm_top

FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Hash of the named files and settings, renamed into place only when it
# changed. The new hash is written under a name of this process's own:
# the sign-off target runs makes side by side, and with one shared name a
# make renamed the file away under another's compare, which then took the
# inputs for changed and built both levels again (fourth pass record).
# Paths count from the checkout's root, so that a build folder moved to
# another checkout of the same commit is up to date.
define flow_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | sed 's|$(FLOW_ROOT)/||'; echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# One openroad stage, with its log beside the database
define flow_stage
	@echo "openroad $(2) for $(1)"
	@cd $(FLOW_ROOT) && LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) $(4) openroad -exit -no_init -threads $(FLOW_THREADS) \
	    $(2) > build/$(1)/$(3).log 2>&1 || { tail -40 build/$(1)/$(3).log; exit 1; }
endef

.PHONY: flow-force
flow-force:

# Kit views for streaming
FLOW_PLATFORM   := $(FLOW_HOME)/platforms/asap7
FLOW_TECH_LEF   := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS  := $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_MACRO_LEFS := $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_CELL_GDS   := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE      ?= python3

# The top streams the routed slice
cfm_slice_BLOCK_LEFS :=
cfm_slice_BLOCK_GDS  :=
cfm_top_BLOCK_LEFS   := $(FLOW_ROOT)/build/cfm_slice/views/cfm_slice.lef
cfm_top_BLOCK_GDS    := $(FLOW_ROOT)/build/cfm_slice/8_final.gds

# ----------------------------------------------------------------------
# Inputs by level and stage
# ----------------------------------------------------------------------

# RTL files of each level, as its design file lists them
cfm_slice_DESIGN := $(FLOW_ROOT)/designs/cfm_slice.json
cfm_top_DESIGN   := $(FLOW_ROOT)/design.json
flow_rtl = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

define flow_level
$(1)_DIR          := $(FLOW_ROOT)/build/$(1)
$(1)_ORFS         := $(FLOW_ROOT)/build/$(1)/orfs
$(1)_ORFS_RESULTS := $$($(1)_ORFS)/results/asap7/$(1)/base

# Synthesis reads only the period from the flow's settings, so the SDC
# files count from the floorplan on, where every stage reads them. Of
# the design file only its list of RTL files counts, which the hash
# holds in order; its bench section does not.
$(1)_SYNTH_INPUTS     = $$(call flow_rtl,$$($(1)_DESIGN)) $(FLOW_ROOT)/flow/$(1)/config.mk
$(1)_FLOORPLAN_INPUTS = $$($(1)_DIR)/synth.hash $(FLOW_ROOT)/flow/common/open.tcl \
                        $(FLOW_ROOT)/flow/$(1)/settings.tcl $(FLOW_ROOT)/flow/$(1)/floorplan.tcl \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/slice_copy.tcl) \
                        $(filter-out $(foreach mode,func scan_shift scan_capture mbist tap,%/$(mode).sdc), \
                          $(wildcard $(FLOW_ROOT)/constraints/$(1)/*.sdc))
$(1)_PDN_INPUTS       = $$($(1)_DIR)/floorplan.hash $(FLOW_ROOT)/flow/$(1)/pdn.tcl
$(1)_SCAN_INPUTS      = $$($(1)_DIR)/pdn.hash $(FLOW_ROOT)/flow/common/scan.tcl
$(1)_GLOBAL_INPUTS    = $$($(1)_DIR)/scan.hash $(FLOW_ROOT)/flow/common/global_place.tcl \
                        $(FLOW_ROOT)/flow/common/chains.tcl $(FLOW_ROOT)/flow/$(1)/stitch.tcl \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/strips.tcl)
$(1)_PLACE_INPUTS     = $$($(1)_DIR)/global.hash $(FLOW_ROOT)/flow/common/place.tcl \
                        $(FLOW_ROOT)/flow/common/fanout.tcl
$(1)_CTS_INPUTS       = $$($(1)_DIR)/place.hash $(FLOW_ROOT)/flow/common/cts.tcl \
                        $(FLOW_ROOT)/flow/common/clock_nets.tcl \
                        $(FLOW_ROOT)/flow/common/corners.tcl $(FLOW_ROOT)/flow/$(1)/routing.tcl \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/lockups.tcl) \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/clock_regions.tcl)
$(1)_GROUTE_INPUTS    = $$($(1)_DIR)/cts.hash $(FLOW_ROOT)/flow/common/global_route.tcl \
                        $(FLOW_ROOT)/flow/common/clock_nets.tcl \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/strap_columns.tcl)
$(1)_ROUTE_INPUTS     = $$($(1)_DIR)/groute.hash $(FLOW_ROOT)/flow/common/detail_route.tcl
$(1)_ECO_INPUTS       = $$($(1)_DIR)/route.hash $(FLOW_ROOT)/flow/common/route_eco.tcl
$(1)_TIMING_INPUTS    = $$($(1)_DIR)/eco.hash $(FLOW_ROOT)/flow/common/timing_eco.tcl \
                        $(FLOW_ROOT)/flow/$(1)/eco.tcl
$(1)_REPAIR_INPUTS    = $$($(1)_DIR)/timing.hash $(FLOW_ROOT)/flow/common/repair_eco.tcl \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/repair.tcl)
$(1)_FINAL_INPUTS     = $$($(1)_DIR)/repair.hash $(FLOW_ROOT)/flow/common/finish.tcl \
                        $(wildcard $(FLOW_ROOT)/flow/$(1)/slice_copy.tcl)
$(1)_GDS_INPUTS       = $$($(1)_DIR)/final.hash
$(1)_VIEWS_INPUTS     = $$($(1)_DIR)/gds.hash $(FLOW_ROOT)/flow/common/views.tcl \
                        $(FLOW_ROOT)/flow/common/abstract_lef.tcl \
                        $(FLOW_ROOT)/flow/common/min_view.tcl

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) global-$(1) place-$(1)
.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) timing-eco-$(1) repair-eco-$(1) final-$(1) gds-$(1)
synth-$(1):     $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
pdn-$(1):       $$($(1)_DIR)/3_pdn.odb
scan-$(1):      $$($(1)_DIR)/4_scan.odb
global-$(1):    $$($(1)_DIR)/5_1_global.odb
place-$(1):     $$($(1)_DIR)/5_place.odb
cts-$(1):       $$($(1)_DIR)/6_cts.odb
groute-$(1):    $$($(1)_DIR)/7_1_global_route.odb
route-$(1):     $$($(1)_DIR)/7_route.odb
eco-$(1):       $$($(1)_DIR)/7_2_eco.odb
timing-eco-$(1): $$($(1)_DIR)/7_3_timing.odb
repair-eco-$(1): $$($(1)_DIR)/7_4_repair.odb
final-$(1):     $$($(1)_DIR)/8_final.odb
gds-$(1):       $$($(1)_DIR)/8_final.gds

$$($(1)_DIR)/synth.hash: flow-force
	$$(call flow_hash,$$($(1)_SYNTH_INPUTS),$(FLOW_DONT_USE))
$$($(1)_DIR)/floorplan.hash: $$($(1)_DIR)/synth.hash flow-force
	$$(call flow_hash,$$($(1)_FLOORPLAN_INPUTS))
$$($(1)_DIR)/pdn.hash: $$($(1)_DIR)/floorplan.hash flow-force
	$$(call flow_hash,$$($(1)_PDN_INPUTS))
$$($(1)_DIR)/scan.hash: $$($(1)_DIR)/pdn.hash flow-force
	$$(call flow_hash,$$($(1)_SCAN_INPUTS))
$$($(1)_DIR)/global.hash: $$($(1)_DIR)/scan.hash flow-force
	$$(call flow_hash,$$($(1)_GLOBAL_INPUTS))
$$($(1)_DIR)/place.hash: $$($(1)_DIR)/global.hash flow-force
	$$(call flow_hash,$$($(1)_PLACE_INPUTS))
$$($(1)_DIR)/cts.hash: $$($(1)_DIR)/place.hash flow-force
	$$(call flow_hash,$$($(1)_CTS_INPUTS))
$$($(1)_DIR)/groute.hash: $$($(1)_DIR)/cts.hash flow-force
	$$(call flow_hash,$$($(1)_GROUTE_INPUTS))
$$($(1)_DIR)/route.hash: $$($(1)_DIR)/groute.hash flow-force
	$$(call flow_hash,$$($(1)_ROUTE_INPUTS))
$$($(1)_DIR)/eco.hash: $$($(1)_DIR)/route.hash flow-force
	$$(call flow_hash,$$($(1)_ECO_INPUTS))
$$($(1)_DIR)/timing.hash: $$($(1)_DIR)/eco.hash flow-force
	$$(call flow_hash,$$($(1)_TIMING_INPUTS))
$$($(1)_DIR)/repair.hash: $$($(1)_DIR)/timing.hash flow-force
	$$(call flow_hash,$$($(1)_REPAIR_INPUTS))
$$($(1)_DIR)/final.hash: $$($(1)_DIR)/repair.hash flow-force
	$$(call flow_hash,$$($(1)_FINAL_INPUTS))
$$($(1)_DIR)/gds.hash: $$($(1)_DIR)/final.hash flow-force
	$$(call flow_hash,$$($(1)_GDS_INPUTS))

# ORFS synthesis at the slow corner, from a clean work folder
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/synth.hash
	rm -rf $$($(1)_ORFS)
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	    PROJECT_ROOT=$(FLOW_ROOT) WORK_HOME=$$($(1)_ORFS) NUM_CORES=$(FLOW_THREADS) \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" $$($(1)_ORFS_RESULTS)/1_2_yosys.v
	cp $$($(1)_ORFS)/reports/asap7/$(1)/base/synth_stat.txt $$($(1)_DIR)/1_synth_stat.txt
	cp $$($(1)_ORFS_RESULTS)/1_2_yosys.v $$@

# Each stage also follows the database before it, which is rewritten
# only when that stage's own inputs changed
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/floorplan.hash $$($(1)_DIR)/1_synth.v
	$$(call flow_stage,$(1),flow/$(1)/floorplan.tcl,2_floorplan)
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/pdn.hash $$($(1)_DIR)/2_floorplan.odb
	$$(call flow_stage,$(1),flow/$(1)/pdn.tcl,3_pdn)
$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/scan.hash $$($(1)_DIR)/3_pdn.odb
	$$(call flow_stage,$(1),flow/common/scan.tcl,4_scan)
$$($(1)_DIR)/5_1_global.odb: $$($(1)_DIR)/global.hash $$($(1)_DIR)/4_scan.odb
	$$(call flow_stage,$(1),flow/common/global_place.tcl,5_1_global)
$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/place.hash $$($(1)_DIR)/5_1_global.odb
	$$(call flow_stage,$(1),flow/common/place.tcl,5_place)
$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/cts.hash $$($(1)_DIR)/5_place.odb
	$$(call flow_stage,$(1),flow/common/cts.tcl,6_cts)
$$($(1)_DIR)/7_1_global_route.odb: $$($(1)_DIR)/groute.hash $$($(1)_DIR)/6_cts.odb
	$$(call flow_stage,$(1),flow/common/global_route.tcl,7_1_global_route)
$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/route.hash $$($(1)_DIR)/7_1_global_route.odb
	$$(call flow_stage,$(1),flow/common/detail_route.tcl,7_route)
$$($(1)_DIR)/7_2_eco.odb: $$($(1)_DIR)/eco.hash $$($(1)_DIR)/7_route.odb
	$$(call flow_stage,$(1),flow/common/route_eco.tcl,7_2_eco)
# Timing and slew ECO on the extracted routed database, with its own
# reroute; a level whose settings turn it off gets the route ECO's
# database written again
$$($(1)_DIR)/7_3_timing.odb: $$($(1)_DIR)/timing.hash $$($(1)_DIR)/7_2_eco.odb
	$$(call flow_stage,$(1),flow/common/timing_eco.tcl,7_3_timing)
# Second ECO on the first one's extraction, rerouting only what it
# touches; a level without it gets the first ECO's database written again
$$($(1)_DIR)/7_4_repair.odb: $$($(1)_DIR)/repair.hash $$($(1)_DIR)/7_3_timing.odb
	$$(call flow_stage,$(1),flow/common/repair_eco.tcl,7_4_repair)
$$($(1)_DIR)/8_final.odb: $$($(1)_DIR)/final.hash $$($(1)_DIR)/7_4_repair.odb
	$$(call flow_stage,$(1),flow/common/finish.tcl,8_final)

# GDS streamed by KLayout from the final DEF with the platform's
# technology, whose LEF paths count from the DEF's folder. The reader also
# takes every LEF file in that folder, and the top's keeps a routing copy
# of the slice's abstract, so the DEF is streamed from a folder of its own.
$$($(1)_DIR)/8_final.gds: $$($(1)_DIR)/gds.hash $$($(1)_DIR)/8_final.odb
	mkdir -p $$($(1)_DIR)/stream
	ln -sf ../8_final.def $$($(1)_DIR)/stream/8_final.def
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $$($(1)_DIR)/stream/klayout.lyt \
	    --lef-files $$(FLOW_TECH_LEF) $$(FLOW_CELL_LEFS) $$(FLOW_MACRO_LEFS) $$($(1)_BLOCK_LEFS) \
	    --reference-dir $$($(1)_DIR)/stream > $$($(1)_DIR)/8_gds.log 2>&1
	cd $(FLOW_ROOT) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	    -rd in_def=$$($(1)_DIR)/stream/8_final.def -rd in_files="$$(FLOW_CELL_GDS) $$($(1)_BLOCK_GDS)" \
	    -rd seal_file="" -rd out_file=$$($(1)_DIR)/8_final.new.gds -rd tech_file=$$($(1)_DIR)/stream/klayout.lyt \
	    -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py >> $$($(1)_DIR)/8_gds.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/8_gds.log; exit 1; }
	mv $$($(1)_DIR)/8_final.new.gds $$@

# Layout picture of the final GDS
.PHONY: picture-$(1)
picture-$(1): $$($(1)_DIR)/8_final.gds
	cd $(FLOW_ROOT) && klayout -zz -rd layout=$$($(1)_DIR)/8_final.gds \
	    -rd props=$$(FLOW_PLATFORM)/KLayout/asap7.lyp -rd out=$$($(1)_DIR)/8_final.png -r flow/common/picture.py

# Map of the cells after the tree, with the stages' registers in colour
.PHONY: map-$(1)
map-$(1): $$($(1)_DIR)/6_cts.odb
	cd $(FLOW_ROOT) && openroad -python -exit flow/common/map_picture.py $$($(1)_DIR)/6_cts.odb $$($(1)_DIR)/6_cts_map.png

# Reports on the placed level, outside the chain of stages
.PHONY: congestion-$(1) check-floorplan-$(1)
congestion-$(1): $$($(1)_DIR)/5_place.odb
	$$(call flow_stage,$(1),flow/common/congestion.tcl,5_place_congestion)
check-floorplan-$(1): $$($(1)_DIR)/5_place.odb
	cd $(FLOW_ROOT) && LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/check_floorplan.tcl

# The same check on the floorplan stage alone, without placement
.PHONY: check-floorplan-stage-$(1)
check-floorplan-stage-$(1): $$($(1)_DIR)/2_floorplan.odb
	cd $(FLOW_ROOT) && LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOORPLAN_ONLY=1 openroad -exit -no_init scripts/check_floorplan.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------
# Slice abstract for the top
# ----------------------------------------------------------------------

cfm_slice_ABSTRACT_INPUTS = $(cfm_slice_DIR)/place.hash $(FLOW_ROOT)/flow/common/abstract.tcl \
                            $(FLOW_ROOT)/flow/common/abstract_lef.tcl

.PHONY: abstract-cfm_slice
abstract-cfm_slice: $(cfm_slice_DIR)/cfm_slice.lef

$(cfm_slice_DIR)/abstract.hash: $(cfm_slice_DIR)/place.hash flow-force
	$(call flow_hash,$(cfm_slice_ABSTRACT_INPUTS))
$(cfm_slice_DIR)/cfm_slice.lef: $(cfm_slice_DIR)/abstract.hash $(cfm_slice_DIR)/5_place.odb
	$(call flow_stage,cfm_slice,flow/common/abstract.tcl,6_abstract_fast,VIEW_CORNER=FF)
	$(call flow_stage,cfm_slice,flow/common/abstract.tcl,6_abstract_typical,VIEW_CORNER=TT)
	$(call flow_stage,cfm_slice,flow/common/abstract.tcl,6_abstract_slow,VIEW_CORNER=SS)

# Routed views, one corner a session, beside a copy of the GDS
define flow_views
.PHONY: views-$(1)
views-$(1): $$($(1)_DIR)/views/$(1).gds

$$($(1)_DIR)/views.hash: $$($(1)_DIR)/gds.hash flow-force
	$$(call flow_hash,$$($(1)_VIEWS_INPUTS))
$$($(1)_DIR)/views/$(1).gds: $$($(1)_DIR)/views.hash $$($(1)_DIR)/8_final.gds
	$$(call flow_stage,$(1),flow/common/views.tcl,9_views_fast,VIEW_CORNER=FF)
	$$(call flow_stage,$(1),flow/common/views.tcl,9_views_typical,VIEW_CORNER=TT)
	$$(call flow_stage,$(1),flow/common/views.tcl,9_views_slow,VIEW_CORNER=SS)
	cp $$($(1)_DIR)/8_final.gds $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level))))

# The top's tree and routing read the routed slice's views. Views of the
# slice's tree stage gave its registers a mean clock arrival 48.6 ps over
# the routed slice's at SS (299.4 against 250.8 ps), so a top balanced on
# them clocked the slices early and missed hold into its return stages.
cfm_top_CTS_INPUTS += $(cfm_slice_DIR)/views.hash
cfm_top_CTS_INPUTS += $(FLOW_ROOT)/flow/cfm_top/clock_root.tcl
$(cfm_top_DIR)/cts.hash: $(cfm_slice_DIR)/views.hash
$(cfm_top_DIR)/6_cts.odb: $(cfm_slice_DIR)/views/cfm_slice.gds

$(cfm_top_DIR)/views.hash: $(cfm_slice_DIR)/views.hash
$(cfm_top_DIR)/views/cfm_top.gds: $(cfm_slice_DIR)/views/cfm_slice.gds
$(cfm_top_DIR)/gds.hash: $(cfm_slice_DIR)/gds.hash
$(cfm_top_DIR)/8_final.gds: $(cfm_slice_DIR)/views/cfm_slice.gds

# The top is synthesized on the slice's timing view and placed by its
# abstract
cfm_top_SYNTH_INPUTS += $(cfm_slice_DIR)/abstract.hash
$(cfm_top_DIR)/synth.hash: $(cfm_slice_DIR)/abstract.hash
$(cfm_top_DIR)/1_synth.v: $(cfm_slice_DIR)/cfm_slice.lef

# ----------------------------------------------------------------------
# Bump feed points for the top's IR-drop sign-off
# ----------------------------------------------------------------------

# The sign-off configuration includes a committed copy, which must match
# the points that the current power grid gives: after a change of the
# grid or the bump settings, copy build/cfm_top/bumps.toml over it.
.PHONY: bumps-cfm_top
bumps-cfm_top: $(cfm_top_DIR)/3_pdn.odb
	$(call flow_stage,cfm_top,flow/cfm_top/bumps.tcl,3_bumps,BUMPS_OUT=build/cfm_top/bumps.toml)
	@grep -E '^(VDD|VSS): ' $(cfm_top_DIR)/3_bumps.log
	@cmp -s $(cfm_top_DIR)/bumps.toml $(FLOW_ROOT)/signoff/cfm_top_bumps.toml || \
	  { echo "signoff/cfm_top_bumps.toml differs from build/cfm_top/bumps.toml, the grid's own points"; exit 1; }

# ----------------------------------------------------------------------
# Aggregates and the floorplan check
# ----------------------------------------------------------------------

.PHONY: synth floorplan pdn scan place check-floorplan
synth:     $(foreach level,$(FLOW_LEVELS),synth-$(level))
floorplan: $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
pdn:       $(foreach level,$(FLOW_LEVELS),pdn-$(level))
scan:      $(foreach level,$(FLOW_LEVELS),scan-$(level))
place:     $(foreach level,$(FLOW_LEVELS),place-$(level))

check-floorplan: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))
