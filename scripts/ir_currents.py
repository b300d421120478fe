#!/usr/bin/env python3
"""Where each engine's supply current enters it, from a drop analysis's current file.

Reads the top's DEF for the engines' places and a current file of the drop analysis
(one resistor a line: layer, x, y of each end in um, and the current in amperes), and
sums the current of every M6-to-M7 via over each engine by sixth of the engine's width.
An engine's whole current enters its M6 supply wires through these vias, so the sums
show where a solver takes it: spread along the engine, or at a few points.
"""
import argparse
import csv
import os
import re
import sys

ENGINE_MASTER = "xpress_engine"


def read_engines(def_path):
    """{name: (x0, y0, x1, y1)} in um, from the COMPONENTS of the DEF and the engine's size"""
    units = None
    places = {}
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) " + ENGINE_MASTER + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                places[found.group(1)] = (int(found.group(2)), int(found.group(3)), found.group(4))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not places:
        sys.exit(f"ir_currents: {def_path} has no units or no {ENGINE_MASTER} instance")
    return units, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--current", help="current file of one supply net")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the engine's outline in um")
    parser.add_argument("--parts", type=int, default=6)
    parser.add_argument("--voltage", help="voltage file of the same net: each engine's drop is printed too")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of a power net, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net: drop is the voltage itself")
    args = parser.parse_args()

    units, places = read_engines(args.def_path)
    width, height = args.size
    boxes = {}
    for name, (x, y, _orient) in places.items():
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)

    if not args.current and not args.voltage:
        sys.exit("ir_currents: give --current, --voltage or both")
    sums = {name: [0.0] * args.parts for name in boxes}
    vias = {name: 0 for name in boxes}
    rows = 0
    with open(args.current or os.devnull) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if args.current and (not header or len(header) != 7):
            sys.exit(f"ir_currents: {args.current} has no header of seven columns")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                sys.exit(f"ir_currents: {args.current}:{number}: unreadable line")
            rows += 1
            if {row[0], row[3]} != {"M6", "M7"}:
                continue
            x, y, current = float(row[1]), float(row[2]), abs(float(row[6]))
            for name, (x0, y0, x1, y1) in boxes.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    part = min(args.parts - 1, int((x - x0) / (width / args.parts)))
                    sums[name][part] += current
                    vias[name] += 1
                    break
    if args.current and not rows:
        sys.exit(f"ir_currents: {args.current} holds no resistor")

    drops = {}
    if args.voltage:
        with open(args.voltage) as handle:
            for row in csv.DictReader(handle):
                if row.get("Instance") in boxes:
                    volts = float(row["Voltage"])
                    drops[row["Instance"]] = 1000 * (volts if args.ground else args.supply - volts)
        missing = sorted(set(boxes) - set(drops))
        if missing:
            sys.exit(f"ir_currents: no voltage of {missing[0]} in {args.voltage}")

    if not args.current:
        print("drop at each engine's entry in the voltage file, mV")
        for name in sorted(boxes):
            print(f"{name:12s} {drops[name]:6.2f}")
        return
    print(f"current of the M6-to-M7 vias over each engine, mA, by {args.parts}th of its width from the west"
          + ("; drop at the engine's entry in the voltage file, mV" if drops else ""))
    print(f"{'engine':12s} {'vias':>6s} {'total':>7s}  " + " ".join(f"{index + 1:>6d}" for index in range(args.parts))
          + (f"  {'drop':>6s}" if drops else ""))
    for name in sorted(boxes):
        total = 1000 * sum(sums[name])
        if not vias[name]:
            sys.exit(f"ir_currents: no M6-to-M7 via over {name} in {args.current}")
        print(f"{name:12s} {vias[name]:6d} {total:7.1f}  " + " ".join(f"{1000 * value:6.1f}" for value in sums[name])
              + (f"  {drops[name]:6.2f}" if drops else ""))


if __name__ == "__main__":
    main()
