#!/usr/bin/env python3
"""Find the logic that a functional ECO must add to a routed netlist.

Registers, ports and macro pins are matched by name. Both netlists are
simulated on the same random values at those leaves, and the values propose
which nets are equal. A net pair is taken only once it is proved, by an
exhaustive comparison over a small cut of already proved nets. Endpoints
(register D pins, clock-gate enables, macro inputs and output ports) that are
not proved get the cone of the new netlist, copied down to proved nets.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict

# LIBERTY
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
BUS_RE = re.compile(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)')
ATTR_RE = re.compile(r'^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin: function text
        self.sequential = False
        self.clock_gate = False
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line) or BUS_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r'^\s*(ff|latch|statetable)\s*\(', line):
                    cell.sequential = True
                match = ATTR_RE.match(line)
                if not match:
                    continue
                key, value = match.groups()
                if key == 'clock_gating_integrated_cell':
                    cell.clock_gate = True
                elif key == 'next_state':
                    cell.next_state = value
                elif key == 'direction' and pin is not None:
                    if value == 'input' and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif value == 'output':
                        cell.outputs.setdefault(pin, None)
                elif key == 'function' and pin is not None:
                    cell.outputs[pin] = value
    return cells


def compile_function(text, inputs):
    """Liberty sum of products into a Python function on bit-parallel ints."""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\s+', ' ', expression)
    # a constant one is every bit of the word, as for tie cells
    expression = re.sub(r'\b1\b', 'mask', expression)
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)))
    for name in names:
        if name not in inputs and name != 'mask':
            raise ValueError(f'function {text} names {name}')
    arguments = ', '.join(inputs)
    return eval(f'lambda mask, {arguments}: ({expression}) & mask')


# VERILOG
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r'/\*.*?\*/', ' ', source, flags=re.S)
    source = re.sub(r'//[^\n]*', ' ', source)
    return TOKEN_RE.findall(source)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self):
        self.ports = {}            # bit name: direction
        self.instances = {}        # name: (cell, {pin: net})
        self.aliases = {}          # net: net

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def read_verilog(path, top):
    words = tokens_of(path)
    netlist = Netlist()
    widths = {}
    position = 0

    def expression(position):
        """One net expression: a list of bit names, most significant first."""
        word = words[position]
        if word == '{':
            bits = []
            position += 1
            while words[position] != '}':
                part, position = expression(position)
                bits.extend(part)
                if words[position] == ',':
                    position += 1
            return bits, position + 1
        if "'" in word:
            size, value = word.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]
            number = int(value[1:].replace('_', ''), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))], position + 1
        name = plain(word)
        position += 1
        if position < len(words) and words[position] == '[':
            high = int(words[position + 1])
            if words[position + 2] == ':':
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f'{name}[{i}]' for i in range(high, low + step, step)], position
            return [f'{name}[{high}]'], position + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{i}]' for i in range(high, low + step, step)], position
        return [name], position

    in_top = False
    while position < len(words):
        word = words[position]
        if word == 'module':
            in_top = plain(words[position + 1]) == top
            while words[position] != ';':
                position += 1
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if word == 'endmodule':
            in_top = False
            position += 1
            continue
        if word in ('input', 'output', 'inout', 'wire'):
            position += 1
            span = None
            if words[position] == '[':
                span = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ';':
                if words[position] != ',':
                    name = plain(words[position])
                    if span:
                        widths[name] = span
                    if word != 'wire':
                        if span:
                            high, low = span
                            for i in range(min(high, low), max(high, low) + 1):
                                netlist.ports[f'{name}[{i}]'] = word
                        else:
                            netlist.ports[name] = word
                position += 1
            position += 1
            continue
        if word == 'assign':
            left, position = expression(position + 1)
            position += 1                      # '='
            right, position = expression(position)
            for a, b in zip(left, right):
                netlist.aliases[a] = b
            position += 1
            continue
        # instance
        cell = word
        position += 1
        if words[position] == '#':
            depth = 0
            while True:
                if words[position] == '(':
                    depth += 1
                elif words[position] == ')':
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = plain(words[position])
        position += 2                          # name, '('
        pins = {}
        while words[position] != ')':
            if words[position] == '.':
                pin = plain(words[position + 1])
                position += 3                  # '.', pin, '('
                if words[position] == ')':
                    bits = []
                else:
                    bits, position = expression(position)
                position += 1                  # ')'
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            else:
                position += 1
        position += 2                          # ')', ';'
        netlist.instances[name] = (cell, pins)
    # Aliases resolve toward the driven side: a port bit takes the name of its net.
    for net in list(netlist.aliases):
        netlist.aliases[net] = netlist.find(netlist.aliases[net])
    return netlist


# SIMULATION
CONSTANT = 'constant'

# Vectors come in slices of one bias each, so that wide compares and rare enables
# toggle too: uniform, then most leaves zero or one, then a bias drawn per leaf.
BIASES = [(0, 0), (0, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
MIXED_SLICES = 8


def biased_slice(size, depth, ones):
    value = random.getrandbits(size)
    for _ in range(depth):
        if ones:
            value |= random.getrandbits(size)
        else:
            value &= random.getrandbits(size)
    return value


def biased_word(width):
    slices = len(BIASES) + MIXED_SLICES
    size = width // slices
    word = 0
    for index in range(slices):
        depth, ones = BIASES[index] if index < len(BIASES) else random.choice(BIASES)
        word |= biased_slice(size, depth, ones) << (index * size)
    return word


class Model:
    """A netlist with its cells' functions, values on every net, and endpoints."""

    def __init__(self, netlist, library, width, seed_values):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}          # net: (instance, pin)
        self.loads = defaultdict(list)
        self.values = {}
        self.endpoints = {}       # key: net
        self.registers = {}       # register name: instance
        self.seed_values = seed_values
        self.leaf_nets = {}       # net: (leaf key, polarity)
        self.functions = {}
        self.order = []
        self.combinational = set()
        for name, (cell_name, pins) in netlist.instances.items():
            cell = library.get(cell_name)
            for pin, net in pins.items():
                net = netlist.find(net)
                base_pin = pin.split('[')[0]
                if cell is not None and (pin in cell.outputs or base_pin in cell.outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def leaf(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = biased_word(self.width)
        return self.seed_values[key]

    def simulate(self, held):
        netlist = self.netlist
        values = self.values
        values.clear()
        values["1'b0"] = 0
        values["1'b1"] = self.mask
        leaves = self.leaf_nets
        leaves["1'b0"] = (CONSTANT, 0)
        leaves["1'b1"] = (CONSTANT, 1)
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                net = netlist.find(bit)
                if bit in held:
                    values[net] = held[bit]
                    leaves[net] = (CONSTANT, 1 if held[bit] else 0)
                else:
                    values[net] = self.leaf(('port', bit))
                    leaves[net] = (('port', bit), 0)
        pending = []
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.library.get(cell_name)
            if cell is None:
                raise SystemExit(f'no Liberty cell {cell_name} for {name}')
            if cell.clock_gate:
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        values[netlist.find(net)] = self.leaf(('clock', name))
                        leaves[netlist.find(net)] = (('clock', name), 0)
                self.endpoints[('enable', name)] = netlist.find(pins.get('ENA', "1'b1"))
            elif cell.sequential:
                state = self.leaf(('register', name))
                self.registers[name] = name
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        inverted = self.sequential_output(function, 0) != 0
                        values[netlist.find(pins[pin])] = self.sequential_output(function, state) & self.mask
                        leaves[netlist.find(pins[pin])] = (('register', name), 1 if inverted else 0)
                if 'D' in pins:
                    self.endpoints[('register', name)] = netlist.find(pins['D'])
            elif not cell.outputs or all(f is None for f in cell.outputs.values()) and cell.inputs:
                # a macro: outputs are leaves, inputs are endpoints
                for pin, net in pins.items():
                    base_pin = pin.split('[')[0]
                    if base_pin in cell.outputs or pin in cell.outputs:
                        values[netlist.find(net)] = self.leaf(('macro', name, pin))
                        leaves[netlist.find(net)] = (('macro', name, pin), 0)
                    elif base_pin != 'clk':
                        self.endpoints[('macro', name, pin)] = netlist.find(net)
            else:
                pending.append(name)
        for bit, direction in netlist.ports.items():
            if direction == 'output' and not bit.startswith('scan_out'):
                self.endpoints[('port', bit)] = netlist.find(bit)
        self.order = self.evaluate(pending)
        self.combinational = set(self.order)

    @staticmethod
    def sequential_output(function, state):
        if function in ('IQ', 'IQ1'):
            return state
        if function in ('IQN', 'IQN1', '!IQ', '(!IQ)'):
            return ~state
        raise SystemExit(f'unknown flop output {function}')

    def evaluate(self, names):
        """Evaluates combinational cells in topological order; returns that order."""
        netlist = self.netlist
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in names:
            cell_name, pins = netlist.instances[name]
            cell = self.library[cell_name]
            missing = {netlist.find(pins[pin]) for pin in cell.inputs if pin in pins}
            missing = {net for net in missing if net not in self.values and net in self.driver}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        order = []
        functions = self.functions
        while ready:
            name = ready.pop()
            order.append(name)
            cell_name, pins = netlist.instances[name]
            cell = self.library[cell_name]
            if cell_name not in functions:
                functions[cell_name] = {pin: compile_function(text, cell.inputs)
                                        for pin, text in cell.outputs.items()}
            arguments = [self.values.get(netlist.find(pins[pin]), 0) if pin in pins else 0
                         for pin in cell.inputs]
            for pin, function in functions[cell_name].items():
                if pin not in pins:
                    continue
                net = netlist.find(pins[pin])
                self.values[net] = function(self.mask, *arguments)
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f'combinational loop or undriven input at {stuck[:5]}')
        return order


# PROOF
# A truth table holds one bit per assignment of its cut nets. Small cuts use short tables,
# and a cut that outgrows them is tried again on long ones.
TABLE_SIZES = (12, 20)


def variable_tables(count):
    bits = 1 << count
    tables = []
    for index in range(count):
        block = 1 << index
        word = ((1 << block) - 1) << block
        width = 2 * block
        while width < bits:
            word |= word << width
            width *= 2
        tables.append(word)
    return tables, (1 << bits) - 1


VARIABLES = {count: variable_tables(count) for count in TABLE_SIZES}


def cofactor(table, index, value, tables, mask):
    """The table with one variable fixed, still over every variable."""
    shift = 1 << index
    if value:
        part = table & tables[index]
        return part | (part >> shift)
    part = table & ~tables[index] & mask
    return part | (part << shift)


class Unproven(Exception):
    pass


class Prover:
    """Classes of proved equal nets across the routed (side 0) and new (side 1) netlists.

    A net belongs to a class as a literal (class, polarity). Leaves of the same name
    share a class. A combinational net joins a class once its cone, cut at nets of
    known classes, has the same truth table as a member's cone over every assignment
    of the cut, so a class never holds two different functions.
    """

    def __init__(self, base, new, base_values, cell_limit):
        self.models = (base, new)
        self.values = (base_values, new.values)
        self.cell_limit = cell_limit
        self.literal = ({}, {})
        self.members = defaultdict(lambda: ([], []))
        self.cuts = set()         # routed nets whose loads move to a new net
        self.classes = 0
        self.wide = False         # long tables, for the endpoint proofs only
        for side, model in enumerate(self.models):
            for net, (key, polarity) in model.leaf_nets.items():
                self.bind(side, net, key, polarity)

    def bind(self, side, net, identity, polarity):
        self.literal[side][net] = (identity, polarity)
        self.members[identity][side].append((net, polarity))

    def fresh(self):
        self.classes += 1
        return ('class', self.classes)

    @staticmethod
    def context(depth, size=TABLE_SIZES[0]):
        tables, mask = VARIABLES[size]
        return {'memo': ({}, {}), 'variables': {}, 'cells': 0, 'depth': depth,
                'tables': tables, 'mask': mask}

    def variable(self, literal, context):
        identity, polarity = literal
        mask = context['mask']
        if identity == CONSTANT:
            return mask if polarity else 0
        index = context['variables'].setdefault(identity, len(context['variables']))
        if index >= len(context['tables']):
            raise Unproven('variables')
        table = context['tables'][index]
        return table ^ mask if polarity else table

    def table(self, side, net, depth, context):
        memo = context['memo'][side]
        if net in memo:
            return memo[net]
        model = self.models[side]
        literal = self.literal[side].get(net)
        driver = model.driver.get(net)
        combinational = driver is not None and driver[0] in model.combinational
        if literal is not None and (depth >= context['depth'] or not combinational
                                    or (side == 0 and net in self.cuts)):
            result = self.variable(literal, context)
        elif not combinational:
            raise Unproven
        else:
            context['cells'] += 1
            if context['cells'] > self.cell_limit:
                raise Unproven('cells')
            name, pin = driver
            cell_name, pins = model.netlist.instances[name]
            cell = model.library[cell_name]
            arguments = [self.table(side, model.netlist.find(pins[input_pin]), depth + 1, context)
                         if input_pin in pins else 0 for input_pin in cell.inputs]
            result = model.functions[cell_name][pin](context['mask'], *arguments)
        memo[net] = result
        return result

    def alias(self, side, net):
        """The literal of a known class that a net's cell computes from its inputs, if any."""
        context = self.context(1)
        try:
            table = self.table(side, net, 0, context)
        except Unproven:
            return None
        mask = context['mask']
        if table in (0, mask):
            return (CONSTANT, 1 if table else 0)
        for identity, index in context['variables'].items():
            if table == context['tables'][index]:
                return (identity, 0)
            if table == context['tables'][index] ^ mask:
                return (identity, 1)
        return None

    def prove(self, base_net, new_net, polarity):
        """True when base_net equals new_net (inverted when polarity is 1) for every cut value."""
        for depth in (1, 2, 3):
            for size in TABLE_SIZES:
                context = self.context(depth, size)
                try:
                    left = self.table(0, base_net, 0, context)
                    right = self.table(1, new_net, 0 if new_net not in self.literal[1] else depth, context)
                except Unproven as reason:
                    if str(reason) == 'variables' and size != TABLE_SIZES[-1] and self.wide:
                        continue
                    return False
                if left == (right ^ context['mask'] if polarity else right):
                    return True
                break
        return False

    def extends(self, base_net, new_net, added):
        """True when new_net, with the new registers of its support fixed at some value,
        equals base_net for every value of the registers, ports and macro outputs."""
        context = self.context(10 ** 6, TABLE_SIZES[-1])
        try:
            left = self.table(0, base_net, 0, context)
            right = self.table(1, new_net, 0, context)
        except Unproven:
            return False
        free = [index for identity, index in context['variables'].items()
                if identity[0] == 'register' and identity[1] in added]
        if len(free) > 4:
            return False
        for assignment in range(1 << len(free)):
            table = right
            for bit, index in enumerate(free):
                table = cofactor(table, index, (assignment >> bit) & 1, context['tables'], context['mask'])
            if table == left:
                return True
        return False

    def candidates(self, net, by_value, limit):
        """New nets with the value of a routed net or its complement, structural neighbours first."""
        base, new = self.models
        value = self.values[0].get(net)
        if value is None:
            return []
        mask = new.mask
        complement = ~value & mask
        found = []
        name, _ = base.driver[net]
        cell_name, pins = base.netlist.instances[name]
        for input_pin in base.library[cell_name].inputs:
            literal = self.literal[0].get(base.netlist.find(pins.get(input_pin, '')))
            if literal is None or literal[0] == CONSTANT:
                continue
            for partner, _ in self.members[literal[0]][1][:4]:
                for reader, _ in new.loads.get(partner, [])[:16]:
                    if reader not in new.combinational:
                        continue
                    reader_cell, reader_pins = new.netlist.instances[reader]
                    for output_pin in new.library[reader_cell].outputs:
                        if output_pin in reader_pins:
                            output = new.netlist.find(reader_pins[output_pin])
                            output_value = new.values.get(output)
                            if output_value == value:
                                found.append((output, 0))
                            elif output_value == complement:
                                found.append((output, 1))
        for polarity, wanted in ((0, value), (1, complement)):
            nets = by_value.get(wanted, [])
            known = [other for other in nets if other in self.literal[1]][:limit]
            found.extend((other, polarity) for other in known)
            found.extend((other, polarity) for other in nets[:limit] if other not in self.literal[1])
        unique = []
        for item in found:
            if item not in unique:
                unique.append(item)
        return unique[:3 * limit]

    def sweep(self, substitutions, limit):
        """Classes for the routed nets in order; a substituted net takes its new net's class."""
        base, new = self.models
        by_value = defaultdict(list)
        for net, value in new.values.items():
            by_value[value].append(net)
        # buffers, inverters and ties of the new netlist join the class that they pass on
        for name in new.order:
            cell_name, pins = new.netlist.instances[name]
            for pin in new.library[cell_name].outputs:
                net = new.netlist.find(pins[pin]) if pin in pins else None
                if net is not None and net not in self.literal[1]:
                    literal = self.alias(1, net)
                    if literal is not None:
                        self.bind(1, net, *literal)
        proved = tried = 0
        for name in base.order:
            cell_name, pins = base.netlist.instances[name]
            for pin in base.library[cell_name].outputs:
                if pin not in pins:
                    continue
                net = base.netlist.find(pins[pin])
                if net in self.literal[0]:
                    continue
                if net in substitutions:
                    target = substitutions[net]
                    if target not in self.literal[1]:
                        self.bind(1, target, self.fresh(), 0)
                    self.bind(0, net, *self.literal[1][target])
                    self.cuts.add(net)
                    continue
                tried += 1
                literal = self.alias(0, net)
                if literal is not None:
                    self.bind(0, net, *literal)
                    proved += 1
                    continue
                for other, polarity in self.candidates(net, by_value, limit):
                    if self.prove(net, other, polarity):
                        if other not in self.literal[1]:
                            self.bind(1, other, self.fresh(), 0)
                        identity, other_polarity = self.literal[1][other]
                        self.bind(0, net, identity, other_polarity ^ polarity)
                        proved += 1
                        break
        return proved, tried

    def same(self, base_net, new_net):
        left = self.literal[0].get(base_net)
        right = self.literal[1].get(new_net)
        if left is not None and left == right:
            return True
        if self.values[0].get(base_net) != self.new_value(new_net):
            return False
        return self.prove(base_net, new_net, 0)

    def new_value(self, net):
        return self.models[1].values.get(net)


class Transplant:
    """Copies cones of the new netlist into the routed one, down to nets of proved classes."""

    def __init__(self, prover):
        self.prover = prover
        self.new = prover.models[1]
        self.cells = {}           # new instance: (cell, {pin: reference})
        self.registers = {}       # new register: (cell, {pin: reference})
        self.reference = {}       # new net: reference
        self.excluded = set()     # routed nets that the copy must not read

    def routed(self, literal):
        identity, polarity = literal
        if identity == CONSTANT:
            return ('tie', str(polarity))
        members = self.prover.members[identity][0]
        same = [net for net, other in members if other == polarity and net not in self.excluded]
        if same:
            return ('base', same)
        opposite = [net for net, other in members if other != polarity and net not in self.excluded]
        if opposite:
            return ('inverted', opposite)
        return None

    def net(self, net):
        """A reference for a net of the new netlist."""
        if net in self.reference:
            return self.reference[net]
        new = self.new
        literal = self.prover.literal[1].get(net)
        reference = self.routed(literal) if literal is not None else None
        driver = new.driver.get(net)
        if reference is not None:
            pass
        elif driver is None:
            raise SystemExit(f'net {net} of the new netlist has no proved net in the routed one')
        elif driver[0] in new.registers:
            reference = ('new', net)
            self.registers[driver[0]] = new.netlist.instances[driver[0]]
        elif driver[0] not in new.combinational:
            raise SystemExit(f'net {net} comes from {driver[0]}, which the routed netlist lacks')
        else:
            reference = ('new', net)
            self.reference[net] = reference
            name = driver[0]
            cell_name, pins = new.netlist.instances[name]
            connections = {}
            for pin, pin_net in pins.items():
                pin_net = new.netlist.find(pin_net)
                if pin in new.library[cell_name].outputs:
                    connections[pin] = ('new', pin_net)
                else:
                    connections[pin] = self.net(pin_net)
            self.cells[name] = (cell_name, connections)
        self.reference[net] = reference
        return reference


class Edit:
    """Substitutions of routed nets by nets of the new netlist, chosen by simulation."""

    def __init__(self, base, new):
        self.base = base
        self.new = new
        self.values = dict(base.values)
        self.position = {name: index for index, name in enumerate(base.order)}
        self.outputs = {}
        for name in base.order:
            cell_name, pins = base.netlist.instances[name]
            self.outputs[name] = [base.netlist.find(pins[pin]) for pin in base.library[cell_name].outputs
                                  if pin in pins]
        self.endpoint_of = defaultdict(list)
        for key, net in base.endpoints.items():
            self.endpoint_of[net].append(key)
        self.substitutions = {}   # base net: new net
        self.confirm = lambda net, target: True

    def mismatches(self, values):
        wrong = set()
        for key, net in self.new.endpoints.items():
            if key in self.base.endpoints and \
                    values.get(self.base.endpoints[key], 0) != self.new.values.get(net, 0):
                wrong.add(key)
        return wrong

    def propagate(self, changes):
        """Values after the nets in changes take new values, without touching self.values."""
        import heapq
        netlist = self.base.netlist
        overlay = dict(changes)
        heap = []
        queued = set()

        def push_loads(net):
            for name, _ in self.base.loads.get(net, []):
                if name in self.position and name not in queued:
                    queued.add(name)
                    heapq.heappush(heap, (self.position[name], name))

        for net in changes:
            push_loads(net)
        functions = self.base.functions
        while heap:
            _, name = heapq.heappop(heap)
            cell_name, pins = netlist.instances[name]
            cell = self.base.library[cell_name]
            arguments = []
            for pin in cell.inputs:
                if pin in pins:
                    net = netlist.find(pins[pin])
                    arguments.append(overlay[net] if net in overlay else self.values.get(net, 0))
                else:
                    arguments.append(0)
            for pin, function in functions[cell_name].items():
                if pin not in pins:
                    continue
                net = netlist.find(pins[pin])
                if net in self.substitutions:
                    continue
                value = function(self.base.mask, *arguments)
                if value != (overlay[net] if net in overlay else self.values.get(net, 0)):
                    overlay[net] = value
                    push_loads(net)
        return overlay

    def fanin(self, nets):
        netlist = self.base.netlist
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.base.driver.get(net)
            if driver is None or driver[0] not in self.position:
                continue
            cell_name, pins = netlist.instances[driver[0]]
            for pin in self.base.library[cell_name].inputs:
                if pin in pins:
                    stack.append(netlist.find(pins[pin]))
        return seen

    def new_level(self):
        level = {}
        netlist = self.new.netlist
        for name in self.new.order:
            cell_name, pins = netlist.instances[name]
            cell = self.new.library[cell_name]
            depth = 1 + max([level.get(netlist.find(pins[pin]), 0) for pin in cell.inputs if pin in pins] or [0])
            for pin in cell.outputs:
                if pin in pins:
                    level[netlist.find(pins[pin])] = depth
        return level

    def search(self, candidates_per_net, log):
        wrong = self.mismatches(self.values)
        log(f'endpoints that differ before substitution: {len(wrong)}')
        level = self.new_level()
        tried = set()
        while wrong:
            cone = self.fanin([self.base.endpoints[key] for key in wrong])
            cone = sorted(net for net in cone if net in self.base.driver and self.base.driver[net][0] in self.position
                          and net not in self.substitutions)
            known = set(self.values[net] for net in self.values)
            new_cone = set()
            stack = [self.new.endpoints[key] for key in wrong]
            while stack:
                net = stack.pop()
                if net in new_cone:
                    continue
                new_cone.add(net)
                driver = self.new.driver.get(net)
                if driver is None or driver[0] not in self.new.registers and driver[0] in self.new.netlist.instances:
                    if driver is None:
                        continue
                    cell_name, pins = self.new.netlist.instances[driver[0]]
                    cell = self.new.library[cell_name]
                    if cell.sequential or not cell.inputs:
                        continue
                    for pin in cell.inputs:
                        if pin in pins:
                            stack.append(self.new.netlist.find(pins[pin]))
            fresh = sorted((net for net in new_cone
                            if self.new.values.get(net) is not None and self.new.values[net] not in known
                            and net not in tried),
                           key=lambda net: (level.get(net, 0), net))
            if not fresh:
                return wrong
            accepted = False
            for target in fresh:
                tried.add(target)
                value = self.new.values[target]
                scored = sorted(cone, key=lambda net: ((self.values[net] ^ value).bit_count(), net))
                for net in scored[:candidates_per_net]:
                    overlay = self.propagate({net: value})
                    after = set(wrong)
                    broken = False
                    for changed_net in overlay:
                        for key in self.endpoint_of.get(changed_net, []):
                            if key not in self.new.endpoints:
                                continue
                            if overlay[changed_net] == self.new.values.get(self.new.endpoints[key], 0):
                                after.discard(key)
                            elif key not in wrong:
                                broken = True
                            else:
                                after.add(key)
                    if broken or len(after) >= len(wrong):
                        continue
                    if not self.confirm(net, target):
                        log(f'refuse {net} by {target}: no value of the new registers makes them equal')
                        continue
                    self.values.update(overlay)
                    self.substitutions[net] = target
                    log(f'substitute {net} by {target}: {len(wrong)} to {len(after)} endpoints differ')
                    wrong = after
                    accepted = True
                    break
                if accepted:
                    break
            if not accepted:
                return wrong
        return wrong


def tcl_word(text):
    return '{' + text + '}'


def tcl_reference(reference):
    kind, target = reference
    if kind in ('new', 'tie'):
        return f'{kind} {tcl_word(target)}'
    return f'{kind} {{{" ".join(tcl_word(net) for net in target[:8])}}}'


def downstream(base, outputs, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in base.loads.get(net, []):
            stack.extend(outputs.get(name, []))
    return seen


def new_readers(new, registers):
    """Nets of the new netlist whose cone reads one of the given registers."""
    stack = []
    for name in registers:
        cell_name, pins = new.netlist.instances[name]
        stack.extend(new.netlist.find(net) for pin, net in pins.items() if pin in new.library[cell_name].outputs)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in new.loads.get(net, []):
            if name in new.combinational:
                cell_name, pins = new.netlist.instances[name]
                stack.extend(new.netlist.find(pins[pin]) for pin in new.library[cell_name].outputs if pin in pins)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'])
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--candidates', type=int, default=6)
    parser.add_argument('--cone-cells', type=int, default=160,
                        help='most cells in one cone of a proof')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    arguments = parser.parse_args()
    log = lambda text: print(text, flush=True)

    random.seed(arguments.seed)
    library = read_liberty(arguments.liberty)
    held = {}
    mask = (1 << arguments.width) - 1
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = mask if value == '1' else 0
    seeds = {}
    new = Model(read_verilog(arguments.new, arguments.top), library, arguments.width, seeds)
    base = Model(read_verilog(arguments.base, arguments.top), library, arguments.width, seeds)

    # Both netlists come from one synthesis script, so every routed register has its name
    # in the new netlist. Registers are never matched by value.
    def registers(model):
        return {name for name, (cell, pins) in model.netlist.instances.items()
                if library[cell].sequential and not library[cell].clock_gate}
    missing = sorted(registers(base) - registers(new))
    if missing:
        raise SystemExit(f'registers of the routed netlist not in the new one: {missing[:5]}')
    new.simulate(held)
    base.simulate(held)

    added = [key for key in new.endpoints if key not in base.endpoints]
    if any(key[0] != 'register' for key in added):
        raise SystemExit(f'endpoints not in the routed netlist: {[k for k in added if k[0] != "register"][:5]}')
    missing = [key for key in base.endpoints if key not in new.endpoints]
    if missing:
        raise SystemExit(f'endpoints of the routed netlist not in the new one: {missing[:5]}')

    # SUBSTITUTIONS
    # Simulation proposes routed nets whose loads move to a new net. One is taken only
    # where the new net, with the new registers fixed at some value, is the routed net's
    # function over every value of its registers, ports and macro outputs, so the edit
    # extends that net and does not swap it for another.
    new_registers = {key[1] for key in added}
    edit = Edit(base, new)
    prover = Prover(base, new, edit.values, arguments.cone_cells)
    edit.confirm = lambda net, target: prover.extends(net, target, new_registers)
    wrong = edit.search(arguments.candidates, log)
    log(f'endpoints that differ in simulation after substitution: {len(wrong)}')

    # PROOF
    proved, tried = prover.sweep(edit.substitutions, arguments.candidates)
    log(f'routed nets proved equal to a new net: {proved} of {tried}')
    prover.wide = True
    reached = downstream(base, edit.outputs, list(edit.substitutions))
    reading = new_readers(new, new_registers)
    targets = []
    trusted = []
    for key in sorted(base.endpoints):
        if prover.same(base.endpoints[key], new.endpoints[key]):
            continue
        if key in wrong or new.endpoints[key] in reading and base.endpoints[key] not in reached:
            targets.append(key)
        else:
            trusted.append(key)
    log(f'endpoints copied from the new netlist: {len(targets)}')
    log(f'endpoints alike in simulation but not proved, left to the equivalence check: {len(trusted)}')
    for key in trusted:
        log(f'not proved {" ".join(key)}' + (' (downstream of a substitution)'
                                              if base.endpoints[key] in reached else ''))
    useful = dict(edit.substitutions)

    # COPIES
    # A substituted net's new function may read no routed net downstream of any
    # substitution, which keeps the edit free of loops. Endpoint cones may read every
    # proved net.
    transplant = Transplant(prover)
    transplant.excluded = downstream(base, edit.outputs, list(useful))
    substituted = {net: transplant.net(target) for net, target in sorted(useful.items())}
    transplant.excluded = set(useful)
    endpoints = [(key, transplant.net(new.endpoints[key])) for key in targets]
    for key in added:
        transplant.registers[key[1]] = new.netlist.instances[key[1]]
    done = set()
    while set(transplant.registers) - done:
        for name in sorted(set(transplant.registers) - done):
            done.add(name)
            cell_name, pins = new.netlist.instances[name]
            if name in base.netlist.instances:
                raise SystemExit(f'new register {name} is already in the routed netlist')
            connections = {}
            for pin, pin_net in pins.items():
                pin_net = new.netlist.find(pin_net)
                if pin in library[cell_name].outputs:
                    connections[pin] = ('new', pin_net)
                elif pin == 'CLK':
                    connections[pin] = ('clock', pin_net)
                else:
                    connections[pin] = transplant.net(pin_net)
            transplant.registers[name] = (cell_name, connections)

    # registers on the same clock net as each new one, closest names first
    siblings = {}
    for name, (cell_name, connections) in transplant.registers.items():
        clock = connections['CLK'][1]
        same = [other for other, (other_cell, pins) in new.netlist.instances.items()
                if other != name and other in base.netlist.instances and pins.get('CLK') is not None
                and new.netlist.find(pins['CLK']) == clock]
        prefix = lambda other: len(os.path.commonprefix([name, other]))
        siblings[name] = sorted(same, key=lambda other: (-prefix(other), other))[:8]

    with open(arguments.out, 'w') as out:
        out.write('set eco_registers {\n')
        for name, (cell_name, connections) in sorted(transplant.registers.items()):
            pins = ' '.join(f'{pin} {{{tcl_reference(ref) if ref[0] != "clock" else "clock " + tcl_word(ref[1])}}}'
                            for pin, ref in sorted(connections.items()))
            out.write(f'  {{{tcl_word(name)} {cell_name} {{{pins}}}}}\n')
        out.write('}\nset eco_clock_siblings {\n')
        for name, names in sorted(siblings.items()):
            out.write(f'  {tcl_word(name)} {{{" ".join(tcl_word(other) for other in names)}}}\n')
        out.write('}\nset eco_cells {\n')
        for name, (cell_name, connections) in sorted(transplant.cells.items()):
            pins = ' '.join(f'{pin} {{{tcl_reference(ref)}}}' for pin, ref in sorted(connections.items()))
            out.write(f'  {{{tcl_word(name)} {cell_name} {{{pins}}}}}\n')
        out.write('}\nset eco_substitutions {\n')
        for net, reference in sorted(substituted.items()):
            out.write(f'  {{{tcl_word(net)} {{{tcl_reference(reference)}}}}}\n')
        out.write('}\nset eco_endpoints {\n')
        for key, reference in endpoints:
            kind = key[0]
            if kind == 'register':
                where = f'{tcl_word(key[1])} D'
            elif kind == 'enable':
                where = f'{tcl_word(key[1])} ENA'
            elif kind == 'macro':
                where = f'{tcl_word(key[1])} {tcl_word(key[2])}'
            else:
                where = f'{{}} {tcl_word(key[1])}'
            out.write(f'  {{{kind} {where} {{{tcl_reference(reference)}}}}}\n')
        out.write('}\n')

    log(f'substitutions {len(substituted)}, endpoints rewired {len(endpoints)}, '
        f'registers added {len(transplant.registers)}, cells added {len(transplant.cells)}')
    for key, _ in endpoints:
        log(f'rewired {" ".join(key)}')
    for name in sorted(transplant.registers):
        log(f'register {name}')
    counts = defaultdict(int)
    for cell_name, _ in transplant.cells.values():
        counts[cell_name] += 1
    for cell_name, count in sorted(counts.items()):
        log(f'cell {cell_name} {count}')


if __name__ == '__main__':
    main()
