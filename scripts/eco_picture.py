#!/usr/bin/env python3
"""Picture of an ECO's area: the cells before and after, as SVG"""

import argparse
import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_path):
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, flags=re.S | re.M).group(1)
    cells = {}
    for item in body.split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item, flags=re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return cells


def panel(cells, marked, colour, area, sizes, offset, scale, title):
    x0, y0, x1, y1 = area
    shapes = [f'<text x="{offset + 4}" y="14" font-family="DejaVu Sans" font-size="13">{title}</text>']
    for name, (master, x, y) in cells.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        left = offset + (x - x0) * scale
        top = 20 + (y1 - y - height) * scale
        fill = colour if name in marked else ('#d8d8d8' if 'FILL' in master or 'DECAP' in master else '#9a9a9a')
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{height * scale:.1f}" '
                      f'fill="{fill}" stroke="#ffffff" stroke-width="0.5"/>')
    return shapes


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='DEF before the ECO')
    parser.add_argument('--after', required=True, help='DEF after the ECO')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--scale', type=float, default=20.0, help='pixels per um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args(argv)

    sizes = macro_sizes(args.lef)
    before = placed_cells(args.before)
    after = placed_cells(args.after)
    logic = lambda cells: {name for name, (master, _, _) in cells.items() if 'FILL' not in master and 'DECAP' not in master}
    removed = logic(before) - logic(after)
    added = logic(after) - logic(before)
    print(f'{len(added)} cells added, {len(removed)} removed')

    x0, y0, x1, y1 = args.area
    width = (x1 - x0) * args.scale
    height = (y1 - y0) * args.scale + 20
    shapes = panel(before, removed, '#2060d0', args.area, sizes, 0, args.scale,
                   f'1.3: the {len(removed)} cells that the ECO removes, in blue')
    shapes += panel(after, added, '#d02020', args.area, sizes, width + 10, args.scale,
                    f'1.4: the {len(added)} cells that the ECO adds, in red')
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{2 * width + 10:.0f}" height="{height:.0f}">',
           f'<rect width="100%" height="100%" fill="#ffffff"/>'] + shapes + ['</svg>']
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(svg) + '\n')
    print(f'wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
