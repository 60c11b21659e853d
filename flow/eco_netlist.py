#!/usr/bin/env python3
"""Find the logic that a functional ECO must add to a routed netlist.

Both netlists are simulated with the same random values on ports, register
outputs and macro outputs. Endpoints (register D pins, clock-gate enables,
macro inputs and output ports) whose values differ mark the changed logic.
Their cones are copied from the new netlist, down to nets that the routed
netlist already holds, and written as a Tcl list of edits.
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
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)))
    for name in names:
        if name not in inputs:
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
        self.classes = {}         # register: name of its class
        self.functions = {}
        self.order = []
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
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                values[bit] = held.get(bit, self.leaf(('port', bit)))
        pending = []
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.library.get(cell_name)
            if cell is None:
                raise SystemExit(f'no Liberty cell {cell_name} for {name}')
            if cell.clock_gate:
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        values[netlist.find(net)] = self.leaf(('clock', name))
                self.endpoints[('enable', name)] = netlist.find(pins.get('ENA', "1'b1"))
            elif cell.sequential:
                state = self.leaf(('register', self.classes.get(name, name)))
                self.registers[name] = name
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        values[netlist.find(pins[pin])] = self.sequential_output(function, state) & self.mask
                if 'D' in pins:
                    self.endpoints[('register', name)] = netlist.find(pins['D'])
            elif not cell.outputs or all(f is None for f in cell.outputs.values()) and cell.inputs:
                # a macro: outputs are leaves, inputs are endpoints
                for pin, net in pins.items():
                    base_pin = pin.split('[')[0]
                    if base_pin in cell.outputs or pin in cell.outputs:
                        values[netlist.find(net)] = self.leaf(('macro', name, pin))
                    elif base_pin != 'clk':
                        self.endpoints[('macro', name, pin)] = netlist.find(net)
            else:
                pending.append(name)
        for bit, direction in netlist.ports.items():
            if direction == 'output' and not bit.startswith('scan_out'):
                self.endpoints[('port', bit)] = netlist.find(bit)
        self.order = self.evaluate(pending)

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


# CHANGED LOGIC
def popcount(value):
    return bin(value).count('1')


class Transplant:
    """Copies the cones of changed endpoints from the new netlist into the routed one."""

    def __init__(self, base, new, trust):
        self.base = base
        self.new = new
        self.trust = trust
        self.by_value = defaultdict(list)
        for net, value in base.values.items():
            if net in base.driver or net in base.netlist.ports:
                self.by_value[value].append(net)
        self.cells = {}           # new instance: (cell, {pin: reference})
        self.registers = {}       # new register: (cell, {pin: reference})
        self.inverters = {}       # base net: inverter name
        self.reference = {}       # new net: reference
        self.stops = 0

    def trusted(self, value):
        ones = popcount(value)
        return self.trust <= ones <= self.new.width - self.trust

    def net(self, net):
        """A reference for a net of the new netlist: ('base', [nets]), ('new', net) or ('inverted', [nets])."""
        if net in self.reference:
            return self.reference[net]
        new = self.new
        value = new.values.get(net)
        if value is None:
            raise SystemExit(f'net {net} of the new netlist has no value')
        matches = self.by_value.get(value)
        inverted = self.by_value.get(~value & new.mask)
        driver = new.driver.get(net)
        if matches and (self.trusted(value) or driver is None):
            reference = ('base', matches)
        elif driver is not None and driver[0] in new.registers:
            reference = ('new', net)
            self.registers[driver[0]] = new.netlist.instances[driver[0]]
        elif inverted and self.trusted(value):
            reference = ('inverted', inverted)
        elif driver is None:
            raise SystemExit(f'net {net} of the new netlist is not in the routed one')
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


def correspond(model, held, rounds, alone=()):
    """Puts registers that hold equal values from reset into one class.

    Registers in alone keep a class of their own. Random values rarely enable a
    control register's write, so registers that only hold would otherwise stay in
    one class, and a new one would take the value of an old one.
    """
    registers = [name for name, (cell, pins) in model.netlist.instances.items()
                 if model.library[cell].sequential and not model.library[cell].clock_gate and 'D' in pins]
    classes = {name: (name if name in alone else '') for name in registers}
    count = 1
    for _ in range(rounds):
        model.classes = classes
        model.simulate(held)
        groups = {}
        for name in registers:
            key = (classes[name], model.values.get(model.endpoints[('register', name)], 0))
            groups.setdefault(key, name)
        classes = {name: groups[(classes[name], model.values.get(model.endpoints[('register', name)], 0))]
                   for name in registers}
        if len(groups) == count:
            break
        count = len(groups)
    else:
        raise SystemExit('register classes did not settle')
    model.classes = classes
    model.simulate(held)
    return classes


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
    if kind == 'new':
        return f'new {tcl_word(target)}'
    return f'{kind} {{{" ".join(tcl_word(net) for net in target[:8])}}}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'])
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--trust', type=int, default=8,
                        help='fewest ones or zeros a value needs before a net is reused on it')
    parser.add_argument('--candidates', type=int, default=6)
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
    # Registers that keep their names in both syntheses are matched by name alone.
    base_registers = {name for name, (cell, _) in base.netlist.instances.items()
                      if library[cell].sequential and not library[cell].clock_gate}
    if base_registers <= set(new.netlist.instances):
        classes = {}
        new.simulate(held)
    else:
        classes = correspond(new, held, 60, alone=set(new.netlist.instances) - set(base.netlist.instances))
    log(f'register classes: {len(set(classes.values()))} of {len(classes)} registers merged by value')
    base.classes = classes
    base.simulate(held)

    added = [key for key in new.endpoints if key not in base.endpoints]
    if any(key[0] != 'register' for key in added):
        raise SystemExit(f'endpoints not in the routed netlist: {[k for k in added if k[0] != "register"][:5]}')
    missing = [key for key in base.endpoints if key not in new.endpoints]
    if missing:
        raise SystemExit(f'endpoints of the routed netlist not in the new one: {missing[:5]}')

    edit = Edit(base, new)
    wrong = edit.search(arguments.candidates, log)
    log(f'endpoints left to copy: {len(wrong)}')

    # copies of the new logic, reusing routed nets by their values after substitution
    transplant = Transplant(base, new, arguments.trust)
    transplant.by_value = defaultdict(list)
    for net, value in edit.values.items():
        if (net in base.driver or net in base.netlist.ports) and net not in edit.substitutions:
            transplant.by_value[value].append(net)
    substituted = {}
    for net, target in edit.substitutions.items():
        downstream = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in downstream:
                continue
            downstream.add(item)
            for name, _ in base.loads.get(item, []):
                stack.extend(edit.outputs.get(name, []))
        saved = transplant.by_value
        transplant.by_value = defaultdict(list, {value: [n for n in nets if n not in downstream]
                                                 for value, nets in saved.items()})
        transplant.reference = {}
        substituted[net] = transplant.net(target)
        transplant.by_value = saved
    transplant.reference = {}
    targets = [(key, transplant.net(new.endpoints[key])) for key in sorted(wrong)]
    for key in added:
        transplant.registers[key[1]] = new.netlist.instances[key[1]]
    done = set()
    while set(transplant.registers) - done:
        for name in sorted(set(transplant.registers) - done):
            done.add(name)
            cell_name, pins = new.netlist.instances[name]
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
        out.write(f'set eco_substitutions_found {len(substituted)}\n')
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
        for key, reference in targets:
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

    log(f'substitutions {len(substituted)}, endpoints rewired {len(targets)}, '
        f'registers added {len(transplant.registers)}, cells added {len(transplant.cells)}')
    for key, _ in targets:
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
