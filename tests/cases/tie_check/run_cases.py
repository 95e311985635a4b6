#!/usr/bin/env python3

import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.def", 0, "case: spare ties 160 made, 4 found, 2 drive pins; ties of the design's own logic 2, 0 of them"),
    ("bad_shared_own_tie.def", 1, "case: ties of the design's own logic drive more than one pin after repair: _101_ (2 pins)"),
]

# the place-and-route command comes from the make include, as for the flow
command = shlex.split(os.environ.get("PNR", ""))
if not command:
    print("not ok: PNR is not set, so no case was run")
    sys.exit(1)

passed = failed = 0
for name, expected_exit, expected_text in CASES:
    environment = dict(os.environ, TIE_CHECK_DEF=os.path.join(HERE, name), NUM_THREADS="1")
    result = subprocess.run(command + ["-exit", os.path.join(HERE, "run_case.tcl")], cwd=ROOT,
                            capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    good = (result.returncode != 0) == bool(expected_exit) and expected_text in output
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(output[-2000:])
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
