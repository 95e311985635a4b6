#!/usr/bin/env python3

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
ITEMS = 8


def read_nets(text):
    head, rest = text.split("\nNETS ", 1)
    _, rest = rest.split("\n", 1)
    body, tail = rest.split("\nEND NETS", 1)
    nets = []
    for line in body.splitlines():
        name = line.split()[1]
        nets.append([name, re.findall(r"\( (\S+) (\S+) \)", line)])
    return head, nets, tail


def write_nets(head, nets, tail):
    lines = ["    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % c for c in connections))
             for name, connections in nets if connections]
    return "%s\nNETS %d ;\n%s\nEND NETS%s" % (head, len(lines), "\n".join(lines), tail)


def remove_cells(pattern):
    # a removed flop leaves its chain joined from the flop before it to the one after it
    def edit(text, chains):
        names = set(re.findall(r"^    - (%s) " % pattern, text, re.M))
        head, nets, tail = read_nets(text)
        for name in names:
            into = next((net for net in nets if (name, "SI") in net[1]), None)
            out = next((net for net in nets if (name, "QN") in net[1]), None)
            if into is not None and out is not None:
                into[1] += [c for c in out[1] if c != (name, "QN")]
                out[1] = []
        for net in nets:
            net[1] = [c for c in net[1] if c[0] not in names]
        text = "\n".join(line for line in write_nets(head, nets, tail).split("\n")
                         if not (line.startswith("    - ") and line.split()[1] in names))
        chains = "\n".join(line for line in chains.split("\n") if line.split()[-1:] not in [[name] for name in names])
        return text, chains
    return edit


def move_pins(moves):
    def edit(text, chains):
        head, nets, tail = read_nets(text)
        for connection, source, target in moves:
            for name, connections in nets:
                if name == source:
                    connections.remove(connection)
            if target:
                existing = [net for net in nets if net[0] == target]
                if existing:
                    existing[0][1].append(connection)
                else:
                    nets.append([target, [connection]])
        return write_nets(head, nets, tail), chains
    return edit


def replace(old, new):
    def edit(text, chains):
        return re.sub(old, new, text, count=1, flags=re.M), chains
    return edit


def unchain(name):
    def edit(text, chains):
        return text, "\n".join(line for line in chains.split("\n") if line.split()[-1:] != [name])
    return edit


def both(*edits):
    def edit(text, chains):
        for step in edits:
            text, chains = step(text, chains)
        return text, chains
    return edit


def through_cells(net_name, masters):
    # the cells are put in series on the net, between its driver and its loads, beside its driver
    def edit(text, chains):
        head, nets, tail = read_nets(text)
        net = next(net for net in nets if net[0] == net_name)
        driver = net[1][0]
        place = re.search(r"^    - %s \S+ \+ PLACED \( (\d+) (\d+) \)" % re.escape(driver[0]), text, re.M)
        loads, net[1] = net[1][1:], [driver]
        for index, master in enumerate(masters):
            name = "%s_cell_%d" % (net_name, index)
            text_line = "    - %s %s + PLACED ( %s %s ) N ;" % (name, master, place.group(1), place.group(2))
            head = head.replace("\nEND COMPONENTS", "\n%s\nEND COMPONENTS" % text_line, 1)
            head = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + 1), head,
                          count=1, flags=re.M)
            net[1].append((name, "A"))
            net = ["%s_%d" % (net_name, index), [(name, "Y")]]
            nets.append(net)
        net[1] += loads
        return write_nets(head, nets, tail), chains
    return edit


def shift_groups(columns, offset):
    def edit(text, chains):
        def shifted(match):
            if int(match.group(2)) % 20 not in columns:
                return match.group(0)
            return "%s( %d " % (match.group(1), int(match.group(3)) + offset)
        return re.sub(r"^(    - spare_g(\d+)_\S+ \S+ \+ PLACED )\( (\d+) ", shifted, text, flags=re.M), chains
    return edit


FIGURES = ("32 registers at most 16.4 um from a spare group (u_pd.stage[2], group 42), mean 13.4 um, reach 30.0 um; "
           "widest group 79, a cell 2.0 um from its centre")

ECO_USE = move_pins([(("spare_g03_inv_0", "Y"), None, "eco_net_0"), (("u_pd.stage\\[5\\]", "D"), None, "eco_net_0")])

# name, source, edit of a copy, options, expected lines, and other items that may also fail
CASES = [
    ("good.def", "good.def", None, [], [], []),
    ("bad_north_pin.def", "bad_north_pin.def", None, [], ["FAIL pin sides: 1 pins on the north edge (in_valid)"], []),
    ("bad_turned_sram.def", "bad_turned_sram.def", None, [],
     ["FAIL macro orientation: u_capture.u_cap_ram0.u_macro turned (FW); "
      "u_capture.u_cap_ram0.u_macro pins face south, not a channel; "
      "u_capture.u_cap_ram1.u_macro pins face west with no capture sram across"], ["keep-outs"]),
    ("bad_pins_away.def", "bad_pins_away.def", None, [],
     ["FAIL macro orientation: u_capture.u_cap_ram0.u_macro pins face west with no capture sram across; "
      "u_capture.u_cap_ram1.u_macro pins face east, across from u_capture.u_cap_ram2.u_macro whose pins face east"], []),
    ("bad_tall_core.def", "bad_tall_core.def", None, [],
     ["FAIL utilization: 29.1% of the core at the floorplan (cells, taps and macros), target 52% +- 1 points"],
     ["outline"]),
    # a group taken out takes its two flops off their chains, which then fall out of balance
    ("missing spare group", "good.def", remove_cells(r"spare_g37_\S+"), [],
     ["FAIL spare cells: 1 of 80 spare groups missing (37); " + FIGURES,
      "FAIL scan chains: lengths 15 to 16 differ by more than 5%"], []),
    ("spare group without its xor", "good.def", remove_cells("spare_g21_xor_0"), [],
     ["FAIL spare cells: 1 faults in the kinds, counts and masters of the groups (group 21 has no xor); " + FIGURES], []),
    ("spare inputs open and on another group's tie", "good.def",
     move_pins([(("spare_g12_nand_1", "B"), "spare_g12_lo", None),
                (("spare_g05_ao_0", "A2"), "spare_g05_lo", "spare_g06_lo")]), [],
     ["FAIL spare cells: 2 spare inputs not tied in their own group (spare_g05_ao_0/A2 on spare_g06_lo, "
      "spare_g12_nand_1/B open); " + FIGURES], []),
    ("registers out of reach of the spares", "good.def", shift_groups(range(4), 200000), [],
     ["FAIL spare cells: 2 registers farther than 30.0 um from a spare group; 32 registers at most 37.3 um from a "
      "spare group (u_reset_sync.rst_meta_n, group 44), mean 15.9 um, reach 30.0 um; "
      "widest group 79, a cell 2.0 um from its centre"], []),
    ("spare output in use", "good.def", ECO_USE, [],
     ["FAIL spare cells: 1 spare outputs connected (spare_g03_inv_0/Y drives eco_net_0); " + FIGURES], []),
    ("spare output in use after an ECO", "good.def", ECO_USE, ["--no-spares-unused"], ["PASS spare cells: 80 groups of 17 cells on the 20 x 4 grid, 1 gates in use and the inputs "
                              "of the others tied in their own group, 160 flops on the chains; " + FIGURES], []),
    ("spare flop pins and a tie cell off their nets", "good.def",
     both(move_pins([(("spare_g10_flop_0", "CLK"), "clk", None), (("spare_g10_flop_1", "CLK"), "clk", "eco_net_3"),
                     (("spare_g11_flop_1", "SE"), "scan_en", "eco_net_1"),
                     (("spare_g14_tielo_0", "L"), "spare_g14_lo", "eco_net_2")]),
          unchain("spare_g13_flop_0")), [],
     ["FAIL spare cells: 2 faults in the tie cells and nets (spare_g14_lo driven by nothing, spare_g14_tielo_0/L on "
      "eco_net_2); 4 spare flop pins off their nets or chains (spare_g10_flop_0/CLK open, spare_g10_flop_1/CLK on "
      "eco_net_3, not a clock, spare_g11_flop_1/SE on eco_net_1, not scan_en, spare_g13_flop_0 on no scan chain); "
      + FIGURES,
      "FAIL scan chains: lengths 15 to 16 differ by more than 5%; 191 flops listed, 191 distinct, 192 scan flops in "
      "the layout; 1 links of the chains are not wired as listed"], []),
    # repair may put clock inverters on a scan link; the link holds through them, not through a gate
    ("scan link through two clock inverters", "good.def",
     through_cells("chain_0_link_1", ["CKINVDCx5p33_ASAP7_75t_L", "CKINVDCx5p33_ASAP7_75t_L"]), [], [], []),
    # the shift mode's hold repair can put a long string of buffers on a scan input's link
    ("scan link through twelve hold buffers", "good.def",
     through_cells("chain_0_link_1", ["BUFx2_ASAP7_75t_L"] * 12), [], [], []),
    ("scan link through a clock inverter and a nand", "good.def",
     through_cells("chain_0_link_1", ["CKINVDCx5p33_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L"]), [],
     ["FAIL scan chains: 1 links of the chains are not wired as listed"], []),
    ("spare cells of another master or unplaced", "good.def",
     both(replace(r"^(    - spare_g16_nand_0) NAND2x1_", r"\1 NAND2x2_"),
          replace(r"^(    - spare_g15_inv_1 \S+) \+ PLACED \( \d+ \d+ \) \S+", r"\1 + UNPLACED")), [],
     ["FAIL spare cells: 1 faults in the kinds, counts and masters of the groups (spare_g16_nand_0 is "
      "NAND2x2_ASAP7_75t_L, not NAND2x1_ASAP7_75t_L); group 15 has 1 cells unplaced; 32 registers at most 16.4 um "
      "from a spare group (u_pd.stage[2], group 42), mean 13.4 um, reach 30.0 um; widest group 15, a cell 2.0 um "
      "from its centre"], []),
]

# the four-channel derivative: its settings on top of the base's, every pin held to release 1.1's table
DERIVATIVE = ["--settings", os.path.join(ROOT, "flow", "settings_aquarius_duc4.tcl"),
              "--pin-table", os.path.join(ROOT, "runs", "release_1_1_abstract.txt")]
CASES += [
    ("derivative good", "duc4_good.def", None, DERIVATIVE, [], []),
    ("derivative pin at another height", "duc4_bad_pin_height.def", None, DERIVATIVE,
     ["FAIL pin places: 1 faults: in_data[3] at (0.042 71.580) on M4, not (0.042 71.484) on M4"], []),
    ("derivative under the base's settings", "duc4_good.def", None,
     ["--pin-table", os.path.join(ROOT, "runs", "release_1_1_abstract.txt")],
     ["FAIL utilization: 29.7% of the core at the floorplan (cells, taps and macros) at the least height for the "
      "capture srams, 47.7% of the outline of its width, target 52% +- 1 points",
      "FAIL spare cells: groups 80, 81, 82, 83 and 4 more beyond the 80 of the grid; 40 registers at most 16.3 um "
      "from a spare group (u_pd.stage[36], group 63), mean 13.2 um, reach 30.0 um; widest group 87, a cell 2.0 um "
      "from its centre"], []),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as work:
    for name, source, edit, options, expected, also_failing in CASES:
        case = os.path.join(HERE, source)
        chains = os.path.join(HERE, "duc4_chains.txt" if source.startswith("duc4_") else "chains.txt")
        if edit:
            text, chain_text = edit(open(case).read(), open(chains).read())
            case, chains = os.path.join(work, "case.def"), os.path.join(work, "chains.txt")
            open(case, "w").write(text)
            open(chains, "w").write(chain_text)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "floorplan_check.py"),
                                 "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                                 "--floorplan", case, "--placed", case, "--chains", chains] + options,
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        others = [line for line in lines if line not in expected]
        failing = any(line.startswith("FAIL") for line in expected)
        good = (result.returncode == int(failing) and len(lines) == ITEMS + ("--pin-table" in options)
                and all(line in lines for line in expected)
                and all(line.startswith("PASS") or line.split(":")[0][5:] in also_failing for line in others))
        print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
        if not good:
            print(result.stdout + result.stderr)
        passed += good
        failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
