#!/usr/bin/env python3

import os

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 1000

SRAMS = [
    ("u_scqam.u_tap_ram.u_macro", "fakeram7_128x64", 14.0, 64.0),
    ("u_scqam.u_hist_ram.u_macro", "fakeram7_128x64", 14.0, 4.0),
    ("u_capture.u_cap_ram0.u_macro", "fakeram_256x128", 44.0, 3.0),
    ("u_capture.u_cap_ram1.u_macro", "fakeram_256x128", 64.0, 3.0),
    ("u_capture.u_cap_ram2.u_macro", "fakeram_256x128", 84.0, 3.0),
    ("u_capture.u_cap_ram3.u_macro", "fakeram_256x128", 104.0, 3.0),
]
# clock pin of each SRAM, from its west edge
SRAM_PIN = {"fakeram7_128x64": 21.37, "fakeram_256x128": 42.0}


def row(y):
    return round(y / 0.27) * 0.27


def write_case(name, trunk_sram=None, delayed_leaves=0):
    components = []
    nets = {}

    def place(inst, master, x, y):
        components.append((inst, master, x, row(y)))

    def connect(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    # a tree of four levels: root at the east pin, then two, four and eight buffers
    place("clk_root", "BUFx24_ASAP7_75t_L", 124.0, 45.0)
    connect("clk", "PIN", "clk")
    connect("clk", "clk_root", "A")
    connect("clk_trunk", "clk_root", "Y")
    leaves = []
    level1_nets = []
    for half, x1 in enumerate((35.0, 95.0)):
        level1 = "clk_l1_%d" % half
        place(level1, "BUFx12_ASAP7_75t_L", x1, 45.0)
        connect("clk_trunk", level1, "A")
        connect(level1, level1, "Y")
        level1_nets.append((level1, x1, 45.0))
        for quarter, y2 in enumerate((22.0, 68.0)):
            level2 = "clk_l2_%d%d" % (half, quarter)
            place(level2, "BUFx8_ASAP7_75t_L", x1, y2)
            connect(level1, level2, "A")
            connect(level2, level2, "Y")
            for side, dx in enumerate((-15.0, 15.0)):
                leaf = "clk_l3_%d%d%d" % (half, quarter, side)
                place(leaf, "BUFx4_ASAP7_75t_L", x1 + dx, y2)
                connect(level2, leaf, "A")
                connect(leaf, leaf, "Y")
                leaves.append((leaf, x1 + dx, y2))

    # six registers around each leaf; in the bad case the first leaves drive theirs through four more buffers
    for index, (leaf, x, y) in enumerate(leaves):
        sink_net = leaf
        if index < delayed_leaves:
            for stage in range(4):
                delay = "clk_delay_%d_%d" % (index, stage)
                place(delay, "BUFx2_ASAP7_75t_L", x + 0.5 * stage, y + 2.0)
                connect(sink_net, delay, "A")
                sink_net = delay
                connect(sink_net, delay, "Y")
        for bit in range(6):
            flop = "u_regs.bits\\[%d\\]$_DFF_P_" % (6 * index + bit)
            place(flop, "SDFHx1_ASAP7_75t_L", x - 4.0 + 1.6 * bit, y + (1.0 if bit % 2 else -1.0))
            connect(sink_net, flop, "CLK")

    # each SRAM has a branch of its own next to its clock pin, on the nearest first-level net;
    # in the bad case one SRAM hangs on the trunk instead
    for index, (inst, master, x, y) in enumerate(SRAMS):
        components.append((inst, master, x, y))
        pin_y = y + SRAM_PIN[master]
        if inst == trunk_sram:
            connect("clk_trunk", inst, "clk")
            continue
        nearest = min(level1_nets, key=lambda net: abs(net[1] - x) + abs(net[2] - pin_y))[0]
        branch = "clk_sram_l2_%d" % index
        leaf = "clk_sram_l3_%d" % index
        place(branch, "BUFx8_ASAP7_75t_L", x - 3.0, pin_y)
        place(leaf, "BUFx12_ASAP7_75t_L", x - 1.0, pin_y)
        connect(nearest, branch, "A")
        connect(branch, branch, "Y")
        connect(branch, leaf, "A")
        connect(leaf, leaf, "Y")
        connect(leaf, inst, "clk")

    lines = ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN aquarius_duc ;", "UNITS DISTANCE MICRONS %d ;" % DBU,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (130 * DBU, 90 * DBU), "COMPONENTS %d ;" % len(components)]
    for inst, master, x, y in components:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (inst, master, round(x * DBU), round(y * DBU)))
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( %d %d ) N ;" % (130 * DBU - 12, 45 * DBU),
              "END PINS", "NETS %d ;" % len(nets)]
    for net, pins in nets.items():
        lines.append("    - %s %s ;" % (net, " ".join("( %s %s )" % pin for pin in pins)))
    lines += ["END NETS", "END DESIGN", ""]
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


write_case("good.def")
write_case("bad_sram_on_trunk.def", trunk_sram="u_capture.u_cap_ram2.u_macro")
write_case("bad_late_leaf.def", delayed_leaves=1)
