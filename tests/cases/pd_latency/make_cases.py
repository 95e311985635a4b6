#!/usr/bin/env python3

import os

HERE = os.path.dirname(os.path.abspath(__file__))
BITS = 2
FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


def build(direct=11, terms=(11, 12, 13), port_logic=False, scan=False):
    instances = []
    for bit in range(BITS):
        flop = SCAN_FLOP if scan else FLOP
        source = "x_q_%d" % bit
        input_register = {"D": "comp_r[%d]" % bit, "QN": source}
        instances.append(("u_pd.x_input[%d]$_DFF_P_" % bit, flop, input_register))

        # each branch is a chain of registers into the sum
        ends = []
        branches = [("x_delay", direct)] + [("term%d" % age, length) for age, length in enumerate(terms)]
        for label, length in branches:
            net = source
            for stage in range(length):
                output = "%s_%d_%d" % (label, stage, bit)
                instances.append(("u_pd.%s[%d][%d]$_DFF_P_" % (label, stage, bit), FLOP, {"D": net, "QN": output}))
                net = output
            ends.append(net)
        instances.append(("sum_%d" % bit, "OR4x1_ASAP7_75t_L", dict(zip("ABCD", ends), Y="sum_%d" % bit)))

        register = {"D": "sum_%d" % bit, "QN": "dac_q_%d" % bit}
        instances.append(("u_pd.dac_data[%d]$_SDFF_PP0_" % bit, flop, register))

        # the chain links the port register back to the input register, a loop that only SI closes
        if scan:
            register.update({"SI": source, "SE": "scan_en"})
            input_register.update({"SI": "dac_q_%d" % bit, "SE": "scan_en"})

        if port_logic:
            instances.append(("port_gate_%d" % bit, "NAND2xp33_ASAP7_75t_L",
                              {"A": "dac_q_%d" % bit, "B": "comp_r[%d]" % bit, "Y": "dac_data[%d]" % bit}))
        else:
            instances.append(("port_inv_%d" % bit, "INVx1_ASAP7_75t_L", {"A": "dac_q_%d" % bit, "Y": "dac_data[%d]" % bit}))

    for name, master, pins in instances:
        if master in (FLOP, SCAN_FLOP):
            pins["CLK"] = "clk"
    ports = [("clk", "input"), ("scan_en", "input")] + [("comp_r[%d]" % bit, "input") for bit in range(BITS)]
    ports += [("dac_data[%d]" % bit, "output") for bit in range(BITS)]
    return instances, ports


def verilog_name(name):
    return "\\%s " % name if any(mark in name for mark in ".[$") else name


def write_verilog(name, instances, ports):
    lines = ["// written by make_cases.py",
             "module aquarius_duc(clk, scan_en, comp_r, dac_data);",
             "  input clk;", "  input scan_en;", "  input [%d:0] comp_r;" % (BITS - 1), "  output [%d:0] dac_data;" % (BITS - 1)]
    nets = sorted({net for _, _, pins in instances for net in pins.values() if "[" not in net and net not in ("clk", "scan_en")})
    lines += ["  wire %s;" % net for net in nets]
    for instance, master, pins in instances:
        connections = ",\n".join("    .%s(%s)" % (pin, net) for pin, net in sorted(pins.items()))
        lines.append("  %s %s (\n%s\n  );" % (master, verilog_name(instance), connections))
    lines += ["endmodule", ""]
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(name, instances, ports):
    components = instances + [("TAP_0", "TAPCELL_ASAP7_75t_L", {})]
    lines = ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN aquarius_duc ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             "COMPONENTS %d ;" % len(components)]
    for index, (instance, master, pins) in enumerate(components):
        lines.append("    - %s %s + PLACED ( %d 1080 ) N ;" % (def_name(instance), master, 1000 + 216 * index))
    lines += ["END COMPONENTS", "PINS %d ;" % len(ports)]
    for port, direction in ports:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL ;" % (def_name(port), def_name(port), direction.upper()))
    lines.append("END PINS")
    nets = {}
    for port, direction in ports:
        nets.setdefault(port, []).append(("PIN", port))
    for instance, master, pins in instances:
        for pin, net in sorted(pins.items()):
            nets.setdefault(net, []).append((instance, pin))
    lines.append("NETS %d ;" % len(nets))
    for net, connections in sorted(nets.items()):
        text = " ".join("( %s %s )" % (def_name(instance) if instance != "PIN" else "PIN",
                                        def_name(pin) if instance == "PIN" else pin) for instance, pin in connections)
        lines.append("    - %s %s + USE %s ;" % (def_name(net), text, "CLOCK" if net == "clk" else "SIGNAL"))
    lines += ["END NETS", "END DESIGN", ""]
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


write_verilog("good.v", *build())
write_def("good_scan.def", *build(scan=True))
write_verilog("bad_latency.v", *build(direct=12, terms=(12, 13, 14)))
write_def("bad_memory.def", *build(terms=(11, 12, 14), scan=True))
write_verilog("bad_port_logic.v", *build(port_logic=True))
