#!/usr/bin/env python3
"""Finds the nets of a netlist that compute given functions of its registers, by random vectors.

Each register output, port and macro output takes random values; every gate is evaluated from its
Liberty function, and a net whose values equal a target's (or its complement's) on every vector is
printed. A target is a Python expression over register values, named as in the netlist with the
cell's suffix ($_DFF_P_ and so on) left out, for example
  "rst & (state == 2)" with --bus state=u_config.state --bit rst=u_config.reset_local
Matches are candidates only: an equivalence proof decides.
"""

import argparse
import glob
import gzip
import random
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'H', 'L', 'GCLK', 'CON', 'SN', 'Q'}


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?<![\w])pin\s*\(\s*"?(\w+)"?\s*\)', body)]
            for index, (start, pin) in enumerate(starts):
                stop = starts[index + 1][0] if index + 1 < len(starts) else len(body)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body[start:stop])
                if function:
                    functions.setdefault(name, {})[pin] = function.group(1)
    return functions


def to_python(function):
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^&|\'10]', function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(M ^ {primary()})'
        if token == '(':
            value = expression()
            take()
        elif token == '1':
            value = 'M'
        elif token == '0':
            value = '0'
        else:
            value = f'v["{token}"]'
        while peek() == "'":
            take()
            value = f'(M ^ {value})'
        return value

    def product():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def xor():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return ' ^ '.join(f'({term})' for term in terms)

    def expression():
        terms = [xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(xor())
        return ' | '.join(f'({term})' for term in terms)

    return expression()


def parse_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', body)}
        cells.append((master, name.strip().lstrip('\\'), pins))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;', text, re.M)
    return cells, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True, help='Liberty files (globs)')
    parser.add_argument('--bit', action='append', default=[], help='NAME=register')
    parser.add_argument('--bus', action='append', default=[], help='NAME=register base, bits [0] upwards')
    parser.add_argument('--bias', action='append', default=[], help='NAME=value: a random half of the vectors take this value')
    parser.add_argument('--target', action='append', required=True, help='LABEL=expression')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--near', help='only nets of cells whose name starts with this, or of no name')
    arguments = parser.parse_args()

    functions = liberty_functions([path for pattern in arguments.lib for path in sorted(glob.glob(pattern))])
    compiled = {master: {pin: compile(to_python(function), master, 'eval') for pin, function in pins.items()}
                for master, pins in functions.items()}
    cells, assigns = parse_netlist(arguments.netlist)
    width = arguments.vectors
    mask = (1 << width) - 1
    rng = random.Random(1)

    # register outputs by the register's name, suffix removed
    values = {}
    register_value = {}
    gates = []
    for master, name, pins in cells:
        if master.startswith(('DFF', 'SDF')) or master not in compiled:
            base = re.sub(r'\$_\w+$', '', name)
            state = rng.getrandbits(width)
            register_value[base] = state
            for pin, net in pins.items():
                if pin == 'QN':
                    values[net] = mask ^ state
                elif pin in OUTPUT_PINS or pin.startswith('rd_out'):
                    values[net] = rng.getrandbits(width)
        else:
            gates.append((master, name, pins))

    # biased registers: a named value in half the vectors
    named = {}
    for item in arguments.bit:
        label, register = item.split('=', 1)
        named[label] = ('bit', register)
    for item in arguments.bus:
        label, register = item.split('=', 1)
        named[label] = ('bus', register)
    for item in arguments.bias:
        half = rng.getrandbits(width)
        label, value = item.split('=', 1)
        kind, register = named[label]
        value = int(value, 0)
        bits = [register] if kind == 'bit' else [f'{register}[{index}]' for index in range(64)
                                                 if f'{register}[{index}]' in register_value]
        for index, bit in enumerate(bits):
            forced = mask if (value >> index) & 1 else 0
            register_value[bit] = (register_value[bit] & ~half & mask) | (forced & half)
    for master, name, pins in cells:
        if master.startswith(('DFF', 'SDF')):
            base = re.sub(r'\$_\w+$', '', name)
            if 'QN' in pins:
                values[pins['QN']] = mask ^ register_value[base]

    # gates in order of their inputs
    for net, source in assigns:
        values.setdefault(net, rng.getrandbits(width))
    pending = gates
    while pending:
        left = []
        for master, name, pins in pending:
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
            if not all(net in values or net in ("1'b0", "1'b1") for net in inputs.values()):
                left.append((master, name, pins))
                continue
            env = {pin: (mask if net == "1'b1" else 0 if net == "1'b0" else values[net]) for pin, net in inputs.items()}
            for pin, code in compiled[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {'M': mask}, {'v': env}) & mask
        if len(left) == len(pending):
            for master, name, pins in left:
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and net not in values:
                        values[net] = rng.getrandbits(width)
        pending = left

    def read(label):
        kind, register = named[label]
        if kind == 'bit':
            return register_value[register]
        return [register_value[f'{register}[{index}]'] for index in range(64) if f'{register}[{index}]' in register_value]

    scope = {}
    for label in named:
        scope[label] = read(label)
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name)
    for item in arguments.target:
        label, expression = item.split('=', 1)
        target = vector_eval(expression, scope, width)
        ones = bin(target).count('1')
        print(f'{label}: {ones} of {width} vectors true')
        for net, value in values.items():
            if value == target or value == mask ^ target:
                master, name = drivers.get(net, ('-', '-'))
                if arguments.near and name != '-' and not name.startswith(arguments.near) and not name.startswith('_'):
                    continue
                sense = 'true' if value == target else 'inverted'
                print(f'  {net} {sense} ({master} {name})')


def vector_eval(expression, scope, width):
    """Evaluates the expression vector by vector; buses are lists of bit vectors, least significant first."""
    result = 0
    for index in range(width):
        local = {}
        for label, value in scope.items():
            if isinstance(value, list):
                local[label] = sum(((bit >> index) & 1) << position for position, bit in enumerate(value))
            else:
                local[label] = (value >> index) & 1
        if eval(expression, {}, local):
            result |= 1 << index
    return result


if __name__ == '__main__':
    sys.exit(main())
