#!/usr/bin/env python3
import argparse
import collections
import re

COLUMNS, ROWS, DRAWN = 28, 20, 112


def window_counts(path, width, height):
    counts = collections.Counter()
    with open(path) as markers:
        for line in markers:
            fields = line.split()
            if len(fields) < 5:
                continue
            x = (float(fields[1]) + float(fields[3])) / 2
            y = (float(fields[2]) + float(fields[4])) / 2
            counts[(int(x // width), int(y // height))] += 1
    return counts


def logic_cells(def_path, width, height):
    counts = collections.Counter()
    place = re.compile(r'\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = place.match(line)
                if match and not re.match(r'(FILLER|DECAP|TAPCELL|fakeram)', match.group(1)):
                    counts[(int(int(match.group(2)) / 1000 // width), int(int(match.group(3)) / 1000 // height))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--die', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--def', dest='def_path', help='layout whose logic cells are counted per window')
    parser.add_argument('markers', nargs='+', help="each run's drc/violations.txt, in the order run")
    args = parser.parse_args()
    width, height = args.die[0] / COLUMNS, args.die[1] / ROWS

    seen = collections.Counter()
    for path in args.markers:
        counts = window_counts(path, width, height)
        if len(counts) < DRAWN:
            raise SystemExit(f'{path}: markers in only {len(counts)} windows, fewer than the {DRAWN} drawn')
        # a drawn window holds dozens of stock markers, a neighbour only the few that its margin reaches
        drawn = {window for window, _ in counts.most_common(DRAWN)}
        new = len(drawn - set(seen))
        seen.update(drawn)
        print(f'{path}: {new} windows not drawn before, {len(seen)} of {COLUMNS * ROWS} drawn so far')

    print('times drawn, by row from the top (. never)')
    for row in reversed(range(ROWS)):
        print(f'{row:2d} ' + ''.join(str(min(seen[(column, row)], 9)) if seen[(column, row)] else '.'
                                    for column in range(COLUMNS)))
    if args.def_path:
        cells = logic_cells(args.def_path, width, height)
        never = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if not seen[(column, row)]]
        print(f'{len(never)} windows never drawn hold {sum(cells[window] for window in never)} of '
              f'{sum(cells.values())} logic cells')


if __name__ == '__main__':
    main()
