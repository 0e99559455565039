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
