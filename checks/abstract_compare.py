#!/usr/bin/env python3
"""Compares the abstract of a LEF with a reference pin table.

The table holds the macro's size and one line per pin: name, direction, use, then each shape as
layer and rectangle in um. With --table the script prints the table of a LEF instead, which is how
the reference is made. Obstructions are not compared.
"""

import argparse
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    for line in lines:
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'SIZE' and size is None:
            size = f'{float(words[1]):.3f} {float(words[3]):.3f}'
        elif words[0] == 'PIN':
            pin = words[1]
            pins[pin] = {'direction': None, 'use': None, 'shapes': []}
        elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == 'DIRECTION':
            pins[pin]['direction'] = words[1]
        elif pin and words[0] == 'USE':
            pins[pin]['use'] = words[1]
        elif pin and words[0] == 'LAYER':
            layer = words[1]
        elif pin and words[0] == 'RECT':
            numbers = ' '.join(f'{float(value):.3f}' for value in words[1:5])
            pins[pin]['shapes'].append(f'{layer} {numbers}')
    if size is None or not pins:
        raise SystemExit(f'abstract compare: no SIZE or no PIN in {path}')
    return size, pins


def table(size, pins):
    lines = [f'SIZE {size}']
    for name in sorted(pins):
        pin = pins[name]
        lines.append(' '.join([name, pin['direction'] or '-', pin['use'] or '-'] + sorted(pin['shapes'])))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--reference', help='pin table to compare with')
    parser.add_argument('--table', action='store_true', help='print the pin table of the LEF')
    arguments = parser.parse_args()

    size, pins = read_lef(arguments.lef)
    current = table(size, pins)
    if arguments.table:
        print('\n'.join(current))
        return 0
    if not arguments.reference:
        raise SystemExit('abstract compare: give --reference or --table')
    reference = [line.rstrip('\n') for line in open(arguments.reference) if line.strip() and not line.startswith('#')]
    failed = False
    if current[0] != reference[0]:
        print(f'FAIL abstract: {current[0]} against {reference[0]}')
        failed = True
    wanted = {line.split()[0]: line for line in reference[1:]}
    found = {line.split()[0]: line for line in current[1:]}
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            print(f'FAIL abstract: pin {name} is missing')
            failed = True
        elif name not in wanted:
            print(f'FAIL abstract: pin {name} is not in the reference')
            failed = True
        elif found[name] != wanted[name]:
            print(f'FAIL abstract: pin {name} differs: {found[name]} against {wanted[name]}')
            failed = True
    if not failed:
        print(f'PASS abstract: {current[0]}, {len(found)} pins with the same direction, use, layers and shapes '
              f'as the reference')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
