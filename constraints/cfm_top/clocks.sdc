# ======================================================================
# clocks.sdc
# Top clocks, uncertainty and derates by mode
# ======================================================================

# Core and AHB-Lite clocks
# In shift one tester clock drives clk and hclk in phase, so the chains
# that cross between them are timed as on one clock. Capture pulses the
# same tester clock at least 2.0 ns apart, and keeps the functional
# periods, both rising at 0, so clk is timed stricter than it runs.
if {$mode eq "scan_shift"} {
  set clk_period  10000.0
  set hclk_period 10000.0
  set clk_setup_uncertainty  300.0
  set hclk_setup_uncertainty 300.0
} else {
  set clk_period  1176.0
  set hclk_period 2000.0
  set clk_setup_uncertainty  35.3
  set hclk_setup_uncertainty 60.0
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name hclk -period $hclk_period -waveform [list 0 [expr {$hclk_period / 2}]] [get_ports hclk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]

# Test clock
set tck_period 20000.0
create_clock -name tck -period $tck_period -waveform [list 0 [expr {$tck_period / 2}]] [get_ports tck]
set_clock_uncertainty -setup 600.0 [get_clocks tck]

set_clock_uncertainty -hold 8.0 [get_clocks {clk hclk tck}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models carry one typical table for every corner, so they take
# 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
