# ----------------------------------------------------------------------
# cfm_top.limits.toml
# Top-level sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Top share of the 2.4% drop at workload power
[limits]
ir_drop_pct = 1.9

[power.macro_mw]
fakeram_256x64  = 3.0
fakeram_256x128 = 5.0

[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min    = 990

# Outline at RTL freeze: 512.78 x 366.12 um from the slice outline,
# 12 um channels, the keep-out and 1.4:1
[[goal]]
figure = "die_area_um2"
max    = 187741

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "scan_capture", "mbist", "tap"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = "hclk"
modes          = ["func", "scan_capture", "mbist", "tap"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "tck"
modes          = ["func", "scan_shift", "scan_capture", "mbist", "tap"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.600]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "hclk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["in_*", "post_*"]
modes     = ["func", "scan_capture", "mbist", "tap"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["out_*", "rel_*"]
modes     = ["func", "scan_capture", "mbist", "tap"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["func", "scan_capture", "mbist", "tap"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# 40% of TCK while the TAP is active
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["mbist", "tap"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5
