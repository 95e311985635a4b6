#!/usr/bin/env python3

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.def", 0, None),
    ("bad_north_pin.def", 1, "FAIL pin sides: 1 pins on the north edge (in_valid)"),
    ("bad_turned_sram.def", 1, "FAIL macro orientation: u_capture.u_cap_ram0.u_macro turned (FW); "
     "u_capture.u_cap_ram0.u_macro pins face south, not a channel; "
     "u_capture.u_cap_ram1.u_macro pins face west with no capture sram across"),
    ("bad_pins_away.def", 1, "FAIL macro orientation: u_capture.u_cap_ram0.u_macro pins face west with no capture sram "
     "across; u_capture.u_cap_ram1.u_macro pins face east, across from u_capture.u_cap_ram2.u_macro whose pins face east"),
    ("bad_tall_core.def", 1, "FAIL utilization: 28.7% of the core at the floorplan (cells, taps and macros), "
     "target 52% +- 1 points"),
]

passed = failed = 0
for name, expected_exit, expected_line in CASES:
    case = os.path.join(HERE, name)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "floorplan_check.py"),
                             "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                             "--floorplan", case, "--placed", case,
                             "--chains", os.path.join(HERE, "chains.txt")],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit and (expected_line is None or expected_line in lines)
    if expected_line is None:
        good = good and all(line.startswith("PASS") for line in lines) and len(lines) == 7
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
