#!/usr/bin/env python3

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = [
    ("good.v", 0, ["PASS scan shift: good.v, 12 chains"]),
    ("bad_swapped.v", 1, ["FAIL chain 3: 5 stages, 131 of 257 bits wrong (0 unknown), first after edge 4",
                          "FAIL chain 8: 4 stages, 131 of 258 bits wrong (0 unknown), first after edge 3"]),
    ("bad_cut.v", 1, ["FAIL chain 5: 5 stages, 119 of 257 bits wrong (0 unknown), first after edge 4"]),
    ("bad_off_chain.v", 1, ["FAIL scan coverage: 1 of 55 scan flops are on no chain, 1 of them share the scan input "
                            "of a chain member: u_chain2.bits[1]$_DFF_P__clone1"]),
    ("bad_gate_closed.v", 1, ["FAIL chain %d: %d stages, %d of %d bits wrong (%d unknown)"
                              % (chain, 4 + chain % 2, 258 - chain % 2, 258 - chain % 2, 258 - chain % 2)
                              for chain in range(6, 12)]),
]

passed = failed = 0
for name, expected_exit, expected_lines in CASES:
    environment = dict(os.environ)
    environment["CHECK_DIR"] = os.path.join(environment.get("CHECK_DIR", os.path.join(ROOT, "build", "checks")),
                                            "scan_shift_cases", name[:-2])
    result = subprocess.run([os.path.join(ROOT, "checks", "scan_shift.sh"), os.path.join(HERE, name),
                             os.path.join(HERE, "chains.txt")], capture_output=True, text=True, env=environment)
    lines = result.stdout.splitlines()
    good = result.returncode == expected_exit
    good = good and all(any(line.startswith(wanted) for line in lines) for wanted in expected_lines)
    # a wrong chain also fails the shift summary; a flop off the chains fails alone
    misses = [line for line in lines if line.startswith("FAIL")]
    shift_failed = any(line.startswith("FAIL chain") for line in misses)
    good = good and len(misses) == len([line for line in expected_lines if line.startswith("FAIL")]) + shift_failed
    print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
    if not good:
        print(result.stdout + result.stderr)
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
