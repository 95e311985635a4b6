#!/usr/bin/env python3

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
from floorplan_check import read_lefs, read_settings, spare_kinds  # noqa: E402

DBU = 1000
SITE_WIDTH, ROW_HEIGHT = 54, 270
MARGIN = 1080
FLOP_AREA = 1.35 * 0.27
MACRO_AREA = 2 * 16.72 * 21.6 + 4 * 16.72 * 84.0
FLOPS = 32
CHAINS = 12
HALO = 2000
CAPTURE_WIDTH, CAPTURE_HEIGHT = 16720, 84000
SMALL_WIDTH, SMALL_HEIGHT = 16720, 21600
CHANNEL = 9000
TURNED = {"W", "E", "FW", "FE"}

settings = read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
derivative = dict(settings)
derivative.update(read_settings(os.path.join(ROOT, "flow", "settings_aquarius_duc4.tcl")))
PIN_TABLE = os.path.join(ROOT, "runs", "release_1_1_abstract.txt")
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
cells, _, _ = read_lefs([os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")])
kinds = spare_kinds(settings)

# the cells of one group in the order they are laid out, two lines of cells about the group's point
group_cells = [(kind, index, master) for kind, master, count in kinds for index in range(count)]
group_area = sum(cells[master]["size"][0] * cells[master]["size"][1] for _, _, master in group_cells)
line_width = [0, 0]
for slot, (_, _, master) in enumerate(group_cells):
    line_width[slot % 2] += round(cells[master]["size"][0] * DBU)
group_width, group_height = max(line_width), 2 * ROW_HEIGHT

least_rows = math.ceil((84.0 + 0.048) / 0.27)


# core at 52% and the settings' aspect for six macros, the flops and the spare groups, raised to the
# least height that holds a capture sram and one M4 pitch
def outline(values, flop_count):
    columns, rows_of_groups = int(values["spare_columns"]), int(values["spare_rows"])
    core_area = (MACRO_AREA + flop_count * FLOP_AREA + columns * rows_of_groups * group_area) / 0.52
    outline_rows = round(math.sqrt(core_area * float(values["core_aspect"])) / 0.27)
    sites = round(core_area / (outline_rows * 0.27) / 0.054)
    return {"columns": columns, "rows_of_groups": rows_of_groups, "outline_rows": outline_rows, "sites": sites,
            "flops": flop_count}


# the derivative's 88 groups bring 176 spare flops, so 40 others keep the twelve chains even
BASE = outline(settings, FLOPS)
DERIVATIVE = outline(derivative, 40)



def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def spare_points(core, blocked, columns, rows_of_groups):
    def free(x, y):
        box = (x - group_width // 2, y - group_height // 2, x + group_width // 2, y + group_height // 2)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            return False
        return not any(box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3] for b in blocked)

    # nearest free point to each grid point, in half-micron steps outwards
    points = []
    pitch_x, pitch_y = (core[2] - core[0]) / columns, (core[3] - core[1]) / rows_of_groups
    steps = sorted((abs(dx) + abs(dy), dx, dy) for dx in range(-60, 61) for dy in range(-60, 61))
    for index in range(columns * rows_of_groups):
        grid_x = int(core[0] + (index % columns + 0.5) * pitch_x)
        grid_y = int(core[1] + (index // columns + 0.5) * pitch_y)
        for _, dx, dy in steps:
            if free(grid_x + dx * 500, grid_y + dy * 500):
                points.append((grid_x + dx * 500, grid_y + dy * 500))
                break
        else:
            raise SystemExit("no free point for spare group %02d" % index)
    return points


def table_pins(die_right, raised=()):
    # every signal pin of release 1.1's table, on its edge at its height, the named ones a track higher
    lines = [line.split() for line in open(PIN_TABLE) if line.strip() and not line.startswith("#")]
    width = round(float(lines[0][1]) * DBU)
    pins = []
    for words in lines[1:]:
        if words[2] in ("POWER", "GROUND"):
            continue
        x = round((float(words[4]) + float(words[6])) / 2 * DBU)
        y = round((float(words[5]) + float(words[7])) / 2 * DBU)
        pins.append((words[0], x if x < width // 2 else die_right - (width - x), y + (96 if words[0] in raised else 0)))
    return pins


def write(name, moved_pin=None, orients=None, extra_rows=0, layout=BASE, all_pins=False, raised_pins=()):
    sites, columns, rows_of_groups = layout["sites"], layout["columns"], layout["rows_of_groups"]
    flops = ["u_reset_sync.rst_meta_n"] + ["u_pd.stage[%d]" % index for index in range(1, layout["flops"])]
    groups = columns * rows_of_groups
    rows = max(layout["outline_rows"], least_rows) + extra_rows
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
        ("u_scqam.u_hist_ram.u_macro", "fakeram7_128x64", 10000, core_top - SMALL_HEIGHT, "FS"),
        ("u_scqam.u_tap_ram.u_macro", "fakeram7_128x64", 10000, MARGIN, "N"),
    ]
    for index in range(4):
        macros.append(("u_capture.u_cap_ram%d.u_macro" % index, "fakeram_256x128", capture_x[index], MARGIN + 24,
                       capture_orients[index]))
    blocked = []
    for _, master, x, y, orient in macros:
        width, height = (CAPTURE_WIDTH, CAPTURE_HEIGHT) if master == "fakeram_256x128" else (SMALL_WIDTH, SMALL_HEIGHT)
        if orient in TURNED:
            width, height = height, width
        blocked.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))

    # registers between the sc-qam and capture srams, then east of the capture srams
    east_start = capture_x[3] + CAPTURE_WIDTH + 6000
    step = min(4000, 68000 // (len(flops) // 2))
    places = [(30000 + step * index, flop_y) for index in range(len(flops) // 2)]
    places += [(east_start + 3000 * index, flop_y) for index in range(len(flops) - len(flops) // 2)]

    spares = []
    for group, (x, y) in enumerate(spare_points((MARGIN, MARGIN, core_right, core_top), blocked, columns,
                                                rows_of_groups)):
        line_x = [x - group_width // 2] * 2
        for slot, (kind, index, master) in enumerate(group_cells):
            line = slot % 2
            spares.append(("spare_g%02d_%s_%d" % (group, kind, index), master, line_x[line],
                           y - group_height // 2 + line * ROW_HEIGHT, "FS" if line else "N"))
            line_x[line] += round(cells[master]["size"][0] * DBU)

    west = ["in_valid", "rst_n", "scan_en"] + ["scan_in[%d]" % chain for chain in range(CHAINS)] + \
        ["scan_out[%d]" % chain for chain in range(CHAINS)]
    east = ["clk", "dac_data[0]"]
    lines = ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN aquarius_duc ;", "UNITS DISTANCE MICRONS %d ;" % DBU,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die_right, die_top),
             "ROW ROW_0 asap7sc7p5t %d %d FS DO %d BY 1 STEP %d 0 ;" % (MARGIN, MARGIN, sites, SITE_WIDTH),
             "ROW ROW_1 asap7sc7p5t %d %d N DO %d BY 1 STEP %d 0 ;" % (MARGIN, core_top - ROW_HEIGHT, sites, SITE_WIDTH),
             "COMPONENTS %d ;" % (len(macros) + len(flops) + len(spares))]
    for instance, master, x, y, orient in macros:
        lines.append("    - %s %s + FIXED ( %d %d ) %s + HALO %d %d %d %d ;" % ((instance, master, x, y, orient) + (HALO,) * 4))
    for instance, (x, y) in zip(flops, places):
        lines.append("    - %s SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" % (escape(instance), x, y))
    for instance, master, x, y, orient in spares:
        lines.append("    - %s %s + PLACED ( %d %d ) %s ;" % (instance, master, x, y, orient))
    lines.append("END COMPONENTS")

    pins = [(pin, 0, die_top - 4000 - 1500 * index) for index, pin in enumerate(west)]
    pins += [(pin, die_right, die_top - 20000 - 2000 * index) for index, pin in enumerate(east)]
    if all_pins:
        pins = table_pins(die_right, raised_pins)
    lines.append("PINS %d ;" % len(pins))
    for pin, x, y in pins:
        if pin == moved_pin:
            x, y = die_right // 2, die_top
        direction = "OUTPUT" if pin.startswith(("scan_out", "dac_data", "in_ready", "rsp_valid", "rsp_data")) \
            else "INPUT"
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n"
                     "        + PLACED ( %d %d ) N ;" % (pin, pin, direction, x, y))
    lines.append("END PINS")

    scan_flops = flops + [instance for instance, master, _, _, _ in spares if master.startswith("SDF")]
    nets = [("rst_n", [("PIN", "rst_n"), (flops[0], "D")]),
            ("clk", [("PIN", "clk")] + [(flop, "CLK") for flop in scan_flops]),
            ("scan_en", [("PIN", "scan_en")] + [(flop, "SE") for flop in scan_flops])]
    for chain in range(CHAINS):
        members = scan_flops[chain::CHAINS]
        nets.append(("scan_in[%d]" % chain, [("PIN", "scan_in[%d]" % chain), (members[0], "SI")]))
        for position in range(len(members) - 1):
            nets.append(("chain_%d_link_%d" % (chain, position), [(members[position], "QN"), (members[position + 1], "SI")]))
        nets.append(("scan_out[%d]" % chain, [(members[-1], "QN"), ("PIN", "scan_out[%d]" % chain)]))

    # every spare input and spare flop D on the low tie of its own group
    for group in range(groups):
        prefix = "spare_g%02d" % group
        low = [(prefix + "_tielo_0", "L")]
        for kind, index, master in group_cells:
            instance = "%s_%s_%d" % (prefix, kind, index)
            if master.startswith("SDF"):
                low.append((instance, "D"))
            elif not master.startswith("TIE"):
                low += [(instance, pin) for pin, data in cells[master]["pins"].items()
                        if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        nets.append((prefix + "_hi", [(prefix + "_tiehi_0", "H")]))
        nets.append((prefix + "_lo", low))

    lines.append("NETS %d ;" % len(nets))
    for net, connections in nets:
        text = " ".join("( %s %s )" % (escape(c) if c != "PIN" else c, p) for c, p in connections)
        lines.append("    - %s %s + USE SIGNAL ;" % (net, text))
    lines.extend(["END NETS", "END DESIGN", ""])
    open(os.path.join(HERE, name), "w").write("\n".join(lines))
    return scan_flops


scan_flops = write("good.def")
write("bad_north_pin.def", moved_pin="in_valid")
write("bad_turned_sram.def", orients=["FW", "N", "FN", "N"])
write("bad_pins_away.def", orients=["N", "FN", "FN", "N"])
write("bad_tall_core.def", extra_rows=20)
derivative_flops = write("duc4_good.def", layout=DERIVATIVE, all_pins=True)
write("duc4_bad_pin_height.def", layout=DERIVATIVE, all_pins=True, raised_pins=("in_data[3]",))
for name, flops_of_chains in (("chains.txt", scan_flops), ("duc4_chains.txt", derivative_flops)):
    with open(os.path.join(HERE, name), "w") as chains:
        chains.write("# written by make_cases.py\n# chain position instance\n")
        for chain in range(CHAINS):
            for position, flop in enumerate(flops_of_chains[chain::CHAINS]):
                chains.write("%d %d %s\n" % (chain, position, flop))
