#!/usr/bin/env python3

import os

HERE = os.path.dirname(os.path.abspath(__file__))


def write_case(name, shared_own_tie=False):
    components = []
    nets = {}

    def place(inst, master, x, y):
        components.append((inst, master, x, round(y / 0.27) * 0.27))

    def connect(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    # spare groups as the spare step makes them: the high tie alone on its net, the low tie on every input
    for group in range(2):
        prefix = "spare_g%02d" % group
        x = 10.0 + 20.0 * group
        place(prefix + "_tiehi_0", "TIEHIx1_ASAP7_75t_L", x, 10.0)
        place(prefix + "_tielo_0", "TIELOx1_ASAP7_75t_L", x + 1.0, 10.0)
        connect(prefix + "_hi", prefix + "_tiehi_0", "H")
        connect(prefix + "_lo", prefix + "_tielo_0", "L")
        for index in range(2):
            gate = "%s_nand_%d" % (prefix, index)
            place(gate, "NAND2x1_ASAP7_75t_L", x + 2.0 + index, 10.0)
            connect(prefix + "_lo", gate, "A")
            connect(prefix + "_lo", gate, "B")

    # ties of the design's own logic, one load each after repair; the bad case gives one tie two loads
    for index in range(2):
        tie = "_%d_" % (100 + index)
        gate = "u_logic.gate_%d" % index
        place(tie, "TIELOx1_ASAP7_75t_L", 10.0 + 5.0 * index, 30.0)
        place(gate, "NAND2x1_ASAP7_75t_L", 11.0 + 5.0 * index, 30.0)
        connect("tie_net_%d" % index, tie, "L")
        connect("tie_net_%d" % index, gate, "A")
        if shared_own_tie and index == 1:
            connect("tie_net_%d" % index, gate, "B")

    lines = ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN aquarius_duc ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 50000 ) ;",
             "COMPONENTS %d ;" % len(components)]
    for inst, master, x, y in components:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (inst, master, round(x * 1000), round(y * 1000)))
    lines.append("END COMPONENTS")
    lines.append("NETS %d ;" % len(nets))
    for net, pins in nets.items():
        lines.append("    - %s %s ;" % (net, " ".join("( %s %s )" % pin for pin in pins)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    open(os.path.join(HERE, name), "w").write("\n".join(lines) + "\n")


write_case("good.def")
write_case("bad_shared_own_tie.def", shared_own_tie=True)
