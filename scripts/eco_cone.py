#!/usr/bin/env python3
"""Functional ECO cones from two synthesized netlists"""

import argparse
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def read_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace('!', ' ~').replace('*', '&').replace('+', '|')
                    functions.setdefault(cell, {})[pin] = compile(expression.strip(), f'{cell}.{pin}', 'eval')
    return functions


def signal_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output', 'inout'):
                self.declare(keyword, words[1])
            elif keyword == 'wire':
                continue
            elif keyword == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
            else:
                self.instance(statement, directions)
        for port in self.inputs:
            self.driver[port] = ('port', port)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == '\\':
                escaped = True
                current.append(char)
            elif char == ';':
                yield ''.join(current).strip()
                current = []
            else:
                current.append(char)

    def declare(self, keyword, rest):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', rest, flags=re.S)
        names = match.group(3) if match else rest
        for name in names.split(','):
            name = signal_name(name)
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            target = self.inputs if keyword == 'input' else self.outputs
            target.update(bits)

    def instance(self, statement, directions):
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise SystemExit(f'{self.path}: unparsed statement: {statement[:120]}')
        master = match.group(1)
        name = signal_name(match.group(2))
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)\s]*)\s*\)', match.group(3)):
            net = signal_name(net)
            if net:
                pins[pin] = net
        if master not in directions:
            raise SystemExit(f'{self.path}: no LEF view of {master}')
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f'{self.path}: {master} has no pin {pin}')
            if direction == 'OUTPUT':
                if net in self.driver:
                    raise SystemExit(f'{self.path}: {net} has several drivers')
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith('fake')

    def roots(self, directions):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_register(name):
                continue
            for pin, net in pins.items():
                if directions[master][pin] != 'OUTPUT' and pin not in ('CLK', 'clk', 'wclk', 'rclk'):
                    found[(name, pin)] = net
        for port in self.outputs:
            found[('port', port)] = port
        return found

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return ('undriven', net)
        name, pin = source
        if name == 'port':
            return ('port', pin)
        if self.is_register(name):
            return ('register', name, pin)
        return None

    def signature(self, net, memo, directions):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                            if directions[master][pin] != 'OUTPUT')
            waiting = [pin_net for _, pin_net in inputs if pin_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((master, out_pin, [(pin, memo[pin_net]) for pin, pin_net in inputs]))
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def simulate(self, net, values, functions, directions, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] != 'undriven':
                    raise SystemExit(f'{self.path}: leaf {leaf} has no value')
                values[current] = 0
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {pin: pin_net for pin, pin_net in pins.items() if directions[master][pin] != 'OUTPUT'}
            waiting = [pin_net for pin_net in inputs.values() if pin_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if master not in functions or out_pin not in functions[master]:
                raise SystemExit(f'{self.path}: no Liberty function for {master}.{out_pin}')
            scope = {pin: values[pin_net] for pin, pin_net in inputs.items()}
            values[current] = eval(functions[master][out_pin], {}, scope) & mask
            stack.pop()
        return values[net]

    def cone(self, nets, directions):
        gates, leaves, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(net)
                continue
            name, _ = self.driver[net]
            gates.add(name)
            master, pins = self.cells[name]
            for pin, pin_net in pins.items():
                if directions[master][pin] != 'OUTPUT':
                    stack.append(pin_net)
        return gates, leaves


def tcl_word(text):
    return '{' + text + '}'


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files with the cells\' functions')
    parser.add_argument('--vectors', type=int, default=8192, help='random vectors for each cone that differs in structure')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True, help='Tcl file of the patch')
    parser.add_argument('--report', required=True)
    args = parser.parse_args(argv)

    directions = read_directions(args.lef)
    print(f'reading {args.old}')
    old = Netlist(args.old, directions)
    print(f'reading {args.new}')
    new = Netlist(args.new, directions)

    # Compare every register input and output port by the structure of its cone
    old_roots = old.roots(directions)
    new_roots = new.roots(directions)
    missing = sorted(set(old_roots) ^ set(new_roots))
    if missing:
        raise SystemExit(f'registers or ports differ between the netlists: {missing[:10]}')
    old_memo, new_memo = {}, {}
    restructured = []
    for key in sorted(new_roots):
        if old.signature(old_roots[key], old_memo, directions) != new.signature(new_roots[key], new_memo, directions):
            restructured.append(key)
    print(f'compared {len(new_roots)} register inputs and output ports: {len(restructured)} differ in structure')

    # Simulate the cones that differ in structure on the same random leaf values
    functions = read_functions(args.lib)
    mask = (1 << args.vectors) - 1
    rng = random.Random(1)
    leaf_values = {}

    def start_values(netlist):
        values = {}
        for net, source in netlist.driver.items():
            leaf = netlist.leaf(net)
            if leaf is not None:
                if leaf not in leaf_values:
                    leaf_values[leaf] = rng.getrandbits(args.vectors)
                values[net] = leaf_values[leaf]
        return values

    old_values, new_values = start_values(old), start_values(new)
    changed = []
    for key in restructured:
        old_bits = old.simulate(old_roots[key], old_values, functions, directions, mask)
        new_bits = new.simulate(new_roots[key], new_values, functions, directions, mask)
        if old_bits != new_bits:
            changed.append(key)
            print(f'  {key[0]} {key[1]}: differs on {bin(old_bits ^ new_bits).count("1")} of {args.vectors} vectors')
    print(f'{len(restructured) - len(changed)} cones differ in structure alone; {len(changed)} differ in function')
    if not changed:
        raise SystemExit('no cone differs: nothing to patch')
    ports = [key for key in changed if key[0] == 'port']
    if ports:
        raise SystemExit(f'output ports changed, which this patch flow does not handle: {ports}')

    # Collect the changed cones of the new netlist
    gates, leaves = new.cone([new_roots[key] for key in changed], directions)
    old_gates, _ = old.cone([old_roots[key] for key in changed], directions)
    masters = {}
    for name in gates:
        masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1

    # Name the cone's own nets and map its leaves onto the layout's
    internal = set()
    for name in gates:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == 'OUTPUT':
                internal.add(net)
    local = {net: f'{args.prefix}n{index}' for index, net in enumerate(sorted(internal))}

    def reference(net):
        if net in local:
            return ('net', local[net])
        leaf = new.leaf(net)
        if leaf[0] == 'port':
            return ('port', leaf[1])
        if leaf[0] == 'register':
            return ('pin', leaf[1], leaf[2])
        raise SystemExit(f'cone leaf {net} has no driver')

    lines = ['# Functional patch, written by scripts/eco_cone.py',
             f'# old netlist {args.old}', f'# new netlist {args.new}', '']
    lines.append('set eco_nets [list ' + ' '.join(tcl_word(local[net]) for net in sorted(internal)) + ']')
    lines.append('set eco_cells [list \\')
    for name in sorted(gates):
        master, pins = new.cells[name]
        cell = f'{args.prefix}{re.sub(r"[^A-Za-z0-9_]", "_", name)}'
        connections = ' '.join(f'{pin} {tcl_word(" ".join(reference(net)))}' for pin, net in sorted(pins.items()))
        lines.append(f'    [list {tcl_word(cell)} {master} [list {connections}]] \\')
    lines.append(']')
    lines.append('set eco_roots [list \\')
    for key in changed:
        lines.append(f'    [list {tcl_word(key[0])} {key[1]} {tcl_word(" ".join(reference(new_roots[key])))}] \\')
    lines.append(']')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    leaf_names = sorted({' '.join(reference(net)[1:]) for net in leaves})
    report = [f'register inputs and output ports compared: {len(new_roots)}',
              f'cones that differ in structure: {len(restructured)}, in function on {args.vectors} random vectors: {len(changed)}',
              f'changed register inputs: {len(changed)}']
    report += [f'  {name} {pin}' for name, pin in changed]
    report.append(f'new cone: {len(gates)} cells, {len(internal)} nets, {len(leaves)} leaves')
    report += [f'  {count:4d} {master}' for master, count in sorted(masters.items())]
    report.append(f'old cone of the same inputs: {len(old_gates)} cells')
    report.append('leaves:')
    report += [f'  {name}' for name in leaf_names]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:len(changed) + 5]))
    print(f'wrote {args.out} and {args.report}')


if __name__ == '__main__':
    main(sys.argv[1:])
