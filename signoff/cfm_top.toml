# ----------------------------------------------------------------------
# cfm_top.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top_bumps.toml"]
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

[[allow]]
what   = "constant_output"
names  = ["out_header[57]", "out_header[58]", "out_header[59]", "out_header[62]", "out_header[63]"]
reason = "bits that are zero in every beat on the data output: the top two of the kind field and the zero field 59:57 of the interface specification. The merge queue and the output register do not store them."

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_first", "u_core_reset.u_second",
          "u_top_reset.g_bit[0].g_zero.u_flop",
          "u_slice_reset.g_bit[0].g_zero.u_flop", "u_slice_reset.g_bit[1].g_zero.u_flop",
          "u_slice_reset.g_bit[2].g_zero.u_flop", "u_slice_reset.g_bit[3].g_zero.u_flop"]
reason = "rst_n asserts the core reset through the set pins of both flops of the core reset synchronizer and of the five distribution flops that load its output, one for the top's own units (u_top_reset) and one for each slice (u_slice_reset). The synchronizer's output releases on the second clk edge, and the distribution flops take it on their D inputs and release the core registers on the third."

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_bus_reset.u_first", "u_bus_reset.u_second"]
reason = "hresetn asserts the AHB-Lite reset through the set pins of both flops of the bus reset synchronizer, and its release reaches the hclk registers on the second hclk edge"

[[crossing]]
scheme = "reset"
from   = ["u_top_reset.g_bit[0].g_zero.u_flop"]
reason = "the core reset, as the distribution flop u_top_reset gives it to the top's own units, enters hclk only as a level, through the two-flop synchronizer u_ahb.u_core_reset_sync, so that the AHB-Lite slave answers core accesses with ERROR during a core reset. The interface specification holds rst_n for at least 4 hclk cycles, and the flop is low from the assertion of rst_n until the third clk edge after its release, so every core reset is seen."

# AHB-Lite and core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req"]
reason = "request of the four-phase register handshake, a level that the AHB-Lite slave holds until it sees the acknowledge, taken into clk by the two-flop synchronizer u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack"]
reason = "acknowledge of the four-phase register handshake, a level that the core holds until it sees the request low, taken into hclk by the two-flop synchronizer u_ahb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "request word index, direction and write data, loaded by the AHB-Lite slave only while req is low and held while it is high. The core loads them once, in its idle state on the synchronized request (u_regs.u_req_sync), two or more clk edges after they last changed."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata"]
reason = "read data, loaded by the core on the edge that raises ack and held until the next request executes. The AHB-Lite slave loads it into its read data register only while it waits and the synchronized acknowledge (u_ahb.u_ack_sync) is high."

[[crossing]]
scheme = "synchroniser"
from   = ["u_command.pending"]
reason = "command pending flag (pending_q in the RTL, which synthesis names after the command unit's output), a clk register set when a cancel or release is issued and cleared when its slice takes it, taken into hclk by the two-flop synchronizer u_ahb.u_pending_sync for bit 1 of the STATUS register. Firmware polls it, so a level that arrives a few cycles late costs only a read."

[[crossing]]
scheme = "synchroniser"
from   = ["u_post.waiting"]
reason = "post waiting flag (waiting_q in the RTL, which synthesis names after the post path's output), a clk register that follows the OR of the four slices' post_waiting flops, taken into hclk by the two-flop synchronizer u_ahb.u_waiting_sync for bit 2 of the STATUS register. Firmware polls it, so a level that arrives a few cycles late costs only a read."

# MBIST and TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.u_start.g_bit[0].g_zero.u_flop"]
reason = "MBIST_CTRL start bit, a TCK-domain level written in Update-DR, taken into clk by the two-flop synchronizer u_mbist.u_start_sync. It resets high and arms BIST only once it reads low, so a start left high across a core reset does not run again."

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.status_done"]
reason = "MBIST done flag, registered in the core, taken into tck by the two-flop synchronizer u_tap.u_done_sync. It has no reset, so that trst_n rising between TCK edges cannot upset it."

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.status_fail"]
reason = "MBIST fail flags, loaded on the clk edge that raises the done flag and held, with no reset, until the next run ends, so they never change while the synchronized done flag (u_tap.u_done_sync) can read high, a core reset included. MBIST_STATUS selects them only while that flag is set and captures zero otherwise."

# Scan
[[crossing]]
scheme = "other"
modes  = ["scan_capture"]
from   = ["rst_n", "hresetn"]
reason = "in the scan modes scan_mode passes rst_n and hresetn around their synchronizers, and rst_n around the core reset's distribution registers, straight to the registers of their domains, so that the tester controls reset as a scan input. The tester holds each reset for several cycles around its edges, and the functional modes see it only through the synchronizers."

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The IR-drop limit holds at the power of sustained full-rate FP32
# reduction, so power is taken over the workload run's sustained window
# alone, which the bench marks with two figures. The table set-up, the
# latency check, the drains and the single-operand burst around it are
# left out. The grid is fed at the chip's bumps over the die
# (signoff/cfm_top_bumps.toml), not along every M9 strap.
[power]
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"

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
