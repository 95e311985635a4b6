#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict, deque

VT_FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
# the chains, stitched by location, close loops through these pins that only shift mode uses
SCAN_PINS = {"SI", "SE"}
LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|statetable|memory|clock_gating_integrated_cell)\s*[(:]\s*"?([^)";]*)"?'
    r'|^\s*(direction|clock)\s*:\s*"?(\w+)', re.M)
TOKEN = re.compile(r"\s+|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:#=])")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Cell:
    def __init__(self):
        self.pins = {}
        self.clocks = set()
        self.storage = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name.strip(), Cell())
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = re.sub(r"\[.*", "", name.strip())
            elif group:
                cell.storage = cell.storage or group
            elif attribute == "direction" and pin:
                cell.pins[pin] = value
            elif attribute == "clock" and pin and value == "true":
                cell.clocks.add(pin)
    return cells


def default_liberty(masters):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        if not os.environ.get("FLOW_HOME"):
            raise ValueError("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's Liberty cannot be found")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    paths = []
    flavors = {match.group(1) for match in map(re.compile(r"_ASAP7_75t_(L|SL|R)$").search, masters) if match}
    for flavor in sorted(flavors):
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, VT_FLAVORS[flavor]))))
            if not found:
                raise ValueError("no %s %s slow-corner Liberty in %s" % (group, VT_FLAVORS[flavor], lib_dir))
            paths.append(found[0])
    for master in sorted(set(masters)):
        if os.path.exists(os.path.join(lib_dir, master + ".lib")):
            paths.append(os.path.join(lib_dir, master + ".lib"))
    return paths


class Design:
    def __init__(self):
        self.masters = {}
        self.connections = []
        self.ports = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = Design()

    def records(section):
        match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.M | re.S)
        if not match:
            raise ValueError("no %s section in %s" % (section, path))
        return [record.split() for record in match.group(1).split(";") if record.strip().startswith("-")]

    for words in records("COMPONENTS"):
        design.masters[unescape(words[1])] = words[2]
    pin_nets = {}
    for words in records("PINS"):
        net = direction = None
        for index, word in enumerate(words):
            if word == "NET":
                net = unescape(words[index + 1])
            elif word == "DIRECTION":
                direction = words[index + 1].lower()
        pin_nets[unescape(words[1])] = (net, direction)
    for words in records("NETS"):
        net = unescape(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise ValueError("unreadable connection in net %s" % net)
            instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
            if instance == "PIN":
                design.ports[pin] = (net, pin_nets.get(pin, (None, None))[1])
            else:
                design.connections.append((instance, pin, net))
            index += 4
    return design


class VerilogReader:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError("unreadable text in %s: %r" % (path, text[position:position + 40]))
            position = match.end()
            if match.group(1) is not None:
                self.tokens.append(("name", match.group(1)))
            elif match.group(2) is not None:
                self.tokens.append(("name", match.group(2)))
            elif match.group(3) is not None:
                self.tokens.append(("number", match.group(3)))
            elif match.group(4) is not None:
                self.tokens.append(("mark", match.group(4)))
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ValueError("the netlist ends early")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ValueError("expected %r, found %r at token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            depth += (value == opening) - (value == closing)
            if depth == 0:
                return

    def range_bits(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def net_bits(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net_bits())
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            return [None]
        if self.peek() == "[":
            start = self.position
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.position = start
                return ["%s[%d]" % (value, bit) for bit in self.range_bits()]
            self.take("]")
            return ["%s[%s]" % (value, index)]
        if value in self.widths:
            return ["%s[%d]" % (value, bit) for bit in self.widths[value]]
        return [value]

    def read(self):
        design = Design()
        self.take("module")
        self.take()
        if self.peek() == "(":
            self.skip_group("(", ")")
        self.take(";")
        directions = {}
        assign_count = 0
        while self.peek() != "endmodule":
            word = self.take()
            if word in DECLARATIONS:
                bits = self.range_bits() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bits is not None:
                        self.widths[name] = bits
                    if word != "wire":
                        directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.net_bits()
                self.take("=")
                source = self.net_bits()
                self.take(";")
                if len(target) != len(source):
                    raise ValueError("assign of %d bits from %d" % (len(target), len(source)))
                for left, right in zip(target, source):
                    assign_count += 1
                    instance = "assign %d" % assign_count
                    design.masters[instance] = "="
                    design.connections.append((instance, "A", right))
                    design.connections.append((instance, "Y", left))
            else:
                master = word
                if self.peek() == "#":
                    self.take("#")
                    self.skip_group("(", ")")
                instance = self.take()
                design.masters[instance] = master
                self.take("(")
                while self.peek() != ")":
                    if self.take() != ".":
                        raise ValueError("instance %s connects by position" % instance)
                    pin = self.take()
                    self.take("(")
                    bits = self.net_bits() if self.peek() != ")" else []
                    self.take(")")
                    for net in bits:
                        if net is not None:
                            design.connections.append((instance, pin, net))
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
        for name, direction in directions.items():
            for net in (["%s[%d]" % (name, bit) for bit in self.widths[name]] if name in self.widths else [name]):
                design.ports[net] = (net, direction)
        return design


class Graph:
    def __init__(self, design, cells):
        assign = Cell()
        assign.pins = {"A": "input", "Y": "output"}
        self.cells = {}
        connected = {instance for instance, pin, net in design.connections}
        missing = sorted({design.masters[instance] for instance in connected
                          if instance in design.masters and design.masters[instance] not in cells and design.masters[instance] != "="})
        if missing:
            raise ValueError("no Liberty for %d masters: %s" % (len(missing), ", ".join(missing[:5])))
        for instance, master in design.masters.items():
            if master == "=":
                self.cells[instance] = assign
            elif instance in connected:
                self.cells[instance] = cells[master]
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for instance, pin, net in design.connections:
            cell = self.cells.get(instance)
            if cell is None:
                raise ValueError("net %s names an instance that is not in the design: %s" % (net, instance))
            base = re.sub(r"\[.*", "", pin)
            direction = cell.pins.get(base)
            if direction is None:
                raise ValueError("%s has no pin %s in Liberty" % (instance, pin))
            if direction == "output":
                self.drivers[net].append(instance)
                self.outputs[instance].append(net)
            elif base not in cell.clocks and base not in SCAN_PINS:
                self.loads[net].append(instance)
                self.inputs[instance].append(net)

    def sequential(self, instance):
        return self.cells[instance].storage is not None

    def forward(self, starts):
        reached = set(starts)
        queue = deque(starts)
        while queue:
            instance = queue.popleft()
            for net in self.outputs[instance]:
                for load in self.loads[net]:
                    if load not in reached:
                        reached.add(load)
                        queue.append(load)
        return reached

    def backward(self, nets):
        reached = set()
        queue = deque(nets)
        seen = set(nets)
        while queue:
            net = queue.popleft()
            for driver in self.drivers[net]:
                if driver in reached:
                    continue
                reached.add(driver)
                for source in self.inputs[driver]:
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
        return reached


def port_register(graph, net):
    while True:
        drivers = graph.drivers[net]
        if len(drivers) != 1:
            return None, "%d drivers on net %s" % (len(drivers), net)
        driver = drivers[0]
        if graph.sequential(driver):
            return driver, None
        if len(graph.inputs[driver]) != 1 or len(graph.outputs[driver]) != 1:
            return None, "%s has logic of %d inputs on the way" % (driver, len(graph.inputs[driver]))
        net = graph.inputs[driver][0]


def stage_depths(graph, sources, nodes):
    members = set(nodes) | set(sources)
    incoming = {node: 0 for node in members}
    edges = defaultdict(list)
    for node in members:
        for net in graph.outputs[node]:
            for load in graph.loads[net]:
                if load in members and load not in sources:
                    edges[node].append(load)
                    incoming[load] += 1
    depths = {node: set() for node in members}
    for source in sources:
        depths[source].add(0)
    queue = deque(node for node in members if incoming[node] == 0)
    ordered = 0
    while queue:
        node = queue.popleft()
        ordered += 1
        for load in edges[node]:
            weight = 1 if graph.sequential(load) else 0
            depths[load].update(depth + weight for depth in depths[node])
            incoming[load] -= 1
            if incoming[load] == 0:
                queue.append(load)
    if ordered != len(members):
        raise ValueError("%d cells between the input register and the port lie on a loop" % (len(members) - ordered))
    return depths


def main():
    parser = argparse.ArgumentParser(description="Register stages from the predistorter input register to the DAC port.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--input", default="u_pd.x_input", help="instance name of the input register, without bit or suffix")
    parser.add_argument("--port", default="dac_data", help="output port")
    parser.add_argument("--limit", type=int, default=12, help="most register stages of the newest sample, input register excluded")
    parser.add_argument("--memory", type=int, default=2, help="age in samples of the oldest term that reaches the port")
    parser.add_argument("--lib", action="append", help="Liberty files; default the kit's slow corner of the Vts in use")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.design) if arguments.design.endswith(".def") else VerilogReader(arguments.design).read()
        cells = read_liberty(arguments.lib or default_liberty(design.masters.values()))
        graph = Graph(design, cells)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL inputs: %s" % error)
        return 1
    print("PASS inputs: %s, %d instances, %d Liberty cells" % (arguments.design, len(design.masters), len(cells)))

    # input register
    failed = False
    name = re.compile(r"^%s(\[\d+\])*(\$.*)?$" % re.escape(arguments.input))
    sources = sorted(instance for instance in design.masters if name.match(instance))
    port_bits = sorted((port for port in design.ports if re.sub(r"\[.*", "", port) == arguments.port),
                       key=lambda port: int(re.sub(r"\D", "", port) or 0))
    port_nets = [design.ports[port][0] for port in port_bits]
    # the register's copies match too, and so do the inverters that follow its QN output
    sequential_sources = [source for source in sources if graph.sequential(source)]
    reaching = graph.backward(port_nets)
    if not sequential_sources:
        print("FAIL input register: %d instances match %s, none of them a register"
              % (len(sources), arguments.input))
        return 1
    sources = sequential_sources
    reached = [source for source in sources if source in reaching]
    if not port_bits or not reached:
        print("FAIL input register: %d registers match %s, and none reaches %d %s bits"
              % (len(sources), arguments.input, len(port_bits), arguments.port))
        return 1
    print("PASS input register: %d registers match %s, %d of them reach %s"
          % (len(sources), arguments.input, len(reached), arguments.port))

    # port registers
    registers = []
    for port, net in zip(port_bits, port_nets):
        register, detail = port_register(graph, net)
        if register is None:
            print("FAIL port register: %s is not driven by a register through inverters or buffers alone: %s" % (port, detail))
            failed = True
        elif graph.cells[register].storage != "ff":
            print("FAIL port register: %s comes from %s, which is no flip-flop" % (port, register))
            failed = True
        else:
            registers.append(register)
    if len(registers) == len(port_bits):
        print("PASS port register: each of the %d %s bits is driven by a register through inverters or buffers alone (%s to %s)"
              % (len(port_bits), arguments.port, registers[0], registers[-1]))

    # stage counts
    try:
        depths = stage_depths(graph, set(sources), graph.forward(sources) & reaching)
    except ValueError as error:
        print("FAIL latency: %s" % error)
        return 1
    lengths = set()
    for register in registers:
        lengths |= depths.get(register, set())
    unreached = [register for register in registers if not depths.get(register)]
    if not registers:
        print("FAIL latency: no port register was found, so no stage can be counted")
        return 1
    if unreached:
        print("FAIL latency: %d of %d port registers are not reached from %s" % (len(unreached), len(registers), arguments.input))
        return 1
    # the delayed terms x2(t-1), x2(t-2), x3(t-1) and x3(t-2) reach the port one and two stages later than x(t)
    # itself, so the latency of a sample is the shortest path and the longest one shows the memory depth
    latency, oldest = min(lengths), max(lengths)
    listed = ", ".join(str(length) for length in sorted(lengths))
    passed = latency <= arguments.limit
    print("%s latency: %d register stages from %s to the port register on the shortest path, at most %d"
          % ("PASS" if passed else "FAIL", latency, arguments.input, arguments.limit))
    failed |= not passed
    passed = oldest - latency <= arguments.memory
    print("%s memory: paths of %s stages, so the oldest term is %d samples behind the newest, at most %d"
          % ("PASS" if passed else "FAIL", listed, oldest - latency, arguments.memory))
    failed |= not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
