#!/usr/bin/env python3
# good.log is an excerpt of the placement log of run y1; each bad case is made from it in a scratch folder
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
GOOD = os.path.join(HERE, "cases", "tie_warnings", "good.log")
CHECK = os.path.join(HERE, "tie_warnings.py")
# a low tie of the design's own logic in the placed netlist of y1
OWN_TIE = "_137501_"


def warnings_only(text, change):
    return "\n".join(change(line) if "RSZ-9918" in line else line for line in text.splitlines()) + "\n"


CASES = [
    ("good", lambda text: text, 0, "PASS tie warnings place: 2 warnings, at most 80 constant outputs each"),
    ("own tie named", lambda text: warnings_only(text, lambda line: line.replace("spare_g00_tielo_0", OWN_TIE)),
     1, "names %s, which is not a spare tie" % OWN_TIE),
    ("count above the spare ties", lambda text: warnings_only(text, lambda line: line.replace("] 80 constant", "] 81 constant")),
     1, "counts 81 constant outputs, more than the 80 spare tie outputs that drive pins"),
    ("wording changed", lambda text: warnings_only(text, lambda line: line.replace("hold too many pins", "hold many pins")),
     1, "is not read"),
    ("no tie line", lambda text: "".join(line for line in text.splitlines(True) if not line.startswith("place:")),
     1, "0 tie lines of the stage"),
]

good_text = open(GOOD).read()
passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, change, expected_exit, expected_text in CASES:
        log = os.path.join(folder, "place.log")
        text = change(good_text)
        if name != "good" and text == good_text:
            print("not ok %s: the case does not change the log" % name)
            failed += 1
            continue
        open(log, "w").write(text)
        result = subprocess.run([sys.executable, CHECK, "place", log], capture_output=True, text=True)
        good = result.returncode == expected_exit and expected_text in result.stdout
        print("%s %s: exit %d" % ("ok" if good else "not ok", name, result.returncode))
        if not good:
            print(result.stdout + result.stderr)
        passed += good
        failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
