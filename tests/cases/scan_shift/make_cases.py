#!/usr/bin/env python3

import os

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 12
STAGES = [4 + chain % 2 for chain in range(CHAINS)]
PORTS = """module aquarius_duc (clk, in_ready, in_valid, rsp_ready, rsp_valid, rst_n, scan_en, dac_data, fb_data,
    in_data, in_tag, rsp_data, scan_in, scan_out);
  input clk;
  output in_ready;
  input in_valid;
  input rsp_ready;
  output rsp_valid;
  input rst_n;
  input scan_en;
  output [13:0] dac_data;
  input [11:0] fb_data;
  input [31:0] in_data;
  input [3:0] in_tag;
  output [31:0] rsp_data;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire gated_clk;
  wire low;"""


def flop_name(chain, stage):
    return "u_chain%d.bits[%d]$_DFF_P_" % (chain, stage)


def write_netlist(name, links, copies=(), gate_test="scan_en"):
    # links maps (chain, stage) to the net on its SI; the default is the stage before
    lines = ["// written by make_cases.py", PORTS]
    lines.append("  TIELOx1_ASAP7_75t_L tie_low (.L(low));")
    lines.append("  ICGx2_ASAP7_75t_L \\u_gate.u_icg  (.CLK(clk), .ENA(low), .SE(%s), .GCLK(gated_clk));" % gate_test)
    for chain in range(CHAINS):
        clock = "gated_clk" if chain >= CHAINS // 2 else "clk"
        for stage in range(STAGES[chain]):
            lines.append("  wire q_%d_%d;" % (chain, stage))
        for stage in range(STAGES[chain]):
            previous = "scan_in[%d]" % chain if stage == 0 else "q_%d_%d" % (chain, stage - 1)
            source = links.get((chain, stage), previous)
            vt = "SL" if (chain + stage) % 3 == 0 else "L"
            lines.append("  SDFHx1_ASAP7_75t_%s \\%s  (.CLK(%s), .D(low), .SE(scan_en), .SI(%s), .QN(q_%d_%d));"
                         % (vt, flop_name(chain, stage), clock, source, chain, stage))
        lines.append("  assign scan_out[%d] = q_%d_%d;" % (chain, chain, STAGES[chain] - 1))
        for stage in copies:
            if stage[0] == chain:
                lines.append("  SDFHx1_ASAP7_75t_L \\%s_clone1  (.CLK(%s), .D(low), .SE(scan_en), .SI(q_%d_%d), .QN());"
                             % (flop_name(chain, stage[1]), clock, chain, stage[1] - 1))
    lines += ["endmodule", ""]
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


def write_chains():
    lines = ["# written by make_cases.py", "# chain position instance"]
    for chain in range(CHAINS):
        for stage in range(STAGES[chain]):
            lines.append("%d %d %s" % (chain, stage, flop_name(chain, stage)))
    open(os.path.join(HERE, "chains.txt"), "w").write("\n".join(lines) + "\n")


write_chains()
write_netlist("good.v", {})
# stage 2 of chains 3 and 8 take each other's stage 1, so both chains cross over
write_netlist("bad_swapped.v", {(3, 2): "q_8_1", (8, 2): "q_3_1"})
# stage 2 of chain 5 is cut from stage 1 and held low
write_netlist("bad_cut.v", {(5, 2): "low"})
# a copy of stage 1 of chain 2 on the same scan input, but on no chain
write_netlist("bad_off_chain.v", {}, copies=[(2, 1)])
# the clock gate of chains 6 to 11 has its test input tied low, so it stays shut in shift
write_netlist("bad_gate_closed.v", {}, gate_test="low")
