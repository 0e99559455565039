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
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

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
