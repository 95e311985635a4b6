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


def lengthen(reference, shift, margin):
    # the reference table of a longer outline: the east edge and what stands on it move east by the
    # shift, shapes that span the width grow by it, and upright straps that span the height keep
    # their first place and pitch and fill the core of the longer outline
    width, height = (float(value) for value in reference[0].split()[1:3])
    new_width = width + shift
    lines = ['SIZE %.3f %.3f' % (new_width, height)]
    for line in reference[1:]:
        words = line.split()
        shapes = [(words[index], *(float(value) for value in words[index + 1:index + 5]))
                  for index in range(3, len(words), 5)]
        straps = {}
        for layer, x1, y1, x2, y2 in shapes:
            if y1 == 0 and y2 == height and x2 - x1 < width / 2:
                straps.setdefault(layer, set()).add((x1, x2))
        moved = []
        for layer, x1, y1, x2, y2 in shapes:
            if layer in straps:
                continue
            if x1 > width / 2:
                x1, x2 = x1 + shift, x2 + shift
            elif x2 > width / 2:
                x2 += shift
            moved.append((layer, x1, y1, x2, y2))
        for layer, places in straps.items():
            places = sorted(places)
            if len(places) < 2:
                raise SystemExit(f'abstract compare: pin {words[0]} has fewer than two straps on {layer}')
            (first, first_end), pitch = places[0], places[1][0] - places[0][0]
            pattern = [(y1, y2) for shape_layer, x1, y1, x2, y2 in shapes
                       if shape_layer == layer and (x1, x2) == (first, first_end)]
            step = 0
            while first + step * pitch + (first_end - first) <= new_width - margin + 1e-6:
                x1 = first + step * pitch
                moved += [(layer, x1, y1, x1 + first_end - first, y2) for y1, y2 in pattern]
                step += 1
        shape_words = sorted('%s %.3f %.3f %.3f %.3f' % shape for shape in moved)
        lines.append(' '.join(words[:3] + shape_words))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--reference', help='pin table to compare with')
    parser.add_argument('--table', action='store_true', help='print the pin table of the LEF')
    parser.add_argument('--east-shift', type=float, default=0.0,
                        help='um by which a longer outline moves the east edge beyond the reference')
    parser.add_argument('--core-margin', type=float, default=1.08,
                        help='um between the die and the core, inside which the supply straps stand')
    arguments = parser.parse_args()

    size, pins = read_lef(arguments.lef)
    current = table(size, pins)
    if arguments.table:
        print('\n'.join(current))
        return 0
    if not arguments.reference:
        raise SystemExit('abstract compare: give --reference or --table')
    reference = [line.rstrip('\n') for line in open(arguments.reference) if line.strip() and not line.startswith('#')]
    if arguments.east_shift:
        reference = lengthen(reference, arguments.east_shift, arguments.core_margin)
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
        shifted = f', the east edge {arguments.east_shift:.3f} um further east' if arguments.east_shift else ''
        print(f'PASS abstract: {current[0]}, {len(found)} pins with the same direction, use, layers and shapes '
              f'as the reference{shifted}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
