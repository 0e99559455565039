# ======================================================================
# clocks.sdc
# Slice clock, uncertainty and derates by mode
# ======================================================================

# Core clock
if {$mode eq "scan_shift"} {
  set clk_period 10000.0
  set clk_setup_uncertainty 300.0
} else {
  set clk_period 1176.0
  set clk_setup_uncertainty 35.3
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models carry one typical table for every corner, so they take
# 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
