#!/usr/bin/env python3
"""Timing view of a level, from the router's view and the measured port arcs"""

import argparse
import json
import re
import sys

KEPT_TYPES = {"min_pulse_width"}


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unbalanced braces from offset {start}")


def numbers(values):
    return ",".join(f"{value:.3f}" for value in values)


def table(name, template, rows, indent):
    pad = " " * indent
    if rows and isinstance(rows[0], list):
        body = (",\\\n" + pad + "  ").join(f'"{numbers(row)}"' for row in rows)
    else:
        body = f'"{numbers(rows)}"'
    return f"{pad}{name}({template}) {{\n{pad}  values({body});\n{pad}}}\n"


def complete(rows, label):
    """A table of numbers, None where an edge has no check at all, or an error."""
    flat = [value for row in rows for value in (row if isinstance(row, list) else [row])]
    if all(value is None for value in flat):
        return None
    if any(value is None for value in flat):
        raise ValueError(f"{label}: some grid points have no check")
    return rows


def output_groups(clock, arcs, label):
    groups = []
    for kind, note in (("max", "late"), ("min", "early")):
        parts = []
        for edge in ("rise", "fall"):
            delays = complete(arcs[f"{kind}_{edge}"], f"{label} {kind} {edge}")
            slews = complete(arcs[f"slew_{kind}_{edge}"], f"{label} {kind} {edge} transition")
            if delays is None:
                continue
            parts.append(table(f"cell_{edge}", "view_clock_load", delays, 8))
            parts.append(table(f"{edge}_transition", "view_clock_load", slews, 8))
        if parts:
            groups.append(
                f"      /* {note} arrival */\n      timing() {{\n        related_pin : \"{clock}\";\n"
                f"        timing_type : rising_edge;\n" + "".join(parts) + "      }\n")
    return groups


def input_groups(clock, arcs, label):
    groups = []
    for check in ("setup", "hold"):
        parts = []
        for edge in ("rise", "fall"):
            values = complete(arcs[f"{check}_{edge}"], f"{label} {check} {edge}")
            if values is not None:
                parts.append(table(f"{edge}_constraint", "view_clock_data", values, 8))
        if parts:
            groups.append(
                f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : {check}_rising;\n"
                + "".join(parts) + "      }\n")
    return groups


def clock_groups(tree):
    groups = []
    for kind in ("min", "max"):
        parts = [table(f"cell_{edge}", "view_clock", tree[f"{kind}_{edge}"], 8) for edge in ("rise", "fall")]
        groups.append(
            f"      timing() {{\n        timing_sense : positive_unate;\n        timing_type : {kind}_clock_tree_path;\n"
            + "".join(parts) + "      }\n")
    return groups


def read_budgets(path, mode):
    """Budgets of constraints/xpress_engine.budgets.tcl for one mode: {(signal, side): ps}"""
    budgets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split(";#")[0].strip()
            if not text or text.startswith("#"):
                continue
            found = re.fullmatch(r"set engine_budget\((\w+),(\w+),(min|max)\)\s+(-?\d+(?:\.\d+)?)", text)
            if not found:
                sys.exit(f"view: {path}:{number}: unreadable line: {line.rstrip()}")
            if found.group(1) == mode:
                budgets[(found.group(2), found.group(3))] = float(found.group(4))
    if not budgets:
        sys.exit(f"view: {path} holds no budget of mode {mode}")
    return budgets


def bound_arcs(arcs, budgets, skip_max, uncertainty, derate, budget_load):
    """Hold each arc to the port's budget, so that a level timed with the view keeps its side
    of every port within the budget: the late clock-to-output no earlier, and the early one
    no later, than the budget lets the block drive the port; setup and hold no smaller than
    the budget lets the data arrive. Budgets count from the block's mean clock arrival
    (mean, for each clock transition), and the level applies its own uncertainty and derates
    to these arcs again, so the bounds take them out.

    An output's budget holds at the load that the block's own constraints put on it
    (budget_load). Each row of a clock-to-output table moves as a whole, by what brings
    its delay at that load to the bound, so the table keeps its slope over the load: the
    using level's timer then still sees the block's drive, and the wire and load beyond
    the budgeted one cost that level's side. A table cut off flat at the bound would make
    the output an ideal driver, whose long wires the timer then reads with no slew
    degradation."""
    setup_u, hold_u = uncertainty
    early, late = derate
    counts = {"bounded": 0, "raised": 0}
    loads = arcs["loads"]
    if not loads[0] <= budget_load <= loads[-1]:
        sys.exit(f"view: budget load {budget_load} fF lies outside the load axis {loads}")

    def at_load(row):
        for index in range(len(loads) - 1):
            low, high = loads[index], loads[index + 1]
            if low <= budget_load <= high:
                share = (budget_load - low) / (high - low)
                return row[index] + share * (row[index + 1] - row[index])
        return row[-1]

    def shift(rows, limits, pick):
        changed = 0
        out = []
        for row, limit in zip(rows, limits):
            offset = pick(0.0, limit - at_load(row))
            new = [value + offset for value in row]
            changed += sum(1 for a, b in zip(row, new) if abs(a - b) > 1e-9)
            out.append(new)
        return out, changed

    def signal(port):
        return re.sub(r"\[\d+\]$", "", port)

    def bound(rows, limits, pick):
        changed = 0
        out = []
        for row, limit in zip(rows, limits):
            new = [pick(value, limit) for value in row]
            changed += sum(1 for a, b in zip(row, new) if abs(a - b) > 1e-9)
            out.append(new)
        return out, changed

    for port, entries in arcs["outputs"].items():
        name = signal(port)
        for arc in entries:
            clock = arcs["clocks"][arc["clock"]]
            period, mean = clock["period"], clock["mean"]
            for kind in ("max", "min"):
                key = (name, kind)
                if key not in budgets or (kind == "max" and name in skip_max):
                    continue
                if kind == "max":
                    limits = [(m + period - budgets[key] - setup_u) / late for m in mean]
                    pick = max
                else:
                    limits = [(m - budgets[key] + hold_u) / early for m in mean]
                    pick = min
                for edge in ("rise", "fall"):
                    rows = arc[f"{kind}_{edge}"]
                    if rows is None or all(value is None for row in rows for value in row):
                        continue
                    if any(value is None for row in rows for value in row):
                        sys.exit(f"view: {port} has a {kind}_{edge} table with gaps")
                    arc[f"{kind}_{edge}"], changed = shift(rows, limits, pick)
                    counts["raised"] += changed
                counts["bounded"] += 1
    for port, entries in arcs["inputs"].items():
        name = signal(port)
        for arc in entries:
            clock = arcs["clocks"][arc["clock"]]
            period, mean = clock["period"], clock["mean"]
            for check, kind in (("setup", "max"), ("hold", "min")):
                key = (name, kind)
                if key not in budgets or (kind == "max" and name in skip_max):
                    continue
                if check == "setup":
                    limits = [period - m - budgets[key] - setup_u for m in mean]
                else:
                    limits = [m + budgets[key] - hold_u for m in mean]
                for edge in ("rise", "fall"):
                    rows = arc[f"{check}_{edge}"]
                    if rows is None or all(value is None for row in rows for value in row):
                        continue
                    arc[f"{check}_{edge}"], changed = bound(rows, limits, max)
                    counts["raised"] += changed
                counts["bounded"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--skeleton", required=True, help="the router's view of the same level and corner")
    parser.add_argument("--arcs", required=True, help="port arcs from flow/view_arcs.tcl")
    parser.add_argument("--library", required=True, help="name of the written library")
    parser.add_argument("--header", required=True, help="comment line at the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budgets", help="port budgets (Tcl); the view then binds the level that uses it to them")
    parser.add_argument("--budget-mode", default="func")
    parser.add_argument("--skip-max", nargs="*", default=[], help="signals whose maxima are not bound")
    parser.add_argument("--budget-load", type=float,
                        help="load on each output in the block's own constraints, fF; the outputs' budgets hold there")
    parser.add_argument("--shift-maxima", nargs="*", default=[],
                        help="input signals whose shift-mode maxima are bound as well, in the frame of the budget mode")
    parser.add_argument("--shift-offset", type=float,
                        help="the using level's shift-mode input delay of those signals less its budget-mode one, ps")
    parser.add_argument("--uncertainty", nargs=2, type=float, metavar=("SETUP", "HOLD"),
                        help="the using level's clock uncertainty, ps")
    parser.add_argument("--derate", nargs=2, type=float, metavar=("EARLY", "LATE"),
                        help="the using level's cell delay derates")
    args = parser.parse_args()

    with open(args.skeleton) as handle:
        text = handle.read()
    with open(args.arcs) as handle:
        arcs = json.load(handle)
    bounded = None
    if args.budgets:
        if not args.uncertainty or not args.derate:
            sys.exit("view: --budgets needs --uncertainty and --derate")
        budgets = read_budgets(args.budgets, args.budget_mode)
        # A shift maximum binds the using level's own delay from its port to the block's
        # pin, which is the same path in both modes: moved by the difference of the port's
        # input delays, it binds that path in the budget mode's timing as well. It takes
        # the place of the budget mode's maximum, which the using level does not time
        # where its functional mode holds the signal constant (scan enable).
        if args.shift_maxima:
            if args.shift_offset is None:
                sys.exit("view: --shift-maxima needs --shift-offset")
            shift = read_budgets(args.budgets, "shift")
            for name in args.shift_maxima:
                if (name, "max") not in shift:
                    sys.exit(f"view: {args.budgets} has no shift maximum of {name}")
                if name not in arcs["inputs"] and not any(re.sub(r"\[\d+\]$", "", port) == name for port in arcs["inputs"]):
                    sys.exit(f"view: {name} is no input of {args.arcs}")
                planned = budgets.get((name, "max"))
                budgets[(name, "max")] = shift[(name, "max")] - args.shift_offset
                if planned is not None:
                    print(f"view: {name} maximum of mode {args.budget_mode}, {planned:g} ps, replaced")
                print(f"view: {name} maximum of mode shift, {shift[(name, 'max')]:g} ps, bound as "
                      f"{budgets[(name, 'max')]:g} ps in mode {args.budget_mode}")
                if name in args.skip_max:
                    sys.exit(f"view: {name} is both in --skip-max and --shift-maxima")
        if args.budget_load is None:
            sys.exit("view: --budgets needs --budget-load")
        bounded = bound_arcs(arcs, budgets, set(args.skip_max), args.uncertainty, args.derate, args.budget_load)

    # Drop the model's own header comments, which speak of its arcs, then rename the
    # library and add the templates of the measured grids
    library = text.find("library")
    text = re.sub(r"/\*[^*]*\*/\s*\n", "", text[:library]) + text[library:]
    text = re.sub(r"\n\s*/\* Early times stand in the groups with an sdf_cond\. \*/", "", text, count=1)
    text, renamed = re.subn(r"library\s*\(\s*[^)]*\)", f"library ({args.library})", text, count=1)
    first_template = text.find("lu_table_template(")
    if not renamed or first_template < 0:
        sys.exit(f"view: {args.skeleton} has no library group or no table templates")
    templates = (
        "  lu_table_template(view_clock_load) {\n    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f"    index_1(\"{numbers(arcs['clock_slews'])}\");\n    index_2(\"{numbers(arcs['loads'])}\");\n  }}\n"
        "  lu_table_template(view_clock_data) {\n    variable_1 : related_pin_transition;\n"
        "    variable_2 : constrained_pin_transition;\n"
        f"    index_1(\"{numbers(arcs['clock_slews'])}\");\n    index_2(\"{numbers(arcs['data_slews'])}\");\n  }}\n"
        "  lu_table_template(view_clock) {\n    variable_1 : input_net_transition;\n"
        f"    index_1(\"{numbers(arcs['clock_slews'])}\");\n  }}\n")
    text = text[:first_template] + templates + "  " + text[first_template:]

    # Replace every pin's arcs with the measured ones
    clock_of_port = {clock["port"]: name for name, clock in arcs["clocks"].items()}
    seen = set()
    counts = {"outputs": 0, "inputs": 0, "clocks": 0, "dropped": 0}
    pieces = []
    position = 0
    for match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        name = match.group(1)
        end = block_end(text, match.end() - 1)
        pin = text[match.start():end]
        kept = []
        cursor = 0
        body_end = pin.rindex("}")
        for timing in re.finditer(r"\n\s*timing\(\)\s*\{", pin):
            if timing.start() < cursor:
                continue
            close = block_end(pin, timing.end() - 1)
            group = pin[timing.start():close]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kept.append(pin[cursor:timing.start()])
            if kind and kind.group(1) in KEPT_TYPES:
                kept.append(group)
            else:
                counts["dropped"] += 1
            cursor = close
        kept.append(pin[cursor:body_end].rstrip() + "\n")
        label = f"{args.arcs}: {name}"
        if name in arcs["outputs"]:
            limit = max(arcs["loads"])
            kept = [re.sub(r"max_capacitance\s*:\s*([0-9.]+)\s*;",
                           lambda found: f"max_capacitance : {min(float(found.group(1)), limit):.3f};", part)
                    for part in kept]
            for arc in arcs["outputs"][name]:
                kept += output_groups(arcs["clocks"][arc["clock"]]["port"], arc, label)
            counts["outputs"] += 1
        elif name in arcs["inputs"]:
            for arc in arcs["inputs"][name]:
                kept += input_groups(arcs["clocks"][arc["clock"]]["port"], arc, label)
            counts["inputs"] += 1
        elif name in clock_of_port and "min_rise" in arcs["clocks"][clock_of_port[name]]:
            kept += clock_groups(arcs["clocks"][clock_of_port[name]])
            counts["clocks"] += 1
        seen.add(name)
        pieces.append(text[position:match.start()])
        pieces.append("".join(kept) + "    }")
        position = end
    pieces.append(text[position:])

    missing = (set(arcs["outputs"]) | set(arcs["inputs"]) | set(clock_of_port)) - seen
    if missing:
        sys.exit(f"view: ports measured but not in {args.skeleton}: {sorted(missing)[:10]}")
    with open(args.out, "w") as handle:
        handle.write(f"/* {args.header} */\n")
        handle.write(f"/* Port arcs measured on {arcs['layout']} with {arcs['constraints']}, mode {arcs['mode']}, "
                     f"corner {arcs['corner']}: delays without derate, setup and hold with the level's derates, no "
                     "clock uncertainty, each port delay counted from its clock's edge at the port. Two arcs stand "
                     "for each output, its late and its early arrival. */\n")
        if bounded is not None:
            handle.write(f"/* Budget view: each arc held to the port budgets of {args.budgets} (mode {args.budget_mode}), "
                         f"with the using level's uncertainty {args.uncertainty[0]:g}/{args.uncertainty[1]:g} ps and "
                         f"derates {args.derate[0]:g}/{args.derate[1]:g} taken out; for that level's layout flow, not "
                         "for its sign-off. */\n")
        handle.write("".join(pieces))
    print(f"wrote {args.out}: {counts['outputs']} outputs, {counts['inputs']} inputs and {counts['clocks']} clocks "
          f"with measured arcs; {len(arcs['untimed'])} ports untimed in this mode; "
          f"{counts['dropped']} arcs of {args.skeleton} replaced"
          + (f"; {bounded['bounded']} arcs bound to budgets, {bounded['raised']} table points moved"
             if bounded is not None else ""))


if __name__ == "__main__":
    main()
