#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
SYNC_TRACE_DEPTH = 4
# the shift mode's hold repair buffers a scan input against the clock's insertion at FF (about 250 ps),
# which took up to 10 buffers on one link, so a link is followed through up to 24
LINK_DEPTH = 24
TURNED = {"W", "E", "FW", "FE"}
CAPTURE_SRAM = "fakeram_256x128"
REGISTER = re.compile(r"^(SDF|DFF)")
# repair also takes clock inverters for data nets
BUFFER = re.compile(r"^(BUF|INV|HB|CKINVDC)")
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
LISTED = 4


def read_settings(path):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\w+) \{\n(.*?)^\}", text, re.M | re.S):
        values[match.group(1)] = [line.strip("{} ").split() for line in match.group(2).splitlines() if line.strip()]
    for match in re.finditer(r"^set (\w+) ([^\n{\[$]+)$", text, re.M):
        values.setdefault(match.group(1), match.group(2).strip())
    for match in re.finditer(r"^set (\w+) \{([^\n}]*)\}$", text, re.M):
        values.setdefault(match.group(1), match.group(2).split())
    return values


def glob_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns]
    return re.compile("^(" + "|".join(parts) + ")$")


def read_lefs(paths):
    macros = {}
    sites = {}
    pitches = {}
    for path in paths:
        macro = pin = pin_name = site = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "PITCH" and layer is not None and macro is None:
                pitches[layer] = float(words[1])
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "class": None}
                macros[words[1]] = macro
            elif words[0] == "SIZE" and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                pin_name = words[1]
                macro["pins"][pin_name] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin_name:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros, sites, pitches


def records(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        raise ValueError("no %s section" % section)
    body = re.sub(r"#[^\n]*", "", match.group(1))
    return [record.split() for record in body.split(";") if record.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": {}}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((row.group(1),) + tuple(int(value) for value in row.groups()[1:]))

    for words in records(text, "COMPONENTS"):
        component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        design["components"][unescape(words[1])] = component

    for words in records(text, "PINS"):
        pin = {"use": "SIGNAL", "layers": [], "location": None, "net": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][unescape(words[1])] = pin

    for words in records(text, "NETS"):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW") and position + 1 < len(words):
                design["routed_layers"].setdefault(words[position + 1], set()).add(name)
    return design


def transform(orient, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, macro, dbu):
    width, height = macro["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def pin_edge(component, macro, dbu):
    width, height = macro["size"]
    points = []
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            for x, y in ((x1, y1), (x2, y2)):
                points.append(transform(component["orient"], x, y, width, height))
    placed_width, placed_height = (height, width) if component["orient"] in TURNED else (width, height)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if max(xs) <= 0.05:
        return "west"
    if min(xs) >= placed_width - 0.05:
        return "east"
    if max(ys) <= 0.05:
        return "south"
    if min(ys) >= placed_height - 0.05:
        return "north"
    return "no single edge"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.failed = False

    def report(self, item, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", item, detail))
        self.failed |= not passed


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + count_x * round(width * design["dbu"]), y + count_y * round(height * design["dbu"])))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def least_rows(macros, sites, pitches):
    # the capture srams stand the full core height and may move up by one M4 pitch to meet the tracks
    row_height = min(height for _, height in sites.values())
    return math.ceil((macros[CAPTURE_SRAM]["size"][1] + pitches["M4"]) / row_height - 1e-9)


def core_rows(design, sites):
    core = core_box(design, sites)
    row_height = min(height for _, height in sites.values())
    return round((core[3] - core[1]) / design["dbu"] / row_height)


def check_utilization(check, settings, design, macros, sites, pitches):
    dbu = design["dbu"]
    core = core_box(design, sites)
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    used = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in design["components"].values())
    target = float(settings["core_utilization"])
    utilization = used / (width * height)
    detail = "%.1f%% of the core at the floorplan (cells, taps and macros)" % (100 * utilization)
    if core_rows(design, sites) == least_rows(macros, sites, pitches):
        # a core raised to hold the capture srams keeps the width of its outline
        utilization = used / (width * width * float(settings["core_aspect"]))
        detail += " at the least height for the capture srams, %.1f%% of the outline of its width" % (100 * utilization)
    check.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "%s, target %.0f%% +- %.0f points" % (detail, 100 * target, 100 * UTILIZATION_TOLERANCE))


def check_outline(check, settings, design, macros, sites, pitches):
    core = core_box(design, sites)
    width, height = core[2] - core[0], core[3] - core[1]
    target = 1 / float(settings["core_aspect"])
    ratio = width / height
    rows = core_rows(design, sites)
    raised = rows == least_rows(macros, sites, pitches)
    shape_passed = abs(ratio / target - 1) <= ASPECT_TOLERANCE or raised and ratio < target
    # a frozen outline also fixes the row count
    frozen = settings.get("frozen_core_rows", "")
    rows_passed = not frozen or rows == int(frozen)
    check.report("outline", width > height and shape_passed and rows_passed,
                 "core %.2f x %.2f um in %d rows%s, %.2f:1 with the long edges %s, target %.2f:1 east-west%s"
                 % (width / design["dbu"], height / design["dbu"], rows,
                    " (frozen at %s)" % frozen if frozen else "", ratio,
                    "east-west" if width > height else "north-south", target,
                    ", or less at the least height for the capture srams" if raised else ""))


def check_keepouts(check, settings, design, macros, sites):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    problems = []
    zones = []
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] != "BLOCK":
            continue
        if component["halo"] is None or min(component["halo"]) < halo:
            problems.append("%s has halo %s" % (name, component["halo"]))
        x1, y1, x2, y2 = placed_box(component, macros[component["master"]], dbu)
        zones.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
    core = core_box(design, sites)
    for index, (name, zone) in enumerate(zones):
        x1, y1, x2, y2 = (zone[0] + halo, zone[1] + halo, zone[2] - halo, zone[3] - halo)
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            problems.append("%s outside the core" % name)
        for other, other_zone in zones[index + 1:]:
            if overlaps((x1, y1, x2, y2), (other_zone[0] + halo, other_zone[1] + halo, other_zone[2] - halo, other_zone[3] - halo)):
                problems.append("%s overlaps %s" % (name, other))
    intruders = 0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" or component["location"] is None:
            continue
        box = placed_box(component, macro, dbu)
        for zone_name, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 3:
                    problems.append("%s inside the keep-out of %s" % (name, zone_name))
    check.report("keep-outs", not problems and len(zones) > 0,
                 "; ".join(problems) if problems else "%d macros with a %.1f um halo, no cell inside"
                 % (len(zones), halo / dbu))


def check_pins(check, settings, design):
    west = glob_regex([p for group in settings["west_pin_groups"] for p in group])
    east = glob_regex([p for group in settings["east_pin_groups"] for p in group])
    x1, y1, x2, y2 = design["die"]
    sides = {"west": [], "east": [], "north": [], "south": []}
    problems = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            problems.append("%s unplaced" % name)
            continue
        x, y = pin["location"]
        distance = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(distance, key=distance.get)
        sides[side].append(name)
        if side == "west" and not west.match(name) or side == "east" and not east.match(name):
            problems.append("%s on the %s edge" % (name, side))
    for side in ("north", "south"):
        if sides[side]:
            problems.append("%d pins on the %s edge (%s)" % (len(sides[side]), side, " ".join(sorted(sides[side])[:4])))
    check.report("pin sides", not problems,
                 "; ".join(problems) if problems else "%d west, %d east, none north or south"
                 % (len(sides["west"]), len(sides["east"])))


def read_pin_table(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines or lines[0][0] != "SIZE":
        raise ValueError("%s does not start with SIZE" % path)
    width = float(lines[0][1])
    pins = {}
    for words in lines[1:]:
        if words[2] in ("POWER", "GROUND"):
            continue
        if len(words) != 8:
            raise ValueError("pin %s of %s has other than one shape" % (words[0], path))
        x1, y1, x2, y2 = (float(value) for value in words[4:8])
        side = "west" if x2 < width / 2 else "east"
        inset = (x1 + x2) / 2 if side == "west" else width - (x1 + x2) / 2
        pins[words[0]] = (side, inset, (y1 + y2) / 2, words[3])
    if not pins:
        raise ValueError("no signal pin in %s" % path)
    return pins


def check_pin_places(check, design, table_path):
    # every signal pin at the height and on the edge that the table gives, the same distance inside it
    table = read_pin_table(table_path)
    dbu = design["dbu"]
    x1, _, x2, _ = design["die"]
    found = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(table) - set(found)):
        problems.append("%s missing" % name)
    for name in sorted(set(found) - set(table)):
        problems.append("%s not in the table" % name)
    for name in sorted(set(table) & set(found)):
        side, inset, height, layer = table[name]
        pin = found[name]
        if pin["location"] is None:
            problems.append("%s unplaced" % name)
            continue
        x, y = pin["location"]
        want_x = x1 + round(inset * dbu) if side == "west" else x2 - round(inset * dbu)
        if abs(x - want_x) > 1 or abs(y - round(height * dbu)) > 1 or layer not in pin["layers"]:
            problems.append("%s at (%.3f %.3f) on %s, not (%.3f %.3f) on %s" % (
                name, x / dbu, y / dbu, " ".join(pin["layers"]) or "no layer", want_x / dbu, height, layer))
    west = sum(1 for side, _, _, _ in table.values() if side == "west")
    check.report("pin places", not problems,
                 "%d faults: %s" % (len(problems), listed(problems)) if problems else
                 "%d west and %d east pins at the heights and on the layers of %s, on their edges"
                 % (west, len(table) - west, os.path.basename(table_path)))


def check_macros(check, settings, design, macros, sites):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    problems = []
    summary = []
    capture = []
    for name, component in sorted(design["components"].items()):
        macro = macros[component["master"]]
        if macro["class"] != "BLOCK":
            continue
        edge = pin_edge(component, macro, dbu)
        box = placed_box(component, macro, dbu)
        short_name = name.split(".")[-2] if "." in name else name
        summary.append("%s %s pins %s" % (short_name, component["orient"], edge))
        if component["orient"] in TURNED:
            problems.append("%s turned (%s)" % (name, component["orient"]))
        if component["master"] == CAPTURE_SRAM:
            if edge not in ("east", "west"):
                problems.append("%s pins face %s, not a channel" % (name, edge))
            capture.append((name, box, edge))
        elif edge != "west":
            problems.append("%s pins face %s, not west" % (name, edge))

    # each capture sram faces another one across a channel that has room for cells beyond both halos
    channels = []
    for name, box, edge in capture:
        if edge not in ("east", "west"):
            continue
        ahead = [(other_box[0] - box[2], other_name, other_box, other_edge) for other_name, other_box, other_edge in capture
                 if edge == "east" and other_box[0] >= box[2]] + \
                [(box[0] - other_box[2], other_name, other_box, other_edge) for other_name, other_box, other_edge in capture
                 if edge == "west" and other_box[2] <= box[0]]
        if not ahead:
            problems.append("%s pins face %s with no capture sram across" % (name, edge))
            continue
        gap, other_name, other_box, other_edge = min(ahead)
        facing = {"east": "west", "west": "east"}[edge]
        if other_edge != facing:
            problems.append("%s pins face %s, across from %s whose pins face %s" % (name, edge, other_name, other_edge))
        elif gap <= 2 * halo:
            problems.append("channel between %s and %s is %.2f um, no wider than the halos" % (name, other_name, gap / dbu))
        elif edge == "east":
            channels.append(gap / dbu)
    if channels:
        summary.append("channels %s um" % " ".join("%.2f" % width for width in channels))
    check.report("macro orientation", not problems and summary != [],
                 "; ".join(problems) if problems else ", ".join(summary))


def buffered_nets(design, macros, net_of, start, depth):
    reached = {start}
    frontier = {start}
    for _ in range(depth):
        following = set()
        for net in frontier:
            for component, pin in design["nets"].get(net, []):
                master = design["components"].get(component, {}).get("master", "")
                if BUFFER.match(master) and macros[master]["pins"][pin]["direction"] == "INPUT":
                    for out_pin, data in macros[master]["pins"].items():
                        if data["direction"] == "OUTPUT" and (component, out_pin) in net_of:
                            following.add(net_of[(component, out_pin)])
        frontier = following - reached
        reached |= following
    return reached


def synchronizer_first_stages(design, macros, net_of):
    reset_nets = set()
    for net, connections in design["nets"].items():
        if ("PIN", "rst_n") in connections:
            reset_nets |= buffered_nets(design, macros, net_of, net, SYNC_TRACE_DEPTH)
    return {component for net in reset_nets for component, pin in design["nets"][net]
            if pin == "D" and design["components"][component]["master"].startswith("SDFH")}


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance = line.split()
        chains.setdefault(int(chain), []).append((int(position), unescape(instance)))
    return chains


def nets_of_pins(design):
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    return net_of


def check_chains(check, settings, design, macros, chains_path):
    chains = read_chains(chains_path)
    count = int(settings["scan_chain_count"])
    limit = float(settings["scan_balance_limit"])
    problems = []
    if sorted(chains) != list(range(count)):
        problems.append("chains %s, not 0 to %d" % (sorted(chains), count - 1))
    lengths = [len(chains[c]) for c in sorted(chains)]
    if lengths and (max(lengths) - min(lengths)) > limit * max(lengths):
        problems.append("lengths %d to %d differ by more than %.0f%%" % (min(lengths), max(lengths), 100 * limit))

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    listed = [instance for chain in chains.values() for _, instance in chain]
    if len(listed) != len(set(listed)) or set(listed) != scan_flops:
        problems.append("%d flops listed, %d distinct, %d scan flops in the layout"
                        % (len(listed), len(set(listed)), len(scan_flops)))

    net_of = nets_of_pins(design)
    first_stages = synchronizer_first_stages(design, macros, net_of)
    broken = 0
    for chain, members in chains.items():
        order = [instance for _, instance in sorted(members)]
        previous = design["pins"].get("scan_in[%d]" % chain, {}).get("net")
        for instance in order:
            if previous is None or net_of.get((instance, "SI")) not in buffered_nets(design, macros, net_of, previous, LINK_DEPTH):
                broken += 1
            previous = net_of.get((instance, "QN"))
        scan_out = design["pins"].get("scan_out[%d]" % chain, {}).get("net")
        if previous is None or scan_out not in buffered_nets(design, macros, net_of, previous, LINK_DEPTH):
            broken += 1
        if order and order[-1] in first_stages:
            problems.append("chain %d ends on the synchronizer first stage %s" % (chain, order[-1]))
    if broken:
        problems.append("%d links of the chains are not wired as listed" % broken)
    if not first_stages:
        problems.append("no synchronizer first stage found behind rst_n")
    check.report("scan chains", not problems,
                 "; ".join(problems) if problems else "%d chains of %d to %d flops, wired as listed, "
                 "none ending on %d synchronizer first stages" % (len(chains), min(lengths), max(lengths), len(first_stages)))


def fed_from(design, macros, net_of, net, source):
    # walk back through buffers and inverters, however deep the repair made the tree
    seen = set()
    while net is not None and net not in seen:
        if net == source:
            return True
        seen.add(net)
        drivers = [(component, pin) for component, pin in design["nets"].get(net, []) if component in design["components"]
                   and macros[design["components"][component]["master"]]["pins"][pin]["direction"] == "OUTPUT"]
        if len(drivers) != 1:
            return False
        component, _ = drivers[0]
        master = design["components"][component]["master"]
        inputs = [pin for pin, data in macros[master]["pins"].items() if data["direction"] == "INPUT"]
        if not BUFFER.match(master) or len(inputs) != 1:
            return False
        net = net_of.get((component, inputs[0]))
    return False


def centre(component, macro, dbu):
    x1, y1, x2, y2 = placed_box(component, macro, dbu)
    return ((x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu)


def listed(items):
    items = sorted(items)
    more = " and %d more" % (len(items) - LISTED) if len(items) > LISTED else ""
    return ", ".join(items[:LISTED]) + more


def spare_kinds(settings):
    words = [word for line in settings["spare_group"] for word in (line if isinstance(line, list) else [line])]
    if not words or len(words) % 3:
        raise ValueError("spare_group is not kind, master and count triples")
    return [(words[index], words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)]


def check_spares(check, settings, design, macros, chains_path, unused):
    dbu = design["dbu"]
    kinds = spare_kinds(settings)
    total = int(settings["spare_columns"]) * int(settings["spare_rows"])
    reach = float(settings["spare_reach"])
    net_of = nets_of_pins(design)
    problems = []

    # groups and their kinds
    groups = {}
    strays = []
    for name in design["components"]:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), {})[int(match.group(3))] = name
        elif name.startswith("spare_"):
            strays.append(name)
    expected = ["%02d" % index for index in range(total)]
    missing = [key for key in expected if key not in groups]
    if missing:
        problems.append("%d of %d spare groups missing (%s)" % (len(missing), total, listed(missing)))
    outside = [key for key in groups if key not in expected]
    if outside:
        problems.append("groups %s beyond the %d of the grid" % (listed(outside), total))
    if strays:
        problems.append("spare cells not named by group: %s" % listed(strays))
    incomplete = []
    for key in sorted(groups):
        members = groups[key]
        for kind, master, count in kinds:
            if kind not in members:
                incomplete.append("group %s has no %s" % (key, kind))
            elif sorted(members[kind]) != list(range(count)):
                incomplete.append("group %s has %s %s, not 0 to %d"
                                  % (key, kind, " ".join(map(str, sorted(members[kind]))), count - 1))
            for name in members.get(kind, {}).values():
                if design["components"][name]["master"] != master:
                    incomplete.append("%s is %s, not %s" % (name, design["components"][name]["master"], master))
        for kind in sorted(set(members) - {kind for kind, _, _ in kinds}):
            incomplete.append("group %s has an unknown kind %s" % (key, kind))
    if incomplete:
        problems.append("%d faults in the kinds, counts and masters of the groups (%s)" % (len(incomplete), listed(incomplete)))

    # ties, inputs and outputs
    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        if component not in design["components"]:
            return None
        return macros[design["components"][component]["master"]]["pins"][pin]["direction"]

    def placement(component, pin):
        net = net_of.get((component, pin))
        return "%s/%s %s" % (component, pin, "open" if net is None else "on " + net)

    def loaded(component, pin):
        net = net_of.get((component, pin))
        return net is not None and len(design["nets"][net]) > 1

    clock_port = design["pins"].get("clk", {}).get("net")
    scan_port = design["pins"].get("scan_en", {}).get("net")
    if clock_port is None or scan_port is None:
        problems.append("no clk or scan_en port to trace the spare flops to")
    register_clocks = {net_of.get((name, "CLK")) for name, component in design["components"].items()
                       if REGISTER.match(component["master"]) and not SPARE.match(name)}
    chained = {instance for members in read_chains(chains_path).values() for _, instance in members}
    bad_ties = []
    untied = []
    driving = []
    flop_problems = []
    flops = 0
    used = 0
    for key in sorted(groups):
        tie_nets = {"hi": "spare_g%s_hi" % key, "lo": "spare_g%s_lo" % key}
        for kind, master, _ in kinds:
            instances = sorted(groups[key].get(kind, {}).values())
            suffix = "hi" if master.startswith("TIEHI") else "lo" if master.startswith("TIELO") else None
            pins = {pin: data for pin, data in macros[master]["pins"].items() if data["use"] not in ("POWER", "GROUND")}
            outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT"]
            if suffix:
                net = tie_nets[suffix]
                for name in instances:
                    if any(net_of.get((name, pin)) != net for pin in outputs):
                        bad_ties.extend(placement(name, pin) for pin in outputs)
                drivers = ["%s/%s" % (component, pin) for component, pin in design["nets"].get(net, [])
                           if direction(component, pin) in ("OUTPUT", "PORT")]
                if net not in design["nets"]:
                    bad_ties.append("%s missing" % net)
                elif drivers != ["%s/%s" % (name, pin) for name in instances for pin in outputs]:
                    bad_ties.append("%s driven by %s" % (net, ", ".join(drivers) or "nothing"))
            elif REGISTER.match(master):
                for name in instances:
                    flops += 1
                    if net_of.get((name, "D")) not in tie_nets.values() and (unused or net_of.get((name, "D")) is None):
                        untied.append(placement(name, "D"))
                    clock = net_of.get((name, "CLK"))
                    if clock is None or clock not in register_clocks and not fed_from(design, macros, net_of, clock, clock_port):
                        flop_problems.append(placement(name, "CLK") + (", not a clock" if clock else ""))
                    if not fed_from(design, macros, net_of, net_of.get((name, "SE")), scan_port):
                        flop_problems.append(placement(name, "SE") + (", not scan_en" if (name, "SE") in net_of else ""))
                    if name not in chained:
                        flop_problems.append("%s on no scan chain" % name)
            else:
                for name in instances:
                    in_use = any(loaded(name, pin) for pin in outputs)
                    used += in_use
                    if in_use and unused:
                        driving.extend("%s/%s drives %s" % (name, pin, net_of[(name, pin)])
                                       for pin in outputs if loaded(name, pin))
                    for pin in pins:
                        if pins[pin]["direction"] != "INPUT":
                            continue
                        net = net_of.get((name, pin))
                        if net is None or not in_use and net not in tie_nets.values():
                            untied.append(placement(name, pin))
    if bad_ties:
        problems.append("%d faults in the tie cells and nets (%s)" % (len(bad_ties), listed(bad_ties)))
    if untied:
        problems.append("%d spare inputs not tied in their own group (%s)" % (len(untied), listed(untied)))
    if driving:
        problems.append("%d spare outputs connected (%s)" % (len(driving), listed(driving)))
    if flop_problems:
        problems.append("%d spare flop pins off their nets or chains (%s)" % (len(flop_problems), listed(flop_problems)))

    # group centres and their spread
    centres = {}
    widest = (0.0, None)
    spare_names = set()
    for key, members in sorted(groups.items()):
        names = [name for instances in members.values() for name in instances.values()]
        spare_names.update(names)
        placed = [centre(design["components"][name], macros[design["components"][name]["master"]], dbu)
                  for name in names if design["components"][name]["location"] is not None]
        if len(placed) < len(names):
            problems.append("group %s has %d cells unplaced" % (key, len(names) - len(placed)))
        if not placed:
            continue
        # exactly rounded sums and spreads rounded to 1 nm, so that tied groups resolve by their key alone on
        # every Python (3.12 changed the rounding of sum())
        x = math.fsum(point[0] for point in placed) / len(placed)
        y = math.fsum(point[1] for point in placed) / len(placed)
        centres[key] = (x, y)
        spread = round(max(abs(px - x) + abs(py - y) for px, py in placed), 3)
        widest = max(widest, (spread, key))

    # distance of every register to the nearest group
    distances = []
    unplaced = 0
    for name, component in design["components"].items():
        if not REGISTER.match(component["master"]) or name in spare_names:
            continue
        if component["location"] is None:
            unplaced += 1
            continue
        if not centres:
            break
        x, y = centre(component, macros[component["master"]], dbu)
        distances.append(min((round(abs(x - gx) + abs(y - gy), 3), key, name) for key, (gx, gy) in centres.items()))
    if unplaced:
        problems.append("%d registers unplaced" % unplaced)
    figures = None
    if not distances:
        problems.append("no placed register, or no placed spare group, to measure the reach")
    else:
        worst, worst_group, worst_name = max(distances)
        beyond = sum(distance > reach for distance, _, _ in distances)
        if beyond:
            problems.append("%d registers farther than %.1f um from a spare group" % (beyond, reach))
        figures = ("%d registers at most %.1f um from a spare group (%s, group %s), mean %.1f um, reach %.1f um; "
                   "widest group %s, a cell %.1f um from its centre"
                   % (len(distances), worst, worst_name, worst_group, math.fsum(d for d, _, _ in distances) / len(distances),
                      reach, widest[1], widest[0]))

    summary = ("%d groups of %d cells on the %s x %s grid, %s, %d flops on the chains"
               % (len(groups), sum(count for _, _, count in kinds), settings["spare_columns"], settings["spare_rows"],
                  "inputs tied in their own group and outputs open" if unused
                  else "%d gates in use and the inputs of the others tied in their own group" % used, flops))
    check.report("spare cells", not problems, "; ".join((problems or [summary]) + ([figures] if figures else [])))


def check_layers(check, settings, design):
    order = ["M%d" % level for level in range(1, 10)]
    top_signal = settings["signal_layers"].split("-")[1]
    problems = []
    if order.index(top_signal) > order.index("M7"):
        problems.append("signal layers %s reach above M7" % settings["signal_layers"])
    if sorted(settings["supply_layers"]) != ["M8", "M9"]:
        problems.append("supply pin layers %s" % " ".join(settings["supply_layers"]))
    above = [layer for layer in design["routed_layers"] if layer in order and order.index(layer) > order.index(top_signal)]
    if above:
        problems.append("signal wires on %s" % " ".join(sorted(above)))
    pins_above = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                  and any(layer in order and order.index(layer) > order.index(top_signal) for layer in pin["layers"])]
    if pins_above:
        problems.append("%d signal pins above %s" % (len(pins_above), top_signal))
    check.report("routing layers", not problems,
                 "; ".join(problems) if problems else "signals on %s, supply pins on %s, no signal shape above %s"
                 % (settings["signal_layers"], " ".join(settings["supply_layers"]), top_signal))


def main():
    parser = argparse.ArgumentParser(description="Holds the layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--pin-table", help="pin table of the abstract (checks/abstract_compare.py --table) whose "
                        "pin heights and edges the layout must keep")
    parser.add_argument("--floorplan", required=True, help="DEF written at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written at the end of placement")
    parser.add_argument("--chains", required=True, help="chain, position, instance per line")
    parser.add_argument("--spares-unused", action=argparse.BooleanOptionalAction, default=True,
                        help="spare gate outputs must be open, as before any ECO (default)")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's technology, cell and SRAM LEFs")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = arguments.lef or [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_128x64.lef", "fakeram_256x128.lef")]

    check = Check()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        macros, sites, pitches = read_lefs(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check.report("inputs", False, "cannot read the inputs: %s" % error)
        return 1

    steps = [
        ("utilization", lambda: check_utilization(check, settings, floorplan, macros, sites, pitches)),
        ("outline", lambda: check_outline(check, settings, placed, macros, sites, pitches)),
        ("keep-outs", lambda: check_keepouts(check, settings, placed, macros, sites)),
        ("pin sides", lambda: check_pins(check, settings, placed)),
        ("macro orientation", lambda: check_macros(check, settings, placed, macros, sites)),
        ("scan chains", lambda: check_chains(check, settings, placed, macros, arguments.chains)),
        ("spare cells", lambda: check_spares(check, settings, placed, macros, arguments.chains, arguments.spares_unused)),
        ("routing layers", lambda: check_layers(check, settings, placed)),
    ]
    if arguments.pin_table:
        steps.append(("pin places", lambda: check_pin_places(check, placed, arguments.pin_table)))
    for item, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            check.report(item, False, "could not be checked: %r" % error)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
