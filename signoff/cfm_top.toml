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
hold   = { scan_en = 0, scan_mode = 0, "u_slice_*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; the slices' scan_in pins, which the flow stitches into the chains, are held at 0 because with scan_en at 0 a slice ignores them (the slice's own equiv and rtl checks compare it so, and scripts/scan_hops.py proves on the final netlists that each of these pins reaches only scan inputs that scan_en at 0 deselects)"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top chain enters a slice chain or crosses between clock domains"

[[allow]]
what   = "unread_input"
names  = ["in_header[52]", "in_header[53]", "in_header[54]", "in_header[55]",
           "in_header[56]", "in_header[57]", "in_header[58]", "in_header[59]",
           "in_header[60]", "in_header[61]", "in_header[62]", "in_header[63]",
           "post_step[54]", "post_step[55]", "post_step[56]", "post_step[57]",
           "post_step[58]", "post_step[59]", "post_step[60]", "post_step[61]",
           "post_step[62]", "post_step[63]", "post_step[110]", "post_step[111]",
           "post_step[112]", "post_step[113]", "post_step[114]",
           "post_step[115]", "post_step[116]", "post_step[117]",
           "post_step[118]", "post_step[119]", "post_step[120]",
           "post_step[121]", "post_step[122]", "post_step[123]",
           "post_step[124]", "post_step[125]", "post_step[126]",
           "post_step[127]"]
reason = "reserved header and step bits, which the interface specification says the block ignores"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes word transfers only, and tells a transfer from IDLE and BUSY by HTRANS[1] alone"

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
