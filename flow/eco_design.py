#!/usr/bin/env python3
"""Design description of the patched copy, with its paths taken from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source', help='design.json of the patched copy')
    parser.add_argument('out', nargs='?')
    parser.add_argument('--sets', action='store_true', help='print the vector sets that the bench runs play')
    parser.add_argument('--root', help='root of the patched copy, by default the folder of the description')
    arguments = parser.parse_args()

    if arguments.sets:
        with open(arguments.source) as stream:
            plusargs = json.load(stream)['bench']['plusargs']
        names = []
        for entry in plusargs:
            for word in entry.split():
                if word.startswith('+test='):
                    names.extend(name for name in word[len('+test='):].split(',') if name not in names)
        print(' '.join(names))
        return

    copy = os.path.relpath(arguments.root or os.path.dirname(os.path.abspath(arguments.source)))
    with open(arguments.source) as stream:
        design = json.load(stream)

    def moved(path):
        return os.path.join(copy, path)

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]
    cases = moved('tests/cases')
    bench['plusargs'] = [f'{plusargs} +case_dir={cases}' for plusargs in bench['plusargs']]
    design['model'] = moved(design['model'])

    with open(arguments.out, 'w') as stream:
        json.dump(design, stream, indent=1)
        stream.write('\n')


if __name__ == '__main__':
    main()
