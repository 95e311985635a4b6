#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "specify", "endspecify", "function", "endfunction"}


def def_masters(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError("no COMPONENTS section in %s" % path)
    records = [record.split() for record in match.group(2).split(";") if record.strip()]
    masters = []
    for words in records:
        if words[0] != "-" or len(words) < 3:
            raise ValueError("unreadable component record: %s" % " ".join(words[:4]))
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        raise ValueError("COMPONENTS says %s, %d records read" % (match.group(1), len(masters)))
    return masters


def verilog_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise ValueError("%d modules in %s; a flat netlist has one" % (len(modules), path))
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        instance = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not instance:
            raise ValueError("unreadable statement: %s" % " ".join(words[:6]))
        masters.append(instance.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", help="macro masters; default the macros of design.json")
    arguments = parser.parse_args()

    try:
        macros = arguments.macro or json.load(open(os.path.join(ROOT, "design.json")))["macros"]
        read = def_masters if arguments.design.endswith(".def") else verilog_masters
        masters = read(arguments.design)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL inputs: %s" % error)
        return 1
    print("PASS inputs: %s, %d instances" % (arguments.design, len(masters)))

    by_flavor = {"L": 0, "SL": 0, "R": 0}
    physical = macro_count = 0
    unknown = {}
    for master in masters:
        flavor = STANDARD_CELL.search(master)
        if master in macros:
            macro_count += 1
        elif flavor and master.startswith(PHYSICAL_ONLY):
            physical += 1
        elif flavor:
            by_flavor[flavor.group(1)] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    counted = sum(by_flavor.values())

    failed = False
    if unknown:
        names = ", ".join("%s (%d)" % item for item in sorted(unknown.items())[:5])
        print("FAIL masters: %d instances of masters that are neither kit cells nor macros: %s" % (sum(unknown.values()), names))
        failed = True
    else:
        print("PASS masters: %d standard cells counted, %d macros and %d tap, fill or decap cells left out"
              % (counted, macro_count, physical))

    if counted == 0:
        print("FAIL slvt share: no standard cell to count")
        return 1
    share = 100.0 * by_flavor["SL"] / counted
    passed = share <= arguments.limit
    print("%s slvt share: %.2f%% (%d SLVT, %d LVT, %d RVT), at most %.0f%%"
          % ("PASS" if passed else "FAIL", share, by_flavor["SL"], by_flavor["L"], by_flavor["R"], arguments.limit))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
