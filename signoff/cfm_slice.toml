# ----------------------------------------------------------------------
# cfm_slice.toml
# Match slice sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/cfm_slice.limits.toml"
design  = "designs/cfm_slice.json"

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/cfm_slice/1_synth.v"
odb   = "build/cfm_slice/8_final.odb"
gds   = "build/cfm_slice/8_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfm_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/cfm_slice/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/cfm_slice/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cfm_slice/mbist.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, ahead of scan_out, so that the next chain shifts on the same edge"

[[allow]]
what   = "unread_input"
names  = ["frag_header[52]", "frag_header[53]", "frag_header[54]",
           "frag_header[55]", "frag_header[56]", "frag_header[57]",
           "frag_header[58]", "frag_header[59]", "frag_header[60]",
           "frag_header[61]", "frag_header[62]", "frag_header[63]",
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
what   = "constant_output"
names  = ["res_header[57]", "res_header[58]", "res_header[59]", "res_header[62]", "res_header[63]"]
reason = "bits that are zero in every line a slice sends: the top two of the kind field and the zero field 59:57 of the interface specification"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Power over the sustained FP32 window of the top's workload run, as at
# the top; the slice is fed at its M6 supply pins, as the top joins it.
[power]
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Inputs come from the top's spine registers and outputs go to top
# registers, about 150 um away on M7, so each side takes half the cycle
# less the wire.
[[timing.port]]
name      = ["frag_*", "post_*", "cfg_*", "res_*", "done_*", "mbist_*"]
modes     = ["func", "scan_capture", "mbist"]
input_ns  = [0.0, 0.7056]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["func", "scan_capture", "mbist"]
input_ns  = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func", "scan_capture", "mbist"]
input_ns  = [0.0, 0.2352]
output_ns = [0.0, 0.2352]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Shift at the 10 ns tester clock
[[timing.port]]
name      = ["frag_*", "post_*", "cfg_*", "res_*", "done_*", "mbist_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name    = "clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The slice's BIST done pin reaches the top only through the AND with the
# top controller's flag, so its reset is checked on the slice alone.
[[extra_bench]]
top      = "cfm_slice_tb"
files    = ["tb/cfm_slice_tb.sv"]
plusargs = ["+test=bist"]
