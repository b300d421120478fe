#!/usr/bin/env python3
"""Compare Liberty timing views with their level's timing on the extracted layout"""

import argparse
import bisect
import functools
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Liberty reading

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token[0] == "\\" or token.startswith("/*"):
            continue
        tokens.append(token)
    if position != len(text):
        raise LibertyError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_groups(tokens):
    """Groups, simple and complex attributes; anything else is an error."""
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"unmatched '}}' at token {index}")
            stack.pop()
            index += 1
            continue
        if index + 1 >= count:
            raise LibertyError(f"file ends after '{token}'")
        follow = tokens[index + 1]
        if follow == ":":
            end = tokens.index(";", index + 2)
            stack[-1].attributes[token] = " ".join(unquote(item) for item in tokens[index + 2:end])
            index = end + 1
        elif follow == "(":
            end = tokens.index(")", index + 2)
            args = [unquote(item) for item in tokens[index + 2:end] if item != ","]
            index = end + 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
                if index < count and tokens[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"unexpected '{follow}' after '{token}' at token {index}")
    if len(stack) != 1:
        raise LibertyError("file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table, read with bilinear interpolation and linear extrapolation."""

    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def lookup(self, **points):
        coordinates = []
        for variable in self.variables:
            if variable not in points:
                raise LibertyError(f"table needs {variable}")
            coordinates.append(points[variable])
        if not self.axes:
            return self.values
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        rows = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], rows, coordinates[0])


    def covers(self, **points):
        for variable, axis in zip(self.variables, self.axes):
            value = points[variable]
            if value < axis[0] - 1e-9 or value > axis[-1] + 1e-9:
                return False
        return True


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = bisect.bisect_right(axis, x) - 1
    index = min(max(index, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def make_table(group, templates):
    name = group.args[0] if group.args else "scalar"
    rows = group.complex.get("values")
    if not rows:
        raise LibertyError(f"table {group.kind} has no values")
    values = [numbers(row) for row in rows[0]]
    if name == "scalar":
        if len(values) != 1 or len(values[0]) != 1:
            raise LibertyError(f"scalar table {group.kind} holds {values}")
        return Table([], [], values[0][0])
    if name not in templates:
        raise LibertyError(f"table {group.kind} names no template: {name}")
    variables, axes = templates[name]
    axes = list(axes)
    for position in range(len(axes)):
        key = f"index_{position + 1}"
        if key in group.complex:
            axes[position] = numbers(group.complex[key][0][0])
    shape = [len(axis) for axis in axes]
    if len(axes) == 1:
        if len(values) != 1 or len(values[0]) != shape[0]:
            raise LibertyError(f"table {group.kind} ({name}): {len(values[0])} values for an axis of {shape[0]}")
        return Table(variables, axes, values[0])
    if len(axes) == 2:
        if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
            raise LibertyError(f"table {group.kind} ({name}): values do not fill {shape[0]} x {shape[1]}")
        return Table(variables, axes, values)
    raise LibertyError(f"table {group.kind} ({name}) has {len(axes)} axes")


class Arc:
    def __init__(self, pin, related, kind, condition, tables):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.condition = condition
        self.tables = tables


class Pin:
    def __init__(self, name, direction, capacitance, is_clock):
        self.name = name
        self.direction = direction
        self.capacitance = capacitance
        self.is_clock = is_clock
        self.arcs = []


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}


class Library:
    def __init__(self, name, cell, time_unit, load_unit):
        self.name = name
        self.cell = cell
        self.time_unit = time_unit
        self.load_unit = load_unit


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_liberty(path):
    """The one cell of a view, with its pins and arcs."""
    with open(path) as handle:
        root = parse_groups(tokenize(handle.read()))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3) if f"variable_{number}" in group.attributes]
        axes = [numbers(group.complex[f"index_{number}"][0][0]) for number in range(1, len(variables) + 1)]
        templates[group.args[0]] = (variables, axes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, a view holds one")
    cell = Cell(cells[0].args[0])
    members = []
    for group in cells[0].groups:
        if group.kind == "pin":
            members.append(group)
        elif group.kind == "bus":
            members += group.find("pin")
    for group in members:
        name = group.args[0]
        direction = group.attributes.get("direction")
        if direction not in ("input", "output"):
            raise LibertyError(f"{path}: pin {name} has direction {direction}")
        pin = Pin(name, direction, float(group.attributes.get("capacitance", "0")),
                  group.attributes.get("clock") == "true")
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise LibertyError(f"{path}: pin {name}: unknown table {table.kind}")
                tables[table.kind] = make_table(table, templates)
            pin.arcs.append(Arc(name, timing.attributes.get("related_pin"), kind, timing.attributes.get("sdf_cond"), tables))
        if name in cell.pins:
            raise LibertyError(f"{path}: pin {name} twice")
        cell.pins[name] = pin
    units = library.attributes
    return Library(library.args[0], cell, units.get("time_unit"), library.complex.get("capacitive_load_unit"))


# Tolerance of each arc kind: ps, and a share of the timer's value. The physical design
# document derives them.
TOLERANCE = {
    "clock-to-output": (3.0, 0.0025),
    "output transition": (7.0, 0.02),
    "setup": (3.0, 0.0),
    "hold": (3.0, 0.0),
    "clock tree": (2.0, 0.0),
    "combinational": (3.0, 0.0025),
}
NOT_COMPARED = ("min_pulse_width", "minimum_period")
KNOWN = ("rising_edge", "setup_rising", "hold_rising", "combinational",
         "min_clock_tree_path", "max_clock_tree_path") + NOT_COMPARED
LEVELS = ("xpress_engine", "xpress_top")
SESSION_LIMIT_S = 4 * 3600

# Warnings of the timer that come from the kit or the macros, not from the level
ALLOWED = (
    re.compile(r"\[WARNING STA-1212\] (?P<path>\S+) line \d+, timing group from output port\."),
    re.compile(r"\[WARNING ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\S* has no liberty cell\."),
)


# Sample points

def between(points):
    """Each point and the middle of each pair of neighbours."""
    points = sorted(set(points))
    middles = [(low + high) / 2 for low, high in zip(points, points[1:])]
    return sorted(set(points + [round(value, 4) for value in middles]))


def clock_axes(cell):
    """Every index of a clock pin's transition over the view's tables, by clock pin."""
    axes = {}
    for pin in cell.pins.values():
        for arc in pin.arcs:
            clock = pin.name if arc.kind.endswith("clock_tree_path") else arc.related
            for table in arc.tables.values():
                for variable, axis in zip(table.variables, table.axes):
                    if (arc.kind == "rising_edge" and variable == "input_net_transition") \
                            or variable == "related_pin_transition" or arc.kind.endswith("clock_tree_path"):
                        axes.setdefault(clock, set()).update(axis)
    return {clock: sorted(values) for clock, values in axes.items()}


def port_axis(pin, variables):
    values = set()
    for arc in pin.arcs:
        for table in arc.tables.values():
            for variable, axis in zip(table.variables, table.axes):
                if variable in variables:
                    values.update(axis)
    return sorted(values)


def arc_axis(arc, variable):
    values = set()
    for table in arc.tables.values():
        for name, axis in zip(table.variables, table.axes):
            if name == variable:
                values.update(axis)
    return sorted(values)


def tcl_word(text):
    if re.search(r'[{}\\\s"]', text):
        raise ValueError(f"name {text!r} does not fit a Tcl word")
    return "{" + text + "}"


# Parasitics of single nets, for reading again after a load change

def split_spef(spef, ports, folder):
    """One small SPEF for the net of each named port, with its own name map."""
    folder.mkdir(parents=True, exist_ok=True)
    header = []
    names = {}
    port_lines = {}
    found = {}
    state = "header"
    block = None
    written = 0
    reference = re.compile(r"(?<![A-Za-z0-9_])\*(\d+)")
    with open(spef) as handle:
        for line in handle:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                elif not line.startswith("//"):
                    header.append(line)
                continue
            if state == "map":
                if line.startswith("*PORTS"):
                    state = "ports"
                elif line.startswith("*D_NET"):
                    state = "nets"
                elif line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                else:
                    continue
            if state == "ports":
                if line.startswith("*D_NET"):
                    state = "nets"
                elif line.strip() and not line.startswith("*PORTS"):
                    port_lines[names.get(line.split()[0], line.split()[0])] = line
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block is None:
                continue
            block.append(line)
            if line.startswith("*END"):
                connected = [names.get(fields[1], fields[1]) for fields in
                             (entry.split() for entry in block) if len(fields) > 1 and fields[0] == "*P"]
                wanted = [port for port in connected if port in ports]
                if wanted:
                    path = folder / f"net{written}.spef"
                    used = sorted(set(reference.findall("".join(block))), key=int)
                    with open(path, "w") as out:
                        out.writelines(header)
                        out.write("\n*NAME_MAP\n")
                        out.writelines(f"*{key} {names['*' + key]}\n" for key in used if "*" + key in names)
                        out.write("\n*PORTS\n")
                        out.writelines(port_lines[port] for port in connected if port in port_lines)
                        out.write("\n")
                        out.writelines(block)
                    written += 1
                    for port in wanted:
                        found[port] = path
                block = None
    return found


# One view

class View:
    def __init__(self, path, args):
        self.path = Path(path)
        self.args = args
        self.faults = []
        self.notes = []
        self.started = time.time()
        name = self.path.name
        self.stem = re.sub(r"\.lib$", "", name)
        match = re.search(r"[._](?:(func|shift|free)\.)?(ss|tt|ff)\.lib$", name)
        self.corner = match.group(2) if match else None
        self.mode = (match.group(1) if match and match.group(1) else args.mode)
        self.work = args.work / self.stem
        self.library = None
        self.design = None
        self.macro_trees = {}

    def fail(self, text):
        self.faults.append(text)

    def read(self):
        try:
            self.library = read_liberty(self.path)
        except (OSError, LibertyError, ValueError, IndexError, KeyError) as error:
            self.fail(f"{self.path} can't be read: {error}")
            return False
        self.design = self.library.cell.name
        if self.design not in LEVELS:
            self.fail(f"{self.path} holds cell {self.design}, not a level of this design")
            return False
        corner = re.search(r"_(ss|tt|ff)$", self.library.name)
        if self.corner is None and corner:
            self.corner = corner.group(1)
        if self.corner is None or (corner and corner.group(1) != self.corner):
            self.fail(f"{self.path}: no corner in the file name, or it differs from library {self.library.name}")
            return False
        if self.library.time_unit != "1ps" or self.library.load_unit != [["1", "fF"]]:
            self.fail(f"{self.path}: units {self.library.time_unit} and {self.library.load_unit}, ps and fF expected")
            return False
        for pin in self.library.cell.pins.values():
            for arc in pin.arcs:
                if arc.kind not in KNOWN:
                    self.fail(f"pin {pin.name}: arc kind {arc.kind} is not evaluated")
        return True

    def plan(self):
        """Sample points of the session, as Tcl."""
        cell = self.library.cell
        axes = clock_axes(cell)
        if not axes:
            self.fail("the view has no table over the clock transition")
            axes = {"": [0.0]}
        axis = sorted({value for values in axes.values() for value in values})
        middle = round((axis[len(axis) // 2 - 1] + axis[len(axis) // 2]) / 2, 4) if len(axis) > 1 else axis[0]
        full = sorted({axis[0], self.args.clock_transition, middle} | {values[-1] for values in axes.values()})
        self.full_transitions = full
        self.light_transitions = [value for value in between(axis) if value not in full]
        lines = [f"# Generated by scripts/views_compare.py for {self.path}",
                 f"set plan_clock_transitions {{{' '.join(str(value) for value in full)}}}",
                 f"set plan_light_transitions {{{' '.join(str(value) for value in self.light_transitions)}}}",
                 f"set plan_input_transition {self.args.input_transition}",
                 "set plan_inputs [dict create]", "set plan_outputs [dict create]", "set plan_combinational {}"]
        outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
        nets = split_spef(self.spef, {pin.name for pin in outputs}, self.work / "nets")
        for pin in cell.pins.values():
            word = tcl_word(pin.name)
            if pin.direction == "output":
                if pin.name not in nets:
                    self.fail(f"output {pin.name} has no net in {self.spef}")
                    continue
                loads = between(port_axis(pin, ("total_output_net_capacitance",)))
                lines.append(f"dict set plan_outputs {word} loads {{{' '.join(map(str, loads))}}}")
                lines.append(f"dict set plan_outputs {word} spef {tcl_word(str(nets[pin.name]))}")
            elif not pin.is_clock:
                transitions = between(port_axis(pin, ("constrained_pin_transition",)) + [self.args.input_transition])
                lines.append(f"dict set plan_inputs {word} transitions {{{' '.join(map(str, transitions))}}}")
        for pin in outputs:
            for arc in pin.arcs:
                if arc.kind != "combinational":
                    continue
                source = cell.pins.get(arc.related)
                if source is None:
                    self.fail(f"combinational arc {arc.related} -> {pin.name} names no pin")
                    continue
                transitions = between(arc_axis(arc, "input_net_transition"))
                loads = between(arc_axis(arc, "total_output_net_capacitance"))
                lines.append(f"lappend plan_combinational [list {tcl_word(arc.related)} {tcl_word(pin.name)} "
                             f"{{{' '.join(map(str, transitions))}}} {{{' '.join(map(str, loads))}}}]")
        path = self.work / "plan.tcl"
        path.write_text("\n".join(lines) + "\n")
        return path

    def run_timer(self):
        args = self.args
        self.work.mkdir(parents=True, exist_ok=True)
        self.def_file = args.defs.get(self.design)
        pattern = args.spefs.get(self.design)
        if not self.def_file or not pattern:
            self.fail(f"no DEF or SPEF given for {self.design}")
            return None
        self.spef = pattern.replace("{corner}", self.corner)
        sdc_mode = "func" if self.mode == "free" else self.mode
        sdc = args.root / "constraints" / f"{self.design}.{sdc_mode}.sdc"
        needed = [self.def_file, self.spef, sdc]
        env = dict(os.environ, PLATFORM_DIR=str(args.platform), COMPARE_DESIGN=self.design,
                   COMPARE_CORNER=self.corner.upper(), COMPARE_MODE=self.mode, COMPARE_DEF=str(self.def_file),
                   COMPARE_SPEF=self.spef, COMPARE_SDC=str(sdc), COMPARE_WORK=str(self.work),
                   COMPARE_RESULTS=str(self.work / "timing.txt"), COMPARE_THREADS=str(args.threads),
                   COMPARE_CHECK_DERATES=args.check_derates)
        if self.design == "xpress_top":
            engine_lib = args.engine_lib.replace("{corner}", self.corner) if args.engine_lib else None
            if not engine_lib or not args.engine_lef:
                self.fail("the top needs the engine's view and abstract (--engine-lib, --engine-lef)")
                return None
            env.update(COMPARE_ENGINE_LIB=engine_lib, COMPARE_ENGINE_LEF=str(args.engine_lef))
            needed += [engine_lib, args.engine_lef]
        missing = [str(path) for path in needed if not Path(path).is_file()]
        if missing:
            self.fail(f"missing: {', '.join(missing)}")
            return None
        try:
            env["COMPARE_PLAN"] = str(self.plan())
        except (OSError, ValueError, KeyError) as error:
            self.fail(f"no plan for the session: {error}")
            return None
        results = self.work / "timing.txt"
        results.unlink(missing_ok=True)
        log = self.work / "timer.log"
        script = Path(__file__).with_name("views_compare.tcl").resolve()
        print(f"{self.stem}: timer session for {self.design} at {self.corner.upper()}, mode {self.mode}, log {log}", flush=True)
        try:
            with log.open("w") as handle:
                status = subprocess.run(f"{args.timer} {script}", shell=True, env=env, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            self.fail(f"timer session: no end after {SESSION_LIMIT_S} s")
            return None
        done = False
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("[ERROR") or line.startswith("Error") or "compare:" in line and "error" in line.lower():
                self.fail(f"timer: {line}")
            elif line.startswith("[WARNING"):
                match = next((pattern.match(line) for pattern in ALLOWED if pattern.match(line)), None)
                if match is None or ("path" in match.groupdict() and not match["path"].startswith(str(args.platform))):
                    self.fail(f"timer: {line}")
            elif line.startswith("COMPARE TIMING DONE"):
                done = True
        if status != 0:
            self.fail(f"timer session ended with status {status}")
        if not done or not results.is_file():
            self.fail("timer session wrote no results")
            return None
        return results

    # Comparison

    def load_timing(self, path):
        timing = {"ports": {}, "tree": {}, "input": {}, "output": {}, "nominal": {}, "combinational": {},
                  "sinks": {}, "clocks": {}, "macro": {}}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    timing["clocks"][fields[1]] = float(fields[2])
                elif kind == "port":
                    timing["ports"][fields[1]] = (fields[2], None if fields[3] == "-" else fields[3], fields[4:])
                elif kind == "sinks":
                    timing["sinks"][(fields[1], fields[2])] = int(fields[3])
                elif kind == "tree":
                    timing["tree"][(fields[1], float(fields[2]), fields[3])] = values(fields[4:8])
                elif kind == "macro":
                    timing["macro"].setdefault((fields[1], float(fields[2])), []).append(
                        (fields[3], fields[4], fields[5], fields[6], values(fields[7:11]), values(fields[11:15])))
                elif kind == "input":
                    timing["input"][(fields[1], fields[2], float(fields[3]), float(fields[4]))] = values(fields[5:9])
                elif kind in ("output", "nominal"):
                    timing[kind][(fields[1], fields[2], float(fields[3]), float(fields[4]))] = values(fields[5:13])
                elif kind == "combinational":
                    timing[kind][(fields[1], fields[2], float(fields[3]), float(fields[4]))] = values(fields[5:9])
                elif kind == "crosscheck":
                    self.notes.append(f"path and property readings of {fields[2]} {fields[1]}s agree within "
                                      f"{float(fields[3]):.4f} ps")
                elif kind == "batches":
                    self.notes.append(f"outputs loaded in {fields[1]} batches; {fields[2]} outputs reach other outputs "
                                      "through their drivers' nets and were kept apart")
                elif kind == "done":
                    self.notes.append(f"timer session {fields[1]}")
                else:
                    raise ValueError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                raise LibertyError(f"{path} line {number}: {error}: {line!r}")
        return timing

    def compare(self, timing):
        cell = self.library.cell
        self.rows = {kind: [] for kind in TOLERANCE}
        self.study = {kind: [] for kind in TOLERANCE}
        ports = timing["ports"]

        # Ports and clocks
        for name, pin in cell.pins.items():
            if name not in ports:
                self.fail(f"pin {name} of the view is no port of the design")
                continue
            direction = ports[name][0]
            expected = "clock" if pin.is_clock else pin.direction
            if direction != expected:
                self.fail(f"pin {name} is {expected} in the view and {direction} in the design")
        for name in ports:
            if name not in cell.pins:
                self.fail(f"port {name} of the design has no pin in the view")

        for name, pin in cell.pins.items():
            if name not in ports or pin.is_clock:
                continue
            clocks = set(ports[name][2])
            kinds = {"output": ("rising_edge",), "input": ("setup_rising", "hold_rising")}[pin.direction]
            stated = {arc.related for arc in pin.arcs if arc.kind in kinds}
            for clock in sorted(stated - clocks):
                self.fail(f"{name}: the view has arcs from {clock}, the design no path of that clock at the port")
            for clock in sorted(clocks - stated):
                self.fail(f"{name}: the design has paths of {clock} at the port, the view no arc")

        self.compare_outputs(timing)
        self.compare_inputs(timing)
        self.compare_tree(timing)
        self.compare_combinational(timing)

        # Readings of the same state by two routes
        worst = 0.0
        for key, nominal in timing["nominal"].items():
            swept = timing["output"].get(key)
            if swept is None:
                continue
            for a, b in zip(nominal, swept):
                if a is not None and b is not None:
                    worst = max(worst, abs(a - b))
        self.repeat = worst

    def check(self, kind, view_value, timer_value, where):
        absolute, share = TOLERANCE[kind]
        limit = absolute + share * abs(timer_value)
        self.rows[kind].append((view_value - timer_value, limit, where, view_value, timer_value))

    def compare_outputs(self, timing):
        cell = self.library.cell
        missing = set()
        measured = dict(timing["nominal"])
        measured.update(timing["output"])
        for (name, clock, transition, load), reading in sorted(measured.items()):
            pin = cell.pins.get(name)
            if pin is None:
                continue
            arcs = [arc for arc in pin.arcs if arc.kind == "rising_edge" and arc.related == clock]
            if not arcs:
                continue
            point = dict(input_net_transition=transition, total_output_net_capacitance=load)
            where = f"{name} from {clock} at {transition:g} ps, {load:g} fF"
            latest_rise, latest_fall, earliest_rise, earliest_fall = reading[0:4]
            for table_name, latest, earliest in (("cell_rise", latest_rise, earliest_rise),
                                                 ("cell_fall", latest_fall, earliest_fall)):
                tables = [arc.tables.get(table_name) for arc in arcs]
                if None in tables:
                    self.fail(f"{name}: an arc from {clock} has no {table_name}")
                    continue
                if latest is None or earliest is None:
                    missing.add(f"{name}: no {table_name[5:]} arrival from {clock} at the port")
                    continue
                if not all(table.covers(**point) for table in tables):
                    continue
                view_values = [table.lookup(**point) for table in tables]
                self.check("clock-to-output", max(view_values), latest, f"{where}, {table_name} late")
                self.check("clock-to-output", min(view_values), earliest, f"{where}, {table_name} early")
            slews = reading[4:8]
            for table_name, latest, earliest in (("rise_transition", slews[0], slews[2]),
                                                 ("fall_transition", slews[1], slews[3])):
                tables = [arc.tables[table_name] for arc in arcs if table_name in arc.tables]
                if not tables or latest is None or earliest is None or not all(table.covers(**point) for table in tables):
                    continue
                view_values = [table.lookup(**point) for table in tables]
                self.check("output transition", max(view_values), latest, f"{where}, {table_name} max")
                self.check("output transition", min(view_values), earliest, f"{where}, {table_name} min")
        for text in sorted(missing):
            self.fail(text)
        self.study_outputs(timing)

    def study_outputs(self, timing):
        """Error of tables of the view's own index spacing, filled from the measured curves."""
        cell = self.library.cell
        series = {}
        for (name, clock, transition, load), reading in timing["output"].items():
            series.setdefault((name, clock, transition), {})[load] = reading
        along_clock = {}
        for (name, clock, transition, load), reading in timing["nominal"].items():
            along_clock.setdefault((name, clock, load), {})[transition] = reading
        for (name, clock, transition), curve in series.items():
            pin = cell.pins.get(name)
            if pin is None:
                continue
            for arc in pin.arcs:
                if arc.kind != "rising_edge" or arc.related != clock:
                    continue
                for table_name, column in (("cell_rise", (0, 2)), ("cell_fall", (1, 3)),
                                           ("rise_transition", (4, 6)), ("fall_transition", (5, 7))):
                    table = arc.tables.get(table_name)
                    if table is None:
                        continue
                    kind = "output transition" if "transition" in table_name else "clock-to-output"
                    if len(table.axes) == 2 and not any(abs(transition - value) < 1e-6 for value in table.axes[0]):
                        continue
                    for index in column:
                        self.study[kind] += axis_errors(table.axes[-1], curve, index)
        for (name, clock, load), curve in along_clock.items():
            pin = cell.pins.get(name)
            if pin is None:
                continue
            for arc in pin.arcs:
                if arc.kind != "rising_edge" or arc.related != clock:
                    continue
                for table_name, column in (("cell_rise", (0, 2)), ("cell_fall", (1, 3))):
                    table = arc.tables.get(table_name)
                    if table is None or len(table.axes) != 2:
                        continue
                    for index in column:
                        self.study["clock-to-output"] += axis_errors(table.axes[0], curve, index)

    def compare_inputs(self, timing):
        cell = self.library.cell
        missing = set()
        for (name, clock, transition, data), reading in sorted(timing["input"].items()):
            pin = cell.pins.get(name)
            if pin is None:
                continue
            point = dict(related_pin_transition=transition, constrained_pin_transition=data)
            where = f"{name} to {clock} at {transition:g} ps clock, {data:g} ps data"
            for kind, arc_kind, columns in (("setup", "setup_rising", (0, 1)), ("hold", "hold_rising", (2, 3))):
                arcs = [arc for arc in pin.arcs if arc.kind == arc_kind and arc.related == clock]
                for table_name, column in zip(("rise_constraint", "fall_constraint"), columns):
                    value = reading[column]
                    if not arcs:
                        if value is not None:
                            missing.add(f"{name}: the design has a {kind} check against {clock}, the view no {arc_kind} arc")
                        continue
                    tables = [arc.tables.get(table_name) for arc in arcs]
                    if None in tables:
                        self.fail(f"{name}: a {arc_kind} arc against {clock} has no {table_name}")
                        continue
                    if value is None:
                        missing.add(f"{name}: the view has a {arc_kind} arc against {clock}, the design no {kind} check")
                        continue
                    if not all(table.covers(**point) for table in tables):
                        continue
                    self.check(kind, max(table.lookup(**point) for table in tables), value,
                               f"{where}, {table_name}")
        for text in sorted(missing):
            self.fail(text)

        # Interpolation along the data transition and along the clock transition
        by_data = {}
        by_clock = {}
        for (name, clock, transition, data), reading in timing["input"].items():
            by_data.setdefault((name, clock, transition), {})[data] = reading
            if abs(data - self.args.input_transition) < 1e-6:
                by_clock.setdefault((name, clock), {})[transition] = reading
        for curves, axis_index in ((by_data, 1), (by_clock, 0)):
            for key, curve in curves.items():
                name, clock = key[0], key[1]
                pin = cell.pins.get(name)
                if pin is None:
                    continue
                for kind, arc_kind, columns in (("setup", "setup_rising", (0, 1)), ("hold", "hold_rising", (2, 3))):
                    for arc in pin.arcs:
                        if arc.kind != arc_kind or arc.related != clock:
                            continue
                        for table_name, column in zip(("rise_constraint", "fall_constraint"), columns):
                            table = arc.tables.get(table_name)
                            if table is None or len(table.axes) != 2:
                                continue
                            if axis_index == 1 and not any(abs(key[2] - value) < 1e-6 for value in table.axes[0]):
                                continue
                            self.study[kind] += axis_errors(table.axes[axis_index], curve, column)

    def compare_tree(self, timing):
        """Clock tree arcs against the registers: the flops and the macros that the timer counts as registers."""
        cell = self.library.cell
        for name, pin in cell.pins.items():
            if not pin.is_clock:
                continue
            clock = timing["ports"].get(name, (None, None, []))[1]
            arcs = {arc.kind: arc for arc in pin.arcs if arc.kind.endswith("clock_tree_path")}
            registers = timing["sinks"].get((clock, "flop"), 0) + timing["sinks"].get((clock, "macro_register"), 0)
            if not registers:
                if arcs:
                    self.fail(f"{name}: the view has clock tree arcs, the design no register on {clock}")
                continue
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in arcs:
                    self.fail(f"{name}: the view has no {kind}, the design {registers} registers on {clock}")
            curve = {}
            for (tree_clock, transition, sinks), reading in sorted(timing["tree"].items()):
                if tree_clock != clock or sinks != "flop":
                    continue
                for macro in self.macro_arrivals(timing, clock, transition, "macro_register"):
                    reading = merge(reading, macro)
                curve[transition] = reading
                point = dict(input_net_transition=transition)
                for kind, columns in (("min_clock_tree_path", (0, 1)), ("max_clock_tree_path", (2, 3))):
                    arc = arcs.get(kind)
                    if arc is None:
                        continue
                    for table_name, column in zip(("cell_rise", "cell_fall"), columns):
                        table = arc.tables.get(table_name)
                        if table is None or reading[column] is None:
                            self.fail(f"{name}: no {table_name} of {kind}, or no arrival at the registers")
                            continue
                        if table.covers(**point):
                            self.check("clock tree", table.lookup(**point), reading[column],
                                       f"{name} at {transition:g} ps, {kind} {table_name}")
            for kind, columns in (("min_clock_tree_path", (0, 1)), ("max_clock_tree_path", (2, 3))):
                arc = arcs.get(kind)
                for table_name, column in zip(("cell_rise", "cell_fall"), columns):
                    table = arc.tables.get(table_name) if arc else None
                    if table is not None and table.axes:
                        self.study["clock tree"] += axis_errors(table.axes[0], curve, column)
            self.sinks_note(timing, clock)

    def macro_arrivals(self, timing, clock, transition, kind):
        """Arrival at each macro clock pin of the kind, with the macro's own clock tree path where its view has one."""
        found = []
        for pin_kind, pin, master, port, arrival, slew in timing["macro"].get((clock, transition), []):
            if pin_kind != kind or None in arrival or None in slew:
                continue
            arcs = self.macro_tree(master, port)
            inside = []
            for index, (arc_kind, table_name) in enumerate((("min_clock_tree_path", "cell_rise"),
                                                            ("min_clock_tree_path", "cell_fall"),
                                                            ("max_clock_tree_path", "cell_rise"),
                                                            ("max_clock_tree_path", "cell_fall"))):
                table = arcs.get(arc_kind, {}).get(table_name)
                inside.append(table.lookup(input_net_transition=slew[index]) if table else 0.0)
            found.append([a + b for a, b in zip(arrival, inside)])
        return found

    def macro_tree(self, master, port):
        """The clock tree path tables of a macro's clock pin, from the macro's own view."""
        key = (master, port)
        if key in self.macro_trees:
            return self.macro_trees[key]
        if master == "xpress_engine" and self.args.engine_lib:
            path = Path(self.args.engine_lib.replace("{corner}", self.corner))
        else:
            path = self.args.platform / "lib" / "NLDM" / f"{master}.lib"
        library = read_liberty(path)
        pin = library.cell.pins.get(port)
        if pin is None:
            raise LibertyError(f"{path} has no pin {port} of macro {master}")
        self.macro_trees[key] = {arc.kind: arc.tables for arc in pin.arcs if arc.kind.endswith("clock_tree_path")}
        names = ", ".join(sorted(self.macro_trees[key])) or "no clock tree path"
        self.notes.append(f"macro {master} pin {port}: {names} in {path}")
        return self.macro_trees[key]

    def sinks_note(self, timing, clock):
        counts = {kind: timing["sinks"].get((clock, kind), 0) for kind in ("flop", "macro_register", "macro_other")}
        transition = self.args.clock_transition
        flop = timing["tree"].get((clock, transition, "flop"))
        macros = {kind: self.macro_arrivals(timing, clock, transition, kind) for kind in ("macro_register", "macro_other")}
        text = {kind: span(functools.reduce(merge, found)) if found else "none" for kind, found in macros.items()}
        self.notes.append(
            f"clock {clock} at {transition:g} ps: {counts['flop']} flops, arrival {span(flop)}; "
            f"{counts['macro_register']} macro clock pins that the timer counts as registers, arrival with the "
            f"macro's own clock tree path {text['macro_register']}; {counts['macro_other']} other macro clock pins, "
            f"{text['macro_other']}. The clock tree arcs are compared with the flops and the macro registers.")

    def compare_combinational(self, timing):
        cell = self.library.cell
        for pin in cell.pins.values():
            for arc in pin.arcs:
                if arc.kind != "combinational":
                    continue
                found = False
                for (source, target, data, load), reading in sorted(timing["combinational"].items()):
                    if source != arc.related or target != pin.name:
                        continue
                    found = True
                    point = dict(input_net_transition=data, total_output_net_capacitance=load)
                    for table_name, latest, earliest in (("cell_rise", reading[0], reading[2]),
                                                         ("cell_fall", reading[1], reading[3])):
                        table = arc.tables.get(table_name)
                        if table is None:
                            continue
                        if latest is None or earliest is None:
                            self.fail(f"{source} -> {target}: no {table_name[5:]} path in the design")
                            break
                        if table.covers(**point):
                            where = f"{source} -> {target} at {data:g} ps, {load:g} fF, {table_name}"
                            self.check("combinational", table.lookup(**point), latest, where + " late")
                            self.check("combinational", table.lookup(**point), earliest, where + " early")
                if not found:
                    self.fail(f"{arc.related} -> {pin.name}: combinational arc not timed")

    # Report

    def write_report(self, path):
        lines = [f"# Generated by scripts/views_compare.py (make views-compare) on {time.strftime('%Y-%m-%d %H:%M:%S')}",
                 f"view {self.path}",
                 f"level {self.design or '?'}, corner {(self.corner or '?').upper()}, mode {self.mode}"]
        if getattr(self, "def_file", None):
            lines.append(f"reference: the timer on {self.def_file} with {self.spef}; setup and hold "
                         + ("with the level's own derates" if self.args.check_derates == "level" else "without derates")
                         + ", delays and clock arrivals without")
        lines += [f"note: {text}" for text in self.notes]
        if hasattr(self, "rows"):
            lines.append(f"timer readings of one state by two routes agree within {self.repeat:.4f} ps")
            lines.append(f"clock transitions, full sweep: {', '.join(f'{value:g}' for value in self.full_transitions)} ps; "
                         f"nominal loads and transitions only: {', '.join(f'{value:g}' for value in self.light_transitions)} ps")
            lines.append("")
            lines.append(f"{'arc kind':<18} {'points':>7} {'over':>6} {'tolerance':>16} {'worst above':>12} "
                         f"{'worst below':>12} {'table error':>12}")
            for kind, rows in self.rows.items():
                absolute, share = TOLERANCE[kind]
                over = [row for row in rows if abs(row[0]) > row[1]]
                above = max((row[0] for row in rows), default=None)
                below = min((row[0] for row in rows), default=None)
                errors = [abs(value) for value in self.study[kind]]
                lines.append(f"{kind:<18} {len(rows):>7} {len(over):>6} {absolute:>6.1f} ps + {share * 100:>4.2f}% "
                             f"{fmt(above):>12} {fmt(below):>12} {fmt(max(errors, default=None)):>12}")
            lines.append("")
            lines.append("worst differences, view less timer, in ps:")
            for kind, rows in self.rows.items():
                if not rows:
                    continue
                for label, row in (("above", max(rows, key=lambda row: row[0])), ("below", min(rows, key=lambda row: row[0]))):
                    lines.append(f"  {kind}, {label}: {row[0]:+.2f} (view {row[3]:.2f}, timer {row[4]:.2f}) at {row[2]}")
            lines.append("")
            lines.append("table error: largest error that a table of the view's own index spacing, filled from the")
            lines.append("measured curves, makes between its indexes (99th percentile in brackets):")
            for kind, errors in self.study.items():
                errors = sorted(abs(value) for value in errors)
                if errors:
                    lines.append(f"  {kind}: {errors[-1]:.2f} ps ({errors[int(0.99 * (len(errors) - 1))]:.2f}) over {len(errors)} points")
            over = sorted((row for rows in self.rows.values() for row in rows if abs(row[0]) > row[1]),
                          key=lambda row: abs(row[0]) - row[1], reverse=True)
            if over:
                lines.append("")
                counts = {}
                for row in over:
                    port = row[2].split(" ")[0]
                    counts[port] = counts.get(port, 0) + 1
                lines.append(f"points over tolerance: {len(over)} at {len(counts)} ports")
                lines.append("  by port: " + ", ".join(f"{port} {count}" for port, count in
                                                      sorted(counts.items(), key=lambda item: -item[1])[:60])
                             + (" ..." if len(counts) > 60 else ""))
                for row in over[:80]:
                    lines.append(f"  {row[0]:+9.2f} ps (limit {row[1]:.2f}), view {row[3]:.2f}, timer {row[4]:.2f}: {row[2]}")
                if len(over) > 80:
                    lines.append(f"  ... {len(over) - 80} more")
        if self.library is not None:
            skipped = {}
            for pin in self.library.cell.pins.values():
                for arc in pin.arcs:
                    if arc.kind in NOT_COMPARED:
                        skipped.setdefault(arc.kind, []).append(pin.name)
            for kind, pins in sorted(skipped.items()):
                lines.append(f"not compared: {kind} on {', '.join(pins)}")
        if self.faults:
            lines.append("")
            lines += [f"FAULT {text}" for text in self.faults]
        lines.append("")
        lines.append(self.verdict())
        path.write_text("\n".join(lines) + "\n")

    def verdict(self):
        over = sum(1 for rows in getattr(self, "rows", {}).values() for row in rows if abs(row[0]) > row[1])
        counted = sum(len(rows) for rows in getattr(self, "rows", {}).values())
        seconds = time.time() - self.started
        if self.faults or over or not counted:
            reasons = []
            if over:
                reasons.append(f"{over} of {counted} points over tolerance")
            if self.faults:
                reasons.append(f"{len(self.faults)} faults")
            if not counted:
                reasons.append("nothing compared")
            return f"VIEW {self.path.name} FAIL: {', '.join(reasons)} ({seconds:.0f} s)"
        return f"VIEW {self.path.name} PASS: {counted} points within tolerance ({seconds:.0f} s)"

    def run(self):
        try:
            if self.read():
                results = self.run_timer()
                if results is not None:
                    self.compare(self.load_timing(results))
        except (OSError, LibertyError, ValueError, KeyError) as error:
            self.fail(f"comparison stopped: {error}")
        self.work.mkdir(parents=True, exist_ok=True)
        report = self.work / "report.txt"
        self.write_report(report)
        print(f"{self.verdict()} (report {report})", flush=True)
        return self


def values(fields):
    return [None if field in ("-", "INF", "-INF") else float(field) for field in fields]


def merge(first, second):
    """Earliest and latest of two sets of sink arrivals."""
    if not second or second[0] is None:
        return first
    return [min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3])]


def fmt(value):
    return "-" if value is None else f"{value:+.2f}"


def span(reading):
    if not reading or reading[0] is None:
        return "none"
    return f"{min(reading[0:2]):.2f} to {max(reading[2:4]):.2f} ps"


def axis_errors(axis, curve, column):
    """Measured value less the interpolation between the axis' neighbours, at each measured point between them."""
    errors = []
    keys = sorted(curve)
    def at(x):
        for key in keys:
            if abs(key - x) < 1e-6:
                return curve[key][column]
        return None
    corners = [at(x) for x in axis]
    if len(axis) < 2 or None in corners:
        return errors
    for key in keys:
        if key <= axis[0] + 1e-6 or key >= axis[-1] - 1e-6 or any(abs(key - x) < 1e-6 for x in axis):
            continue
        measured = curve[key][column]
        if measured is None:
            continue
        errors.append(interpolate(axis, corners, key) - measured)
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", dest="views", action="append", default=[],
                        help="Liberty view, or a folder of them; repeat for more")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=DEF of the level's layout")
    parser.add_argument("--spef", dest="spefs", action="append", default=[],
                        help="LEVEL=SPEF of the level's parasitics, {corner} standing for ss, tt or ff")
    parser.add_argument("--engine-lib", help="the engines' view at the top, {corner} standing for the corner")
    parser.add_argument("--engine-lef", type=Path, help="the engines' abstract at the top")
    parser.add_argument("--mode", default="free", choices=("func", "shift", "free"),
                        help="mode of a view whose file name names none (free: scan enable left switching)")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions and reports")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--jobs", type=int, default=3, help="timer sessions at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--check-derates", default="level", choices=("level", "none"),
                        help="time setup and hold with the level's own derates (level) or without (none)")
    parser.add_argument("--clock-transition", type=float, default=20.0, help="realistic clock transition, ps")
    parser.add_argument("--input-transition", type=float, default=20.0, help="nominal data transition, ps")
    args = parser.parse_args()

    args.defs = dict(item.split("=", 1) for item in args.defs)
    args.spefs = dict(item.split("=", 1) for item in args.spefs)
    args.work.mkdir(parents=True, exist_ok=True)
    paths = []
    for item in args.views:
        item = Path(item)
        if item.is_dir():
            found = sorted(item.glob("*.lib"))
            if not found:
                sys.exit(f"views compare: no view in {item}")
            paths += found
        else:
            paths.append(item)
    if not paths:
        sys.exit("views compare: no view given")
    total_threads = args.threads
    args.threads = max(1, total_threads // max(1, args.jobs))
    views = [View(path, args) for path in paths]
    names = [view.stem for view in views]
    if len(set(names)) != len(names):
        sys.exit("views compare: two views of the same file name")
    print(f"views compare: {len(views)} views, {args.jobs} sessions at a time, {args.threads} threads each", flush=True)

    # Start the largest levels first
    order = sorted(views, key=lambda view: os.path.getsize(view.path) if view.path.is_file() else 0, reverse=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(View.run, order))
    done = views

    lines = [f"# Generated by scripts/views_compare.py (make views-compare) on {time.strftime('%Y-%m-%d %H:%M:%S')}"]
    lines += [view.verdict() for view in done]
    failed = [view for view in done if view.faults or "FAIL" in view.verdict()]
    lines.append(f"VIEWS COMPARE {'FAIL' if failed else 'PASS'}: {len(done) - len(failed)} of {len(done)} views pass")
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
