#!/usr/bin/env python3

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.def", 0, "PASS transport spacing: u_a.flag, 1 bits, 2 stages over 270.0 um, longest step 90.0 um "
                    "(u_a.flag to u_b.stage[0]), limit 100 um, longest with y added 96.0 um"),
    ("bad_bunched.def", 1, "FAIL transport spacing: u_a.flag, 1 bits, 2 stages over 270.0 um, longest step 260.0 um "
                           "(u_a.flag to u_b.stage[0]), limit 100 um, longest with y added 262.0 um"),
    ("bad_missing.def", 1, "FAIL transport spacing: u_a.word_stage[1] is not placed in " + os.path.join(HERE, "bad_missing.def")),
]

passed = failed = 0
for name, expected_exit, expected_line in CASES:
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "transport_spacing.py"), os.path.join(HERE, name),
                             "--settings", os.path.join(HERE, "settings.tcl")], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit and expected_line in lines
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
