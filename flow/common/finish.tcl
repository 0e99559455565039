# ======================================================================
# finish.tcl
# Filler, final database, netlist and DEF
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
source flow/common/reports.tcl
open_stage 7_4_repair
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# The filler beside a cell must share its threshold voltage's implant,
# so each filler comes in every flavour that the design uses
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

if {[file exists flow/$level/slice_copy.tcl]} {
  source flow/$level/slice_copy.tcl
  restore_obstructions cfm_slice build/cfm_slice/cfm_slice.lef M6
}

write_db $build/8_final.odb

# Routing blockages stay out of the DEF, which the GDS is streamed from
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $build/8_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/8_final.v

# ----------------------------------------------------------------------
# Reports on routed parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
stage_reports 8_final
