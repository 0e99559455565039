#!/usr/bin/env python3
# ======================================================================
# make_case.py
# Writes the scan hop test case and its bad variants
# ======================================================================

import argparse
import re
from pathlib import Path

BANNER = """// ======================================================================
// {file}
// {level} stand-in for the scan hop test case
// ======================================================================

"""

PORTS = """module {name} (clk,
    d,
    q,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
"""

SLICE_NETLIST = PORTS.format(name="cfm_slice") + r"""
 wire se_leaf;
 wire scan_in_delayed;
 wire chain_0_qn;
 wire chain_1_qn;
 wire scan_lockup_0_0_q;
 wire scan_lockup_1_0_q;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_leaf));
 SDFHx1_ASAP7_75t_L \u_match.hit_q$_DFF_P_  (.CLK(clk),
    .D(d),
    .SE(se_leaf),
    .SI(scan_in[0]),
    .QN(chain_0_qn));
 HB1xp67_ASAP7_75t_L hold_delay (.A(scan_in[1]),
    .Y(scan_in_delayed));
 SDFHx1_ASAP7_75t_L \u_match.way_q[1]$_DFF_P_  (.CLK(clk),
    .D(chain_0_qn),
    .SE(se_leaf),
    .SI(scan_in_delayed),
    .QN(chain_1_qn));
 INVx1_ASAP7_75t_R output_inverter (.A(chain_1_qn),
    .Y(q));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk),
    .D(chain_0_qn),
    .Q(scan_lockup_0_0_q));
 DLLx1_ASAP7_75t_L scan_lockup_1_0 (.CLK(clk),
    .D(chain_1_qn),
    .Q(scan_lockup_1_0_q));
 assign scan_out[0] = scan_lockup_0_0_q;
 assign scan_out[1] = scan_lockup_1_0_q;
endmodule
"""

# Chain 0 runs u_slice_0, u_slice_1, a lockup latch and one top flop.
# Chain 1 runs u_slice_0 and u_slice_1 and leaves by an assign.
TOP_NETLIST = PORTS.format(name="cfm_top") + r"""
 wire se_trunk;
 wire se_leaf;
 wire hop_0_buf;
 wire hop_2_delay;
 wire hop_2_n;
 wire scan_lockup_0_0_q;
 wire merge_qn;
 wire status_n;
 wire status_qn;
 wire \slice_scan_out[0] ;
 wire \slice_scan_out[1] ;
 wire \slice_scan_out[2] ;
 wire \slice_scan_out[3] ;
 wire [1:0] slice_q;

 BUFx4_ASAP7_75t_R se_root (.A(scan_en),
    .Y(se_trunk));
 BUFx2_ASAP7_75t_R se_leaf_buffer (.A(se_trunk),
    .Y(se_leaf));
 cfm_slice u_slice_0 (.clk(clk),
    .d(d),
    .q(slice_q[0]),
    .scan_en(se_trunk),
    .scan_in(scan_in),
    .scan_out({\slice_scan_out[1] ,
    \slice_scan_out[0] }));
 cfm_slice u_slice_1 (.clk(clk),
    .d(d),
    .q(slice_q[1]),
    .scan_en(se_trunk),
    .scan_in({\slice_scan_out[1] ,
    hop_0_buf}),
    .scan_out({\slice_scan_out[3] ,
    \slice_scan_out[2] }));
 BUFx2_ASAP7_75t_L hop_buffer (.A(\slice_scan_out[0] ),
    .Y(hop_0_buf));
 HB2xp67_ASAP7_75t_L hop_delay (.A(\slice_scan_out[2] ),
    .Y(hop_2_delay));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk),
    .D(hop_2_delay),
    .Q(scan_lockup_0_0_q));
 INVx1_ASAP7_75t_R hop_inverter (.A(scan_lockup_0_0_q),
    .Y(hop_2_n));
 SDFHx1_ASAP7_75t_L \u_merge.valid_q$_DFF_P_  (.CLK(clk),
    .D(status_n),
    .SE(se_leaf),
    .SI(hop_2_n),
    .QN(merge_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(merge_qn),
    .Y(scan_out[0]));
 NAND2x1_ASAP7_75t_R status_gate (.A(slice_q[0]),
    .B(slice_q[1]),
    .Y(status_n));
 DFFHQNx1_ASAP7_75t_L status_register (.CLK(clk),
    .D(status_n),
    .QN(status_qn));
 INVx1_ASAP7_75t_R output_inverter (.A(status_qn),
    .Y(q));
 assign scan_out[1] = \slice_scan_out[3] ;
endmodule
"""


def variant(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write the scan hop test case")
    parser.add_argument("out", nargs="?", default="build/scan_hops/case")
    out = Path(parser.parse_args().out)

    top = TOP_NETLIST
    top_se = " SDFHx1_ASAP7_75t_L \\u_merge"
    slice_se = " SDFHx1_ASAP7_75t_L \\u_match.way_q"

    # Bad variants
    netlists = {
        "top.v": top,
        "slice.v": SLICE_NETLIST,
        "top_hop_nand.v": variant(top, ".A(slice_q[0]),", ".A(\\slice_scan_out[3] ),"),
        "top_hop_flop.v": variant(top, ".D(status_n),\n    .QN(status_qn)", ".D(hop_0_buf),\n    .QN(status_qn)"),
        "top_latch_logic.v": variant(top, ".B(slice_q[1]),", ".B(scan_lockup_0_0_q),"),
        "top_se_logic.v": variant(variant(top, ".SE(se_leaf),", ".SE(se_gated),"), top_se,
                                  " OR2x2_ASAP7_75t_R se_gate (.A(se_leaf),\n    .B(d),\n    .Y(se_gated));\n"
                                  + top_se),
        "top_block_se_inverted.v": variant(variant(top, ".q(slice_q[1]),\n    .scan_en(se_trunk),",
                                                   ".q(slice_q[1]),\n    .scan_en(se_inverted),"),
                                           " BUFx2_ASAP7_75t_L hop_buffer",
                                           " INVx1_ASAP7_75t_R se_inverter (.A(se_trunk),\n"
                                           "    .Y(se_inverted));\n BUFx2_ASAP7_75t_L hop_buffer"),
        "top_no_slice.v": re.sub(r" cfm_slice u_slice_\d.*?;\n", "", top, flags=re.S),
        "top_unknown_cell.v": variant(top, "DFFHQNx1_ASAP7_75t_L status_register",
                                      "SDFRx1_ASAP7_75t_L status_register"),
        "top_open_scan_out.v": variant(top, ".scan_out({\\slice_scan_out[3] ,\n    \\slice_scan_out[2] })",
                                       ".scan_out()"),
        "slice_se_logic.v": variant(variant(SLICE_NETLIST, ".SE(se_leaf),\n    .SI(scan_in_delayed)",
                                            ".SE(se_gated),\n    .SI(scan_in_delayed)"), slice_se,
                                    " AND2x2_ASAP7_75t_R se_gate (.A(scan_en),\n    .B(d),\n    .Y(se_gated));\n"
                                    + slice_se),
        "slice_in_flop.v": variant(SLICE_NETLIST, " INVx1_ASAP7_75t_R output_inverter",
                                   " DFFHQNx1_ASAP7_75t_L stray_register (.CLK(clk),\n    .D(scan_in_delayed));\n"
                                   " INVx1_ASAP7_75t_R output_inverter"),
        "slice_positional.v": variant(SLICE_NETLIST, "output_inverter (.A(chain_1_qn),\n    .Y(q));",
                                      "output_inverter (chain_1_qn,\n    q);"),
    }
    assert "u_slice" not in netlists["top_no_slice.v"]

    out.mkdir(parents=True, exist_ok=True)
    for name, text in netlists.items():
        level = "Top" if name.startswith("top") else "Slice"
        (out / name).write_text(BANNER.format(file=name, level=level) + text)
    print(f"make_case: {len(netlists)} netlists in {out}")


if __name__ == "__main__":
    main()
