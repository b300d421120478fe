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

# Ports that the top leaves open, and the scan ports' maxima in functional mode, keep the
# planned share of the period: 40% of the functional and of the shift period.
SHARE = {"func": 364.0, "shift": 4000.0}

# Clock uncertainty of the engine's constraints, which its own check applies again
UNCERTAINTY = {"setup": 27.0, "hold": 8.0}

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


def own_rows(engine, rows, side, faults):
    """The engine's own paths, as its constraints are written and with every delay at zero,
    at the ports of the flat paths."""
    pairs = []
    for row in rows:
        written = engine.get(("written", row["port"], side))
        zero = engine.get(("zero", row["port"], side))
        if written is None or zero is None or written["slack"] is None or zero["slack"] is None:
            faults.append(f"{row['port']} ({side}) has a flat path but none in the engine's own timing")
            continue
        pairs.append((row, written, zero))
    return pairs


def derive(mode, flat, engine, report, faults):
    """Budgets from the flat paths, with the allowances, each maximum held to what the
    engine's own paths behind the port can take."""
    measured = measured_paths(flat)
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
        where = f"{row['engine']}/{row['port']}"
        report.append(f"  FF minimum {lowest:7.1f} ps at {where} from {row['start']}: "
                      f"{clock_name} {clock:+.1f}, {register_name} {register:.1f}, spine {spine:.1f}")
        report.append("  FF by engine: " + "  ".join(
            f"{name[-1]}:{min(per_engine[name]):.0f}" for name in sorted(per_engine)))
        report.append("  FF spine, shortest by engine: " + "  ".join(
            f"{name[-1]}:{min(spines[name]):.0f}" for name in sorted(spines)))
        report.append(f"  minimum budget {lowest:.1f} - {MIN_ALLOWANCE:.0f} -> {minimum:.0f} ps")
        note = f"{lowest:.1f} ps at {where}, less {MIN_ALLOWANCE:.0f}"
        for signal in signals:
            budgets.append(Budget(mode, group, direction, "min", signal, minimum, lowest, note))

        # Maximum for each signal of the group
        for signal in signals:
            rows = measured[(signal, "max")]
            if mode == "func" and group in SHIFT_GROUPS:
                report.append(f"  {signal}: timed for hold only in this mode, keeps {SHARE[mode]:.0f} ps")
                budgets.append(Budget(mode, group, direction, "max", signal, SHARE[mode], None,
                                      "the planned share; the top times scan ports for hold only in this mode"))
                continue
            if not rows:
                if measured[(signal, "min")]:
                    faults.append(f"{mode} {signal}: a path at FF but none at SS")
                report.append(f"  {signal}: no path at SS, keeps {SHARE[mode]:.0f} ps")
                budgets.append(Budget(mode, group, direction, "max", signal, SHARE[mode], None,
                                      "the planned share; the top leaves the port open"))
                continue
            values = sorted(((components(row), row) for row in rows), key=lambda item: item[0][3])
            (clock, register, spine, highest), row = values[-1]
            maximum = ceil5(highest + MAX_ALLOWANCE)
            # What the engine's paths behind the port can take: the constraints' value plus
            # the engine's own slack there, with the specification's uncertainty
            capacity = min(zero["slack"] for _, _, zero in own_rows(engine, rows, "max", faults))
            longest = defaultdict(float)
            for (_, _, path_spine, _), path in values:
                longest[path["engine"]] = max(longest[path["engine"]], path_spine)
            register_name = {"input": "clock-to-output", "output": "setup time"}[direction]
            where = f"{row['engine']}/{row['port']}"
            report.append(f"  {signal}: SS maximum {highest:.1f} ps at {where} "
                          f"({'to' if direction == 'output' else 'from'} "
                          f"{row['end'] if direction == 'output' else row['start']}): {clock_name} {clock:+.1f}, "
                          f"{register_name} {register:.1f}, spine {spine:.1f}; budget {maximum:.0f} ps; "
                          f"the engine takes up to {capacity:.1f} ps")
            report.append("    SS spine, longest by engine: " + "  ".join(
                f"{name[-1]}:{longest[name]:.0f}" for name in sorted(longest)))
            if maximum > capacity:
                faults.append(f"{mode} {signal} max: the budget {maximum:.0f} ps is more than the engine's paths "
                              f"behind the port take ({capacity:.1f} ps); the top's side must be shortened")
            budgets.append(Budget(mode, group, direction, "max", signal, maximum, highest,
                                  f"{highest:.1f} ps at {where}, plus {MAX_ALLOWANCE:.0f}"))
    return budgets


def port_delay(written, zero, side):
    """The port delay that the constraints give, as the engine's own timing reads it."""
    if side == "min":
        return written["slack"] - zero["slack"]
    return zero["slack"] - written["slack"]


def measured_paths(flat):
    measured = defaultdict(list)
    for row in flat:
        if row["slack"] is not None:
            measured[(signal_of(row["port"]), row["side"])].append(row)
    return measured


def check(mode, flat, engine, committed, report, faults):
    """Hold the constraints, as the engine's own timing reads them, against the flat paths."""
    measured = measured_paths(flat)
    ports = {port for kind, port, _ in engine if kind == "written"}
    covered = {signal for _, _, signals in GROUPS for signal in signals} | {"clk"}
    for port in sorted(ports):
        if signal_of(port) not in covered:
            faults.append(f"{port} belongs to no group")
    rows_out = []
    report.append(f"\n{mode}: the engine's own timing against the flat paths (ps)")
    report.append(f"  {'signal':16} {'side':4} {'budget':>8} {'top path':>9} {'margin':>8} {'own':>7} "
                  f"{'own, no hold cells':>19} {'flat, no hold cells':>20}")
    for group, direction, signals in GROUPS:
        if mode == "shift" and group not in SHIFT_GROUPS:
            continue
        for side in ("min", "max"):
            for signal in signals:
                if side == "max" and mode == "func" and group in SHIFT_GROUPS:
                    continue
                rows = measured[(signal, side)]
                key = (mode, signal, side)
                if key not in committed:
                    faults.append(f"{mode} {signal} {side}: no committed budget")
                    continue
                if not rows:
                    continue
                pairs = own_rows(engine, rows, side, faults)
                if not pairs:
                    continue
                written = [port_delay(w, z, side) for _, w, z in pairs]
                # The top's path as the engine's own check sees it: the port delay at which
                # the engine's own slack would equal the flat slack
                seen = [row["slack"] - z["slack"] if side == "min" else z["slack"] - row["slack"]
                        for row, _, z in pairs]
                margins = [row["slack"] - w["slack"] for row, w, _ in pairs]
                own = [w["slack"] for _, w, _ in pairs]
                own_bare = [w["slack"] - w["hold"] if side == "min" else w["slack"] + w["hold"] for _, w, _ in pairs]
                flat_bare = [row["slack"] - row["hold"] if side == "min" else row["slack"] + row["hold"]
                             for row, _, _ in pairs]
                top = min(seen) if side == "min" else max(seen)
                budget = committed[key]
                report.append(f"  {signal:16} {side:4} {budget:8.0f} {top:9.1f} {min(margins):8.1f} {min(own):7.1f} "
                              f"{min(own_bare):19.1f} {min(flat_bare):20.1f}")
                rows_out.append((mode, signal, side, budget, top, min(margins)))
                if max(written) - min(written) > 0.5 or abs(min(written) - budget) > 0.5:
                    faults.append(f"{mode} {signal} {side}: the constraints give {min(written):.1f} to "
                                  f"{max(written):.1f} ps, the committed budget {budget:.0f} ps")
                if min(margins) < 0:
                    faults.append(f"{mode} {signal} {side}: the engine's own timing is looser than the flat path by "
                                  f"{-min(margins):.1f} ps")
    return rows_out


class Budget:
    def __init__(self, mode, group, direction, side, signal, value, measured, note):
        self.mode, self.group, self.direction, self.side = mode, group, direction, side
        self.signal, self.value, self.measured, self.note = signal, value, measured, note


def read_committed(path):
    """Budgets of the committed Tcl file: set engine_budget(MODE,SIGNAL,SIDE) VALUE"""
    committed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split(";#")[0].strip()
            if not text or text.startswith("#"):
                continue
            found = re.fullmatch(r"set engine_budget\((\w+),(\w+),(min|max)\)\s+(-?\d+(?:\.\d+)?)", text)
            if not found:
                sys.exit(f"ENGINE BUDGETS FAIL: {path}:{number}: unreadable line: {line.rstrip()}")
            committed[(found.group(1), found.group(2), found.group(3))] = float(found.group(4))
    if not committed:
        sys.exit(f"ENGINE BUDGETS FAIL: {path} holds no budget")
    return committed


def write_tcl(path, budgets, source):
    lines = [
        "# Engine port budgets, in ps, each counted from the mean clock arrival at the engine's",
        "# registers (Physical design, \"Engine port budgets\").",
        f"# Generated by scripts/engine_budgets.py (make engine-budgets-derive) from the flat paths of",
        f"# {source}. Derived again after a change of the top, not edited by hand.",
        "# The comment after each value gives the top's path that it bounds.",
    ]
    for mode in ("func", "shift"):
        lines.append("")
        lines.append(f"# Mode {mode}")
        for budget in budgets:
            if budget.mode != mode:
                continue
            lines.append(f"set engine_budget({mode},{budget.signal},{budget.side}) {budget.value:.0f}"
                         f"   ;# {budget.note}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def ns(value):
    return f"{value / 1000.0:.3f}"


def write_toml(path, budgets, source, driver, load):
    """Port entries for sign-off: the first of each mode holds the loosest bounds, and each
    port's own entry its constraints' values."""
    by_key = {(b.mode, b.signal, b.side): b for b in budgets}
    patterns = {"in_data": "in_data*", "out_data": "out_data*", "out_keep": "out_keep*", "out_user": "out_user*",
                "stat_phase": "stat_phase*", "scan_in": "scan_in*", "scan_out": "scan_out*"}
    lines = [
        "# Engine port budgets for sign-off: generated by scripts/engine_budgets.py",
        f"# (make engine-budgets-derive) from the flat paths of {source}, with",
        "# constraints/xpress_engine.budgets.tcl. Not edited by hand. The first entry of each mode",
        "# holds the loosest bounds, and each port's own entry its constraints' values.",
    ]
    for mode in ("func", "shift"):
        entries = []
        bounds = {"input": ([], []), "output": ([], [])}
        for group, direction, signals in GROUPS:
            for signal in signals:
                if mode == "shift" and group not in SHIFT_GROUPS:
                    # Functional ports in shift mode: their functional minimum, and the share
                    low, high = by_key[("func", signal, "min")].value, SHARE[mode]
                else:
                    low, high = by_key[(mode, signal, "min")].value, by_key[(mode, signal, "max")].value
                bounds[direction][0].append(low)
                bounds[direction][1].append(high)
                key = "input_ns" if direction == "input" else "output_ns"
                entries.append(f"[[timing.port]]\nname = \"{patterns.get(signal, signal)}\"\nmodes = [\"{mode}\"]\n"
                               f"{key} = [{ns(low)}, {ns(high)}]\n")
        lines.append("")
        lines.append(f"[[timing.port]]\nname = \"*\"\nmodes = [\"{mode}\"]\n"
                     f"input_ns = [{ns(max(bounds['input'][0]))}, {ns(min(bounds['input'][1]))}]\n"
                     f"output_ns = [{ns(max(bounds['output'][0]))}, {ns(min(bounds['output'][1]))}]\n"
                     f"driver = \"{driver}\"\nload_ff = {load:g}")
        for entry in entries:
            lines.append("")
            lines.append(entry.rstrip("\n"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the engine's port budgets from the flat paths, "
                                                 "or hold the committed budgets against them")
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--budgets", required=True, help="the committed budgets (Tcl)")
    parser.add_argument("--derive", action="store_true", help="derive the budgets and write them")
    parser.add_argument("--toml", help="sign-off's port entries, written with --derive")
    parser.add_argument("--source", default="", help="the layout named in the written files")
    parser.add_argument("--driver", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--load", type=float, default=6.0)
    args = parser.parse_args()

    report = [f"Engine port budgets; written by scripts/engine_budgets.py from the layout in {args.layout}",
              f"Allowances: minimum {MIN_ALLOWANCE:.0f} ps, maximum {MAX_ALLOWANCE:.0f} ps",
              "Columns of the check: budget, the committed value, which the constraints must give; top path, the "
              "top's path as the engine's own check reads it (the port delay at which the engine's own slack would "
              "equal the flat slack); margin, flat slack less the engine's own slack (the budget less the top path "
              "for a maximum, the top path less the budget for a minimum); own, the engine's own slack; no hold "
              "cells, the same without the engine's hold buffers on the path"]
    faults = []
    tables = {}
    for mode in ("func", "shift"):
        tables[mode] = (read_table(f"{args.work}/flat_{mode}.tsv"), read_table(f"{args.work}/engine_{mode}.tsv"))

    if args.derive:
        if not args.toml or not args.source:
            sys.exit("ENGINE BUDGETS FAIL: --derive needs --toml and --source")
        budgets = []
        for mode in ("func", "shift"):
            flat, rows = tables[mode]
            engine = {(row["engine"], row["port"], row["side"]): row for row in rows}
            budgets += derive(mode, flat, engine, report, faults)
        report.append("\nDerived budgets (ps)")
        for b in budgets:
            source = "not derived" if b.measured is None else f"measured {b.measured:.1f}"
            report.append(f"  {b.mode:5} {b.group:25} {b.direction:6} {b.side} {b.signal:16} {b.value:6.0f}  ({source})")
        if faults:
            with open(args.report, "w") as handle:
                handle.write("\n".join(report) + "\n")
            print("\n".join(report))
            for fault in faults:
                print(f"  fault: {fault}")
            print(f"ENGINE BUDGETS FAIL: {len(faults)} faults in the derivation, nothing written; report {args.report}")
            return 1
        write_tcl(args.budgets, budgets, args.source)
        write_toml(args.toml, budgets, args.source, args.driver, args.load)
        report.append(f"\nwrote {args.budgets} and {args.toml}; the engine must be built again on them")
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        print(f"ENGINE BUDGETS DERIVED: report {args.report}")
        return 0

    committed = read_committed(args.budgets)
    for mode in ("func", "shift"):
        flat, rows = tables[mode]
        engine = {(row["engine"], row["port"], row["side"]): row for row in rows}
        check(mode, flat, engine, committed, report, faults)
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
