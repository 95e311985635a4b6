#!/usr/bin/env python3

import argparse
import os
import re
import sys

EDGE = re.compile(r'^clock \S+ \((rise|fall) edge\)$')
PIN = re.compile(r'^(\S+) \(([^()]+)\)$')
LIBRARY = re.compile(r'^library (setup|hold) time$')
SLACK = re.compile(r'^slack \((MET|VIOLATED)\)$')
NUMBER = re.compile(r'^-?\d+(\.\d+)?$')
CELL_SUFFIX = re.compile(r'_ASAP7_\w+$')


def fail(message):
    raise SystemExit(f'worst paths: {message}')


def parse_row(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)) * 1000.0)
    if not numbers:
        return None
    if words and words[0] in ('^', 'v'):
        words.pop(0)
    return {'delay': numbers[-2] if len(numbers) > 1 else None, 'time': numbers[-1], 'text': ' '.join(words)}


def read_paths(path):
    if not os.path.isfile(path):
        fail(f'no report {path}')
    paths = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith('Startpoint:'):
                current = {'start': text.split()[1], 'port': '(input port' in text, 'rows': [], 'slack': None}
                paths.append(current)
                continue
            if not text or set(text) == {'-'} or text.startswith('Fanout ') or text.startswith('No paths'):
                continue
            if current is None:
                fail(f'{path}:{number}: line before the first path: {text}')
            if text.startswith('Endpoint:'):
                current['end'] = text.split()[1]
            elif text.startswith('Path Group:'):
                current['group'] = text.split(':', 1)[1].strip()
            elif text.startswith('Path Type:'):
                current['type'] = text.split(':', 1)[1].strip()
            elif text.startswith('(') and text.endswith(')'):
                continue
            else:
                row = parse_row(text)
                if row is None:
                    fail(f'{path}:{number}: unparsed line: {text}')
                if SLACK.match(row['text']):
                    current['slack'] = row['time']
                else:
                    current['rows'].append(row)
    if not paths:
        fail(f'{path} holds no path')
    for item in paths:
        if 'end' not in item or item['slack'] is None:
            fail(f'{path}: the path from {item["start"]} has no endpoint or no slack')
    return paths


def short_cell(cell):
    return CELL_SUFFIX.sub('', cell)


def stage_label(pin, start, end):
    instance, _, name = pin.rpartition('/')
    if instance == start:
        return f'start/{name}'
    if instance == end:
        return f'end/{name}'
    return pin


def analyse(item, report, check):
    rows = item['rows']
    texts = [row['text'] for row in rows]
    if 'data arrival time' not in texts or 'data required time' not in texts:
        fail(f'{report}: the path to {item["end"]} has no arrival or required time')
    arrival_index = texts.index('data arrival time')
    required_index = texts.index('data required time', arrival_index)
    launch = rows[:arrival_index]
    capture = rows[arrival_index + 1:required_index]
    arrival = rows[arrival_index]['time']

    # launch clock, up to the clock pin of the startpoint or the reference pin of an input delay
    if item['port']:
        starts = [index for index, row in enumerate(launch) if row['text'] == 'input external delay']
    else:
        starts = [index + 1 for index, row in enumerate(launch)
                  if PIN.match(row['text']) and PIN.match(row['text']).group(1).rpartition('/')[0] == item['start']]
    if not starts:
        fail(f'{report}: no start of the data path from {item["start"]}')
    data_start = starts[0]
    launch_edge = next((row['time'] for row in launch if EDGE.match(row['text'])), 0.0)
    launch_clock = launch[data_start - 1]['time'] if data_start > 0 else launch_edge
    launch_latency = launch_clock - launch_edge

    stages = []
    for row in launch[data_start:]:
        match = PIN.match(row['text'])
        if row['text'] == 'input external delay':
            stages.append(('input delay', row['delay']))
        elif match:
            stages.append((f'``{stage_label(match.group(1), item["start"], item["end"])}`` '
                           f'{short_cell(match.group(2))}', row['delay']))
        else:
            fail(f'{report}: unparsed data path line to {item["end"]}: {row["text"]}')
        if row['delay'] is None:
            fail(f'{report}: no delay on the data path line to {item["end"]}: {row["text"]}')

    capture_edge = None
    capture_clock = None
    adjustments = {}
    for row in capture:
        text = row['text']
        match = PIN.match(text)
        if EDGE.match(text):
            capture_edge = row['time']
        elif match and match.group(1).rpartition('/')[0] == item['end']:
            capture_clock = row['time']
        elif match or text == 'clock source latency':
            continue
        elif text == 'clock uncertainty':
            adjustments['uncertainty'] = row['delay']
        elif text == 'clock reconvergence pessimism':
            adjustments['CRPR'] = row['delay']
        elif LIBRARY.match(text):
            adjustments[f'{LIBRARY.match(text).group(1)} time'] = row['delay']
        elif text in ('max_delay', 'min_delay', 'output external delay'):
            adjustments[text] = row['delay']
        else:
            fail(f'{report}: unparsed capture line to {item["end"]}: {text}')

    # what takes slack away, in ps: setup loses by negative terms of the required time, hold by positive ones
    sign = -1.0 if check == 'setup' else 1.0
    against = []
    clock_parts = []
    if capture_clock is not None and capture_edge is not None:
        skew = (capture_clock - capture_edge) - launch_latency
        clock_parts.append(f'skew {skew:+.1f}')
        against.append(('skew', sign * (skew + adjustments.get('CRPR', 0.0))))
    else:
        clock_parts.append(f'no capture clock, launch latency {launch_latency:.1f}')
        against.append(('launch latency', launch_latency if check == 'setup' else -launch_latency))
    if 'CRPR' in adjustments:
        clock_parts.append(f'CRPR {abs(adjustments["CRPR"]):.1f}')
    for key in ('uncertainty', 'setup time', 'hold time', 'max_delay', 'min_delay', 'output external delay'):
        if key in adjustments:
            clock_parts.append(f'{key} {abs(adjustments[key]):.1f}')
            if key not in ('max_delay', 'min_delay'):
                against.append((key, sign * adjustments[key]))
    if check == 'setup':
        against.extend(stages)
    limit, amount = max(against, key=lambda pair: pair[1])

    largest = sorted(stages, key=lambda pair: -pair[1])[:2]
    cells = sum(1 for label, _ in stages if not label.startswith('``end/') and label != 'input delay')
    return [
        f'``{item["start"]}``',
        f'``{item["end"]}``',
        f'{item["slack"]:.1f}',
        f'{arrival - launch_clock:.1f} in {cells} stage{"" if cells == 1 else "s"}',
        ', '.join(f'{label} {delay:.1f}' for label, delay in largest),
        ', '.join(clock_parts),
        f'{limit} {amount:.1f}',
    ]


def worst(run, mode, corner, check, count):
    report = os.path.join(run, 'timing', mode, corner, f'{check}.rpt')
    paths = sorted(read_paths(report), key=lambda item: item['slack'])
    if len(paths) < count:
        fail(f'{report} holds {len(paths)} paths, fewer than the {count} asked for')
    return [[f'{check} {mode} {corner}'] + analyse(item, report, check) for item in paths[:count]]


def main():
    parser = argparse.ArgumentParser(description='Worst setup and hold paths of a sign-off run as an RST table.')
    parser.add_argument('run', help='sign-off output of the design, for example .../signoff/aquarius_duc')
    parser.add_argument('--count', type=int, default=5, help='paths of each check in the main mode')
    parser.add_argument('--mode', default='func')
    parser.add_argument('--other-mode', default='shift', help='mode of which only the worst path of each check is listed')
    arguments = parser.parse_args()
    if not os.path.isdir(os.path.join(arguments.run, 'timing')):
        fail(f'{arguments.run} has no timing folder')

    rows = worst(arguments.run, arguments.mode, 'SS', 'setup', arguments.count)
    rows += worst(arguments.run, arguments.mode, 'FF', 'hold', arguments.count)
    rows += worst(arguments.run, arguments.other_mode, 'SS', 'setup', 1)
    rows += worst(arguments.run, arguments.other_mode, 'FF', 'hold', 1)

    header = ['Check', 'Startpoint', 'Endpoint', 'Slack', 'Data path', 'Largest stages', 'Clock', 'Limited by']
    print(f'.. list-table:: Worst paths of {os.path.normpath(arguments.run)} (ps)')
    print('   :header-rows: 1')
    print()
    for row in [header] + rows:
        print(f'   * - {row[0]}')
        for cell in row[1:]:
            print(f'     - {cell}')
    print()
    print('The reports hold the worst paths of each path group with the clock paths expanded. Skew is the capture '
          'clock arrival less the launch clock arrival, before the reconvergence credit (CRPR). Limited by names the '
          'largest term that takes slack away: at setup a stage delay, the skew after the credit, the uncertainty or '
          'the setup time, at hold the skew after the credit, the uncertainty or the hold time.')
    return 0


if __name__ == '__main__':
    sys.exit(main())
