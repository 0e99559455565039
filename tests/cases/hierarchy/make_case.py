#!/usr/bin/env python3
# ======================================================================
# make_case.py
# Writes the hierarchy test case and its bad variants
# ======================================================================

import argparse
import json
from pathlib import Path

BANNER = """// ======================================================================
// final.v
// {level} stand-in for the hierarchy test case
// ======================================================================

"""

SLICE_NETLIST = """module cfm_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire d_buf;
  wire q_n;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_SL input_buffer (.A(d), .Y(d_buf));
  BUFx2_ASAP7_75t_R clock_load (.A(clk_leaf));
  DFFHQNx1_ASAP7_75t_R stage (.CLK(clk_leaf), .D(d_buf), .QN(q_n));
  INVx1_ASAP7_75t_R output_inverter (.A(q_n), .Y(q));
endmodule
"""

TOP_NETLIST = """module cfm_top (clk, in_d, out_q);
  input clk;
  input in_d;
  output out_q;
  wire clk_leaf;
  wire spine;
  wire result;
  wire out_n;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R spine_register (.CLK(clk_leaf), .D(in_d), .QN(spine));
  cfm_slice u_slice_0 (.clk(clk_leaf), .d(spine), .q(q0));
  cfm_slice u_slice_1 (.clk(clk_leaf), .d(spine), .q(q1));
  cfm_slice u_slice_2 (.clk(clk_leaf), .d(spine), .q(q2));
  cfm_slice u_slice_3 (.clk(clk_leaf), .d(spine), .q(q3));
  OR4x1_ASAP7_75t_R merge (.A(q0), .B(q1), .C(q2), .D(q3), .Y(result));
  DFFHQNx1_ASAP7_75t_R merge_register (.CLK(clk_leaf), .D(result), .QN(out_n));
  INVx1_ASAP7_75t_R output_inverter (.A(out_n), .Y(out_q));
endmodule
"""

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Driver first, then loads. A name without a colon is a port.
SLICE_NETS = {
    "clk": ["clk I", "clock_buffer:A I"],
    "clk_leaf": ["clock_buffer:Y O", "stage:CLK I", "clock_load:A I"],
    "d": ["d I", "input_buffer:A I"],
    "d_buf": ["input_buffer:Y O", "stage:D I"],
    "q_n": ["stage:QN O", "output_inverter:A I"],
    "q": ["output_inverter:Y O", "q O"],
}

COPIES = [f"u_slice_{index}" for index in range(4)]
TOP_NETS = {
    "clk": ["clk I", "clock_buffer:A I"],
    "clk_leaf": ["clock_buffer:Y O", "spine_register:CLK I", "merge_register:CLK I"]
                + [f"{copy}:clk I" for copy in COPIES],
    "in_d": ["in_d I", "spine_register:D I"],
    "spine": ["spine_register:QN O"] + [f"{copy}:d I" for copy in COPIES],
}
for index, (copy, pin) in enumerate(zip(COPIES, "ABCD")):
    TOP_NETS[f"q{index}"] = [f"{copy}:q O", f"merge:{pin} I"]
TOP_NETS["result"] = ["merge:Y O", "merge_register:D I"]
TOP_NETS["out_n"] = ["merge_register:QN O", "output_inverter:A I"]
TOP_NETS["out_q"] = ["output_inverter:Y O", "out_q O"]

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "none"
*VENDOR "none"
*PROGRAM "hand-written test case"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
"""


# Every node carries 0.2 fF, and every load hangs 0.05 kOhm from the driver
def spef(design, nets):
    ports = [node for nodes in nets.values() for node in nodes if ":" not in node]
    text = SPEF_HEADER.format(design=design) + "".join(f"{port}\n" for port in ports) + "\n"
    for net, nodes in nets.items():
        names = [node.split()[0] for node in nodes]
        text += f"*D_NET {net} {0.2 * len(nodes):.1f}\n*CONN\n"
        text += "".join(f"{'*I' if ':' in node else '*P'} {node}\n" for node in nodes)
        text += "*CAP\n" + "".join(f"{number} {name} 0.2\n" for number, name in enumerate(names, 1))
        text += "*RES\n" + "".join(f"{number} {names[0]} {name} 0.05\n"
                                   for number, name in enumerate(names[1:], 1))
        text += "*END\n\n"
    return text


# ----------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------

# The drops are typed test values, not results of a run
def report(design, drops, with_ir=True):
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{pct} % (at most 1.9), {mv} mV at u_x/stage (10, 20)"}
             for rail, (pct, mv) in drops.items()]
    return json.dumps({
        "note": "hand-written test input for scripts/targets.py, not a measurement",
        "name": design,
        "verdict": "FAIL",
        "figures": {"ir_drop_pct": drops["VDD"][0], "ir_drop_mv": drops["VDD"][1]},
        "checks": {"ir": {"status": "pass", "items": items}} if with_ir else {},
    }, indent=1)


# ----------------------------------------------------------------------
# Case folders
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the hierarchy test case")
    parser.add_argument("out", nargs="?", default="build/flat_case")
    out = Path(parser.parse_args().out)

    slice_netlist = BANNER.format(level="Slice") + SLICE_NETLIST
    top_netlist = BANNER.format(level="Top") + TOP_NETLIST
    slice_spef = spef("cfm_slice", SLICE_NETS)
    top_spef = spef("cfm_top", TOP_NETS)
    top_drops = {"VDD": (1.2, 8.4), "VSS": (1.1, 7.7)}

    # Bad variants
    unannotated_nets = {net: nodes for net, nodes in SLICE_NETS.items() if net != "d_buf"}
    garbled_spef = slice_spef.replace("2 stage:D 0.2\n", "2 stage:D 0.2 garbled\n")
    assert garbled_spef.count("garbled") == 1

    # Net d_buf as a long wire, 8 kOhm and 20 fF at stage:D
    slow_spef = slice_spef
    for old, new in [("*D_NET d_buf 0.4\n", "*D_NET d_buf 20.2\n"),
                     ("2 stage:D 0.2\n", "2 stage:D 20.0\n"),
                     ("1 input_buffer:Y stage:D 0.05\n", "1 input_buffer:Y stage:D 8.0\n")]:
        assert slow_spef.count(old) == 1
        slow_spef = slow_spef.replace(old, new)

    files = {
        "top/layout/final.v": top_netlist,
        "top/parasitics/SS.spef": top_spef,
        "top/report.json": report("cfm_top", top_drops),
        "slice/layout/final.v": slice_netlist,
        "slice/parasitics/SS.spef": slice_spef,
        "slice/report.json": report("cfm_slice", {"VDD": (0.3, 2.1), "VSS": (0.25, 1.75)}),
        "slice_unannotated/layout/final.v": slice_netlist,
        "slice_unannotated/parasitics/SS.spef": spef("cfm_slice", unannotated_nets),
        "slice_garbled/layout/final.v": slice_netlist,
        "slice_garbled/parasitics/SS.spef": garbled_spef,
        "slice_slow/layout/final.v": slice_netlist,
        "slice_slow/parasitics/SS.spef": slow_spef,
        "top_no_ir/layout/final.v": top_netlist,
        "top_no_ir/parasitics/SS.spef": top_spef,
        "top_no_ir/report.json": report("cfm_top", top_drops, with_ir=False),
    }
    for name, text in files.items():
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"make_case: {len(files)} files in {out}")


if __name__ == "__main__":
    main()
