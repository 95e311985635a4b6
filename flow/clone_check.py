#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)")
OUTPUT_PINS = {"Y", "QN", "SN", "CON"}
REPEATER = re.compile(r"(BUF|HB|INV)")
COPY = re.compile(r"(.*)_clone(\d+)$")
REGISTER_INPUTS = ("D", "SI", "SE", "CLK")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.assignments = sorted(line.strip() for line in body.splitlines() if line.strip().startswith("assign "))
        self.cells = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            self.cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
        if not self.cells:
            sys.exit(f"clone check: no cells read from {path}")
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))

    def is_repeater(self, name):
        return bool(REPEATER.match(self.cells[name][0]))

    def is_inverter(self, name):
        return self.cells[name][0].startswith("INV")

    # input pins behind buffers and inverters, with the parity of the inverters passed
    def leaf_loads(self, net, parity=0, passed=None):
        found = []
        for name, pin in self.loads.get(net, []):
            if self.is_repeater(name):
                if passed is not None:
                    passed.add(name)
                found += self.leaf_loads(self.cells[name][1]["Y"], parity ^ self.is_inverter(name), passed)
            else:
                found.append(((name, pin), parity))
        return found

    # the first cell in front of a net that is no buffer or inverter, and the parity on the way
    def source(self, net):
        parity = 0
        while net in self.driver and self.is_repeater(self.driver[net]):
            name = self.driver[net]
            parity ^= self.is_inverter(name)
            net = self.cells[name][1]["A"]
        return self.driver.get(net, net), parity


def family(name):
    match = COPY.fullmatch(name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist before the registers were copied")
    parser.add_argument("--after", required=True, help="netlist with the copies, before any repair")
    args = parser.parse_args()
    before = Netlist(args.before)
    after = Netlist(args.after)
    faults = []

    copies = {name: COPY.fullmatch(name).group(1) for name in after.cells
              if COPY.fullmatch(name) and name not in before.cells}
    originals = sorted(set(copies.values()))
    for name, original in copies.items():
        if original not in before.cells or after.cells[name][0] != after.cells[original][0]:
            faults.append(f"{name} is no copy of a register of the same master")

    # the loads of each copied register before, and the repeaters that carried them
    moved = {}
    passed = set()
    for original in originals:
        for (cell, pin), parity in before.leaf_loads(before.cells[original][1]["QN"], 0, passed):
            moved[(cell, pin)] = (original, parity)

    # cells: only the repeaters of the copied registers go, only copies and their inverters come
    for name in before.cells:
        if name not in after.cells and name not in passed:
            faults.append(f"{name} is gone")
    for name in after.cells:
        if name in before.cells or name in copies:
            continue
        if not (name.endswith("_invert") and after.is_inverter(name) and family(name[:-len("_invert")]) in originals):
            faults.append(f"{name} is new and no inverter of a copy")

    # a copy takes the values of its original's inputs
    for name, original in copies.items():
        for pin in REGISTER_INPUTS:
            mine = after.source(after.cells[name][1].get(pin, ""))
            theirs = after.source(after.cells[original][1].get(pin, ""))
            if (family(mine[0]), mine[1]) != (family(theirs[0]), theirs[1]):
                faults.append(f"{name}/{pin} takes {mine} where {original} takes {theirs}")

    # every other pin keeps its net, and every moved load sees its register or a copy, upright
    for name, (master, pins) in after.cells.items():
        if name not in before.cells or name in passed:
            continue
        for pin, net in pins.items():
            if (name, pin) in moved:
                original, parity = moved[(name, pin)]
                cell, seen = after.source(net)
                if family(cell) != original or seen != parity:
                    faults.append(f"{name}/{pin} sees {cell} with parity {seen}, not {original} with {parity}")
            elif Netlist.is_output(master, pin):
                continue
            elif net != before.cells[name][1].get(pin):
                faults.append(f"{name}/{pin} moved from {before.cells[name][1].get(pin)} to {net}")

    if before.assignments != after.assignments:
        faults.append("the continuous assignments differ")

    for fault in faults[:20]:
        print(f"clone check: {fault}")
    print(f"clone check: {len(originals)} registers, {len(copies)} copies, {len(moved)} loads, "
          f"{len(passed)} repeaters removed, {len(faults)} faults")
    sys.exit(1 if faults or not copies else 0)


if __name__ == "__main__":
    main()
