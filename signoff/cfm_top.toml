# ----------------------------------------------------------------------
# cfm_top.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/cfm_top.limits.toml"
design  = "design.json"

# The slice's views; an early run in CI, before the slice has views at
# every corner, points this at an empty folder and judges the top alone.
[vars]
slice_views = "build/cfm_slice/views"

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/cfm_top/1_synth.v"
odb   = "build/cfm_top/8_final.odb"
gds   = "build/cfm_top/8_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfm_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/cfm_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/cfm_top/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cfm_top/mbist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/cfm_top/tap.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "cfm_slice"
lef  = "$slice_views/cfm_slice.lef"
gds  = "$slice_views/cfm_slice.gds"
lib  = { slow = "$slice_views/cfm_slice_slow.lib", fast = "$slice_views/cfm_slice_fast.lib", typical = "$slice_views/cfm_slice_typical.lib" }

# ----------------------------------------------------------------------
# Port budgets beyond the locked limits
# ----------------------------------------------------------------------

# In shift the functional ports keep their functional budgets
[[timing.port]]
name      = ["in_*", "post_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["out_*", "rel_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# The TAP pins keep 40% of TCK in the modes that hold the TAP in reset
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "scan_shift", "scan_capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Scan ports at a fifth of the core period, and 4 ns in shift
[[timing.port]]
name      = "scan_*"
modes     = ["func", "scan_capture", "mbist", "tap"]
input_ns  = [0.0, 0.2352]
output_ns = [0.0, 0.2352]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5
optional  = true

[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5
optional  = true

# Clocks and resets
[[timing.port]]
name    = ["clk", "hclk", "tck", "rst_n", "hresetn", "trst_n"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5
