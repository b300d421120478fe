#!/usr/bin/env python3
"""Read the hand-off views back in the timer and the layout viewer"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

LEVELS = ("xpress_engine", "xpress_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SESSION_LIMIT_S = 1800

# Warnings of the timer that come from the kit or the SRAM views, not from the hand-off.
# The kit's Liberty has timing groups on output ports; fill, decap and tap cells have no
# Liberty view; the SRAMs' Liberty views have no supply pins for the netlist with supplies.
ALLOWED = (
    re.compile(r"\[WARNING STA-1212\] (?P<path>\S+) line \d+, timing group from output port\."),
    re.compile(r"\[WARNING ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\S* has no liberty cell\."),
    re.compile(r"\[WARNING STA-0201\] \S+\.pg\.v line \d+, instance .* port (VDD|VSS) not found\."),
)


def view_names(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pg.v"]
    names += [f"{design}.{corner}.spef" for corner in CORNERS]
    names += [f"{design}.{mode}.{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("lib", "sdc")]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, design):
    """Every view present and listed, with the size and hash that the manifest gives."""
    faults = []
    manifest = folder / "MANIFEST"
    if not manifest.is_file():
        return [f"{manifest} is missing"]
    listed = {}
    for line in manifest.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit():
            faults.append(f"{manifest}: unreadable line '{line}'")
            continue
        listed[fields[0]] = (int(fields[1]), fields[2])
    for name in view_names(design):
        path = folder / name
        if name not in listed:
            faults.append(f"{name} is not in {manifest}")
        elif not path.is_file():
            faults.append(f"{path} is missing")
        elif path.stat().st_size != listed[name][0]:
            faults.append(f"{name}: {path.stat().st_size} bytes, the manifest says {listed[name][0]}")
        elif sha256(path) != listed[name][1]:
            faults.append(f"{name}: sha256 differs from the manifest")
    print(f"  manifest: {len(listed)} files listed, {len(faults)} faults", flush=True)
    return faults


def die_area(def_path):
    """The DEF's DIEAREA in microns, as (left, bottom, right, top)."""
    text = ""
    with open(def_path) as handle:
        for line in handle:
            text += line
            if line.startswith("DIEAREA"):
                break
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{def_path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    return tuple(int(value) / scale for value in area.groups())


def describe(box, die):
    edges = (box.left - die[0], box.bottom - die[1], box.right - die[2], box.top - die[3])
    offsets = ", ".join(f"{name} {value:+.3f}" for name, value in zip(("west", "south", "east", "north"), edges))
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, edges against DIEAREA: {offsets}"


def check_layout(folder, design, die):
    """Load the stream and the abstract; the top cell must exist and sit on the die."""
    faults = []
    print(f"  DEF DIEAREA: ({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f}) um", flush=True)

    # Stream
    layout = kdb.Layout()
    try:
        layout.read(str(folder / f"{design}.gds"))
    except RuntimeError as error:
        return [f"{design}.gds does not load: {str(error).splitlines()[0]}"]
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(design)
    if cell is None or design not in tops:
        faults.append(f"{design}.gds has no top cell {design} (top cells: {', '.join(tops)})")
    elif cell.dbbox().empty():
        faults.append(f"{design}.gds: {design} is empty")
    else:
        box = cell.dbbox()
        print(f"  GDS top cells {', '.join(tops)}; {design} {describe(box, die)}", flush=True)
        if box.left > die[0] or box.bottom > die[1] or box.right < die[2] or box.top < die[3]:
            faults.append(f"{design}.gds does not cover the die")
        engine = layout.cell("xpress_engine")
        if design == "xpress_top":
            placed = sum(1 for inst in cell.each_inst() if inst.cell.name == "xpress_engine")
            if engine is None or engine.dbbox().empty() or engine.child_cells() == 0:
                faults.append("xpress_top.gds holds no engine layout")
            else:
                print(f"  GDS engine cell {engine.dbbox().width():.3f} x {engine.dbbox().height():.3f} um, "
                      f"{engine.child_cells()} child cells, placed {placed} times", flush=True)

    # Abstract
    layout = kdb.Layout()
    try:
        layout.read(str(folder / f"{design}.lef"))
    except RuntimeError as error:
        return faults + [f"{design}.lef does not load: {str(error).splitlines()[0]}"]
    cell = layout.cell(design)
    outline = layout.find_layer(kdb.LayerInfo("OUTLINE"))
    if cell is None:
        faults.append(f"{design}.lef has no macro {design}")
    elif outline is None or cell.dbbox_per_layer(outline).empty():
        faults.append(f"{design}.lef: {design} has no outline")
    else:
        size = cell.dbbox_per_layer(outline)
        print(f"  LEF macro outline {describe(size, die)}; all shapes {describe(cell.dbbox(), die)}", flush=True)
        if any(abs(a - b) > 0.0005 for a, b in zip((size.left, size.bottom, size.right, size.top), die)):
            faults.append(f"{design}.lef: the macro's outline differs from the DIEAREA")
    return faults


def run_session(timer, script, env, log):
    """One timer session; its faults from the exit code, the log and the result line."""
    try:
        with log.open("w") as handle:
            status = subprocess.run(f"{timer} {script}", shell=True, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return [f"{log.name}: no end after {SESSION_LIMIT_S} s"], None
    faults = []
    result = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("READBACK FAIL") or line.startswith("Error"):
            faults.append(line)
        elif line.startswith("[ERROR"):
            faults.append(line)
        elif line.startswith("[WARNING"):
            match = next((pattern.match(line) for pattern in ALLOWED if pattern.match(line)), None)
            if match is None or ("path" in match.groupdict() and not match["path"].startswith(env["PLATFORM_DIR"])):
                faults.append(line)
        elif line.startswith("readback "):
            result = line
    if status != 0 and not faults:
        faults.append(f"exit status {status}")
    if result is None and not faults:
        faults.append("no result line")
    return [f"{log.name}: {fault}" for fault in faults], result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder with one folder of views per level")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=DEF, for the die area")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    defs = dict(item.split("=", 1) for item in args.defs)
    work = args.views / "work" / "readback"
    work.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).with_name("views_readback.tcl").resolve()
    faults = {}

    # Manifest and layout viewer
    for design in LEVELS:
        folder = args.views / design
        print(f"{design}: {folder}", flush=True)
        faults[design] = check_manifest(folder, design)
        if design not in defs:
            faults[design].append(f"no DEF given for {design}")
            continue
        try:
            faults[design] += check_layout(folder, design, die_area(defs[design]))
        except (OSError, ValueError) as error:
            faults[design].append(str(error))

    # Timer, one session for each level, mode and corner. The functional sessions link
    # the plain netlist, the shift sessions the netlist with supplies.
    sessions = []
    for design in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                env = dict(os.environ, PLATFORM_DIR=args.platform, READBACK_DESIGN=design,
                           READBACK_DIR=str(args.views / design), READBACK_ENGINE_DIR=str(args.views / "xpress_engine"),
                           READBACK_CORNER=corner, READBACK_MODE=mode, READBACK_THREADS="1",
                           READBACK_NETLIST="plain" if mode == "func" else "pg")
                sessions.append((design, env, work / f"{design}.{mode}.{corner}.log"))
    print(f"timer: {len(sessions)} sessions, {args.jobs} at a time, logs in {work}", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_session, args.timer, script, env, log) for design, env, log in sessions]
        for (design, env, log), run in zip(sessions, runs):
            session_faults, result = run.result()
            print(f"  {result or log.name + ': no result'}", flush=True)
            faults[design] += session_faults

    # Verdict
    count = 0
    for design in LEVELS:
        for fault in faults[design]:
            print(f"FAULT {design}: {fault}")
            count += 1
    if count:
        print(f"VIEWS READBACK FAIL: {count} faults")
        sys.exit(1)
    print("VIEWS READBACK PASS")


if __name__ == "__main__":
    main()
