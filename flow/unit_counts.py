#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

UNITS = [
    ("Input and configuration", "u_input, u_config, u_reset_sync", ("u_input", "u_config", "u_reset_sync")),
    ("SC-QAM engine", "u_scqam", ("u_scqam",)),
    ("OFDMA interpolator", "u_ofdma", ("u_ofdma",)),
    ("Mixer and combiner", "u_mixer", ("u_mixer",)),
    ("Composite interpolator", "u_comp", ("u_comp",)),
    ("Predistorter", "u_pd", ("u_pd",)),
    ("Capture", "u_capture", ("u_capture",)),
]
TOP_ROW = "Top level"

# cells that layout adds, by the names that the flow scripts and the repair commands give them;
# the first row whose name and master patterns fit an added cell takes it
ADDITIONS = [
    ("Register copies", re.compile(r"_clone\d+$"), re.compile(r"^(SDF|DFF)")),
    ("Inverters at copied registers", re.compile(r"_invert$"), re.compile(r"^INV")),
    ("Port buffers", re.compile(r"^(input|output)\d+$"), None),
    ("Clock tree buffers", re.compile(r"^(clkbuf_|clkload|delaybuf)|_clock_buffer$"), None),
    ("Repair buffers and remapped gates", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|"
                                                     r"fanout|buffer|remap)\d+$"), None),
    ("Hold buffers", re.compile(r"^hold\d+$"), None),
    ("Tie cells added by repair", None, re.compile(r"^TIE(LO|HI)")),
]
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def settings_lefs():
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    script = "source {%s}; puts [join [concat $cell_lefs $macro_lefs] \\n]" % settings
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise ValueError("the LEF files of flow/settings.tcl could not be read: %s" % result.stderr.strip())
    return result.stdout.split()


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] == "PROPERTYDEFINITIONS"
                continue
            if properties:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"area": None, "block": False, "directions": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["directions"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, macro in masters.items():
        if macro["area"] is None:
            raise ValueError("master %s has no SIZE in the LEF files" % name)
    return masters


def function(master):
    family = re.match(r"^(.*?)(x\d|_ASAP7|$)", master).group(1)
    return {"CKINVDC": "INV", "DFFHQN": "SDFH"}.get(family, family)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise ValueError("%s is not a flat netlist of one module" % path)
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("endmodule"):
            if words and words[0] == "assign":
                raise ValueError("assign statements are not read: %s" % " ".join(words[:4]))
            continue
        instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError("unreadable statement: %s" % " ".join(words[:6]))
        master, name, pins = instance.groups()
        if master not in masters:
            raise ValueError("master %s of %s is in none of the LEF files" % (master, plain(name)))
        connections = []
        found = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins)
        if len(found) != len(re.findall(r"\.\w+\s*\(", pins)):
            raise ValueError("unreadable connections of %s" % plain(name))
        for pin, net in found:
            # a concatenation on a bus pin lists the bits from the highest down
            bits = [(pin, net)]
            if net.startswith("{"):
                parts = [part.strip() for part in net.strip("{}").split(",")]
                bits = [("%s[%d]" % (pin, len(parts) - 1 - index), part) for index, part in enumerate(parts)]
            for bit, part in bits:
                part = plain(part)
                if not part or CONSTANT.match(part):
                    continue
                if not re.match(r"^[^\s{},:]+$", part):
                    raise ValueError("unreadable connection .%s(%s) of %s" % (bit, part, plain(name)))
                direction = masters[master]["directions"].get(bit)
                if direction is None:
                    raise ValueError("pin %s of %s has no direction in the LEF files" % (bit, master))
                connections.append((bit, part, direction == "OUTPUT"))
        if plain(name) in cells:
            raise ValueError("two cells are named %s" % plain(name))
        cells[plain(name)] = (master, connections)
    if not cells:
        raise ValueError("no cells in %s" % path)
    return cells


def read_def(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError("no COMPONENTS section in %s" % path)
    components = {}
    for record in match.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError("unreadable component record: %s" % " ".join(words[:4]))
        components[words[1].replace("\\", "")] = words[2]
    if len(components) != int(match.group(1)):
        raise ValueError("COMPONENTS says %s, %d records read" % (match.group(1), len(components)))
    return components


def unit_of_name(name):
    first = re.split(r"[./]", name, 1)[0]
    if first == name or not first.startswith("u_"):
        return None
    for index, (_, _, instances) in enumerate(UNITS):
        if first in instances:
            return index
    raise ValueError("cell %s lies in instance %s, which no unit row holds" % (name, first))


def cone_units(cells, named, neighbours):
    # units reached from each unnamed cell through unnamed cells, as a bit mask
    reach = {}
    for start in cells:
        if start in named or start in reach:
            continue
        stack = [(start, iter(neighbours[start]))]
        reach[start] = None
        while stack:
            cell, pending = stack[-1]
            advanced = False
            for other in pending:
                if other in named:
                    continue
                if other not in reach:
                    reach[other] = None
                    stack.append((other, iter(neighbours[other])))
                    advanced = True
                    break
                if reach[other] is None:
                    raise ValueError("combinational loop through %s and %s" % (cell, other))
            if advanced:
                continue
            stack.pop()
            mask = 0
            for other in neighbours[cell]:
                mask |= (1 << named[other]) if other in named else reach[other]
            reach[cell] = mask
    return reach


def attribute(cells, masters):
    # Registers, clock gates and macros carry their instance path, and so does every cell of a
    # netlist written with paths. A cell with a made-up name takes the one unit whose named cells its
    # logic feeds, otherwise the one unit that feeds it, otherwise the top level.
    named = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit is not None:
            named[name] = unit

    drivers = {}
    loads = {}
    for name, (_, connections) in cells.items():
        for _, net, is_output in connections:
            if is_output:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    fanout = {}
    fanin = {}
    for name, (_, connections) in cells.items():
        fanout[name] = [load for _, net, is_output in connections if is_output for load in loads.get(net, [])]
        fanin[name] = [drivers[net] for _, net, is_output in connections if not is_output and net in drivers]

    forward = cone_units(cells, named, fanout)
    backward = cone_units(cells, named, fanin)
    rows = {}
    for name, (master, _) in cells.items():
        if masters[master]["block"]:
            continue
        if name in named:
            rows[name] = named[name]
        elif bin(forward[name]).count("1") == 1:
            rows[name] = forward[name].bit_length() - 1
        elif bin(backward[name]).count("1") == 1:
            rows[name] = backward[name].bit_length() - 1
        else:
            rows[name] = len(UNITS)
    return rows


def addition_row(name, master):
    for label, name_pattern, master_pattern in ADDITIONS:
        if name_pattern and not name_pattern.search(name):
            continue
        if master_pattern and not master_pattern.search(master):
            continue
        return label
    return None


def number(value, digits=0):
    text = "{:,.{}f}".format(abs(value), digits)
    return ("-" if value < 0 and text.strip("0.,") else "") + text


def table(netlist_path, def_path, lef_paths):
    masters = read_lefs(lef_paths)
    cells = read_netlist(netlist_path, masters)
    components = read_def(def_path)
    for name, master in components.items():
        if master not in masters:
            raise ValueError("master %s of %s is in none of the LEF files" % (master, name))
    area = lambda master: masters[master]["area"]
    is_register = lambda master: bool(REGISTER.match(master))

    # synthesized cells by unit
    rows = attribute(cells, masters)
    labels = [(label, instances) for label, instances, _ in UNITS] + [(TOP_ROW, "")]
    units = [[label, instances, 0, 0, 0.0] for label, instances in labels]
    for name, row in rows.items():
        master = cells[name][0]
        units[row][2] += 1
        units[row][3] += is_register(master)
        units[row][4] += area(master)
    if units[-1][2] == 0:
        units.pop()
    synthesized = ["Synthesized netlist", "", *[sum(unit[column] for unit in units) for column in (2, 3, 4)]]

    # synthesized cells in layout: swapped for scan flops, resized or removed
    scan = ["Scan flops in place of flops", "", 0, 0, 0.0]
    resized = ["Cells resized in layout", "", 0, 0, 0.0]
    removed = ["Synthesized cells removed in layout", "", 0, 0, 0.0]
    changed = 0
    for name in rows:
        master = cells[name][0]
        placed = components.get(name)
        if placed is None:
            if is_register(master):
                raise ValueError("register %s is missing from the DEF, which therefore comes from another "
                                 "netlist" % name)
            removed[2] -= 1
            removed[4] -= area(master)
            continue
        twin = SCAN_TWIN.match(master)
        swapped = "SDFHx%s_ASAP7_75t_%s" % twin.groups() if twin else master
        if swapped not in masters:
            raise ValueError("scan twin %s of %s is in none of the LEF files" % (swapped, master))
        scan[4] += area(swapped) - area(master)
        resized[4] += area(placed) - area(swapped)
        changed += function(placed) != function(swapped)
    # Repair may turn a few cells into a kin of theirs under the same name, but a DEF of another
    # netlist reuses the made-up names for other logic.
    if changed > 0.01 * len(rows):
        raise ValueError("%d cells of the netlist have another function under their name in the DEF, which "
                         "therefore comes from another netlist" % changed)

    # cells that layout adds
    added = {label: [label, "", 0, 0, 0.0] for label, _, _ in ADDITIONS}
    other = ["Other added cells", "", 0, 0, 0.0]
    taps = ["Tap cells and end caps", "", 0, 0, 0.0]
    fill = ["Fill cells (outside the design area)", "", 0, 0, 0.0]
    macros = {}
    unknown = []
    for name, master in components.items():
        if masters[master]["block"]:
            if name not in cells:
                raise ValueError("macro %s is not in the netlist" % name)
            unit = unit_of_name(name)
            row = len(UNITS) if unit is None else unit
            line = macros.setdefault(row, ["SRAM macros", labels[row][1], 0, 0, 0.0])
        elif name in cells:
            continue
        elif FILL.match(master):
            line = fill
        elif TAP.match(master):
            line = taps
        else:
            label = addition_row(name, master)
            if label is None:
                unknown.append((name, master))
                line = other
            else:
                line = added[label]
        line[2] += 1
        line[3] += is_register(master)
        line[4] += area(master)

    layout = [scan, resized, removed] + [added[label] for label, _, _ in ADDITIONS]
    if unknown:
        layout.append(other)
    routed = ["Routed standard cells", "", *[synthesized[column] + sum(line[column] for line in layout)
                                             for column in (2, 3, 4)]]
    design = ["Design area", "", None, None, routed[4] + taps[4] + sum(line[4] for line in macros.values())]

    # the rows must add up to what the DEF holds
    standard = [master for master in components.values()
                if not masters[master]["block"] and not FILL.match(master) and not TAP.match(master)]
    if routed[2] != len(standard) or routed[3] != sum(map(is_register, standard)) \
            or abs(routed[4] - sum(map(area, standard))) > 0.01:
        raise ValueError("the rows add up to %d cells and %d registers, the DEF holds %d and %d"
                         % (routed[2], routed[3], len(standard), sum(map(is_register, standard))))

    lines = units + [synthesized] + layout + [routed, taps] + [macros[row] for row in sorted(macros)]
    lines += [design, fill]
    return lines, unknown


def compare_paths(netlist_path, lef_paths):
    masters = read_lefs(lef_paths)
    cells = read_netlist(netlist_path, masters)
    made_up = re.compile(r"^(.*)[./](_\d+_)$")
    by_path = {}
    unnamed = {}
    for name, cell in cells.items():
        match = made_up.match(name)
        bare = "%s%s" % (match.group(2), match.group(1)) if match else name
        unnamed[bare] = cell
        unit = unit_of_name(name)
        by_path[bare] = len(UNITS) if unit is None else unit
    rows = attribute(unnamed, masters)
    labels = [label for label, _, _ in UNITS] + [TOP_ROW]
    counts = [[label, 0, 0] for label in labels]
    moved = 0
    for name, row in rows.items():
        counts[by_path[name]][1] += 1
        counts[row][2] += 1
        moved += by_path[name] != len(UNITS) and by_path[name] != row
    text = [".. list-table::", "   :header-rows: 1", "", "   * - Unit", "     - Cells by path",
            "     - Cells by connection"]
    for label, path_count, connection_count in counts:
        text += ["   * - " + label, "     - " + number(path_count), "     - " + number(connection_count)]
    print("\n".join(text))
    print("\n%d cells that the paths put in a unit are given to another one" % moved)
    return moved


def list_table(lines):
    text = [".. list-table::", "   :header-rows: 1", "", "   * - Unit or layout step", "     - Instances",
            "     - Cells", "     - Registers", "     - Cell area (um2)"]
    for label, instances, count, registers, cell_area in lines:
        strong = label in ("Synthesized netlist", "Routed standard cells", "Design area")
        text.append("   * - " + ("**%s**" % label if strong else label))
        text.append("     - " + ("``%s``" % "``, ``".join(instances.split(", ")) if instances else ""))
        for value, digits in ((count, 0), (registers, 0), (cell_area, 1)):
            text.append("     - " + ("" if value is None else number(value, digits)))
    return "\n".join(line.rstrip() for line in text)


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and cell area by unit, and what layout adds.")
    parser.add_argument("netlist", help="flat synthesized netlist (build/synth/aquarius_duc.v)")
    parser.add_argument("def_file", metavar="def", nargs="?", help="routed DEF of the same netlist "
                        "(build/pnr/final.def)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files; default those of "
                        "flow/settings.tcl")
    parser.add_argument("--compare-paths", action="store_true", help="for a netlist whose made-up names carry "
                        "their instance path: count by path and by connection, and fail where they differ")
    arguments = parser.parse_args()
    if not arguments.compare_paths and not arguments.def_file:
        parser.error("a DEF is needed unless --compare-paths is given")

    try:
        lef_paths = arguments.lef or settings_lefs()
        if arguments.compare_paths:
            return 1 if compare_paths(arguments.netlist, lef_paths) else 0
        lines, unknown = table(arguments.netlist, arguments.def_file, lef_paths)
    except (OSError, ValueError) as error:
        print("unit_counts: %s" % error, file=sys.stderr)
        return 2
    print(list_table(lines))
    if unknown:
        print("unit_counts: %d added cells fit no row, such as %s" % (len(unknown), ", ".join(
            "%s (%s)" % entry for entry in unknown[:5])), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
