#!/usr/bin/env python3

import math
import os

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 1000
SITE_WIDTH, ROW_HEIGHT = 54, 270
MARGIN = 1080
FLOP_AREA = 1.35 * 0.27
MACRO_AREA = 2 * 16.72 * 21.6 + 4 * 16.72 * 84.0
FLOPS = 24
CAPTURE_WIDTH, CAPTURE_HEIGHT = 16720, 84000
CHANNEL = 9000

# core at 52% and 5:1 for six macros and the flops, raised to the least height that holds a
# capture sram and one M4 pitch
core_area = (MACRO_AREA + FLOPS * FLOP_AREA) / 0.52
outline_rows = round(math.sqrt(core_area * 0.2) / 0.27)
least_rows = math.ceil((84.0 + 0.048) / 0.27)
sites = round(core_area / (outline_rows * 0.27) / 0.054)

flops = ["u_reset_sync.rst_meta_n"] + ["u_pd.stage[%d]" % index for index in range(1, FLOPS)]


def write(name, moved_pin=None, orients=None, extra_rows=0):
    rows = max(outline_rows, least_rows) + extra_rows
    core_top = MARGIN + rows * ROW_HEIGHT
    core_right = MARGIN + sites * SITE_WIDTH
    die_top = core_top + MARGIN
    die_right = core_right + MARGIN
    flop_y = (core_top + MARGIN) // 2 // ROW_HEIGHT * ROW_HEIGHT

    # facing pairs: ram0 and ram1 around one channel, ram2 and ram3 around the next
    capture_x = [100000, 100000 + CAPTURE_WIDTH + CHANNEL]
    capture_x += [capture_x[1] + CAPTURE_WIDTH, capture_x[1] + 2 * CAPTURE_WIDTH + CHANNEL]
    capture_orients = orients or ["FN", "N", "FN", "N"]
    macros = [
        ("u_scqam.u_hist_ram.u_macro", "fakeram7_128x64", 10000, core_top - 21600, "FS"),
        ("u_scqam.u_tap_ram.u_macro", "fakeram7_128x64", 10000, MARGIN, "N"),
    ]
    for index in range(4):
        macros.append(("u_capture.u_cap_ram%d.u_macro" % index, "fakeram_256x128", capture_x[index], MARGIN + 24,
                       capture_orients[index]))

    west = ["in_valid", "rst_n"] + ["scan_in[%d]" % chain for chain in range(12)] + ["scan_out[%d]" % chain for chain in range(12)]
    east = ["clk", "dac_data[0]"]
    lines = ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN aquarius_duc ;", "UNITS DISTANCE MICRONS %d ;" % DBU,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die_right, die_top),
             "ROW ROW_0 asap7sc7p5t %d %d FS DO %d BY 1 STEP %d 0 ;" % (MARGIN, MARGIN, sites, SITE_WIDTH),
             "ROW ROW_1 asap7sc7p5t %d %d N DO %d BY 1 STEP %d 0 ;" % (MARGIN, core_top - ROW_HEIGHT, sites, SITE_WIDTH),
             "COMPONENTS %d ;" % (len(macros) + len(flops))]
    for instance, master, x, y, orient in macros:
        lines.append("    - %s %s + FIXED ( %d %d ) %s + HALO 2000 2000 2000 2000 ;" % (instance, master, x, y, orient))
    for index, instance in enumerate(flops):
        lines.append("    - %s SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" % (instance.replace("[", "\\[").replace("]", "\\]"),
                                                                        20000 + 3000 * index, flop_y))
    lines.append("END COMPONENTS")

    pins = [(pin, 0, die_top - 4000 - 1500 * index) for index, pin in enumerate(west)]
    pins += [(pin, die_right, die_top - 20000 - 2000 * index) for index, pin in enumerate(east)]
    lines.append("PINS %d ;" % len(pins))
    for pin, x, y in pins:
        if pin == moved_pin:
            x, y = die_right // 2, die_top
        direction = "OUTPUT" if pin.startswith(("scan_out", "dac_data")) else "INPUT"
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n"
                     "        + PLACED ( %d %d ) N ;" % (pin, pin, direction, x, y))
    lines.append("END PINS")

    nets = [("rst_n", [("PIN", "rst_n"), (flops[0], "D")])]
    for chain in range(12):
        first, second = flops[2 * chain], flops[2 * chain + 1]
        nets.append(("scan_in[%d]" % chain, [("PIN", "scan_in[%d]" % chain), (first, "SI")]))
        nets.append(("chain_%d_link" % chain, [(first, "QN"), (second, "SI")]))
        nets.append(("scan_out[%d]" % chain, [(second, "QN"), ("PIN", "scan_out[%d]" % chain)]))
    lines.append("NETS %d ;" % len(nets))
    for net, connections in nets:
        text = " ".join("( %s %s )" % (c.replace("[", "\\[").replace("]", "\\]") if c != "PIN" else c, p) for c, p in connections)
        lines.append("    - %s %s + USE SIGNAL ;" % (net, text))
    lines.extend(["END NETS", "END DESIGN", ""])
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


write("good.def")
write("bad_north_pin.def", moved_pin="in_valid")
write("bad_turned_sram.def", orients=["FW", "N", "FN", "N"])
write("bad_pins_away.def", orients=["N", "FN", "FN", "N"])
write("bad_tall_core.def", extra_rows=20)
with open(os.path.join(HERE, "chains.txt"), "w") as chains:
    chains.write("# written by make_cases.py\n# chain position instance\n")
    for chain in range(12):
        chains.write("%d 0 %s\n%d 1 %s\n" % (chain, flops[2 * chain], chain, flops[2 * chain + 1]))
