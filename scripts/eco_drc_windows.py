#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold the cells that an ECO added"""

import argparse
import math
import re
import sys

import klayout.db as kdb


def added_cells(def_path, before_path):
    def components(path):
        text = open(path).read()
        units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        body = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, flags=re.S | re.M).group(1)
        found = {}
        for item in body.split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item, flags=re.S)
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        return found

    after = components(def_path)
    before = components(before_path)
    return {name: place for name, place in after.items()
            if name not in before and not name.startswith('ECOFILL_')}


def die_size(def_path):
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    corners = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()
    return (int(corners[2]) - int(corners[0])) / units, (int(corners[3]) - int(corners[1])) / units


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='the final DEF after the ECO')
    parser.add_argument('--before', required=True, help='the DEF that the ECO started from')
    parser.add_argument('windows', nargs='+', help="sign-off's window streams (drc/window*.gds)")
    args = parser.parse_args(argv)

    cells = added_cells(args.def_path, args.before)
    if not cells:
        print('FAIL: no added cell found')
        return 1
    xs = [x for _, x, _ in cells.values()]
    ys = [y for _, _, y in cells.values()]
    print(f'{len(cells)} added cells between ({min(xs):.2f}, {min(ys):.2f}) and ({max(xs):.2f}, {max(ys):.2f}) um')

    # Each window is one of an even grid of about 10 um over the die. Its stream holds
    # the shapes that reach into it, so its place is read from the centre of its gates.
    width, height = die_size(args.def_path)
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    step_x, step_y = width / columns, height / rows
    print(f'die {width:.3f} x {height:.3f} um in {columns} x {rows} windows of {step_x:.2f} x {step_y:.2f} um')
    covered = set()
    for path in sorted(args.windows, key=lambda p: int(re.search(r'(\d+)\.gds$', p).group(1))):
        layout = kdb.Layout()
        layout.read(path)
        gates = layout.find_layer(7, 0)
        if gates is None:
            print(f'FAIL: {path} holds no gate shapes')
            return 1
        box = layout.top_cell().dbbox_per_layer(gates)
        column = int(box.center().x // step_x)
        row = int(box.center().y // step_y)
        left, bottom = column * step_x, row * step_y
        inside = [name for name, (_, x, y) in cells.items()
                  if left <= x < left + step_x and bottom <= y < bottom + step_y]
        covered.update(inside)
        if inside:
            print(f'  {path}: window ({left:.1f}, {bottom:.1f}) to ({left + step_x:.1f}, {bottom + step_y:.1f}) um, '
                  f'{len(inside)} added cells')
    print(f'{len(covered)} of {len(cells)} added cells lie in the {len(args.windows)} windows')
    for name in sorted(set(cells) - covered):
        _, x, y = cells[name]
        print(f'  outside: {name} at ({x:.2f}, {y:.2f}) um, window column {int(x // step_x)} row {int(y // step_y)}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
