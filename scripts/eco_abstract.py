#!/usr/bin/env python3
"""ECO'd engine against 1.3: its abstract, and the M6 tracks reserved for the top"""

import argparse
import re
import sys


def read_abstract(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ;').split()
            if not words or words[0] == '#':
                continue
            key = words[0]
            if key == 'MACRO':
                macro = {'size': None, 'pins': {}, 'obs': [], 'class': None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == 'CLASS' and pin is None and not in_obs:
                macro['class'] = ' '.join(words[1:-1])
            elif key == 'SIZE':
                macro['size'] = (words[1], words[3])
            elif key == 'PIN':
                pin = {'direction': None, 'use': None, 'shapes': []}
                macro['pins'][words[1]] = pin
            elif key == 'OBS':
                in_obs = True
            elif key == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif key == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif key == 'LAYER':
                layer = words[1]
            elif key == 'RECT':
                shape = (layer, tuple(words[1:5]))
                if in_obs:
                    macro['obs'].append(shape)
                elif pin is not None:
                    pin['shapes'].append(shape)
            elif key == 'END' and len(words) > 1:
                if pin is not None and words[1] in macro['pins']:
                    pin = None
                elif words[1] in macros:
                    macro = None
            elif key == 'END' and in_obs:
                in_obs = False
    return macros


def section(text, name):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, flags=re.S | re.M)
    if not match:
        raise SystemExit(f'no {name} section')
    return match.group(1)


def m6_wires(path):
    text = open(path).read()
    tracks = re.search(r'TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6', text)
    if not tracks:
        raise SystemExit(f'{path}: no M6 tracks')
    start, count, step = (int(value) for value in tracks.groups())
    reserved = [start + index * step for index in range(1, count, 3)]
    points = []
    for item in section(text, 'NETS').split(';'):
        name = item.split()[1] if len(item.split()) > 1 else ''
        for segment in re.split(r'\bNEW\b|\+ ROUTED|\+ FIXED', item):
            words = segment.split()
            if not words or words[0] != 'M6':
                continue
            last_y = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment):
                if y != '*':
                    last_y = int(y)
                if last_y is not None:
                    points.append((name, last_y))
    return reserved, step, points


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='the 1.3 abstract')
    parser.add_argument('--after', required=True, help='the abstract of the ECO\'d engine')
    parser.add_argument('--before-def', required=True)
    parser.add_argument('--after-def', required=True)
    parser.add_argument('--design', default='xpress_engine')
    args = parser.parse_args(argv)
    failures = []

    # Compare size, pins and obstructions
    print(f'abstract: {args.after} against {args.before}')
    before = read_abstract(args.before).get(args.design)
    after = read_abstract(args.after).get(args.design)
    if before is None or after is None:
        raise SystemExit(f'FAIL: no macro {args.design} in both abstracts')
    print(f'  size {after["size"][0]} x {after["size"][1]} (1.3: {before["size"][0]} x {before["size"][1]})')
    if after['size'] != before['size'] or after['class'] != before['class']:
        failures.append('size or class differ')
    if set(after['pins']) != set(before['pins']):
        failures.append(f'pin names differ: {sorted(set(after["pins"]) ^ set(before["pins"]))[:5]}')
    differing = []
    for name in sorted(set(before['pins']) & set(after['pins'])):
        old, new = before['pins'][name], after['pins'][name]
        if sorted(old['shapes']) != sorted(new['shapes']) or (old['direction'], old['use']) != (new['direction'], new['use']):
            differing.append(name)
    if differing:
        failures.append(f'{len(differing)} pins differ in shapes, direction or use, first {differing[:5]}')
    shapes = sum(len(pin['shapes']) for pin in after['pins'].values())
    supply = {name: len(after['pins'][name]['shapes']) for name in ('VDD', 'VSS') if name in after['pins']}
    print(f'  {len(after["pins"])} pins with {shapes} shapes; supply shapes {supply}')
    if sorted(after['obs']) != sorted(before['obs']):
        failures.append(f'obstructions differ: {len(before["obs"])} before, {len(after["obs"])} after')
    print(f'  {len(after["obs"])} obstruction shapes')

    # Look for signal wires on the reserved M6 tracks
    for label, path in (('1.3', args.before_def), ('ECO', args.after_def)):
        reserved, step, points = m6_wires(path)
        near = [(name, y) for name, y in points
                if any(abs(y - track) < step // 2 for track in reserved)]
        print(f'  {label}: {len(reserved)} reserved M6 tracks, {len(points)} M6 wire points, '
              f'{len(near)} on a reserved track ({path})')
        if near:
            failures.append(f'{label}: {len(near)} M6 wire points on reserved tracks, first {near[:3]}')

    for failure in failures:
        print(f'FAIL: {failure}')
    if failures:
        return 1
    print('PASS: abstract equal to 1.3\'s and the reserved M6 tracks free')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
