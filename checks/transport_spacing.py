#!/usr/bin/env python3
"""Distance between consecutive registers of each transport chain in a placed DEF.

The chains come from the flow's settings (transport_chains). Each step from one register of a chain
to the next, bit by bit, must be at most the limit (100 um by default, the specification's one
register stage per 100 um), measured along the strip (x) between the cells' origins. The step with
the y distance added is printed beside it.
"""

import argparse
import re
import sys


def read_chains(settings):
    text = open(settings).read()
    match = re.search(r'^set transport_chains \{\n(.*?)\n\}', text, re.S | re.M)
    if not match:
        raise SystemExit(f'transport spacing: no transport_chains in {settings}')
    chains = []
    depth = 0
    current = ''
    for char in match.group(1):
        if char == '{':
            depth += 1
            if depth == 1:
                current = ''
                continue
        elif char == '}':
            depth -= 1
            if depth == 0:
                words = current.split()
                if len(words) < 3 or not words[0].isdigit():
                    raise SystemExit(f'transport spacing: unparsed chain {current!r}')
                chains.append((int(words[0]), words[1:]))
                continue
        if depth >= 1:
            current += char
    if depth != 0 or not chains:
        raise SystemExit('transport spacing: unbalanced or empty transport_chains')
    return chains


def read_positions(path):
    positions = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = re.sub(r'\$.*', '', match.group(1).replace('\\', ''))
                    positions[name] = (int(match.group(2)), int(match.group(3)))
    if units is None or not positions:
        raise SystemExit(f'transport spacing: no units or no placed components in {path}')
    return {name: (x / units, y / units) for name, (x, y) in positions.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--limit', type=float, default=100.0, help='largest step in um')
    arguments = parser.parse_args()

    positions = read_positions(arguments.def_file)
    failed = False
    for bits, stages in read_chains(arguments.settings):
        worst = 0.0
        worst_step = ''
        worst_manhattan = 0.0
        total = 0.0
        for bit in range(bits):
            names = [stage.replace('%b', str(bit)) for stage in stages]
            missing = [name for name in names if name not in positions]
            if missing:
                print(f'FAIL transport spacing: {missing[0]} is not placed in {arguments.def_file}')
                failed = True
                break
            for first, second in zip(names, names[1:]):
                (x1, y1), (x2, y2) = positions[first], positions[second]
                step = abs(x2 - x1)
                worst_manhattan = max(worst_manhattan, step + abs(y2 - y1))
                if step > worst:
                    worst, worst_step = step, f'{first} to {second}'
            total = abs(positions[names[-1]][0] - positions[names[0]][0])
        else:
            verdict = 'PASS' if worst <= arguments.limit else 'FAIL'
            failed |= verdict == 'FAIL'
            print(f'{verdict} transport spacing: {stages[0]}, {bits} bits, {len(stages) - 2} stages over '
                  f'{total:.1f} um, longest step {worst:.1f} um ({worst_step}), limit {arguments.limit:.0f} um, '
                  f'longest with y added {worst_manhattan:.1f} um')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
