#!/usr/bin/env python3
"""Functional ECO: the changed cones of a resynthesised netlist, as edits on the routed one.

We simulate both flat netlists with the same random values on every register
output, port and macro output, and compare the next-state nets of each
register. A register whose next state differs, and each new one, gets its
cone from the new netlist, copied gate by gate until a net of the routed
netlist carries the same values, which is then used instead. Where feeding a
single gate input of the old cone anew gives the new next state, only the
cone of that input is copied. Cells that only fed the replaced cones are
swept. Each copied cone can be written as a module, resynthesised against
the layout's arrival times and read back in place of the copy. The result is
a Tcl file of edits for the layout session and a text report. Equality of
random values is only a guide here: the finished layout is proved equal to
the new netlist by the equivalence check.
"""

import argparse
import fnmatch
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty

def read_liberty(paths):
    """Cells with their pin directions, output functions and kind."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            pins = {}
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                if not direction:
                    continue
                pins[pin.group(2)] = direction.group(1)
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', chunk)
                if function and direction.group(1) == 'output':
                    functions[pin.group(2)] = function.group(1)
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


def compile_function(text):
    """A Liberty function as Python source over pin values."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'(?<![\w"])1(?![\w"])', 'MASK', expression)
    expression = re.sub(r'(?<![\w"])0(?![\w"])', '0', expression)
    return compile(f'({expression}) & MASK', text, 'eval')


# Verilog

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},;.:=]|\S')


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    """A flat gate-level netlist: instances with pin connections, bit by bit."""

    def __init__(self, path):
        self.instances = {}
        self.buses = {}
        self.inputs = []
        self.outputs = []
        tokens = tokens_of(path)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expression():
            """Bits of a connection expression, most significant first."""
            token = take()
            if token == '{':
                bits = []
                while True:
                    bits += expression()
                    token = take()
                    if token == '}':
                        return bits
            if token == ')':
                position_back()
                return []
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
                number = int(value[1:].replace('_', ''), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = net_name(token)
            if position < len(tokens) and tokens[position] == '[':
                take()
                index = take()
                take()
                return [f'{name}[{index}]']
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            return [name]

        def position_back():
            nonlocal position
            position -= 1

        while position < len(tokens):
            token = take()
            if token in ('module', 'endmodule'):
                if token == 'module':
                    while take() != ';':
                        pass
                continue
            if token in ('input', 'output', 'inout', 'wire'):
                kind = token
                bus = None
                names = []
                while True:
                    token = take()
                    if token == ';':
                        break
                    if token == '[':
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        bus = (high, low)
                    elif token != ',':
                        names.append(net_name(token))
                for name in names:
                    if bus:
                        self.buses[name] = bus
                        step = -1 if bus[0] >= bus[1] else 1
                        bits = [f'{name}[{b}]' for b in range(bus[0], bus[1] + step, step)]
                    else:
                        bits = [name]
                    if kind == 'input':
                        self.inputs += bits
                    elif kind == 'output':
                        self.outputs += bits
                continue
            if token == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled')
            # instance: CELL NAME ( .PIN(expr), ... );
            cell = token
            name = net_name(take())
            if take() != '(':
                raise SystemExit(f'{path}: unreadable instance {name}')
            pins = {}
            while True:
                token = take()
                if token == ')':
                    break
                if token == ',':
                    continue
                if token != '.':
                    raise SystemExit(f'{path}: unreadable connection in {name} near {token}')
                pin = take()
                take()
                bits = expression()
                take()
                pins[pin] = bits
            take()
            self.instances[name] = (cell, pins)


# Simulation

def boundary_value(key, salt=''):
    seed = int.from_bytes(hashlib.sha256((salt + key).encode()).digest()[:8], 'little')
    return random.Random(seed).getrandbits(WIDTH)


class Model:
    """Drivers, loads and simulated values of a netlist's nets."""

    def __init__(self, netlist, library, salt=''):
        self.salt = salt
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            view = library.get(cell)
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                for position, bit in enumerate(bits):
                    if direction == 'output':
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads[bit].append((name, pin, position))
        self.values = {}
        for bit in netlist.inputs:
            self.values[bit] = boundary_value('port ' + bit, salt)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def direction(self, cell, pin):
        view = self.library.get(cell)
        if view is None:
            return 'input'
        return view['pins'].get(pin, 'input')

    def combinational(self, cell):
        view = self.library.get(cell)
        return view is not None and not view['sequential'] and bool(view['functions'])

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin, position = source
            cell, pins = self.netlist.instances[name]
            if not self.combinational(cell):
                self.values[current] = boundary_value(f'out {name} {pin} {position}', self.salt)
                stack.pop()
                continue
            inputs = {p: bits[0] for p, bits in pins.items() if self.direction(cell, p) != 'output'}
            missing = [b for b in inputs.values() if b not in self.values]
            if missing:
                stack += missing
                continue
            code = self.functions.setdefault((cell, pin), compile_function(self.library[cell]['functions'][pin]))
            v = {p: self.values[b] for p, b in inputs.items()}
            self.values[current] = eval(code, {'MASK': MASK}, {'v': v})
            stack.pop()
        return self.values[bit]


    def gate(self, bit):
        """The combinational cell driving a net: its cell, output pin and input nets."""
        source = self.driver.get(bit)
        if source is None:
            return None
        name, pin, _ = source
        cell, pins = self.netlist.instances[name]
        if not self.combinational(cell):
            return None
        inputs = {p: bits[0] for p, bits in pins.items() if self.direction(cell, p) != 'output'}
        return cell, pin, inputs

    def evaluate(self, cell, pin, values):
        code = self.functions.setdefault((cell, pin), compile_function(self.library[cell]['functions'][pin]))
        return eval(code, {'MASK': MASK}, {'v': values})

    def care(self, root, into):
        """Adds to into[net], for each net of the root's cone, the patterns in
        which the root's value depends on that net."""
        order = []
        seen = set()
        stack = [(root, False)]
        while stack:
            bit, done = stack.pop()
            if done:
                order.append(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            stack.append((bit, True))
            found = self.gate(bit)
            if found:
                stack += [(b, False) for b in found[2].values() if b not in seen and not b.startswith("1'b")]
        index = {bit: position for position, bit in enumerate(order)}
        readers = defaultdict(list)
        for bit in order:
            found = self.gate(bit)
            if found:
                for b in found[2].values():
                    if b in index:
                        readers[b].append(bit)
        for bit in order:
            changed = {bit: self.value(bit) ^ MASK}
            pending = sorted(set(readers[bit]), key=index.get)
            queue = list(pending)
            done = set()
            while queue:
                queue.sort(key=index.get)
                current = queue.pop(0)
                if current in done:
                    continue
                done.add(current)
                cell, pin, inputs = self.gate(current)
                values = {p: changed.get(b, self.value(b)) for p, b in inputs.items()}
                result = self.evaluate(cell, pin, values)
                if result != self.value(current):
                    changed[current] = result
                    queue += [r for r in readers[current] if r not in done]
            difference = changed.get(root, self.value(root)) ^ self.value(root)
            into[bit] = into.get(bit, 0) | difference


# Edits

REGISTER_DATA_PINS = ('D', 'RESET_B', 'SET_B')


# Cones for resynthesis
# Each scope's copied cone becomes a module of its own, whose inputs are the
# routed nets (and new register outputs) that the copy reads and whose
# outputs drive the patched register pins. Cells that the cones of two
# scopes share stay as copied and count as inputs of both. Resynthesis
# against the layout's arrival times then puts the late inputs last.

def cone_scopes(roots, defs):
    reach = defaultdict(set)
    for scope, _, _, _, net in roots:
        stack = [net]
        while stack:
            bit = stack.pop()
            if bit in reach[scope] or bit not in defs:
                continue
            reach[scope].add(bit)
            stack += defs[bit][2].values()
    owners = defaultdict(set)
    for scope, nets in reach.items():
        for bit in nets:
            owners[bit].add(scope)
    shared = {bit for bit, scopes in owners.items() if len(scopes) > 1}
    cones = {}
    for scope in reach:
        cells = []
        inputs = []
        seen = set()
        stack = [net for s, _, _, _, net in roots if s == scope]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in defs and bit not in shared:
                cells.append(bit)
                stack += defs[bit][2].values()
            else:
                inputs.append(bit)
        if cells:
            cones[scope] = (sorted(cells), sorted(inputs))
    return cones


def verilog_function(text, pins):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: pins[match.group(1)], expression)


def write_cones(folder, roots, defs, register_nets, library, ties):
    os.makedirs(folder, exist_ok=True)
    for scope, (cells, inputs) in cone_scopes(roots, defs).items():
        outputs = sorted({net for s, _, _, _, net in roots if s == scope and net in cells})
        local = {net: f'in_{index}' for index, net in enumerate(inputs)}

        # Inputs tied to a constant (see tie_inputs)
        tied = {net: f"1'b{level}" for net, level in ties.get(scope, {}).items()}
        local.update(tied)
        local.update({net: f'w_{index}' for index, net in enumerate(cells)})
        lines = [f'module cone ({", ".join([f"in_{i}" for i in range(len(inputs))] + [f"out_{i}" for i in range(len(outputs))])});']
        lines += [f'  input in_{i};' for i in range(len(inputs))]
        lines += [f'  output out_{i};' for i in range(len(outputs))]
        for net in cells:
            cell, pin, pins = defs[net]
            function = verilog_function(library[cell]['functions'][pin], {p: local[n] for p, n in pins.items()})
            lines.append(f'  wire {local[net]} = {function};')
        lines += [f'  assign out_{i} = {local[net]};' for i, net in enumerate(outputs)]
        lines.append('endmodule')
        with open(os.path.join(folder, f'{scope}.v'), 'w') as handle:
            handle.write(f'// Generated by flow/eco_cones.py: the copied cone of {scope}.\n')
            handle.write('\n'.join(lines) + '\n')
        # port map: port, kind, net, and for outputs the register pins that it drives
        with open(os.path.join(folder, f'{scope}.ports'), 'w') as handle:
            handle.write(f'# Generated by flow/eco_cones.py: ports of the cone of {scope}, {len(cells)} cells.\n')
            for i, net in enumerate(inputs):
                kind = 'register' if net in register_nets else 'new' if net in defs else 'routed'
                source = register_nets.get(net, net)
                handle.write(f'in_{i} {kind} {source}' + (f' tied {tied[net][-1]}' if net in tied else '') + '\n')
            for i, net in enumerate(outputs):
                for s, _, name, pin, root in roots:
                    if s == scope and root == net:
                        handle.write(f'out_{i} pin {name}/{pin}\n')


def read_cones(folder, roots, defs, instance_of, edits, added, fresh, library):
    for scope, (cells, inputs) in cone_scopes(roots, defs).items():
        path = os.path.join(folder, f'{scope}.syn.v')
        if not os.path.exists(path):
            raise SystemExit(f'eco_cones: {path} is missing')
        outputs = sorted({net for s, _, _, _, net in roots if s == scope and net in cells})
        netlist = Netlist(path)
        ports = {f'in_{i}': net for i, net in enumerate(inputs)}
        ports.update({f'out_{i}': net for i, net in enumerate(outputs)})
        if not set(netlist.inputs) <= set(ports) or set(netlist.outputs) != {p for p in ports if p.startswith('out_')}:
            raise SystemExit(f'eco_cones: the ports of {path} do not match the cone')

        # the copied cells go
        gone = {instance_of[net] for net in cells}
        gone_nets = set(cells)
        kept = []
        for line in edits:
            words = [word.strip('{}') for word in line.split()]
            if words[0] == 'eco_add_inst' and words[1] in gone:
                continue
            if words[0] == 'eco_connect' and words[1] in gone:
                continue
            if words[0] == 'eco_add_net' and words[1] in gone_nets:
                continue
            kept.append(line)
        added[:] = [item for item in added if item[0] not in gone]
        for net in cells:
            del defs[net]
            del instance_of[net]

        # the resynthesised cells come in, under fresh names
        names = {}

        def local_net(bit):
            if bit in ports and bit.startswith('in_'):
                return ports[bit]
            if bit.startswith("1'b"):
                raise SystemExit(f'eco_cones: {path} ties a pin to a constant, which is not handled')
            if bit not in names:
                names[bit] = fresh('net')
                kept.append(f'eco_add_net {names[bit]}')
            return names[bit]

        driven = {}
        for name, (cell, pins) in sorted(netlist.instances.items()):
            view = library.get(cell)
            if view is None or view['sequential'] or not view['functions']:
                raise SystemExit(f'eco_cones: {path} holds {cell}, which is not a combinational cell')
            instance = fresh('cell')
            kept.append(f'eco_add_inst {instance} {cell}')
            added.append((instance, cell))
            connections = {}
            for pin, bits in pins.items():
                connections[pin] = local_net(bits[0])
                kept.append(f'eco_connect {instance} {pin} {{{connections[pin]}}}')
            for pin, function in view['functions'].items():
                if pin in pins:
                    net = connections[pin]
                    driven[pins[pin][0]] = net
                    defs[net] = (cell, pin, {p: n for p, n in connections.items() if p != pin})
                    instance_of[net] = instance
        for port, net in list(ports.items()):
            if port.startswith('out_') and port not in driven:
                raise SystemExit(f'eco_cones: no cell of {path} drives {port}')
        edits[:] = kept

        # register pins take the outputs
        for index, (s, _, name, pin, net) in enumerate(roots):
            if s != scope or net not in outputs:
                continue
            target = driven[f'out_{outputs.index(net)}']
            edits[:] = [line for line in edits if [word.strip('{}') for word in line.split()][:3] != ['eco_connect', name, pin]]
            edits.append(f'eco_connect {{{name}}} {pin} {{{target}}}')
            roots[index] = (s, None, name, pin, target)
        print(f'eco_cones: cone of {scope}: {len(cells)} copied cells replaced by {len(netlist.instances)} resynthesised ones')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist of the resynthesised RTL')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--scan-cell', action='append', default=[], metavar='PLAIN=SCAN',
                        help='scan flip-flop of the routed netlist for a plain one of the new netlist')
    parser.add_argument('--ignore', nargs='*', default=[], help='outputs that scan or test logic changes')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--rewire-depth', type=int, default=0,
                        help='gate levels of the old cone in which a single input may be rewired (0: whole cones)')
    parser.add_argument('--write-cones', metavar='DIR',
                        help='writes each changed cone as a module for resynthesis, with its port map')
    parser.add_argument('--read-cones', metavar='DIR',
                        help='puts the resynthesised cones of DIR in place of the copied ones')
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    routed = Model(Netlist(arguments.routed), library)
    new = Model(Netlist(arguments.new), library)
    scan_cells = dict(item.split('=') for item in arguments.scan_cell)

    def kind(model, name):
        return library.get(model.netlist.instances[name][0])

    # Nets of the routed netlist by their values, among the nets that the
    # registers of the patched register's module read. Keeping to them keeps
    # equal values from standing in by chance across the chip. Nets of a
    # near-constant value are left out, because equal values prove little
    # there, and nets that a buffer or delay cell drives come last.
    scopes = {}

    def scope_of(module):
        if module in scopes:
            return scopes[module]
        nets = set()
        stack = []
        for name, (cell, pins) in routed.netlist.instances.items():
            view = library.get(cell)
            if name.startswith(module + '.') and view and view['sequential']:
                stack += [bits[0] for pin, bits in pins.items() if pin in REGISTER_DATA_PINS]
        while stack:
            bit = stack.pop()
            if bit in nets or bit.startswith("1'b"):
                continue
            nets.add(bit)
            found = routed.gate(bit)
            if found:
                stack += found[2].values()
        table = {}
        for bit in sorted(nets):
            source = routed.driver.get(bit)
            if source is None:
                continue
            cell = routed.netlist.instances[source[0]][0]
            if cell.startswith('sg13g2_slgcp'):
                continue
            value = routed.value(bit)
            ones = bin(value).count('1')
            if ones < 16 or ones > WIDTH - 16:
                continue
            rank = 1 if re.match(r'sg13g2_(buf|dlygate)', cell) else 0
            if value not in table or rank < table[value][1]:
                table[value] = (bit, rank)
        scopes[module] = ({value: entry[0] for value, entry in table.items()},
                          [(value, entry[0]) for value, entry in table.items()])
        return scopes[module]

    current = ['']

    # Registers whose next state differs, and new ones
    changed = []
    new_registers = []
    for name, (cell, pins) in sorted(new.netlist.instances.items()):
        view = library.get(cell)
        if view is None or not view['sequential']:
            continue
        if name not in routed.netlist.instances:
            new_registers.append(name)
            continue
        routed_pins = routed.netlist.instances[name][1]
        for pin in REGISTER_DATA_PINS + ('GATE',):
            if pin not in pins:
                continue
            if pin not in routed_pins or routed.value(routed_pins[pin][0]) != new.value(pins[pin][0]):
                if pin == 'GATE':
                    raise SystemExit(f'eco_cones: the enable of clock gate {name} changed, which is not handled')
                changed.append((name, pin))

    # Outputs and macro inputs must not change: only registers are patched.
    for bit in new.netlist.outputs:
        if any(fnmatch.fnmatchcase(bit, pattern) for pattern in arguments.ignore):
            continue
        if routed.value(bit) != new.value(bit):
            raise SystemExit(f'eco_cones: output {bit} changed, which is not handled')
    for name, (cell, pins) in new.netlist.instances.items():
        if name not in routed.netlist.instances or (library.get(cell) and library[cell]['functions']):
            continue
        routed_pins = routed.netlist.instances[name][1]
        for pin, bits in pins.items():
            if new.direction(cell, pin) == 'output' or pin not in routed_pins:
                continue
            for new_bit, routed_bit in zip(bits, routed_pins[pin]):
                if new.value(new_bit) != routed.value(routed_bit):
                    raise SystemExit(f'eco_cones: input {pin} of {name} changed, which is not handled')

    # Cones copied from the new netlist
    edits = []
    added = []
    copies = {}
    counter = [0]

    def fresh(what):
        counter[0] += 1
        return f'{arguments.prefix}{what}_{counter[0]}'

    def add(instance, cell):
        edits.append(f'eco_add_inst {instance} {cell}')
        added.append((instance, cell))

    defs = {}
    instance_of = {}

    def make(cell, pin, inputs):
        instance = fresh('cell')
        net = fresh('net')
        edits.append(f'eco_add_net {net}')
        add(instance, cell)
        edits.append(f'eco_connect {instance} {pin} {net}')
        for other, source_net in inputs.items():
            edits.append(f'eco_connect {instance} {other} {{{source_net}}}')
        defs[net] = (cell, pin, inputs)
        instance_of[net] = instance
        return net

    def tie(level):
        key = f"1'b{level}"
        if key not in copies:
            instance = fresh('tie')
            net = fresh('net')
            cell, pin = ('sg13g2_tiehi', 'L_HI') if level else ('sg13g2_tielo', 'L_LO')
            edits.append(f'eco_add_net {net}')
            add(instance, cell)
            edits.append(f'eco_connect {instance} {pin} {net}')
            copies[key] = net
        return copies[key]

    def copy(bit):
        if bit in copies:
            return copies[bit]
        if bit.startswith("1'b"):
            return tie(int(bit[-1]))
        value = new.value(bit)
        by_value, values = scope_of(current[0])
        if value in by_value:
            copies[bit] = by_value[value]
        elif value ^ MASK in by_value:
            copies[bit] = make('sg13g2_inv_1', 'Y', {'A': by_value[value ^ MASK]})
        elif mode[0] == 'care' and (match := care_match(bit)) is not None:
            source_net, invert = match
            copies[bit] = make('sg13g2_inv_1', 'Y', {'A': source_net}) if invert else source_net
        elif mode[0] != 'exact' and (cover := covering(value)) is not None:
            gate, nets = cover
            output = 'X' if gate.startswith(('sg13g2_or', 'sg13g2_and')) else 'Y'
            copies[bit] = make(gate, output, dict(zip('ABCD', nets)))
        else:
            source = new.driver.get(bit)
            if source is None:
                raise SystemExit(f'eco_cones: net {bit} of the new netlist has no driver and no equal in the routed one')
            name, pin, _ = source
            cell, pins = new.netlist.instances[name]
            if not new.combinational(cell):
                raise SystemExit(f'eco_cones: {bit} comes from {cell} {name}, which the routed netlist lacks')
            inputs = {other: copy(bits[0]) for other, bits in pins.items() if new.direction(cell, other) != 'output'}
            for other in inputs:
                if inputs[other].startswith("1'b"):
                    inputs[other] = tie(int(inputs[other][-1]))
            copies[bit] = make(cell, pin, inputs)
        return copies[bit]

    # Each cone is checked on other random values as it is made, and made
    # again with fewer liberties where it fails: first without the matches
    # under a condition, then from equal nets alone.
    mode = ['care']
    routed_check = Model(routed.netlist, library, 'check ')
    new_check = Model(new.netlist, library, 'check ')
    register_nets = {}

    def main_value(net):
        if net in defs:
            cell, pin, inputs = defs[net]
            return routed.evaluate(cell, pin, {p: main_value(n) for p, n in inputs.items()})
        if net in register_nets:
            return boundary_value(f'out {register_nets[net]} Q 0')
        return routed.value(net)

    def check_value(net):
        if net in defs:
            cell, pin, inputs = defs[net]
            return routed_check.evaluate(cell, pin, {p: check_value(n) for p, n in inputs.items()})
        if net in register_nets:
            return boundary_value(f'out {register_nets[net]} Q 0', 'check ')
        return routed_check.value(net)

    def copy_checked(bit, what):
        for attempt in ('care', 'cover', 'exact'):
            mode[0] = attempt
            saved = (len(edits), len(added), dict(copies))
            net = copy(bit)
            if check_value(net) == new_check.value(bit):
                return net
            del edits[saved[0]:]
            del added[saved[1]:]
            copies.clear()
            copies.update(saved[2])
        raise SystemExit(f'eco_cones: no copy of the cone of {what} agrees with the new netlist')

    # A net that the routed netlist lacks may still be the OR or the AND of
    # up to four of its nets, as where synthesis merged a multiplexer's last
    # stage into the logic behind it. One gate then stands for the whole
    # cone. The greedy cover takes the net that adds most each time.
    def or_cover(target):
        values = scope_of(current[0])[1]
        for invert in (False, True):
            candidates = []
            for value, net in values:
                own = value ^ MASK if invert else value
                if own & ~target & MASK == 0:
                    candidates.append((own, net))
            chosen = []
            left = target
            while left and len(chosen) < 4:
                best = max(candidates, key=lambda item: bin(item[0] & left).count('1'), default=None)
                if best is None or not best[0] & left:
                    break
                chosen.append(best[1])
                left &= ~best[0]
            if not left and len(chosen) > 1:
                return invert, chosen
        return None

    def covering(target):
        ones = bin(target).count('1')
        if ones < 64 or ones > WIDTH - 64:
            return None
        found = or_cover(target)
        if found:
            invert, nets = found
            return (f'sg13g2_nand{len(nets)}_1' if invert else f'sg13g2_or{len(nets)}_1'), nets
        found = or_cover(target ^ MASK)
        if found:
            invert, nets = found
            return (f'sg13g2_and{len(nets)}_1' if invert else f'sg13g2_nor{len(nets)}_1'), nets
        return None

    # Where the changed registers read a net only under some condition, a
    # routed net that agrees with it under that condition serves as well.
    care = {}
    care_log = []
    for name, pin in changed:
        new.care(new.netlist.instances[name][1][pin][0], care)

    def care_match(bit):
        mask = care.get(bit, MASK)
        if mask == MASK or not mask:
            return None
        if bin(mask).count('1') < 256:
            return None
        values = scope_of(current[0])[1]
        target = new.value(bit) & mask
        if not 64 <= bin(target).count('1') <= bin(mask).count('1') - 64:
            return None
        for value, net in values:
            if value & mask == target:
                care_log.append(f'{bit} -> {net} under {bin(mask).count("1")} of {WIDTH}')
                return net, False
            if (value ^ MASK) & mask == target:
                care_log.append(f'{bit} -> !{net} under {bin(mask).count("1")} of {WIDTH}')
                return net, True
        return None

    # new registers first, so that cones can read them
    roots = []
    for name in new_registers:
        cell, pins = new.netlist.instances[name]
        net = fresh('net')
        edits.append(f'eco_add_net {net}')
        add(f'{{{name}}}', scan_cells.get(cell, cell))
        edits.append(f'eco_add_register {{{name}}} {net}')
        copies[pins['Q'][0]] = net
        register_nets[net] = name
    for name in new_registers:
        cell, pins = new.netlist.instances[name]
        current[0] = name.rsplit('.', 1)[0]
        for pin, bits in pins.items():
            if new.direction(cell, pin) != 'output' and pin != 'CLK':
                net = copy_checked(bits[0], name + "/" + pin)
                roots.append((current[0], len(edits), name, pin, net))
                edits.append(f'eco_connect {{{name}}} {pin} {{{net}}}')
    # Rewiring inside the old cone
    # A changed register often differs from its old logic at one input of a
    # gate near it, as where the step word's select must now read the map in
    # place of the FIFO data. Where feeding one such pin from a net of the
    # new netlist gives the new next state, only that net's cone is copied,
    # and the old gates and the wires around them stay. The pin may differ
    # only where it matters to the register (the two forced values of the
    # pin give different next states), and everywhere else the old logic
    # must already give the new value. Each choice is checked on other
    # random values, and the one with the fewest new cells is taken, if it
    # takes fewer than the whole cone.
    def forced(model, root, inst, gate_pin, level):
        memo = {}
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            found = model.gate(bit)
            if found is None:
                memo[bit] = model.value(bit)
                stack.pop()
                continue
            source = model.driver[bit][0]
            cell, out, inputs = found
            values = {}
            missing = []
            for other, net in inputs.items():
                if source == inst and other == gate_pin:
                    values[other] = level
                elif net.startswith("1'b"):
                    values[other] = model.value(net)
                elif net in memo:
                    values[other] = memo[net]
                else:
                    missing.append(net)
            if missing:
                stack += missing
                continue
            memo[bit] = model.evaluate(cell, out, values)
            stack.pop()
        return memo[root]

    def cut_pins(root, depth):
        pins = []
        level = [root]
        seen = {root}
        for distance in range(depth):
            following = []
            for bit in level:
                found = routed.gate(bit)
                if found is None:
                    continue
                source = routed.driver[bit][0]
                for other, net in sorted(found[2].items()):
                    if net.startswith("1'b"):
                        continue
                    pins.append((source, other, net, distance))
                    if net not in seen:
                        seen.add(net)
                        following.append(net)
            level = following
        return pins

    new_tables = {}

    def new_nets_of(root):
        if root not in new_tables:
            table = []
            seen = set()
            stack = [root]
            while stack:
                bit = stack.pop()
                if bit in seen or bit.startswith("1'b"):
                    continue
                seen.add(bit)
                table.append((new.value(bit), bit))
                found = new.gate(bit)
                if found:
                    stack += found[2].values()
            new_tables[root] = sorted(table, key=lambda item: item[1])
        return new_tables[root]

    def trial(action):
        saved = (len(edits), len(added), dict(copies), len(care_log))
        try:
            result = action()
        except SystemExit:
            result = None
        cells = len(added) - saved[1]
        del edits[saved[0]:]
        del added[saved[1]:]
        copies.clear()
        copies.update(saved[2])
        del care_log[saved[3]:]
        return result, cells

    def copied_pin(inst, gate_pin, bit, invert, target):
        for attempt in ('care', 'cover', 'exact'):
            mode[0] = attempt
            saved = (len(edits), len(added), dict(copies), len(care_log))
            net = copy(bit)
            if invert:
                net = make('sg13g2_inv_1', 'Y', {'A': net})
            value = check_value(net)
            old_root = routed.netlist.instances[target[0]][1][target[1]][0]
            if forced(routed_check, old_root, inst, gate_pin, value) == target[2]:
                return net
            del edits[saved[0]:]
            del added[saved[1]:]
            copies.clear()
            copies.update(saved[2])
            del care_log[saved[3]:]
        raise SystemExit(f'eco_cones: no copy of {bit} serves {inst}/{gate_pin}')

    def best_rewire(name, pin):
        old_root = routed.netlist.instances[name][1][pin][0]
        new_root = new.netlist.instances[name][1][pin][0]
        wanted = new.value(new_root)
        target = (name, pin, new_check.value(new_root))
        _, whole = trial(lambda: copy_checked(new_root, name + '/' + pin))
        best = None
        for inst, gate_pin, net, distance in cut_pins(old_root, arguments.rewire_depth):
            low = forced(routed, old_root, inst, gate_pin, 0)
            high = forced(routed, old_root, inst, gate_pin, MASK)
            if (wanted ^ low) & ~(low ^ high) & MASK:
                continue
            matters = low ^ high
            needed = ~(wanted ^ high) & matters & MASK
            tried = 0
            for value, bit in new_nets_of(new_root):
                if value & matters == needed:
                    invert = False
                elif ~value & matters == needed:
                    invert = True
                else:
                    continue
                tried += 1
                result, cells = trial(lambda: copied_pin(inst, gate_pin, bit, invert, target))
                # A whole copy also replaces the old gates between the pin and
                # the register, at least one for each level.
                cost = cells - distance - 1
                if result is not None and (best is None or cost < best[0]):
                    best = (cost, inst, gate_pin, net, bit, invert, cells)
                if tried >= 4:
                    break
        if best is None or best[0] > whole:
            return None
        _, inst, gate_pin, net, bit, invert, cells = best
        return inst, gate_pin, net, copied_pin(inst, gate_pin, bit, invert, target), cells, whole

    rewired = set()
    lost = []
    rewire_log = []
    serves_pin = {}
    for name, pin in changed:
        current[0] = name.rsplit('.', 1)[0]
        choice = best_rewire(name, pin) if arguments.rewire_depth else None
        if choice:
            inst, gate_pin, old_net, net, cells, whole = choice
            rewire_log.append(f'{name} {pin} at {inst}/{gate_pin}: {cells} cells, against {whole} for the whole cone')
            serves_pin[(inst, gate_pin)] = (name, pin)
        else:
            inst, gate_pin = name, pin
            old_net = routed.netlist.instances[name][1][pin][0]
            net = copy_checked(new.netlist.instances[name][1][pin][0], name + '/' + pin)
        rewired.add((inst, gate_pin))
        lost.append(old_net)
        edits.append(f'eco_disconnect {{{inst}}} {gate_pin}')
        roots.append((current[0], len(edits), inst, gate_pin, net))
        edits.append(f'eco_connect {{{inst}}} {gate_pin} {{{net}}}')

    # Inputs of a cone that can be held at a constant
    # A copied cone may read more than the rewired pin needs: the step word's
    # select and hold terms come along with the map, although the old gate
    # behind the pin still applies them. Each input is tied to 0 or to 1 in
    # turn, and the tie stays where every output of the cone still gives the
    # new next state on both sets of random values, so that resynthesis
    # drops the logic that served only the other cases.
    def tie_inputs():
        ties = {}
        for scope, (cells, inputs) in cone_scopes(roots, defs).items():
            members = set(cells)
            outputs = [(name, pin, net) for s, _, name, pin, net in roots if s == scope and net in members]

            def serves(tied):
                for value_of, model, reference in ((main_value, routed, new), (check_value, routed_check, new_check)):
                    memo = {}

                    def evaluate(bit):
                        if bit in tied:
                            return MASK if tied[bit] else 0
                        if bit not in members:
                            return value_of(bit)
                        if bit not in memo:
                            cell, out, pins = defs[bit]
                            memo[bit] = model.evaluate(cell, out, {p: evaluate(n) for p, n in pins.items()})
                        return memo[bit]

                    for name, pin, net in outputs:
                        register, register_pin = serves_pin.get((name, pin), (name, pin))
                        wanted = reference.value(new.netlist.instances[register][1][register_pin][0])
                        if (register, register_pin) == (name, pin):
                            value = evaluate(net)
                        else:
                            old_root = routed.netlist.instances[register][1][register_pin][0]
                            value = forced(model, old_root, name, pin, evaluate(net))
                        if value != wanted:
                            return False
                return True

            tied = {}
            for net in inputs:
                for level in (0, 1):
                    if serves({**tied, net: level}):
                        tied[net] = level
                        break
            if tied:
                print(f'eco_cones: cone of {scope}: {len(tied)} of {len(inputs)} inputs tied')
            ties[scope] = tied
        return ties

    if arguments.write_cones:
        write_cones(arguments.write_cones, roots, defs, register_nets, library, tie_inputs())
    if arguments.read_cones:
        read_cones(arguments.read_cones, roots, defs, instance_of, edits, added, fresh, library)
        for scope, _, name, pin, net in roots:
            register, register_pin = serves_pin.get((name, pin), (name, pin))
            wanted = new_check.value(new.netlist.instances[register][1][register_pin][0])
            if (register, register_pin) == (name, pin):
                value = check_value(net)
            else:
                value = forced(routed_check, routed.netlist.instances[register][1][register_pin][0], name, pin, check_value(net))
            if value != wanted:
                raise SystemExit(f'eco_cones: the resynthesised cone of {name}/{pin} disagrees with the new netlist')

    # Cells that fed only the replaced cones, with the antenna diodes on
    # their nets
    used = {line.split()[3].strip('{}') for line in edits if line.startswith('eco_connect')}
    removed = set()
    work = list(lost)
    while work:
        bit = work.pop()
        loads = [load for load in routed.loads.get(bit, [])
                 if load[0] not in removed and (load[0], load[1]) not in rewired]
        if any(routed.netlist.instances[load[0]][0] != 'sg13g2_antennanp' for load in loads):
            continue
        if bit in routed.netlist.outputs or bit in used:
            continue
        source = routed.driver.get(bit)
        if source is None or source[0] in removed:
            continue
        name = source[0]
        cell, pins = routed.netlist.instances[name]
        if not routed.combinational(cell):
            continue
        outputs = [bits[0] for p, bits in pins.items() if routed.direction(cell, p) == 'output']
        if any(other != bit and routed.loads.get(other) for other in outputs):
            continue
        removed.add(name)
        removed.update(load[0] for load in loads)
        for p, bits in pins.items():
            if routed.direction(cell, p) != 'output' and not bits[0].startswith("1'b"):
                work.append(bits[0])
    for name in sorted(removed):
        edits.append(f'eco_remove_inst {{{name}}}')

    # The patched netlist, simulated again from other random values
    patched = Netlist.__new__(Netlist)
    patched.inputs = routed.netlist.inputs
    patched.outputs = routed.netlist.outputs
    patched.buses = routed.netlist.buses
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in routed.netlist.instances.items()}
    for line in edits:
        words = [word.strip('{}') for word in line.split()]
        if words[0] == 'eco_add_inst':
            patched.instances[words[1]] = (words[2], {})
        elif words[0] == 'eco_add_register':
            patched.instances[words[1]][1]['Q'] = [words[2]]
        elif words[0] == 'eco_connect':
            patched.instances[words[1]][1][words[2]] = [words[3]]
        elif words[0] == 'eco_disconnect':
            del patched.instances[words[1]][1][words[2]]
        elif words[0] == 'eco_remove_inst':
            del patched.instances[words[1]]
    check = Model(patched, library, 'check ')
    again = Model(new.netlist, library, 'check ')
    misses = []
    for name, (cell, pins) in again.netlist.instances.items():
        view = library.get(cell)
        if view is None or view['functions'] and not view['sequential']:
            continue
        if name not in check.netlist.instances:
            misses.append(f'{name} is missing')
            continue
        patched_pins = check.netlist.instances[name][1]
        for pin, bits in pins.items():
            if again.direction(cell, pin) == 'output' or pin == 'CLK' or pin not in patched_pins:
                continue
            for new_bit, patched_bit in zip(bits, patched_pins[pin]):
                if again.value(new_bit) != check.value(patched_bit):
                    misses.append(f'{name}/{pin}')
    for bit in again.netlist.outputs:
        if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in arguments.ignore) and again.value(bit) != check.value(bit):
            misses.append(bit)
    if misses:
        raise SystemExit(f'eco_cones: the patched netlist differs from the new one at {len(misses)} pins, such as {misses[:10]}')
    print('eco_cones: the patched netlist equals the new one on fresh random values at every register, macro and output')

    with open(arguments.tcl, 'w') as handle:
        handle.write('# Generated by flow/eco_cones.py from the routed and the resynthesised netlists.\n')
        handle.write('\n'.join(edits) + '\n')
    with open(arguments.report, 'w') as handle:
        handle.write(f'new registers {len(new_registers)}\n')
        for name in new_registers:
            handle.write(f'  {name}\n')
        handle.write(f'changed register pins {len(changed)}\n')
        for name, pin in changed:
            handle.write(f'  {name} {pin}\n')
        counts = defaultdict(int)
        for _, cell in added:
            counts[cell] += 1
        handle.write(f'cells added {len(added)}\n')
        for cell, count in sorted(counts.items()):
            handle.write(f'  {cell} {count}\n')
        handle.write(f'register pins patched at a gate input {len(rewire_log)}\n')
        for line in rewire_log:
            handle.write(f'  {line}\n')
        handle.write(f'nets matched under a condition {len(care_log)}\n')
        for line in care_log:
            handle.write(f'  {line}\n')
        handle.write(f'cells removed {len(removed)}\n')
        for name in sorted(removed):
            handle.write(f'  {name} {routed.netlist.instances[name][0]}\n')
    print(open(arguments.report).read())


if __name__ == '__main__':
    main()
