#!/usr/bin/env python3
"""Power of a sign-off run broken down by group, by unit and by register.

Reads what the sign-off command's power step wrote (report.json, power/instances.tsv and the
workload's activity in activity/activity.tcl) and prints reStructuredText tables:

- the sign-off's figures by group (clock, sequential, combinational, macro) and by kind
  (internal, switching, leakage, the fixed macro figure);
- registers and macros by unit (the first level of the instance name);
- the registers whose clock pin toggles in cycles in which they hold: each register (a name
  without its bit indices) with its bit count, power, the share of cycles in which its output
  toggles, and the share of cycles in which its clock pin has an edge;
- each macro with its internal power and the activity of its clock and enable pins.

With --compare BEFORE, it prints instead the change from the run BEFORE to this one: each sign-off
group, each cell kind and the registers and macros whose power changed most.

Every instance of instances.tsv must be classified and every register must have activity on
its clock pin, or the script fails.
"""

import argparse
import collections
import json
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC)')
GATE = re.compile(r'^ICG')
MACRO = re.compile(r'^fakeram')


def read_activity(path):
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        lines = stream.read().split('\n')
    # the settings come first, then a loop that applies them, which is not read here
    end = next((index for index, line in enumerate(lines) if line.startswith('foreach ')), len(lines))
    if end == 0:
        raise SystemExit('power breakdown: the activity file has no settings')
    for line in lines[:end]:
            match = line_re.match(line)
            if not match:
                raise SystemExit(f'power breakdown: unparsed activity line: {line.strip()}')
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    return activity


def register_name(instance):
    name = re.sub(r'\$.*', '', instance)
    return re.sub(r'\[\d+\]', '[]', name)


def unit_of(instance):
    head = instance.split('.')[0]
    return head if head.startswith('u_') else '(top level)'


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('run', help="the sign-off run's output folder")
    parser.add_argument('--registers', type=int, default=30, help='rows of the register table')
    parser.add_argument('--idle', type=float, default=0.01,
                        help='output toggle share under which a register counts as holding')
    parser.add_argument('--compare', help='an earlier run to compare with')
    parser.add_argument('--max-excess', type=float,
                        help='with --compare, fail when this run takes more than this percentage over the earlier one')
    arguments = parser.parse_args()
    if arguments.compare:
        return compare(arguments.compare, arguments.run, arguments.registers, arguments.max_excess)

    report = json.load(open(f'{arguments.run}/report.json'))
    figures = report['figures']
    activity = read_activity(f'{arguments.run}/activity/activity.tcl')
    if 'clk' not in activity:
        raise SystemExit('power breakdown: no activity on clk')
    cycles_per_s = activity['clk'][0] / 2

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    idle = collections.defaultdict(lambda: [0, 0.0])
    macros = []
    total = 0.0
    with open(f'{arguments.run}/power/instances.tsv') as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise SystemExit(f'power breakdown: unexpected header {header}')
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise SystemExit(f'power breakdown: unparsed line: {line.strip()}')
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, power = (float(value) for value in fields[2:])
            total += power
            if MACRO.match(cell):
                kind = 'macro'
                clock = activity.get(f'{instance}.clk')
                enable = activity.get(f'{instance}.ce_in')
                if clock is None or enable is None:
                    raise SystemExit(f'power breakdown: no activity on the clock or enable of {instance}')
                macros.append((instance, cell, internal, switching, leakage, clock[0] / 2 / cycles_per_s, enable[1]))
            elif SEQUENTIAL.match(cell):
                kind = 'register'
                clock = activity.get(f'{instance}.CLK')
                output = activity.get(f'{instance}.QN', activity.get(f'{instance}.Q'))
                if clock is None or output is None:
                    raise SystemExit(f'power breakdown: no activity on the clock or output of {instance}')
                entry = registers[register_name(instance)]
                entry[0] += 1
                entry[1] += power
                entry[2] += output[0] / 2 / cycles_per_s
                entry[3] += clock[0] / 2 / cycles_per_s
                if output[0] / 2 / cycles_per_s < arguments.idle and clock[0] / 2 / cycles_per_s > 0.5:
                    slot = idle[unit_of(instance)]
                    slot[0] += 1
                    slot[1] += power
            elif GATE.match(cell):
                kind = 'clock gate'
            elif instance.startswith('clkbuf') or instance.startswith('clkload'):
                kind = 'clock buffer'
            elif instance.startswith('hold'):
                kind = 'hold buffer'
            elif re.match(r'(rebuffer|split|wire|max_cap|max_length|input|output)', instance):
                kind = 'repair buffer'
            else:
                kind = 'logic'
            groups[kind] += power
            units[unit_of(instance) if kind in ('register', 'macro', 'clock gate') else '(flat logic and tree)'][kind] += power

    def mw(value):
        return f'{value * 1e3:.2f}'

    print('By group (the sign-off figures, mW)')
    print()
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Group\n     - mW')
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
                'internal_power_mw', 'switching_power_mw', 'leakage_power_mw'):
        if key not in figures:
            raise SystemExit(f'power breakdown: report.json has no figure {key}')
        print(f'   * - ``{key}``\n     - {figures[key]:.2f}')
    fixed = figures['power_mw'] - (figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw'])
    print(f'   * - fixed macro figure (total less internal, switching and leakage)\n     - {fixed:.2f}')
    print()
    print(f'Instances summed: {total * 1e3:.2f} mW without the fixed macro figure.')
    print()
    print('By cell kind (mW)')
    print()
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Kind\n     - mW')
    for kind, power in groups.most_common():
        print(f'   * - {kind}\n     - {mw(power)}')
    print()
    print('By unit: registers, clock gates and macros (mW; logic and buffers are flat)')
    print()
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Unit\n     - registers\n     - clock gates\n     - macros (Liberty)\n     - holding registers on an open clock\n     - their power')
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        if unit == '(flat logic and tree)':
            continue
        slot = idle.get(unit, [0, 0.0])
        print(f'   * - {unit}\n     - {mw(units[unit]["register"])}\n     - {mw(units[unit]["clock gate"])}'
              f'\n     - {mw(units[unit]["macro"])}\n     - {slot[0]}\n     - {mw(slot[1])}')
    print()
    print(f'Registers by power, first {arguments.registers} (toggle and clock shares are per clock cycle, mean over bits)')
    print()
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Register\n     - bits\n     - mW\n     - output toggles\n     - clock edges')
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    for name, (bits, power, toggles, edges) in ranked[:arguments.registers]:
        print(f'   * - ``{name}``\n     - {bits}\n     - {mw(power)}\n     - {toggles / bits:.3f}\n     - {edges / bits:.2f}')
    print()
    print('Macros (Liberty power, without the fixed figure)')
    print()
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Macro\n     - internal mW\n     - switching mW\n     - leakage mW\n     - clock edges\n     - chip enable high')
    for instance, cell, internal, switching, leakage, edges, enable in macros:
        print(f'   * - ``{instance}`` ({cell})\n     - {mw(internal)}\n     - {mw(switching)}\n     - {mw(leakage)}'
              f'\n     - {edges:.2f}\n     - {enable:.3f}')
    return 0


def kinds_and_registers(run):
    report = json.load(open(f'{run}/report.json'))
    kinds = collections.Counter()
    registers = collections.Counter()
    with open(f'{run}/power/instances.tsv') as stream:
        stream.readline()
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise SystemExit(f'power breakdown: unparsed line in {run}: {line.strip()}')
            instance, cell, power = fields[0], fields[1], float(fields[5])
            if MACRO.match(cell):
                kinds['macro'] += power
                registers[instance] += power
            elif SEQUENTIAL.match(cell):
                kinds['register'] += power
                registers[register_name(instance)] += power
            elif GATE.match(cell):
                kinds['clock gate'] += power
            elif instance.startswith('clkbuf') or instance.startswith('clkload'):
                kinds['clock buffer'] += power
            elif instance.startswith('hold'):
                kinds['hold buffer'] += power
            elif re.match(r'(rebuffer|split|wire|max_cap|max_length|input|output)', instance):
                kinds['repair buffer'] += power
            else:
                kinds['logic'] += power
    return report['figures'], kinds, registers


def compare(before_run, after_run, rows, max_excess=None):
    before_figures, before_kinds, before_registers = kinds_and_registers(before_run)
    after_figures, after_kinds, after_registers = kinds_and_registers(after_run)
    print('Sign-off groups (mW): before, after, change')
    print()
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
                'internal_power_mw', 'switching_power_mw', 'leakage_power_mw'):
        if key not in before_figures or key not in after_figures:
            raise SystemExit(f'power breakdown: a report.json has no figure {key}')
        print(f'- ``{key}``: {before_figures[key]:.2f}, {after_figures[key]:.2f}, '
              f'{after_figures[key] - before_figures[key]:+.2f}')
    print()
    print('Cell kinds (mW): before, after, change')
    print()
    for kind in sorted(set(before_kinds) | set(after_kinds), key=lambda name: -before_kinds[name]):
        print(f'- {kind}: {before_kinds[kind] * 1e3:.2f}, {after_kinds[kind] * 1e3:.2f}, '
              f'{(after_kinds[kind] - before_kinds[kind]) * 1e3:+.2f}')
    print()
    print(f'Registers and macros with the largest change, first {rows} (mW): before, after, change')
    print()
    names = set(before_registers) | set(after_registers)
    ranked = sorted(names, key=lambda name: -abs(after_registers[name] - before_registers[name]))
    for name in ranked[:rows]:
        print(f'- ``{name}``: {before_registers[name] * 1e3:.3f}, {after_registers[name] * 1e3:.3f}, '
              f'{(after_registers[name] - before_registers[name]) * 1e3:+.3f}')
    if max_excess is None:
        return 0
    excess = 100.0 * (after_figures['power_mw'] / before_figures['power_mw'] - 1.0)
    verdict = 'PASS' if excess <= max_excess else 'FAIL'
    print()
    print(f'{verdict} power excess {excess:+.2f}% ({after_figures["power_mw"]:.3f} against '
          f'{before_figures["power_mw"]:.3f} mW, at most {max_excess:+.2f}%)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
