#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("RVT", "LVT", "SLVT")


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


# Read netlists

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]


def net_name(token):
    if token.startswith("\\"):
        return "\\" + token[1:]
    return token


def parse_expression(tokens, position, module):
    # Expand one connection to its bits, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if re.match(r"\d+'", token):
        base, digits = token.split("'")
        width = int(base)
        value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
        return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse_netlist(path):
    tokens = tokenize(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = net_name(tokens[position])
                        if span:
                            module.ranges[name] = span
                        if keyword != "wire":
                            module.ports[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = parse_expression(tokens, position + 1, module)
                right, position = parse_expression(tokens, position + 1, module)
                for target, source in zip(left, right):
                    module.aliases[target] = source
                position += 1
            else:
                master = keyword
                instance = net_name(tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        if tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        position += 1
                    position += 1
                    instance = net_name(tokens[position])
                    position += 1
                pins = {}
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(tokens, position, module)
                    position += 1
                module.instances.append((master, instance, pins))
                position += 2
        position += 1
    return modules


def port_directions(paths):
    # Take the pin directions of every cell model
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;\)]*)", match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration.group(2))):
                    if name not in ("wire", "reg", "logic"):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# Trace chains

class Chain:
    def __init__(self):
        self.flops = 0
        self.inverters = 0
        self.start = None
        self.fault = None


def trace_chains(module, directions, count, blocks=None):
    # Follow each scan_out back to a scan_in through flops, buffers and inverters
    drivers = {}
    for master, instance, pins in module.instances:
        cell = directions.get(master)
        if cell is None:
            fail(f"no model for {master} ({instance})")
        for pin, bits in pins.items():
            if cell.get(pin) != "output":
                continue
            for index, bit in enumerate(reversed(bits)):
                name = pin if len(bits) == 1 and pin in cell else f"{pin}[{index}]"
                drivers[bit] = (master, instance, name, pins)

    def resolve(net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    def input_bit(pins, pin, index=None):
        bits = pins.get(pin, [])
        if not bits:
            return None
        if index is None:
            return resolve(bits[-1])
        return resolve(bits[len(bits) - 1 - index])

    chains = []
    for number in range(count):
        chain = Chain()
        net = resolve(f"scan_out[{number}]")
        visited = set()
        while True:
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                chain.start = int(start.group(1))
                break
            if net in visited:
                chain.fault = f"loop at {net}"
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                chain.fault = f"net {net} has no driver"
                break
            master, instance, pin, pins = driver
            if re.match(r"SDF[HL]", master) and pin == "QN":
                chain.flops += 1
                chain.inverters += 1
                net = input_bit(pins, "SI")
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = input_bit(pins, "A")
            elif re.match(r"(CK)?INV", master) and pin == "Y":
                chain.inverters += 1
                net = input_bit(pins, "A")
            elif blocks and master in blocks and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = blocks[master][int(pin[9:-1])]
                chain.flops += inner.flops
                chain.inverters += inner.inverters
                net = input_bit(pins, "scan_in", inner.start)
            else:
                chain.fault = f"{instance} ({master}) pin {pin} drives {net}"
                break
            if net is None:
                chain.fault = f"{instance} ({master}) has an open scan input"
                break
        if chain.fault is None and chain.start != number:
            chain.fault = f"starts at scan_in[{chain.start}]"
        chains.append(chain)
    return chains


def logged_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+):\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        fail(f"{path} lists no scan chain")
    return lengths


# Write cell models

def build_models(work, netlist_masters, liberty_dir):
    # Convert the kit's Liberty, and write the clock gates, which that leaves out
    models = work / "cells.v"
    libraries = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty for {family} {threshold} in {liberty_dir}")
            libraries.append(found[0])
    commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not models.exists():
        say(result.stdout + result.stderr)
        fail("cell models from Liberty failed")
    gates = work / "clock_gates.v"
    with open(gates, "w") as handle:
        for master in sorted(name for name in netlist_masters if name.startswith("ICG")):
            handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n")
    return [models, gates]


# Simulate

def simulate(work, level, files, chains, flush, threads):
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "--build-jobs", str(threads), "-O1", "--Mdir", str(build), "-o", "scan_shift",
               "--top-module", "scan_shift_tb", f"+define+SCAN_CHAINS={chains}"]
    if level == "top":
        # Build the engine once as a block of its own, which its eight copies share
        config = work / "engine.vlt"
        config.write_text("`verilator_config\nhier_block -module \"xpress_engine\"\n")
        command += ["+define+SCAN_TOP", "--hierarchical", str(config)]
    command += [str(path) for path in files] + [str(ROOT / "tb/scan/scan_shift_tb.sv")]
    say(f"building the simulation in {build}")
    started = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, OPT_FAST="-O1", OPT_SLOW="-O0"))
    if result.returncode != 0:
        say("".join(open(work / "build.log").readlines()[-20:]))
        fail(f"the simulation does not build (see {work}/build.log)")
    say(f"built in {time.time() - started:.0f} s")

    say(f"shifting: {flush} cycles of zeros, a single one, {flush} cycles of zeros, {flush} of a pattern")
    started = time.time()
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(build / "scan_shift"), f"+flush={flush}", "+verilator+rand+reset+2",
                                 "+verilator+seed+7"], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    say(f"ran in {time.time() - started:.0f} s")
    text = (work / "run.log").read_text()
    measured = {}
    for match in re.finditer(r"^chain (\d+): length (-?\d+) inverting (\d) checked (\d+) mismatches (\d+)$",
                             text, flags=re.M):
        measured[int(match.group(1))] = tuple(int(match.group(index)) for index in range(2, 6))
    if result.returncode != 0 or "SHIFT DONE" not in text:
        say(text[-2000:])
        fail(f"the simulation did not finish (exit {result.returncode}, see {work}/run.log)")
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-log", required=True, help="flow log that lists the engine's chains")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-log", help="flow log that lists the top's chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--liberty-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib/NLDM"))
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the netlists
    sram_models = [ROOT / "tb/models" / name for name in
                   ("fakeram_256x64.v", "fakeram7_256x32.v", "fakeregfile_128x64.v")]
    for path in [args.engine_netlist, args.top_netlist] if args.level == "top" else [args.engine_netlist]:
        if not path or not Path(path).exists():
            fail(f"netlist {path} is missing")
    say(f"reading {args.engine_netlist}")
    engine = parse_netlist(args.engine_netlist)["xpress_engine"]
    masters = {master for master, _, _ in engine.instances}
    top = None
    if args.level == "top":
        say(f"reading {args.top_netlist}")
        top = parse_netlist(args.top_netlist)["xpress_top"]
        masters |= {master for master, _, _ in top.instances}

    # Build the cell models
    say("writing cell models from the kit's Liberty")
    cell_models = build_models(work, masters, args.liberty_dir)
    directions = port_directions(cell_models + sram_models)
    directions["xpress_engine"] = engine.ports

    # Trace the chains in the netlists
    engine_chains = trace_chains(engine, directions, 4)
    engine_logged = logged_lengths(args.engine_log)
    expected = {}
    problems = []
    for number, chain in enumerate(engine_chains):
        say(f"engine chain {number}: traced {chain.flops} flops, {chain.inverters} inversions"
            + (f", BROKEN: {chain.fault}" if chain.fault else ""))
        if chain.fault:
            problems.append(f"engine chain {number} broken: {chain.fault}")
        if engine_logged.get(number) != chain.flops:
            problems.append(f"engine chain {number}: {chain.flops} flops traced, {engine_logged.get(number)} in the flow log")
    engine_flops = sum(1 for master, _, _ in engine.instances if re.match(r"SDF[HL]", master))
    if engine_flops != sum(chain.flops for chain in engine_chains):
        problems.append(f"engine: {engine_flops} scan flops, {sum(chain.flops for chain in engine_chains)} on chains")

    if args.level == "engine":
        files = sram_models + cell_models + [Path(args.engine_netlist)]
        count = 4
        for number, chain in enumerate(engine_chains):
            expected[number] = (engine_logged.get(number), chain.flops, chain.inverters % 2)
    else:
        top_logged = logged_lengths(args.top_log)
        top_chains = trace_chains(top, directions, 36, blocks={"xpress_engine": engine_chains})
        for number, chain in enumerate(top_chains):
            if number < 32:
                logged = engine_logged.get(number % 4)
            else:
                logged = top_logged.get(number)
            say(f"top chain {number}: traced {chain.flops} flops, {chain.inverters} inversions"
                + (f", BROKEN: {chain.fault}" if chain.fault else ""))
            if chain.fault:
                problems.append(f"top chain {number} broken: {chain.fault}")
            if logged != chain.flops:
                problems.append(f"top chain {number}: {chain.flops} flops traced, {logged} in the flow log")
            expected[number] = (logged, chain.flops, chain.inverters % 2)
        top_flops = sum(1 for master, _, _ in top.instances if re.match(r"SDF[HL]", master))
        on_chains = sum(top_logged.values())
        if top_flops != on_chains:
            problems.append(f"top: {top_flops} scan flops, {on_chains} on chains in the flow log")
        files = sram_models + cell_models + [Path(args.engine_netlist), Path(args.top_netlist)]
        count = 36

    # Shift through every chain
    longest = max(logged or 0 for logged, _, _ in expected.values())
    flush = 2 * longest + 16
    measured = simulate(work, args.level, files, count, flush, args.threads)

    # Compare the simulation with the netlist and the flow log
    say(f"{'chain':>5} {'log':>6} {'traced':>6} {'shifted':>7} {'inverts':>7} {'checked':>7} {'errors':>6}")
    for number in range(count):
        logged, traced, parity = expected[number]
        if number not in measured:
            problems.append(f"chain {number}: no result from the simulation")
            continue
        length, inverting, checked, mismatches = measured[number]
        say(f"{number:>5} {logged!s:>6} {traced:>6} {length:>7} {inverting:>7} {checked:>7} {mismatches:>6}")
        if length != logged:
            problems.append(f"chain {number}: shifted length {length}, {logged} in the flow log")
        if inverting != parity:
            problems.append(f"chain {number}: shifted polarity {inverting}, {parity} from the netlist")
        if mismatches:
            problems.append(f"chain {number}: {mismatches} of {checked} pattern bits wrong")

    say(f"took {time.time() - started:.0f} s")
    if problems:
        for problem in problems:
            say(f"  {problem}")
        fail(f"{len(problems)} problems in {count} chains")
    say(f"SCAN SHIFT PASS: {count} chains of the {args.level}")


if __name__ == "__main__":
    main()
