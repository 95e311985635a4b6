#!/usr/bin/env python3

import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.def", "ss", 0, []),
    ("good.def", "ff", 0, []),
    ("bad_sram_on_trunk.def", "ss", 1, ["FAIL clock tree ss: u_capture.u_cap_ram2.u_macro/clk at 114.7 ps, -105.4 ps"]),
    ("bad_sram_on_trunk.def", "ff", 1, ["FAIL clock tree ff: u_capture.u_cap_ram2.u_macro/clk at 97.9 ps, -48.5 ps"]),
    ("bad_late_leaf.def", "ss", 1, ["FAIL clock tree ss: register insertion min 161.2 mean 186.6 max 272.1 ps, "
                                    "skew 110.9 ps, at most 81.4 ps"]),
]

# the place-and-route command comes from the make include, as for the flow
command = shlex.split(os.environ.get("PNR", ""))
if not command:
    print("not ok: PNR is not set, so no case was run")
    sys.exit(1)

passed = failed = 0
for name, corner, expected_exit, expected_lines in CASES:
    environment = dict(os.environ, CLOCK_TREE_DB=os.path.join(HERE, name), CLOCK_TREE_CORNER=corner,
                       SDC_FILE=os.path.join(HERE, "case.sdc"), NUM_THREADS="1")
    result = subprocess.run(command + ["-exit", os.path.join(ROOT, "checks", "clock_tree.tcl")], cwd=ROOT,
                            capture_output=True, text=True, env=environment)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    misses = [line for line in lines if line.startswith("FAIL")]
    good = result.returncode == expected_exit and len(lines) == 9 and len(misses) == len(expected_lines)
    good = good and all(any(line.startswith(wanted) for line in misses) for wanted in expected_lines)
    print("%s %s at %s: exit %d" % ("ok" if good else "not ok", name, corner, result.returncode))
    if not good:
        print("\n".join(lines) + "\n" + result.stderr[-2000:])
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
