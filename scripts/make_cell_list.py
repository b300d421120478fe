#!/usr/bin/env python3
# Approved cell list generator
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
MAX_INPUTS = 4

LIB_NAME = re.compile(
    r"asap7sc7p5t_(?P<family>[A-Z]+)_(?P<vt>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_\d+\.lib(\.gz)?$")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def closing_braces(text):
    """Map the offset of each opening brace to that of its closing brace."""
    pairs = {}
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        elif stack:
            pairs[stack.pop()] = match.start()
    return pairs


def groups(text, keyword, pairs=None):
    """Yield (name, body) for each group 'keyword (name) { ... }' at any depth."""
    pairs = pairs if pairs is not None else closing_braces(text)
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword)
    for match in pattern.finditer(text):
        end = pairs.get(match.end() - 1, len(text))
        yield match.group(1), text[match.end():end]


def classify(body):
    """Return (kind, input count, has asynchronous set or reset)."""
    inputs = 0
    for _, pin_body in groups(body, "pin"):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if direction and direction.group(1) == "input":
            inputs += 1
    if "clock_gating_integrated_cell" in body:
        return "clock_gate", inputs, False
    sequential = list(groups(body, "ff")) + list(groups(body, "latch"))
    if sequential:
        asynchronous = any(re.search(r"\b(clear|preset)\s*:", seq_body)
                           for _, seq_body in sequential)
        kind = "flop" if list(groups(body, "ff")) else "latch"
        return kind, inputs, asynchronous
    if re.search(r"function\s*:\s*\"?\s*[01]\s*\"?\s*;", body):
        return "tie", inputs, False
    return "logic", inputs, False


def scan_liberty(lib_dir):
    cells = {}
    corners_seen = {}
    for path in sorted(lib_dir.iterdir()):
        match = LIB_NAME.match(path.name)
        if not match:
            continue
        if match["family"] not in FAMILIES or match["vt"] not in FLAVOURS:
            continue
        if match["corner"] not in CORNERS:
            continue
        print(f"reading {path.name}", flush=True)
        text = read_text(path)
        for name, body in groups(text, "cell", closing_braces(text)):
            kind, inputs, asynchronous = classify(body)
            cells.setdefault(name, (match["vt"], kind, inputs, asynchronous))
            corners_seen.setdefault(name, set()).add(match["corner"])
    return cells, corners_seen


def scan_physical(lef_dir):
    physical = {}
    for vt, tag in FLAVOURS.items():
        for path in lef_dir.glob(f"asap7sc7p5t_28_{tag}_1x_*.lef"):
            text = path.read_text()
            for name, cls in re.findall(r"MACRO\s+(\S+)\s+CLASS\s+CORE\s+(WELLTAP|SPACER)", text):
                physical[name] = (vt, "tap" if cls == "WELLTAP" else "filler")
    return physical


def reason_removed(name, kind, inputs, asynchronous):
    if re.search(r"xp33_ASAP7", name):
        return "one-third drive"
    if asynchronous:
        return "asynchronous set or reset"
    if kind in ("logic",) and inputs > MAX_INPUTS:
        return f"{inputs} inputs"
    return None


def shown(path, flow_home):
    try:
        return "$FLOW_HOME/" + str(path.resolve().relative_to(flow_home.resolve()))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description="Write the approved and barred cell lists.")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms" / "asap7"
    parser.add_argument("--lib-dir", type=Path, default=platform / "lib" / "NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--out-dir", type=Path, default=Path("flow/cells"))
    args = parser.parse_args()

    cells, corners_seen = scan_liberty(args.lib_dir)
    if not cells:
        sys.exit(f"no Liberty cells found in {args.lib_dir}")
    missing = sorted(name for name, seen in corners_seen.items() if len(seen) != len(CORNERS))
    if missing:
        sys.exit("cells without all three corners: " + " ".join(missing))

    approved = []
    barred = []
    for name in sorted(cells):
        vt, kind, inputs, asynchronous = cells[name]
        reason = reason_removed(name, kind, inputs, asynchronous)
        if reason:
            barred.append((name, reason))
        else:
            approved.append((name, vt, kind))
    for name, (vt, kind) in sorted(scan_physical(args.lef_dir).items()):
        if name not in cells:
            approved.append((name, vt, kind))

    args.out_dir.mkdir(parents=True, exist_ok=True)

    # Name the sources by FLOW_HOME so that the list does not change with the install folder
    liberty = "asap7sc7p5t_{%s}_{%s}_{%s}_nldm_*.lib*" % (",".join(FAMILIES), ",".join(FLAVOURS), ",".join(CORNERS))
    lef = "asap7sc7p5t_28_{%s}_1x_*.lef" % ",".join(FLAVOURS.values())
    header = (f"# Generated by scripts/make_cell_list.py (make cells) from the Liberty files "
              f"{shown(args.lib_dir, flow_home)}/{liberty} and the taps and fillers of "
              f"{shown(args.lef_dir, flow_home)}/{lef}; do not edit\n")
    with open(args.out_dir / "approved_cells.txt", "w") as handle:
        handle.write(header)
        handle.write("# cell vt kind\n")
        for name, vt, kind in approved:
            handle.write(f"{name} {vt} {kind}\n")
    with open(args.out_dir / "dont_use.txt", "w") as handle:
        handle.write(header)
        handle.write("# cell reason\n")
        for name, reason in barred:
            handle.write(f"{name} {reason}\n")

    by_reason = {}
    for _, reason in barred:
        key = "more than four inputs" if reason.endswith("inputs") else reason
        by_reason[key] = by_reason.get(key, 0) + 1
    print(f"approved {len(approved)} cells, barred {len(barred)}")
    for reason, count in sorted(by_reason.items()):
        print(f"  barred for {reason}: {count}")


if __name__ == "__main__":
    main()
