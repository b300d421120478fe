#!/usr/bin/env python3
"""Estimate of the drop across the top's supply mesh, with the straps taken as sheets.

A hand estimate, not a check: it judges whether a drop analysis's figure for the mesh
is of the right size. The M7, M8 and M9 straps of one net (flow/xpress_top/pdn.tcl) are
smeared into one anisotropic sheet: M8 carries the east-west current, M7 and M9 the
north-south current, each at its sheet resistance times its pitch over its width. Each
engine draws its power evenly over its outline, the top's own cells draw theirs evenly
over the rest of the die, and the bump feed points (the drop analysis's voltage
sources) hold the net at the supply over their size. The sheet is solved on a square
grid by conjugate gradients, with no current across the die's edge. What lies below
M7 (the vias to the engines' M6 wires and the engines' own grids) is not modelled.
"""
import argparse
import re
import sys

import numpy


def read_def(path):
    """Die size and engine places, in um"""
    units = None
    die = None
    engines = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if found:
                die = (int(found.group(1)), int(found.group(2)))
            found = re.match(r"\s*- (\S+) xpress_engine \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                engines.append((found.group(1), int(found.group(2)), int(found.group(3))))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or not engines:
        sys.exit(f"mesh_sheet: {path} lacks units, a die area from the origin or engines")
    return (die[0] / units, die[1] / units), [(name, x / units, y / units) for name, x, y in engines]


def read_sources(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 4:
                sys.exit(f"mesh_sheet: {path}:{number}: unreadable line")
            points.append(tuple(float(field) for field in fields[:3]))
    if not points:
        sys.exit(f"mesh_sheet: {path} holds no source")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--sources", required=True, help="feed points of one net: x, y, size, volts a line")
    parser.add_argument("--engine-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--engine-mw", type=float, required=True, help="power of each engine")
    parser.add_argument("--top-mw", type=float, required=True, help="power of the top's own cells")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ohms", type=float, default=0.401, help="sheet resistance of M7 to M9, ohm a square")
    parser.add_argument("--straps", default="M7:0.16:2.16:y,M8:0.96:8.64:x,M9:1.6:8.64:y",
                        help="layer:width:pitch:direction of one net's straps, um")
    parser.add_argument("--step", type=float, default=1.0, help="grid step, um")
    args = parser.parse_args()

    (die_x, die_y), engines = read_def(args.def_path)
    sources = read_sources(args.sources)
    step = args.step
    nx, ny = int(die_x / step), int(die_y / step)
    conductance = {"x": 0.0, "y": 0.0}
    for strap in args.straps.split(","):
        _layer, width, pitch, direction = strap.split(":")
        conductance[direction] += float(width) / (args.ohms * float(pitch))
    if not conductance["x"] or not conductance["y"]:
        sys.exit("mesh_sheet: the straps must run both ways")
    gx, gy = conductance["x"], conductance["y"]

    xs = (numpy.arange(nx) + 0.5) * step
    ys = (numpy.arange(ny) + 0.5) * step
    inside = numpy.zeros((nx, ny), bool)
    for _name, x, y in engines:
        inside |= (xs[:, None] >= x) & (xs[:, None] < x + args.engine_size[0]) \
            & (ys[None, :] >= y) & (ys[None, :] < y + args.engine_size[1])
    load = numpy.zeros((nx, ny))
    load[inside] = len(engines) * args.engine_mw / 1000 / args.supply / inside.sum()
    load[~inside] = args.top_mw / 1000 / args.supply / (~inside).sum()

    fixed = numpy.zeros((nx, ny), bool)
    for x, y, size in sources:
        fixed |= (abs(xs[:, None] - x) <= size / 2) & (abs(ys[None, :] - y) <= size / 2)
    if not fixed.any():
        sys.exit("mesh_sheet: no source falls on the grid")
    free = ~fixed

    def apply(values):
        values = values * free
        out = numpy.zeros_like(values)
        out[1:, :] += gx * (values[1:, :] - values[:-1, :])
        out[:-1, :] += gx * (values[:-1, :] - values[1:, :])
        out[:, 1:] += gy * (values[:, 1:] - values[:, :-1])
        out[:, :-1] += gy * (values[:, :-1] - values[:, 1:])
        return out * free

    # Solve for the drop, zero at the sources
    right = load * free
    drop = numpy.zeros_like(right)
    residual = right - apply(drop)
    direction = residual.copy()
    norm = (residual * residual).sum()
    target = 1e-18 * (right * right).sum()
    for _ in range(100000):
        image = apply(direction)
        alpha = norm / (direction * image).sum()
        drop += alpha * direction
        residual -= alpha * image
        new_norm = (residual * residual).sum()
        if new_norm < target:
            break
        direction = residual + new_norm / norm * direction
        norm = new_norm
    else:
        sys.exit("mesh_sheet: the solver did not converge")

    worst = numpy.unravel_index(drop.argmax(), drop.shape)
    print(f"sheet: {gx ** -1:.3f} ohm a square east-west, {gy ** -1:.3f} north-south; "
          f"{len(sources)} feed points; {load.sum() * 1000:.1f} mA")
    print(f"worst drop across the mesh: {drop.max() * 1000:.2f} mV ({100 * drop.max() / args.supply:.2f}%) "
          f"at {xs[worst[0]]:.1f} {ys[worst[1]]:.1f} um")
    for name, x, y in sorted(engines):
        mask = (xs[:, None] >= x) & (xs[:, None] < x + args.engine_size[0]) \
            & (ys[None, :] >= y) & (ys[None, :] < y + args.engine_size[1])
        print(f"{name:12s} worst {drop[mask].max() * 1000:6.2f} mV  mean {drop[mask].mean() * 1000:6.2f} mV")


if __name__ == "__main__":
    main()
