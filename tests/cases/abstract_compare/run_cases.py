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
LONGER = ["--reference", os.path.join(HERE, "reference_straps.txt"), "--east-shift", "25"]
LONGER_CASES = [
    ("longer.lef", 0, "PASS abstract: SIZE 125.000 50.000, 4 pins with the same direction, use, layers and shapes as "
                      "the reference, the east edge 25.000 um further east"),
    ("bad_longer_unshifted.lef", 1, "FAIL abstract: pin clk differs: clk INPUT SIGNAL M4 99.916 20.000 100.000 20.024 "
                                    "against clk INPUT SIGNAL M4 124.916 20.000 125.000 20.024"),
    ("bad_longer_straps.lef", 1, "FAIL abstract: pin VDD differs: VDD INOUT POWER M9 10.000 0.000 11.600 0.040 "
                                 "M9 10.000 0.000 11.600 50.000 M9 10.000 49.960 11.600 50.000 M9 30.000 0.000 "
                                 "31.600 0.040 M9 30.000 0.000 31.600 50.000 M9 30.000 49.960 31.600 50.000 M9 50.000 "
                                 "0.000 51.600 0.040 M9 50.000 0.000 51.600 50.000 M9 50.000 49.960 51.600 50.000 M9 "
                                 "70.000 0.000 71.600 0.040 M9 70.000 0.000 71.600 50.000 M9 70.000 49.960 71.600 "
                                 "50.000 M9 90.000 0.000 91.600 0.040 M9 90.000 0.000 91.600 50.000 M9 90.000 49.960 "
                                 "91.600 50.000 against VDD INOUT POWER M9 10.000 0.000 11.600 0.040 M9 10.000 0.000 "
                                 "11.600 50.000 M9 10.000 49.960 11.600 50.000 M9 110.000 0.000 111.600 0.040 M9 "
                                 "110.000 0.000 111.600 50.000 M9 110.000 49.960 111.600 50.000 M9 30.000 0.000 "
                                 "31.600 0.040 M9 30.000 0.000 31.600 50.000 M9 30.000 49.960 31.600 50.000 M9 50.000 "
                                 "0.000 51.600 0.040 M9 50.000 0.000 51.600 50.000 M9 50.000 49.960 51.600 50.000 M9 "
                                 "70.000 0.000 71.600 0.040 M9 70.000 0.000 71.600 50.000 M9 70.000 49.960 71.600 "
                                 "50.000 M9 90.000 0.000 91.600 0.040 M9 90.000 0.000 91.600 50.000 M9 90.000 49.960 "
                                 "91.600 50.000"),
]

passed = failed = 0
for name, expected_exit, expected_line, options in [case + (["--reference", os.path.join(HERE, "reference.txt")],)
                                                    for case in CASES] + [case + (LONGER,) for case in LONGER_CASES]:
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "abstract_compare.py"), os.path.join(HERE, name)]
                            + options, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit and expected_line in lines
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
