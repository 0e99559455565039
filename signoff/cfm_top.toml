# ----------------------------------------------------------------------
# cfm_top.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/cfm_top.limits.toml"
design  = "design.json"

# The slice's views; an early run in CI, before the slice has views at
# every corner, points this at an empty folder and judges the top alone.
[vars]
slice_views = "build/cfm_slice"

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
