# ======================================================================
# reports.tcl
# Timing and area reports of a stage after the tree
# ======================================================================

proc stage_reports {stage} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $::build/${stage}_setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $::build/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${stage}_drv.rpt
  report_design_area

  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"
              || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts "cells by threshold (physical cells and macros apart): $counts"
}
