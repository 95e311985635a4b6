#!/usr/bin/env python3

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.v", 0, None),
    ("good_scan.def", 0, None),
    ("bad_latency.v", 1, "FAIL latency: 13 register stages from u_pd.x_input to the port register on the shortest path, at most 12"),
    ("bad_memory.def", 1, "FAIL memory: paths of 12, 13, 15 stages, so the oldest term is 3 samples behind the newest, at most 2"),
    ("bad_port_logic.v", 1, "FAIL port register: dac_data[0] is not driven by a register through inverters or buffers alone: "
                            "port_gate_0 has logic of 2 inputs on the way"),
]

passed = failed = 0
for name, expected_exit, expected_line in CASES:
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "pd_latency.py"), os.path.join(HERE, name)],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit and (expected_line is None or expected_line in lines)
    if expected_line is None:
        good = good and len(lines) == 5 and all(line.startswith("PASS") for line in lines)
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
