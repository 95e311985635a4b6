#!/usr/bin/env python3

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.lef", 0, "PASS abstract: SIZE 100.000 50.000, 3 pins with the same direction, use, layers and shapes as "
                    "the reference"),
    ("bad_moved.lef", 1, "FAIL abstract: pin data[1] differs: data[1] OUTPUT SIGNAL M4 99.916 32.000 100.000 32.024 "
                         "against data[1] OUTPUT SIGNAL M4 99.916 31.000 100.000 31.024"),
    ("bad_missing.lef", 1, "FAIL abstract: pin data[1] is missing"),
    ("bad_size.lef", 1, "FAIL abstract: SIZE 101.000 50.000 against SIZE 100.000 50.000"),
]

passed = failed = 0
for name, expected_exit, expected_line in CASES:
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "abstract_compare.py"), os.path.join(HERE, name),
                             "--reference", os.path.join(HERE, "reference.txt")], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit and expected_line in lines
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
