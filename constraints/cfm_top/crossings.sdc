# ======================================================================
# crossings.sdc
# Bounds on clock crossings and asynchronous resets
# ======================================================================

# Every crossing is a two-flop synchronizer or a handshake with held
# data. In function each is bounded by one period of the receiving
# clock, clock latency aside, and has no hold check.

# Core and AHB-Lite
# The flow keeps the functional bounds but not the hold false paths, so
# that its hold repair sees the same-edge paths that capture times
# across the two trees, which are built apart.
if {$mode in {func mbist tap flow}} {
  # AHB-Lite requests and write data held for the core handshake
  set_max_delay $clk_period -from [get_clocks hclk] -to [get_clocks clk] -ignore_clock_latency
  # Core acknowledges and read data held for the AHB-Lite side
  set_max_delay $hclk_period -from [get_clocks clk] -to [get_clocks hclk] -ignore_clock_latency
}
if {$mode in {func mbist tap}} {
  # Held data is stable long before the synchronized request samples it
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  # Held data is stable long before the synchronized acknowledge samples it
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# In capture one tester clock drives clk and hclk in phase, and hold
# between them is checked on the same edge. With unequal periods the
# timer takes their setup relation over the common multiple, as little
# as 8 ps, so the crossings are bounded instead by the spacing of the
# capture pulses, one hclk period. Clock latency counts, because the
# clocks are in phase and the skew between the two trees is real.
if {$mode eq "scan_capture"} {
  # Capture pulses are at least one hclk period apart
  set_max_delay $hclk_period -from [get_clocks hclk] -to [get_clocks clk]
  # Capture pulses are at least one hclk period apart
  set_max_delay $hclk_period -from [get_clocks clk] -to [get_clocks hclk]
}

# Core and TAP
# MBIST start from the TAP into the core
set_max_delay $clk_period -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
# MBIST status held in the core, captured by the TAP after its done flag
set_max_delay $tck_period -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
# The start level is synchronized in the core, so hold cannot fail
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Status is held until the next start, so hold cannot fail
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Resets
# rst_n and hresetn assert asynchronously into their synchronizers and,
# in the scan modes, reach the registers directly from the tester.
set_max_delay $clk_period -from [get_ports rst_n] -ignore_clock_latency
set_max_delay $hclk_period -from [get_ports hresetn] -ignore_clock_latency
# The tester holds each reset for several cycles around its edges
set_false_path -hold -from [get_ports {rst_n hresetn}]

# trst_n is held by case analysis in every sign-off mode, so only the
# flow times its clear into the TAP.
if {$mode eq "flow"} {
  # trst_n clears the TAP asynchronously within one TCK period
  set_max_delay $tck_period -from [get_ports trst_n] -ignore_clock_latency
  # The tester holds trst_n for several TCK cycles around its edges
  set_false_path -hold -from [get_ports trst_n]
}

# Scan hops between partitions
# A slice's scan_out comes from the falling-edge lockup latch at the end
# of its chain and reaches only scan inputs (SI of top scan flops, a
# slice's scan_in) and the scan_out ports, as scripts/scan_hops.py shows
# on the final netlists. SI is selected only with scan_en at 1, where the
# scan_shift mode times the hop at the tester period. The scan flops' SI
# setup arc has no condition on SE, so outside shift the timer would hold
# the hop to half a functional cycle.
if {$mode ne "scan_shift"} {
  set_false_path -setup -through [get_pins u_slice_*/scan_out*]
}
