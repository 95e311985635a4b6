#!/usr/bin/env python3

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
WORK = os.path.join(os.environ.get("CHECK_DIR", os.path.join(ROOT, "build", "checks")), "reset_xprop_cases")
CASES = [
    (None, 0, "PASS reset xprop: rtl"),
    ("lost_in_ready_reset.patch", 1, "FAIL in_ready: 265 of 306 edges unknown, 0 known but not as specified, "
     "first at edge 3 of the reset, value X"),
]

passed = failed = 0
for patch, expected_exit, expected_line in CASES:
    name = patch or "rtl"
    # each case runs on its own copy of the RTL, with its patch applied
    case_dir = os.path.join(WORK, name.replace(".patch", ""))
    shutil.rmtree(case_dir, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(case_dir, "rtl"))
    if patch:
        applied = subprocess.run(["patch", "-p1", "-d", case_dir, "-i", os.path.join(HERE, patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            print("not ok %s: the patch no longer applies\n%s" % (name, applied.stdout + applied.stderr))
            failed += 1
            continue
    environment = dict(os.environ, CHECK_DIR=case_dir)
    result = subprocess.run([os.path.join(ROOT, "checks", "reset_xprop.sh"), "--rtl", os.path.join(case_dir, "rtl")],
                            capture_output=True, text=True, env=environment)
    lines = result.stdout.splitlines()
    misses = [line for line in lines if line.startswith("FAIL")]
    good = result.returncode == expected_exit and any(line.startswith(expected_line) for line in lines)
    good = good and len(misses) == (0 if expected_exit == 0 else 2)
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
