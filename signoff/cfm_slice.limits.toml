# ----------------------------------------------------------------------
# cfm_slice.limits.toml
# Match slice sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Slice share of the 2.4% drop at workload power
[limits]
ir_drop_pct = 0.5

[power.macro_mw]
fakeram_256x64  = 3.0
fakeram_256x128 = 5.0

# Outline at RTL freeze: 190.08 x 135.54 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 25764

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "scan_capture", "mbist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]
