#!/usr/bin/env python3

import argparse
import hashlib
import multiprocessing
import os
import sys
import time

import klayout.db as db

# both layouts, read before the workers are forked
layouts = {}


def fail(message):
    print(f'gds layers: {message}', file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    if not os.access(path, os.R_OK):
        fail(f'{path} cannot be read')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'{path} is not a readable layout: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f'{path} has {len(tops)} top cells')
    return layout


def flat_counts(layout):
    top = layout.top_cell()
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        times = placements.get(cell_index, 0)
        if times == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + times * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(times * layout.cell(cell_index).shapes(index).size()
                                                  for cell_index, times in placements.items())
    return counts


# A flat XOR of every layer of release 1.2's GDS against itself took 12 minutes, so each layer is
# compared by a digest of its flattened shapes instead: the sum of a hash of each shape in top-cell
# coordinates, which does not depend on the order of the shapes or on the cell hierarchy. Texts are
# hashed too, which an XOR would not compare. Shapes are compared as drawn, so the same area cut into
# other polygons counts as a difference.
def digest(task):
    side, layer, datatype = task
    layout = layouts[side]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return task, 0, 0
    top = layout.top_cell()
    count = 0
    total = 0
    for shapes in (db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))):
        for shape in shapes.each():
            total += int.from_bytes(hashlib.blake2b(shape.to_s().encode(), digest_size=16).digest(), 'little')
            count += 1
    return task, count, total % (1 << 128)


def main():
    parser = argparse.ArgumentParser(description='Compare two GDS files layer by layer, flattened from the top cell.')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--jobs', type=int, default=int(os.environ.get('NUM_THREADS', '4')))
    arguments = parser.parse_args()

    start = time.time()
    layouts['first'] = read(arguments.first)
    layouts['second'] = read(arguments.second)
    names = [layouts[side].top_cell().name for side in ('first', 'second')]
    if names[0] != names[1]:
        fail(f'top cells differ: {names[0]} in {arguments.first}, {names[1]} in {arguments.second}')
    if layouts['first'].dbu != layouts['second'].dbu:
        fail(f'database units differ: {layouts["first"].dbu} and {layouts["second"].dbu} um')
    loaded = time.time() - start

    counts = {side: flat_counts(layouts[side]) for side in layouts}
    layers = sorted(set(counts['first']) | set(counts['second']))
    tasks = [(side, layer, datatype) for layer, datatype in layers for side in layouts]
    tasks.sort(key=lambda task: -counts[task[0]].get(task[1:], 0))

    # workers are forked after both files are read, so they share the layouts without reading them again
    context = multiprocessing.get_context('fork')
    results = {}
    with context.Pool(max(1, arguments.jobs)) as pool:
        for task, count, total in pool.imap_unordered(digest, tasks):
            expected = counts[task[0]].get(task[1:], 0)
            if count != expected:
                fail(f'{getattr(arguments, task[0])} has {expected} shapes on {task[1]}/{task[2]}, of which '
                     f'{count} are polygons, boxes, paths or texts')
            results[task] = (count, total)

    print(f'gds layers: top cell {names[0]}, {arguments.first} against {arguments.second}')
    print('gds layers: layer first_shapes second_shapes shapes')
    differing = []
    for layer, datatype in layers:
        first = results[('first', layer, datatype)]
        second = results[('second', layer, datatype)]
        verdict = 'same' if first == second else 'differ'
        if verdict == 'differ':
            differing.append(f'{layer}/{datatype}')
        print(f'gds layers: {layer:>3}/{datatype:<3} {first[0]:>9} {second[0]:>9} {verdict}')
    print(f'gds layers: {len(layers)} layers, {len(differing)} differ{": " if differing else ""}'
          f'{", ".join(differing)} (read {loaded:.0f} s, total {time.time() - start:.0f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
