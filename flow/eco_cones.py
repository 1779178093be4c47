#!/usr/bin/env python3
"""Functional ECO: the changed cones of a resynthesised netlist, as edits on the routed one.

We simulate both flat netlists with the same random values on every register
output, port and macro output, and compare the next-state nets of each
register. A register whose next state differs, and each new one, gets its
cone from the new netlist, copied gate by gate until a net of the routed
netlist carries the same values, which is then used instead. Cells that only
fed the replaced cones are swept. The result is a Tcl file of edits for the
layout session and a text report. Equality of random values is only a guide
here: the finished layout is proved equal to the new netlist by the
equivalence check.
"""

import argparse
import fnmatch
import hashlib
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

    def make(cell, pin, inputs):
        instance = fresh('cell')
        net = fresh('net')
        edits.append(f'eco_add_net {net}')
        add(instance, cell)
        edits.append(f'eco_connect {instance} {pin} {net}')
        for other, source_net in inputs.items():
            edits.append(f'eco_connect {instance} {other} {{{source_net}}}')
        defs[net] = (cell, pin, inputs)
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
                edits.append(f'eco_connect {{{name}}} {pin} {{{copy_checked(bits[0], name + "/" + pin)}}}')
    rewired = set()
    lost = []
    for name, pin in changed:
        current[0] = name.rsplit('.', 1)[0]
        net = copy_checked(new.netlist.instances[name][1][pin][0], name + '/' + pin)
        rewired.add((name, pin))
        lost.append(routed.netlist.instances[name][1][pin][0])
        edits.append(f'eco_disconnect {{{name}}} {pin}')
        edits.append(f'eco_connect {{{name}}} {pin} {{{net}}}')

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
        handle.write(f'nets matched under a condition {len(care_log)}\n')
        for line in care_log:
            handle.write(f'  {line}\n')
        handle.write(f'cells removed {len(removed)}\n')
        for name in sorted(removed):
            handle.write(f'  {name} {routed.netlist.instances[name][0]}\n')
    print(open(arguments.report).read())


if __name__ == '__main__':
    main()
