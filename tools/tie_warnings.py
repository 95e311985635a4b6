#!/usr/bin/env python3
# usage: tie_warnings.py STAGE LOG
# RSZ-9918 gives a count and one example name, so the example must be a spare tie and the count must
# stay within the spare tie outputs that drive pins, from the stage's own tie line; the other names
# are not in the message, and the stage's database check covers them.
import re
import sys

WARNING = re.compile(r"\[WARNING RSZ-9918\] (\d+) constant output\(s\), such as (\S+)/(\w+), hold too many pins "
                     r"or too much wire and were left so\.")
SPARE_TIE = re.compile(r"^spare_g\d+_tie(hi|lo)_\d+$")


def main():
    if len(sys.argv) != 3:
        print("usage: tie_warnings.py STAGE LOG")
        return 1
    stage, log = sys.argv[1:]
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        print("FAIL tie warnings %s: %s" % (stage, error))
        return 1

    tie_line = re.compile(r"^%s: spare ties (\d+) made, (\d+) found, (\d+) drive pins;" % re.escape(stage))
    bounds = [match.groups() for match in map(tie_line.match, lines) if match]
    if len(bounds) != 1:
        print("FAIL tie warnings %s: %d tie lines of the stage in %s, so the warnings have no bound"
              % (stage, len(bounds), log))
        return 1
    made, found, driving = (int(value) for value in bounds[0])
    limit = min(made, driving)

    problems = []
    counts = []
    for number, line in enumerate(lines, 1):
        if "RSZ-9918" not in line:
            continue
        match = WARNING.search(line)
        if not match:
            problems.append("line %d is not read: %s" % (number, line.strip()[:120]))
            continue
        count, instance = int(match.group(1)), match.group(2).replace("\\", "")
        counts.append(count)
        if not SPARE_TIE.match(instance):
            problems.append("line %d names %s, which is not a spare tie" % (number, instance))
        if count > limit:
            problems.append("line %d counts %d constant outputs, more than the %d spare tie outputs that drive pins"
                            % (number, count, limit))

    summary = ("%d warnings, at most %d constant outputs each, against %d spare tie outputs that drive pins "
               "(%d made)" % (len(counts), max(counts, default=0), driving, made))
    if problems:
        for problem in problems:
            print("FAIL tie warnings %s: %s" % (stage, problem))
        print("FAIL tie warnings %s: %s" % (stage, summary))
        return 1
    print("PASS tie warnings %s: %s; each example is a spare tie" % (stage, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
