# ======================================================================
# ports.sdc
# Slice port budgets by interface
# ======================================================================

# Port conditions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports -filter "direction == input" {frag_* post_* cfg_* res_* mbist_* rst_n scan_*}]
set_load 5.0 [all_outputs]

# The block's timing views are written without the clock driver, which
# the model would otherwise count into every arc.
if {![info exists ::views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine and merge
# Every input comes from a top spine register about 150 um away on M7 and
# lands in the slice's input register by the pins, so the top keeps 60%
# of the period. Outputs leave through the slice's output queue mux and
# reach the top's merge register through its arbiter mux, so the period
# is split evenly.
set spine_inputs [get_ports -filter "direction == input" {frag_* post_* cfg_* res_* mbist_*}]
set spine_outputs [get_ports -filter "direction == output" {frag_* post_* cfg_* res_* done_* mbist_*}]
set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Core reset
# The top's reset synchronizer is at the far end of the die, so its tree
# takes half the period before the slice pin.
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chains
# The tester budget holds in shift. At speed the chain ends carry no data,
# and a chain enters through the top's lockup latch, which opens in the
# middle of the cycle, so scan_in keeps the spine's 60% and scan_out a
# fifth of the period.
if {$mode eq "scan_shift"} {
  set scan_in_budget 4000.0
  set scan_out_budget 4000.0
} else {
  set scan_in_budget [expr {0.60 * $clk_period}]
  set scan_out_budget [expr {0.20 * $clk_period}]
}
set scan_inputs [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# scan_en changes only between shift and capture, with idle tester cycles
# around the change, so the flow bounds it by the shift period. Sign-off
# holds it by case analysis.
if {$mode eq "flow"} {
  set_max_delay 10000.0 -from [get_ports scan_en]
}
