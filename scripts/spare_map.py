#!/usr/bin/env python3
"""The logic that an ECO patch adds, as a module for the spare-cell map, and the mapped logic counted against a spare group."""

import argparse
import itertools
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# Liberty

def read_liberty(path):
    """Pin directions, area and kind of each cell."""
    text = open(path).read()
    starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
    if not starts:
        raise PatchError(f'{path}: no cells found')
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[pin.end():pin.end() + 4000])
            if direction:
                pins[pin.group(1)] = direction.group(1)
        sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body))
        area = re.search(r'\barea\s*:\s*"?([\d.]+)', body)
        cells[match.group(1)] = {'pins': pins, 'sequential': sequential, 'area': float(area.group(1)) if area else 0.0}
    return cells


# Patch file
# The edits are Tcl, but only plain words and words in braces are taken.
# Anything that Tcl would substitute or split differently is refused, so
# that what is read here is exactly what the layout session runs.

def tcl_words(line, where):
    words = []
    position = 0
    while position < len(line):
        character = line[position]
        if character.isspace():
            position += 1
            continue
        if character == '{':
            end = line.find('}', position + 1)
            if end < 0 or '{' in line[position + 1:end]:
                raise PatchError(f'{where}: unbalanced or nested braces')
            if end + 1 < len(line) and not line[end + 1].isspace():
                raise PatchError(f'{where}: text right after a closing brace')
            words.append(line[position + 1:end])
            position = end + 1
            continue
        end = position
        while end < len(line) and not line[end].isspace():
            end += 1
        word = line[position:end]
        if re.search(r'[{}\[\]$\\";]', word):
            raise PatchError(f'{where}: word {word!r} would be substituted by Tcl')
        words.append(word)
        position = end
    return words


ARGUMENTS = {
    'eco_add_net': ('net',),
    'eco_add_inst': ('instance', 'cell'),
    'eco_add_register': ('instance', 'net'),
    'eco_connect': ('instance', 'pin', 'net'),
    'eco_disconnect': ('instance', 'pin'),
    'eco_remove_inst': ('instance',),
}


class Patch:
    def __init__(self, path, library):
        self.library = library
        self.nets = []
        self.cells = {}
        self.pins = {}
        self.existing_pins = {}
        self.disconnected = []
        self.removed = []
        for number, line in enumerate(open(path), 1):
            where = f'{path}:{number}'
            stripped = line.strip()
            if not stripped or stripped.startswith('#'):
                continue
            words = tcl_words(stripped, where)
            command, values = words[0], words[1:]
            if command not in ARGUMENTS:
                raise PatchError(f'{where}: unknown command {command}')
            if len(values) != len(ARGUMENTS[command]):
                raise PatchError(f'{where}: {command} takes {len(ARGUMENTS[command])} words, not {len(values)}')
            if any(not value for value in values):
                raise PatchError(f'{where}: empty name')
            getattr(self, command)(where, *values)
        if not self.cells:
            raise PatchError(f'{path}: the patch adds no cells')

    def pin_direction(self, where, instance, pin):
        cell = self.library[self.cells[instance]]
        if pin not in cell['pins']:
            raise PatchError(f'{where}: {self.cells[instance]} has no pin {pin}')
        return cell['pins'][pin]

    def eco_add_net(self, where, net):
        if net in self.nets:
            raise PatchError(f'{where}: net {net} is added twice')
        self.nets.append(net)

    def eco_add_inst(self, where, instance, cell):
        if instance in self.cells:
            raise PatchError(f'{where}: instance {instance} is added twice')
        if cell not in self.library:
            raise PatchError(f'{where}: cell {cell} is not in the Liberty file')
        self.cells[instance] = cell
        self.pins[instance] = {}

    def eco_add_register(self, where, instance, net):
        if instance not in self.cells:
            raise PatchError(f'{where}: register {instance} was not added')
        if not self.library[self.cells[instance]]['sequential']:
            raise PatchError(f'{where}: {instance} ({self.cells[instance]}) is no register')
        self.eco_connect(where, instance, 'Q', net)

    def eco_connect(self, where, instance, pin, net):
        if instance in self.cells:
            self.pin_direction(where, instance, pin)
            self.pins[instance][pin] = net
        else:
            self.existing_pins[(instance, pin)] = net

    def eco_disconnect(self, where, instance, pin):
        if instance in self.cells:
            self.pin_direction(where, instance, pin)
            self.pins[instance].pop(pin, None)
        else:
            self.existing_pins.pop((instance, pin), None)
            self.disconnected.append((instance, pin))

    def eco_remove_inst(self, where, instance):
        if instance in self.cells:
            raise PatchError(f'{where}: {instance} is added and removed by the same patch')
        self.removed.append(instance)


# Connectivity of the added logic

def module_of(instance):
    return instance.rsplit('.', 1)[0] if '.' in instance else ''


class Logic:
    def __init__(self, patch):
        self.patch = patch
        self.driver = {}
        self.readers = defaultdict(list)
        self.open_inputs = []
        added = set(patch.nets)
        for instance, cell in patch.cells.items():
            view = patch.library[cell]
            for pin, direction in view['pins'].items():
                net = patch.pins[instance].get(pin)
                if direction == 'output':
                    if net is None:
                        continue
                    if net not in added:
                        raise PatchError(f'{instance}/{pin} drives {net}, which the patch did not add')
                    if net in self.driver:
                        raise PatchError(f'{net} has two drivers, {self.driver[net]} and {instance}/{pin}')
                    self.driver[net] = f'{instance}/{pin}'
                elif net is None:
                    # The layout step connects the clock and scan pins of
                    # a new register, so they stay ports of the module.
                    if not view['sequential']:
                        raise PatchError(f'input {instance}/{pin} ({cell}) is left open by the patch')
                    self.open_inputs.append((instance, pin))
                else:
                    self.readers[net].append((instance, pin))
        self.loads = defaultdict(list)
        for (instance, pin), net in patch.existing_pins.items():
            if net in added:
                self.loads[net].append((instance, pin))
        for net in added:
            if net not in self.driver and (self.readers.get(net) or self.loads.get(net)):
                raise PatchError(f'added net {net} is read but has no driver')

    def instance_of(self, net):
        return self.driver[net].rsplit('/', 1)[0]

    def output_nets(self, instance):
        view = self.patch.library[self.patch.cells[instance]]
        return [net for pin, net in self.patch.pins[instance].items() if view['pins'][pin] == 'output']

    def units(self):
        """The units whose existing pins each added cell feeds, through
        other added cells. A register serves the unit that its name gives."""
        cache = {}

        def served(instance, trail):
            if instance in cache:
                return cache[instance]
            if instance in trail:
                raise PatchError(f'the added cells form a loop through {instance}')
            if self.patch.library[self.patch.cells[instance]]['sequential'] and module_of(instance):
                cache[instance] = {module_of(instance)}
                return cache[instance]
            found = set()
            for net in self.output_nets(instance):
                found |= {module_of(name) for name, _ in self.loads.get(net, [])}
                for reader, _ in self.readers.get(net, []):
                    found |= served(reader, trail | {instance})
            cache[instance] = found
            return found

        return {instance: served(instance, frozenset()) for instance in self.patch.cells}


# Verilog

def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def open_port(instance, pin):
    return f'{instance}/{pin}'


def write_module(path, logic, members, units, title):
    patch = logic.patch
    driven = {net for net in logic.driver if logic.instance_of(net) in members}
    inputs = set()
    for instance in members:
        view = patch.library[patch.cells[instance]]
        for pin, net in patch.pins[instance].items():
            if view['pins'][pin] != 'output' and net not in driven:
                inputs.add(net)
    inputs |= {open_port(instance, pin) for instance, pin in logic.open_inputs if instance in members}
    # A place's module also gives out what the cells of other places read
    # from it, such as the outputs of its registers.
    outputs = sorted(net for net in driven
                     if any(module_of(name) in units for name, _ in logic.loads.get(net, []))
                     or any(reader not in members for reader, _ in logic.readers.get(net, [])))
    inputs = sorted(inputs)
    if not outputs:
        raise PatchError(f'{title}: the logic drives no existing pin')

    lines = [f'// Generated by scripts/spare_map.py: {title}']
    ports = ', '.join(verilog_name(name) for name in inputs + outputs)
    lines.append(f'module patch ({ports});')
    lines += [f'  input {verilog_name(name)};' for name in inputs]
    lines += [f'  output {verilog_name(name)};' for name in outputs]
    lines += [f'  wire {verilog_name(net)};' for net in sorted(driven - set(outputs))]
    open_pins = {(instance, pin) for instance, pin in logic.open_inputs}
    for instance in sorted(members):
        cell = patch.cells[instance]
        connections = []
        for pin in sorted(patch.library[cell]['pins']):
            if (instance, pin) in open_pins:
                connections.append(f'.{pin}({verilog_name(open_port(instance, pin))})')
            elif pin in patch.pins[instance]:
                connections.append(f'.{pin}({verilog_name(patch.pins[instance][pin])})')
        lines.append(f'  {cell} {verilog_name(instance)} ({", ".join(connections)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# Report

def write_report(path, logic, served, places):
    patch = logic.patch
    lines = ['# Generated by scripts/spare_map.py: added cells of the patch and the units they serve']
    lines.append(f'cells added {len(patch.cells)}')
    lines.append(f'existing pins connected to added nets {sum(len(pins) for pins in logic.loads.values())}')
    lines.append(f'existing pins disconnected {len(patch.disconnected)}')
    lines.append(f'existing cells removed {len(patch.removed)}')
    lines.append(f'register pins left to the layout step {len(logic.open_inputs)}')
    lines.append('')

    by_units = defaultdict(lambda: defaultdict(int))
    for instance, cell in patch.cells.items():
        by_units[' + '.join(sorted(served[instance])) or '(none)'][cell] += 1
    lines.append('cells by the units they serve')
    for key in sorted(by_units):
        total = sum(by_units[key].values())
        lines.append(f'  {key}: {total}')
        for cell, count in sorted(by_units[key].items()):
            lines.append(f'    {cell} {count}')
    lines.append('')

    if places:
        lines.append('cells by place')
        for name, units in places:
            members = [instance for instance, found in served.items() if found & set(units)]
            counts = defaultdict(int)
            for instance in members:
                counts[patch.cells[instance]] += 1
            lines.append(f'  {name} ({", ".join(units)}): {len(members)}')
            for cell, count in sorted(counts.items()):
                lines.append(f'    {cell} {count}')
        lines.append('')

    lines.append('cell  kind  units')
    for instance in sorted(patch.cells):
        lines.append(f'  {instance} {patch.cells[instance]} {",".join(sorted(served[instance])) or "-"}')
    lines.append('')
    lines.append('added net  existing pins it drives')
    for net in sorted(logic.loads):
        lines.append(f'  {net} {" ".join(f"{name}/{pin}" for name, pin in sorted(logic.loads[net]))}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return '\n'.join(lines[:lines.index('cell  kind  units')])


# Count of a mapped netlist against the spare group

def read_instances(path, library):
    """Cell of each instance of a flat structural netlist."""
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    modules = re.findall(r'\bmodule\b', text)
    if len(modules) != 1:
        raise PatchError(f'{path}: {len(modules)} modules, where one flat module is expected')
    cells = defaultdict(int)
    for statement in text.split(';'):
        words = re.findall(r'\\\S+|[\w$]+', statement)
        if not words or words[0] in ('module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign'):
            if words and words[0] == 'assign':
                raise PatchError(f'{path}: assign statements are not counted')
            continue
        if words[0] not in library:
            raise PatchError(f'{path}: {words[0]} is not a cell of the Liberty file')
        cells[words[0]] += 1
    return cells


def groups_for(need, group):
    return max((-(-need.get(kind, 0) // count), kind) for kind, count in group.items())


def best_split(need, group, library):
    """The fewest groups of no more cell area than the given one, each with
    the same split of the kinds, that hold the need."""
    budget = sum(count * library[kind]['area'] for kind, count in group.items())
    for groups in range(1, max(need.values()) + 1):
        split = {kind: -(-need.get(kind, 0) // groups) for kind in group}
        if sum(count * library[kind]['area'] for kind, count in split.items()) <= budget + 1e-6:
            return groups, split, budget
    return None, None, budget


def read_group(items, library):
    group = {}
    for item in items:
        kind, _, number = item.partition('=')
        if kind not in library or not number.isdigit() or int(number) < 1:
            raise PatchError(f'--group {item}: give CELL=COUNT with a cell of the Liberty file')
        group[kind] = int(number)
    return group


def read_need(path, library, group, ties):
    cells = read_instances(path, library)
    other = sorted(set(cells) - set(group) - set(ties))
    if other:
        raise PatchError(f'{path}: holds {", ".join(other)}, which no spare group has')
    return {kind: cells.get(kind, 0) for kind in group}, cells


def named_netlists(items):
    for item in items:
        name, _, path = item.partition('=')
        if not name or not path:
            raise PatchError(f'--netlist {item}: give NAME=FILE')
        yield name, path


def short(kind):
    return kind.replace('sg13g2_', '')


def count(arguments):
    library = read_liberty(arguments.lib)
    group = read_group(arguments.group, library)
    kinds = list(group)
    short = [kind.replace('sg13g2_', '') for kind in kinds]
    lines = ['# Generated by scripts/spare_map.py: mapped patches against the spare group',
             'group ' + ' '.join(f'{kind}={count}' for kind, count in group.items()),
             '',
             '| part | ' + ' | '.join(short) + ' | ties | cells | area um2 | groups | limited by |',
             '|---' * (len(kinds) + 6) + '|']
    splits = []
    for name, path in named_netlists(arguments.netlist):
        need, cells = read_need(path, library, group, arguments.ties)
        ties = sum(number for cell, number in cells.items() if cell in arguments.ties)
        area = sum(number * library[cell]['area'] for cell, number in cells.items())
        groups, limit = groups_for(need, group)
        lines.append(f'| {name} | ' + ' | '.join(str(need[kind]) for kind in kinds) +
                     f' | {ties} | {sum(cells.values())} | {area:.1f} | {groups} | {limit.replace("sg13g2_", "")} |')
        splits.append((name, need))
    lines.append('')
    lines.append('fewest groups of the same cell area, each with the split that the need asks')
    for name, need in splits:
        groups, split, budget = best_split(need, group, library)
        if groups is None:
            lines.append(f'  {name}: no split within {budget:.1f} um2 of cells')
            continue
        area = sum(count * library[kind]['area'] for kind, count in split.items())
        text = ' '.join(f'{kind.replace("sg13g2_", "")}={count}' for kind, count in split.items())
        lines.append(f'  {name}: {groups} groups of {text} ({area:.1f} um2 of {budget:.1f})')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


# Map steered by the group's inventory

def area_spans(text, kinds):
    """Where the area figure of each kind stands in the Liberty text."""
    spans = {}
    for kind in kinds:
        cell = re.search(r'\bcell\s*\(\s*"?' + re.escape(kind) + r'"?\s*\)\s*\{', text)
        if not cell:
            raise PatchError(f'{kind} is not in the Liberty file')
        area = re.compile(r'\barea\s*:\s*"?([\d.]+)').search(text, cell.end())
        spans[kind] = (area.start(1), area.end(1), float(area.group(1)))
    return spans


def write_weighted(path, text, spans, weights):
    pieces = []
    position = 0
    for kind, (start, end, area) in sorted(spans.items(), key=lambda item: item[1][0]):
        pieces += [text[position:start], f'{area * weights[kind]:.4f}']
        position = end
    pieces.append(text[position:])
    with open(path, 'w') as handle:
        handle.write(''.join(pieces))


def fits(need, group, groups):
    return all(need[kind] <= groups * count for kind, count in group.items())


def weights_text(weights):
    return ' '.join(f'{short(kind)}={weight:.2f}' for kind, weight in weights.items())


def fit(arguments):
    library = read_liberty(arguments.lib)
    group = read_group(arguments.group, library)
    text = open(arguments.lib).read()
    spans = area_spans(text, group)
    stem = re.sub(r'\.v$', '', arguments.out)
    work = stem + '.rounds'
    os.makedirs(work, exist_ok=True)
    runs = []

    def run(weights):
        number = len(runs)
        liberty = f'{work}/weighted.lib'
        netlist = f'{work}/{number}.v'
        write_weighted(liberty, text, spans, weights)
        command = shlex.split(arguments.map) + [arguments.patch, netlist, '', liberty]
        with open(f'{work}/{number}.log', 'w') as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise PatchError(f'the map of round {number} failed, see {work}/{number}.log')
        need, _ = read_need(netlist, library, group, arguments.ties)
        groups, limit = groups_for(need, group)
        area = sum(need[kind] * library[kind]['area'] for kind in group)
        runs.append({'weights': dict(weights), 'need': need, 'groups': groups, 'limit': limit,
                     'area': area, 'netlist': netlist})
        return runs[-1]

    # The flops stay as the patch places them, so they bound the search.
    best = run({kind: 1.0 for kind in group})
    floor = max([1] + [-(-best['need'][kind] // count) for kind, count in group.items()
                       if library[kind]['sequential']])
    logic = [kind for kind in group if not library[kind]['sequential']]
    target = best['groups'] - 1
    while target >= floor:
        weights = dict(best['weights'])
        last = best
        seen = set()
        found = None
        for round_number in range(arguments.rounds):
            # Kinds over the target's inventory cost more and kinds with
            # room cost less, by a root of use over room that shrinks from
            # round to round, so that the weights settle.
            power = 0.5 * 0.95 ** round_number
            for kind in logic:
                ratio = (last['need'][kind] + 0.5) / (target * group[kind] + 0.5)
                weights[kind] *= min(max(ratio ** power, 0.7), 1.6)
            mean = math.prod(weights[kind] for kind in logic) ** (1 / len(logic))
            weights.update({kind: min(max(weights[kind] / mean, 0.05), 20.0) for kind in logic})
            key = tuple(round(weight, 2) for weight in weights.values())
            if key in seen:
                break
            seen.add(key)
            last = run(weights)
            if fits(last['need'], group, target):
                found = last
                break
        if not found:
            break
        best = min((result for result in runs if result['groups'] <= found['groups']),
                   key=lambda result: (result['groups'], result['area']))
        target = best['groups'] - 1

    shutil.copyfile(best['netlist'], arguments.out)
    write_weighted(stem + '.lib', text, spans, best['weights'])
    lines = [f'# Generated by scripts/spare_map.py: {arguments.patch} mapped with the areas of the kinds scaled',
             'group ' + ' '.join(f'{kind}={count}' for kind, count in group.items()),
             '',
             '| round | groups | limited by | ' + ' | '.join(short(kind) for kind in group) + ' | area um2 | weights |',
             '|---' * (len(group) + 5) + '|']
    for number, result in enumerate(runs):
        lines.append(f'| {number} | {result["groups"]} | {short(result["limit"])} | ' +
                     ' | '.join(str(result['need'][kind]) for kind in group) +
                     f' | {result["area"]:.1f} | {weights_text(result["weights"])} |')
    lines += ['', f'best: round {runs.index(best)}, {best["groups"]} groups, limited by {short(best["limit"])}',
              '  cells ' + ' '.join(f'{short(kind)}={best["need"][kind]}' for kind in group),
              '  weights ' + weights_text(best['weights'])]
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-3:]))


def needs(arguments, library, group):
    """The need of each netlist, or with --sum that of all together."""
    found = [(name, read_need(path, library, group, arguments.ties)[0])
             for name, path in named_netlists(arguments.netlist)]
    if not arguments.sum:
        return found
    return [(arguments.sum, {kind: sum(need[kind] for _, need in found) for kind in group})]


def check_fit(arguments):
    library = read_liberty(arguments.lib)
    group = read_group(arguments.group, library)
    failed = False
    for name, need in needs(arguments, library, group):
        over = [f'{short(kind)} {need[kind]} > {arguments.groups * count}'
                for kind, count in group.items() if need[kind] > arguments.groups * count]
        if over:
            print(f'{name}: over the inventory of {arguments.groups} groups, ' + ', '.join(over))
        else:
            print(f'{name}: within the inventory of {arguments.groups} groups')
        failed |= bool(over)
    if failed:
        sys.exit(1)


# Places mapped apart, joined into one module of the whole patch

def module_ports(path):
    text = open(path).read()
    return (re.findall(r'^\s*input\s+(.*?);', text, re.M), re.findall(r'^\s*output\s+(.*?);', text, re.M))


def join(arguments):
    whole_inputs, whole_outputs = module_ports(arguments.whole)
    parts = []
    for item in arguments.part:
        name, _, files = item.partition('=')
        source, _, mapped = files.partition(',')
        if not re.fullmatch(r'\w+', name) or not source or not mapped:
            raise PatchError(f'--part {item}: give NAME=PATCH,MAPPED')
        parts.append((name, *module_ports(source), open(mapped).read()))
    driven = {}
    for name, _, outputs, _ in parts:
        for net in outputs:
            driven.setdefault(net, name)
    read = {net for _, inputs, _, _ in parts for net in inputs}
    missing = [net for net in whole_outputs if net not in driven]
    if missing:
        raise PatchError(f'no part drives {", ".join(missing)}')

    # A cell that serves two places is in both parts; each copy drives
    # its own readers, and only the first copy drives a port.
    lines = [f'// Generated by scripts/spare_map.py: {", ".join(name for name, *_ in parts)} joined']
    for name, _, _, text in parts:
        lines.append(re.sub(r'\bmodule\s+patch\b', f'module {name}', text).strip())
    lines.append(f'module patch ({", ".join(whole_inputs + whole_outputs)});')
    lines += [f'  input {net};' for net in whole_inputs]
    lines += [f'  output {net};' for net in whole_outputs]
    links = sorted(net for net in driven if net in read and net not in whole_outputs and net not in whole_inputs)
    lines += [f'  wire {net};' for net in links]
    for name, inputs, outputs, _ in parts:
        pins = [f'.{net}({net})' for net in inputs]
        pins += [f'.{net}({net if driven[net] == name and (net in whole_outputs or net in links) else ""})'
                 for net in outputs]
        lines.append(f'  {name} {name}_cells ({", ".join(pins)});')
    lines.append('endmodule')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# Cross-check with gate substitutions
# A function of a kind on the left is built from cells of the kinds on the right.
BUILT_FROM = {
    'sg13g2_mux2_1': {'sg13g2_nand2_1': 3, 'sg13g2_inv_1': 1},
    'sg13g2_a21oi_1': {'sg13g2_nand2_1': 1, 'sg13g2_inv_1': 1, 'sg13g2_nor2_1': 1},
    'sg13g2_o21ai_1': {'sg13g2_nor2_1': 1, 'sg13g2_inv_1': 1, 'sg13g2_nand2_1': 1},
    'sg13g2_xor2_1': {'sg13g2_nand2_1': 4},
}

# Spare cells that can stand for a simpler function. The inverter takes any
# cell that the nand2 or nor2 can take, so filling the nand2 and nor2 first
# and the inverters last is as good as any other order.
STANDS_FOR = {
    'sg13g2_nand2_1': ['sg13g2_o21ai_1'],
    'sg13g2_nor2_1': ['sg13g2_a21oi_1'],
    'sg13g2_inv_1': ['sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_xor2_1', 'sg13g2_o21ai_1', 'sg13g2_a21oi_1'],
}

RULES = ('mux2 from 3 nand2 and 1 inv, a21oi from nand2, inv and nor2, o21ai from nor2, inv and nand2, '
         'xor2 from 4 nand2; nand2 on an o21ai (A1 and A2 joined), nor2 on an a21oi (A1 and A2 joined), '
         'inv on a nand2 or nor2 (inputs joined), an xor2 or o21ai (one input tied high) or an a21oi '
         '(A1 tied low); the parts of a built function take stand-ins too; buf_4 and flops stay as mapped')


def place(functions, room):
    used = defaultdict(int)
    stand_ins = defaultdict(int)
    for kind, number in functions.items():
        if kind not in STANDS_FOR:
            used[kind] += number
            if used[kind] > room.get(kind, 0):
                return None
    for kind in STANDS_FOR:
        left = functions.get(kind, 0)
        for cell in [kind] + STANDS_FOR[kind]:
            take = min(left, room.get(cell, 0) - used[cell])
            used[cell] += take
            left -= take
            if cell != kind and take:
                stand_ins[f'{short(kind)} on {short(cell)}'] += take
        if left:
            return None
    return used, stand_ins


def substitute_need(need, group):
    """The fewest groups with substitutions, and for those the way with the fewest."""
    ranges = [range(need.get(kind, 0) + 1) for kind in BUILT_FROM]
    for groups in range(1, groups_for(need, group)[0] + 1):
        room = {kind: groups * count for kind, count in group.items()}
        found = None
        for built in itertools.product(*ranges):
            functions = defaultdict(int, need)
            for kind, number in zip(BUILT_FROM, built):
                functions[kind] -= number
                for part, each in BUILT_FROM[kind].items():
                    functions[part] += each * number
            placed = place(functions, room)
            if placed is None:
                continue
            used, stand_ins = placed
            cost = (sum(built) + sum(stand_ins.values()), sum(used.values()))
            if found is None or cost < found[0]:
                found = (cost, used, dict(zip(BUILT_FROM, built)), stand_ins)
        if found:
            return groups, found[1], found[2], found[3]


def substitute(arguments):
    library = read_liberty(arguments.lib)
    group = read_group(arguments.group, library)
    lines = ['# Generated by scripts/spare_map.py: fewest groups with gate substitutions',
             'group ' + ' '.join(f'{kind}={count}' for kind, count in group.items()),
             'substitutions: ' + RULES, '',
             '| part | groups as mapped | groups | ' + ' | '.join(short(kind) for kind in group) +
             ' | built | stand-ins |',
             '|---' * (len(group) + 5) + '|']
    for name, need in needs(arguments, library, group):
        groups, used, built, stand_ins = substitute_need(need, group)
        built_text = ', '.join(f'{number} {short(kind)}' for kind, number in built.items() if number) or '-'
        stand_text = ', '.join(f'{number} {text}' for text, number in stand_ins.items() if number) or '-'
        lines.append(f'| {name} | {groups_for(need, group)[0]} | {groups} | ' +
                     ' | '.join(str(used.get(kind, 0)) for kind in group) + f' | {built_text} | {stand_text} |')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def extract(arguments):
    places = []
    for item in arguments.place:
        name, _, units = item.partition('=')
        if not re.fullmatch(r'\w+', name) or not units:
            raise PatchError(f'--place {item}: give NAME=UNIT,UNIT..')
        places.append((name, units.split(',')))

    library = read_liberty(arguments.lib)
    patch = Patch(arguments.patch, library)
    logic = Logic(patch)
    served = logic.units()
    every_unit = set().union(*served.values())
    write_module(arguments.out, logic, set(patch.cells), every_unit, f'all that {arguments.patch} adds')
    for name, units in places:
        unknown = set(units) - every_unit
        if unknown:
            raise PatchError(f'--place {name}: no added cell serves {", ".join(sorted(unknown))}')
        members = {instance for instance, found in served.items() if found & set(units)}
        path = re.sub(r'(\.v)?$', f'_{name}.v', arguments.out, count=1)
        write_module(path, logic, members, set(units), f'the logic of {arguments.patch} that serves {", ".join(units)}')
    print(write_report(arguments.report, logic, served, places))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    words = commands.add_parser('extract', help='the added logic of a patch as module patch')
    words.add_argument('--patch', required=True, help='edits of the ECO (eco_add_inst, eco_connect, ...)')
    words.add_argument('--lib', required=True, help='Liberty file for the pin directions')
    words.add_argument('--out', required=True, help='Verilog file of module patch, for the whole patch')
    words.add_argument('--report', required=True, help='added cells and the units they serve')
    words.add_argument('--place', action='append', default=[], metavar='NAME=UNIT,UNIT..',
                       help='also writes the logic that serves these units, as OUT with _NAME before .v')

    words = commands.add_parser('count', help='cells of mapped patches against the spare group')
    words.add_argument('--lib', required=True, help='Liberty file for the cell areas')
    words.add_argument('--group', nargs='+', required=True, metavar='CELL=COUNT', help='cells of one spare group')
    words.add_argument('--ties', nargs='*', default=['sg13g2_tiehi', 'sg13g2_tielo'])
    words.add_argument('--netlist', nargs='+', required=True, metavar='NAME=FILE', help='mapped netlists')
    words.add_argument('--report', required=True)

    words = commands.add_parser('fit', help='a patch mapped with kind weights searched for the fewest groups')
    words.add_argument('--lib', required=True, help='Liberty file whose areas are scaled')
    words.add_argument('--group', nargs='+', required=True, metavar='CELL=COUNT', help='cells of one spare group')
    words.add_argument('--ties', nargs='*', default=['sg13g2_tiehi', 'sg13g2_tielo'])
    words.add_argument('--map', required=True, help='map command, given PATCH OUT KINDS LIBERTY')
    words.add_argument('--patch', required=True, help='module patch')
    words.add_argument('--out', required=True, help='best netlist; its rounds go beside it')
    words.add_argument('--rounds', type=int, default=60, help='most maps for one number of groups')
    words.add_argument('--report', required=True)

    words = commands.add_parser('fits', help='fails unless each netlist fits so many groups')
    words.add_argument('--lib', required=True)
    words.add_argument('--group', nargs='+', required=True, metavar='CELL=COUNT')
    words.add_argument('--ties', nargs='*', default=['sg13g2_tiehi', 'sg13g2_tielo'])
    words.add_argument('--groups', type=int, required=True)
    words.add_argument('--netlist', nargs='+', required=True, metavar='NAME=FILE')
    words.add_argument('--sum', metavar='NAME', help='the netlists are parts of one patch, taken together')

    words = commands.add_parser('substitute', help='fewest groups of mapped netlists with gate substitutions')
    words.add_argument('--lib', required=True)
    words.add_argument('--group', nargs='+', required=True, metavar='CELL=COUNT')
    words.add_argument('--ties', nargs='*', default=['sg13g2_tiehi', 'sg13g2_tielo'])
    words.add_argument('--netlist', nargs='+', required=True, metavar='NAME=FILE')
    words.add_argument('--sum', metavar='NAME', help='the netlists are parts of one patch, taken together')
    words.add_argument('--report', required=True)

    words = commands.add_parser('join', help='mapped places joined into one module of the whole patch')
    words.add_argument('--whole', required=True, help='module patch of the whole patch, for its ports')
    words.add_argument('--part', nargs='+', required=True, metavar='NAME=PATCH,MAPPED',
                       help='module patch of a place and its mapped netlist')
    words.add_argument('--out', required=True)

    arguments = parser.parse_args()
    commands = {'extract': extract, 'count': count, 'fit': fit, 'fits': check_fit, 'join': join,
                'substitute': substitute}
    try:
        commands[arguments.command](arguments)
    except (PatchError, OSError) as error:
        sys.exit(f'spare_map: {error}')


if __name__ == '__main__':
    main()
