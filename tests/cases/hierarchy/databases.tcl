# ======================================================================
# databases.tcl
# Floorplan databases of the hierarchy test case
# ======================================================================

# Usage, after make_case.py has written CASE:
#   CASE=build/flat_case openroad -exit -no_splash tests/cases/hierarchy/databases.tcl

set case     $::env(CASE)
set platform $::env(FLOW_HOME)/platforms/asap7
set site     asap7sc7p5t

# ----------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------

# Pins only, so that the top's database holds the slices as blocks and
# its cell count leaves their cells out
file mkdir $case/slice_build $case/top_build
set stream [open $case/slice_build/cfm_slice.lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $stream "MACRO cfm_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 4.32 BY 0.81 ;"
foreach {pin direction y} {clk INPUT 0.048 d INPUT 0.144 q OUTPUT 0.240} {
  puts $stream "  PIN $pin\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;"
  puts $stream "      RECT 0.000 $y 0.024 [format %.3f [expr {$y + 0.024}]] ;\n    END\n  END $pin"
}
puts $stream "END cfm_slice\n\nEND LIBRARY"
close $stream

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $case/slice_build/cfm_slice.lef

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The top is linked before the slice's netlist is read, so that its
# copies stay blocks of the abstract.
read_verilog $case/top/layout/final.v
link_design cfm_top
initialize_floorplan -site $site -die_area {0 0 21.6 2.7} -core_area {0.54 0.54 21.06 2.16}
write_db $case/top_build/5_place.odb
write_db $case/top_build/8_final.odb

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

# 2.16 um of cells in one 0.27 um row of 74 sites (3.996 um) is 54.05%
# utilization, the slice's starting figure.
read_verilog $case/slice/layout/final.v
link_design cfm_slice
initialize_floorplan -site $site -die_area {0 0 4.32 0.81} -core_area {0.054 0.27 4.05 0.54}
write_db $case/slice_build/2_floorplan.odb
write_db $case/slice_build/5_place.odb

# One hold delay cell, which the final count leaves out
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] hold_delay
write_db $case/slice_build/8_final.odb

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# The top without a placement database
file mkdir $case/top_unplaced_build
file copy -force $case/top_build/8_final.odb $case/top_unplaced_build/8_final.odb

# A placed slice of 57,961 cells besides its hold delay cell, one over the
# plan's 55,200 and its 5% margin
file mkdir $case/slice_over_build
foreach stage {2_floorplan 8_final} {
  file copy -force $case/slice_build/$stage.odb $case/slice_over_build/$stage.odb
}
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
for {set index 0} {$index < 57956} {incr index} {
  odb::dbInst_create $block $inverter surplus_$index
}
write_db $case/slice_over_build/5_place.odb
