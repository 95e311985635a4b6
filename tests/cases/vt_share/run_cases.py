#!/usr/bin/env python3

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.v", 0, "PASS slvt share: 28.00% (7 SLVT, 18 LVT, 0 RVT), at most 28%"),
    ("good.def", 0, "PASS masters: 25 standard cells counted, 1 macros and 3 tap, fill or decap cells left out"),
    ("bad_share.def", 1, "FAIL slvt share: 32.00% (8 SLVT, 17 LVT, 0 RVT), at most 28%"),
    ("bad_master.v", 1, "FAIL masters: 1 instances of masters that are neither kit cells nor macros: MYSTERY_CELL (1)"),
]

passed = failed = 0
for name, expected_exit, expected_line in CASES:
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "vt_share.py"), os.path.join(HERE, name)],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit and expected_line in lines
    if expected_exit == 0:
        good = good and len(lines) == 3 and all(line.startswith("PASS") for line in lines)
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
