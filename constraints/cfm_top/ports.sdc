# ======================================================================
# ports.sdc
# Top port budgets by interface
# ======================================================================

# Port conditions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Ingress and posted steps, from the adjacent receive pipeline
set core [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {in_* post_*}]
set west_outputs [get_ports -filter "direction == output" {in_* post_*}]
set_input_delay {*}$core -max 470.0 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 470.0 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# Data out and send release, to the transmit scheduler across the die
set east_inputs [get_ports -filter "direction == input" {out_* rel_*}]
set east_outputs [get_ports -filter "direction == output" {out_* rel_*}]
set_input_delay {*}$core -max 640.0 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max 640.0 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# AHB-Lite
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus -max 900.0 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 900.0 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# TAP, 40% of TCK on each side
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 8000.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 8000.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Scan
# The tester budget holds in shift. At speed the chain ends carry no data,
# and the ports keep a fifth of the period so that no path is left open.
# scan_mode and scan_en are static, held by case analysis in every mode
# but the flow's.
if {$mode eq "scan_shift"} {
  set scan_budget 4000.0
} else {
  set scan_budget [expr {0.20 * $clk_period}]
}
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# scan_en and scan_mode change only between shift and capture, with idle
# tester cycles around the change, so the flow bounds them by the shift
# period.
if {$mode eq "flow"} {
  set_max_delay 10000.0 -from [get_ports {scan_en scan_mode}]
}
