#!/usr/bin/env python3
# Engine port budgets

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# The minimum gives up the spread of the engines' mean clock arrival at FF (15.4 ps on
# release 1.0), which a rebuilt top tree can move between a slice and its engine, and
# 10 ps for a slice register placed closer to its engines or an engine tree that comes
# out slower.
MIN_ALLOWANCE = 25.0

# The maximum covers the most by which the flat setup check is stricter than the sum of
# the components (32.1 ps on release 1.0, from the spine's slow transition at the engine's
# first cell and the derate on the top's tree), and 18 ps for a top path that grows or an
# engine tree that comes out faster.
MAX_ALLOWANCE = 50.0

# A signal whose measured maximum is below the present share keeps at most that share.
PRESENT_MAX = {"func": 364.0, "shift": 4000.0}

GROUPS = [
    ("page link in", "input", ["in_data", "in_last", "in_valid"]),
    ("page link in", "output", ["in_ready"]),
    ("coded link out", "output", ["out_data", "out_keep", "out_user", "out_valid", "out_last"]),
    ("coded link out", "input", ["out_ready"]),
    ("configuration and status", "input", ["cfg_force_raw"]),
    ("configuration and status", "output", ["stat_busy", "stat_raw", "stat_overflow", "stat_phase", "stat_page_done"]),
    ("reset", "input", ["rst_n"]),
    ("scan", "input", ["scan_en", "scan_in"]),
    ("scan", "output", ["scan_out"]),
]

# Only the scan ports take their budgets from the shift mode. In functional mode they have
# no maximum to derive: scan enable is held, and the top times its scan ports for hold only.
SHIFT_GROUPS = {"scan"}


def signal_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines:
        sys.exit(f"ENGINE BUDGETS FAIL: {path} is empty")
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        for key in ("mean", "slack", "launch", "first", "boundary", "arrival", "hold", "capture", "margin", "crpr"):
            value = row.get(key)
            row[key] = float(value) if value not in (None, "", "-", "none") else None
    return rows


def components(row):
    """Split a flat path into launch or capture clock, register time and spine, against the engine's mean."""
    mean = row["mean"]
    if row["direction"] == "input":
        spine = row["boundary"] - row["first"]
        if row["launch"] is None:
            clock, register = row["first"] - mean, 0.0
        else:
            clock, register = row["launch"] - mean, row["first"] - row["launch"]
        return clock, register, spine, row["boundary"] - mean
    spine = row["arrival"] - row["boundary"]
    clock = row["capture"] - mean
    register = row["margin"]
    if row["side"] == "max":
        return clock, register, spine, register + spine - clock
    return clock, register, spine, spine - register - clock


def floor5(value):
    return 5.0 * math.floor(round(value, 1) / 5.0)


def ceil5(value):
    return 5.0 * math.ceil(round(value, 1) / 5.0)


def derive(mode, flat, engine, report):
    faults = []
    own = {(row["engine"], row["port"], row["side"]): row for row in engine}
    measured = defaultdict(list)
    for row in flat:
        if row["slack"] is not None:
            measured[(signal_of(row["port"]), row["side"])].append(row)
    ports = {row["port"] for row in engine if row["engine"] == "written"}
    covered = {signal for _, _, signals in GROUPS for signal in signals} | {"clk"}
    for port in sorted(ports):
        if signal_of(port) not in covered:
            faults.append(f"{port} belongs to no group")

    budgets = []
    for group, direction, signals in GROUPS:
        if mode == "shift" and group not in SHIFT_GROUPS:
            continue
        report.append(f"\n{mode}: {group}, {direction}s ({', '.join(signals)})")

        # Minimum over the group
        rows = [row for signal in signals for row in measured[(signal, "min")]]
        if not rows:
            faults.append(f"{group} {direction}s: no path at FF")
            continue
        values = sorted(((components(row), row) for row in rows), key=lambda item: item[0][3])
        (clock, register, spine, lowest), row = values[0]
        minimum = floor5(lowest - MIN_ALLOWANCE)
        per_engine = defaultdict(list)
        spines = defaultdict(list)
        for (_, _, path_spine, value), path in values:
            per_engine[path["engine"]].append(value)
            spines[path["engine"]].append(path_spine)
        clock_name = "capture clock" if direction == "output" else "launch clock"
        register_name = {"input": "clock-to-output", "output": "hold time"}[direction]
        report.append(f"  FF minimum {lowest:7.1f} ps at {row['engine']}/{row['port']} from {row['start']}: "
                      f"{clock_name} {clock:+.1f}, {register_name} {register:.1f}, spine {spine:.1f}")
        report.append("  FF by engine: " + "  ".join(
            f"{name[-1]}:{min(per_engine[name]):.0f}" for name in sorted(per_engine)))
        report.append("  FF spine, shortest by engine: " + "  ".join(
            f"{name[-1]}:{min(spines[name]):.0f}" for name in sorted(spines)))
        report.append(f"  minimum budget {lowest:.1f} - {MIN_ALLOWANCE:.0f} -> {minimum:.0f} ps")
        budgets.append((mode, group, direction, "min", signals, minimum, lowest))

        # Maximum for each signal of the group
        for signal in signals:
            rows = measured[(signal, "max")]
            if mode == "func" and group in SHIFT_GROUPS:
                rows = []
            if not rows:
                if measured[(signal, "min")] and not (mode == "func" and group in SHIFT_GROUPS):
                    faults.append(f"{mode} {signal}: a path at FF but none at SS")
                maximum = PRESENT_MAX[mode]
                report.append(f"  {signal}: no path at SS, keeps {maximum:.0f} ps")
                budgets.append((mode, group, direction, "max", [signal], maximum, None))
                continue
            values = sorted(((components(row), row) for row in rows), key=lambda item: item[0][3])
            (clock, register, spine, highest), row = values[-1]
            maximum = ceil5(highest + MAX_ALLOWANCE)
            capped = highest < PRESENT_MAX[mode] and maximum > PRESENT_MAX[mode]
            if capped:
                maximum = PRESENT_MAX[mode]
            longest = defaultdict(float)
            for (_, _, path_spine, _), path in values:
                longest[path["engine"]] = max(longest[path["engine"]], path_spine)
            register_name = {"input": "clock-to-output", "output": "setup time"}[direction]
            report.append(f"  {signal}: SS maximum {highest:.1f} ps at {row['engine']}/{row['port']} "
                          f"({'to' if direction == 'output' else 'from'} "
                          f"{row['end'] if direction == 'output' else row['start']}): {clock_name} {clock:+.1f}, "
                          f"{register_name} {register:.1f}, spine {spine:.1f}; "
                          f"budget {maximum:.0f} ps{' (held at the present share)' if capped else ''}"
                          f"{'; over the present share' if highest > PRESENT_MAX[mode] else ''}")
            report.append("    SS spine, longest by engine: " + "  ".join(
                f"{name[-1]}:{longest[name]:.0f}" for name in sorted(longest)))
            budgets.append((mode, group, direction, "max", [signal], maximum, highest))

    # Hold the constraints as written against the flat paths
    report.append(f"\n{mode}: the engine's own timing against the flat paths (ps)")
    report.append(f"  {'signal':16} {'side':4} {'written':>8} {'derived':>8} {'bound':>8} {'flat-own':>9} "
                  f"{'own':>7} {'own, no hold cells':>19} {'flat, no hold cells':>20}")
    for _, group, direction, side, signals, budget, _ in budgets:
        for signal in signals:
            rows = measured[(signal, side)]
            if side == "max" and mode == "func" and group in SHIFT_GROUPS:
                continue
            if not rows:
                continue
            written, equivalent, margins, own_slacks, own_bare, flat_bare = [], [], [], [], [], []
            for row in rows:
                key_written = ("written", row["port"], side)
                key_zero = ("zero", row["port"], side)
                if key_written not in own or key_zero not in own or own[key_written]["slack"] is None \
                        or own[key_zero]["slack"] is None:
                    faults.append(f"{row['port']} ({side}) has a flat path but none in the engine's own timing")
                    continue
                slack_written = own[key_written]["slack"]
                slack_zero = own[key_zero]["slack"]
                if side == "min":
                    written.append(slack_written - slack_zero)
                    equivalent.append(row["slack"] - slack_zero)
                else:
                    written.append(slack_zero - slack_written)
                    equivalent.append(slack_zero - row["slack"])
                margins.append(row["slack"] - slack_written)
                own_slacks.append(slack_written)
                own_bare.append(slack_written - own[key_written]["hold"] if side == "min"
                                else slack_written + own[key_written]["hold"])
                flat_bare.append(row["slack"] - row["hold"] if side == "min" else row["slack"] + row["hold"])
            if not margins:
                continue
            bound = min(equivalent) if side == "min" else max(equivalent)
            spread = (min(written), max(written))
            report.append(f"  {signal:16} {side:4} {spread[0]:8.1f} {budget:8.0f} {bound:8.1f} {min(margins):9.1f} "
                          f"{min(own_slacks):7.1f} {min(own_bare):19.1f} {min(flat_bare):20.1f}")
            if min(margins) < 0:
                faults.append(f"{mode} {signal} {side}: the engine's own timing is looser than the flat path by "
                              f"{-min(margins):.1f} ps")
            if spread[1] - spread[0] > 0.5 or abs(spread[0] - budget) > 0.5:
                report.append(f"    note: the constraints give {spread[0]:.1f} to {spread[1]:.1f} ps, "
                              f"the derivation {budget:.0f} ps")
    return budgets, faults


def main():
    parser = argparse.ArgumentParser(description="Derive the engine's port budgets from the flat paths")
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"Engine port budgets; written by scripts/engine_budgets.py from the layout in {args.layout}",
              f"Allowances: minimum {MIN_ALLOWANCE:.0f} ps, maximum {MAX_ALLOWANCE:.0f} ps",
              "Columns of the last tables: written, the constraints' value as the engine's timing reads it; "
              "bound, the loosest value that keeps the engine's own check no looser than any flat path "
              "(the largest minimum or the smallest maximum); flat-own, flat slack less the engine's own slack; "
              "own, the engine's own slack; no hold cells, the same without the engine's hold buffers on the path"]
    faults = []
    budgets = []
    for mode in ("func", "shift"):
        flat = read_table(f"{args.work}/flat_{mode}.tsv")
        engine = read_table(f"{args.work}/engine_{mode}.tsv")
        mode_budgets, mode_faults = derive(mode, flat, engine, report)
        budgets += mode_budgets
        faults += mode_faults

    report.append("\nBudgets (ps)")
    for mode, group, direction, side, signals, budget, measured in budgets:
        source = "not derived" if measured is None else f"measured {measured:.1f}"
        report.append(f"  {mode:5} {group:25} {direction:6} {side} {' '.join(signals):45} {budget:6.0f}  ({source})")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    for fault in faults:
        print(f"  fault: {fault}")
    if faults:
        print(f"ENGINE BUDGETS FAIL: {len(faults)} faults, report {args.report}")
        return 1
    print(f"ENGINE BUDGETS PASS: report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
