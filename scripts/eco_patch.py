#!/usr/bin/env python3
"""Functional patch of the routed netlist towards the patched RTL's synthesis, as a Tcl file."""

import argparse
import collections
import glob
import gzip
import hashlib
import heapq
import os
import re
import sys
import time

import numpy as np

WORDS = 1536
VECTORS = 64 * WORDS
ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)
IDENTIFIER = r'\\\S+|[A-Za-z_][\w$]*'

# A net is reused only when its value has this many ones and zeros
INFORMATIVE = 64

GENERIC_CELLS = {
    '$_BUF_': 'A', '$_NOT_': '~A',
    '$_AND_': 'A & B', '$_OR_': 'A | B', '$_XOR_': 'A ^ B',
    '$_NAND_': '~(A & B)', '$_NOR_': '~(A | B)', '$_XNOR_': '~(A ^ B)',
    '$_ANDNOT_': 'A & ~B', '$_ORNOT_': 'A | ~B',
    '$_MUX_': '(A & ~S) | (B & S)', '$_NMUX_': '~((A & ~S) | (B & S))',
    '$_AOI3_': '~((A & B) | C)', '$_OAI3_': '~((A | B) & C)',
    '$_AOI4_': '~((A & B) | (C & D))', '$_OAI4_': '~((A | B) & (C | D))',
}
GENERIC_FLOP = re.compile(r'^\$_(S?DFF|SDFFC?E|DFFE)')
CLOCK_PINS = {'CLK', 'wclk', 'rclk'}


def liberty_functions(corner='SS'):
    cells = {}
    folder = os.environ['FLOW_HOME'] + '/platforms/asap7/lib/NLDM/'
    for vt in ('LVT', 'RVT', 'SLVT'):
        for path in glob.glob(f'{folder}asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*'):
            opener = gzip.open if path.endswith('.gz') else open
            cell = pin = None
            with opener(path, 'rt') as file:
                for line in file:
                    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        cell, pin = match.group(1), None
                        cells[cell] = {'outputs': {}, 'inputs': [], 'sequential': False}
                        continue
                    if cell is None:
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or 'clock_gating_integrated_cell' in line:
                        cells[cell]['sequential'] = True
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                    if match and pin:
                        if match.group(1) == 'input':
                            cells[cell]['inputs'].append(pin)
                        elif match.group(1) == 'output':
                            cells[cell]['outputs'].setdefault(pin, None)
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and pin:
                        cells[cell]['outputs'][pin] = match.group(1)
    for cell in cells.values():
        cell['code'] = {}
        for pin, function in cell['outputs'].items():
            if function is not None and not cell['sequential']:
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|').strip()
                expression = {'0': 'ZEROS', '1': 'ONES'}.get(expression, expression)
                cell['code'][pin] = compile(expression, pin, 'eval')
    return cells


def unescape(name):
    return name[1:].strip() if name.startswith('\\') else name


class Netlist:
    """Flat structural Verilog as written by Yosys or OpenROAD."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        for statement in self.statements(text[text.index(';') + 1:]):
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            match = re.match(r'(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$', statement, re.S)
            if match:
                for name in re.findall(IDENTIFIER, match.group(4)):
                    name = unescape(name)
                    if match.group(2) is not None:
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if match.group(1) != 'wire':
                        self.ports[name] = match.group(1)
                continue
            match = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
            if match:
                self.assigns.append((self.bits(match.group(1)), self.bits(match.group(2))))
                continue
            match = re.match(r'(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise ValueError('cannot read: ' + statement[:200])
            pins = {}
            connections = match.group(3)
            for pin in re.finditer(r'\.(\w+)\s*\(', connections):
                start = position = pin.end()
                depth = 1
                while depth:
                    character = connections[position]
                    if character == '\\':
                        while not connections[position].isspace():
                            position += 1
                    elif character == '(':
                        depth += 1
                    elif character == ')':
                        depth -= 1
                    position += 1
                expression = connections[start:position - 1].strip()
                pins[pin.group(1)] = self.bits(expression) if expression else []
            self.instances.append((unescape(match.group(1)), unescape(match.group(2)), pins))

    @staticmethod
    def statements(body):
        result = []
        start = position = 0
        while position < len(body):
            if body[position] == '\\':
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            if body[position] == ';':
                result.append(body[start:position])
                start = position + 1
            position += 1
        return result

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith('{'):
            inner = expression[1:expression.rindex('}')]
            parts, current, position = [], '', 0
            while position < len(inner):
                character = inner[position]
                if character == '\\':
                    end = position
                    while end < len(inner) and not inner[end].isspace():
                        end += 1
                    current += inner[position:end] + ' '
                    position = end
                    continue
                if character == ',':
                    parts.append(current)
                    current = ''
                else:
                    current += character
                position += 1
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if match:
            width = int(match.group(1))
            digits = re.sub('[xXzZ]', '0', match.group(3).replace('_', ''))
            value = int(digits, {'b': 2, 'h': 16, 'd': 10}[match.group(2)])
            return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]
        match = re.match(r'(' + IDENTIFIER + r')\s*(?:\[(\d+)(?::(\d+))?\])?$', expression, re.S)
        if not match:
            raise ValueError('cannot read expression ' + expression)
        name = unescape(match.group(1))
        if match.group(2) is not None and match.group(3) is None:
            return [f'{name}[{match.group(2)}]']
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


def register_key(instance):
    return instance.split('$_')[0].strip()


def random_words(key):
    seed = int.from_bytes(hashlib.md5(key.encode()).digest()[:8], 'little')
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64, endpoint=False)


def biased_sources():
    """Register values under which the arbiter's cases occur often.

    With uniform values the queue counters nearly always freeze the pipeline
    and almost no lane asks for a bank, so most arbiter nets would read 0. A
    quarter of the vectors take one bias, a quarter a stronger one, a quarter
    puts the lanes mostly on the head's bank, and the rest stay uniform.
    """
    def all_of(key, count):
        value = ONES
        for index in range(count):
            value = value & random_words(f'{key}#{index}')
        return value

    def any_of(key, count):
        value = ZEROS
        for index in range(count):
            value = value | random_words(f'{key}#{index}')
        return value

    profiles = []
    for strength in (0, 1):
        sources = {}
        for counter in ('replay_queue.count', 'replay_queue.verify_count'):
            for bit in (3, 4):
                sources[f'reg:{counter}[{bit}]'] = all_of(f'{counter}{bit}{strength}', 3 + strength)
        for lane in range(4):
            port = f'load[{lane}].port'
            sources[f'reg:{port}.r_valid'] = any_of(f'valid{lane}{strength}', 3)
            sources[f'reg:{port}.r_hit'] = any_of(f'hit{lane}{strength}', 3)
            sources[f'reg:{port}.r_carry_mispredict'] = all_of(f'carry{lane}{strength}', 2 + strength)
            sources[f'reg:{port}.r_replay'] = all_of(f'replay{lane}{strength}', 2 - strength)
            for bit in range(2):
                sources[f'reg:arbiter.lane_fault[{2 * lane + bit}]'] = all_of(f'fault{lane}{bit}{strength}', 3 + strength)
            for bit in (2, 3):
                sources[f'reg:arbiter.lane_way[{4 * lane + bit}]'] = all_of(f'way{lane}{bit}{strength}', 3 + strength)
        for bit in (2, 3):
            sources[f'reg:arbiter.head_way[{bit}]'] = all_of(f'head_way{bit}{strength}', 3 + strength)
        for bit in range(3):
            sources[f'reg:arbiter.loss_count[{bit}]'] = any_of(f'loss_count{bit}{strength}', 2 + strength)
        profiles.append(sources)

    # Lanes that mostly ask for the head's bank, for the mask's cases
    sources = dict(profiles[1])
    for bit in range(4):
        head_way = random_words(f'head_way{bit}')
        sources[f'reg:arbiter.head_way[{bit}]'] = head_way
        for lane in range(4):
            other = all_of(f'other_way{lane}{bit}', 3)
            sources[f'reg:arbiter.lane_way[{4 * lane + bit}]'] = head_way ^ other
    for lane in range(4):
        sources[f'reg:load[{lane}].port.r_carry_mispredict'] = all_of(f'bank_carry{lane}', 3)
        sources[f'reg:load[{lane}].port.r_replay'] = all_of(f'bank_replay{lane}', 2)
    profiles.append(sources)

    share = WORDS // 4
    mixed = {}
    for key in set().union(*profiles):
        value = random_words(key).copy()
        for number, profile in enumerate(profiles):
            if key in profile:
                value[number * share:(number + 1) * share] = profile[key][number * share:(number + 1) * share]
        mixed[key] = value
    return mixed


SOURCES = biased_sources()


def source(key):
    if key not in SOURCES:
        SOURCES[key] = random_words(key)
    return SOURCES[key]


def ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def informative(value):
    count = ones(value)
    return INFORMATIVE <= count <= VECTORS - INFORMATIVE


class Circuit:
    """A netlist with values on every net, open to edits."""

    def __init__(self, netlist, cells, label):
        self.cells = cells
        self.label = label
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(set)
        self.values = {"1'b0": ZEROS, "1'b1": ONES}
        self.outputs = set()
        self.points = {}
        self.output_points = {}
        self.input_ports = []
        alias = {}
        for left, right in netlist.assigns:
            alias.update(zip(left, right))

        def resolve(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for cell, name, pins in netlist.instances:
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and (cell in cells or cell in GENERIC_CELLS or GENERIC_FLOP.match(cell)):
                    connections[pin] = resolve(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = resolve(bit)
            self.add_instance(name, cell, connections, evaluate=False)
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction == 'input':
                    self.input_ports.append(bit)
                else:
                    self.outputs.add(resolve(bit))
                    self.output_points['out:' + bit] = resolve(bit)
        self.reset()

    def reset(self):
        """Values of every net from scratch."""
        self.values = {"1'b0": ZEROS, "1'b1": ONES}
        for bit in self.input_ports:
            self.values[bit] = source('in:' + bit)
        for name in self.instances:
            self.source_values(name)
        self.evaluate_all()

    def point_net(self, point):
        if point in self.output_points:
            return self.output_points[point]
        name, pin = self.points[point]
        return self.instances[name]['pins'][pin]

    def all_points(self):
        return list(self.points) + list(self.output_points)

    def source_values(self, name):
        instance = self.instances[name]
        connections = instance['pins']
        if instance['kind'] == 'register':
            key = 'reg:' + register_key(name)
            for pin in instance['outputs']:
                if pin in connections:
                    self.values[connections[pin]] = ~source(key) if pin == 'QN' else source(key)
        elif instance['kind'] in ('gate', 'macro'):
            for pin in instance['outputs']:
                if pin in connections:
                    self.values[connections[pin]] = source(f'out:{name}/{pin}')

    def kind(self, cell):
        if cell in GENERIC_CELLS:
            return 'generic'
        if GENERIC_FLOP.match(cell):
            return 'register'
        if cell in self.cells:
            if self.cells[cell]['sequential']:
                return 'register' if 'QN' in self.cells[cell]['outputs'] or 'Q' in self.cells[cell]['outputs'] else 'gate'
            return 'logic'
        return 'macro'

    def output_pins(self, cell):
        kind = self.kind(cell)
        if kind == 'generic':
            return ['Y']
        if kind == 'register' and GENERIC_FLOP.match(cell):
            return ['Q']
        if kind == 'macro':
            return None
        return list(self.cells[cell]['outputs'])

    def add_instance(self, name, cell, connections, evaluate=True):
        kind = self.kind(cell)
        outputs = self.output_pins(cell)
        if outputs is None:
            outputs = [pin for pin in connections if re.match(r'\w+_out\[', pin)]
        self.instances[name] = {'cell': cell, 'kind': kind, 'pins': dict(connections), 'outputs': outputs}
        for pin, net in connections.items():
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].add((name, pin))
        if kind in ('register', 'gate', 'macro'):
            prefix = 'reg:' + register_key(name) if kind == 'register' else name
            for pin, net in connections.items():
                if pin not in outputs and pin not in CLOCK_PINS and pin not in ('SE', 'SI'):
                    self.points[f'{prefix}/{pin}'] = (name, pin)
        if evaluate:
            self.source_values(name)
            self.relevel(name)
            self.evaluate(name)

    def remove_instance(self, name):
        instance = self.instances.pop(name)
        for pin, net in instance['pins'].items():
            if pin in instance['outputs']:
                del self.driver[net]
            else:
                self.loads[net].discard((name, pin))

    def value(self, net):
        if net not in self.values:
            self.values[net] = source('undriven:' + net)
        return self.values[net]

    def compute(self, name):
        instance = self.instances[name]
        cell = instance['cell']
        pins = instance['pins']
        if instance['kind'] == 'generic':
            operands = {pin: self.value(net) for pin, net in pins.items() if pin != 'Y'}
            return {'Y': eval(GENERIC_CELLS[cell], {}, operands)}
        library = self.cells[cell]
        operands = {pin: self.value(pins[pin]) if pin in pins else ZEROS for pin in library['inputs']}
        operands['ONES'] = ONES
        operands['ZEROS'] = ZEROS
        return {pin: eval(code, {}, operands) for pin, code in library['code'].items() if pin in pins}

    def combinational(self, name):
        return self.instances[name]['kind'] in ('generic', 'logic')

    def input_level(self, name):
        instance = self.instances[name]
        level = 0
        for pin, net in instance['pins'].items():
            if pin in instance['outputs'] or net not in self.driver:
                continue
            source_name = self.driver[net][0]
            if self.combinational(source_name):
                level = max(level, self.level.get(source_name, 0) + 1)
        return level

    def relevel(self, start):
        """Levels after an edit, raised through the fan-out where needed."""
        stack = [start]
        while stack:
            name = stack.pop()
            if name not in self.instances or not self.combinational(name):
                continue
            level = self.input_level(name)
            if level <= self.level.get(name, -1):
                continue
            self.level[name] = level
            instance = self.instances[name]
            for pin in instance['outputs']:
                if pin in instance['pins']:
                    stack.extend(load for load, _ in self.loads[instance['pins'][pin]])

    def evaluate_all(self):
        """Values of every net, in an order found by depth-first search."""
        self.level = {}
        done = set()
        for start in list(self.instances):
            if start in done or not self.combinational(start):
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    for pin, value in self.compute(name).items():
                        self.values[self.instances[name]['pins'][pin]] = value
                    self.level[name] = self.input_level(name)
                    done.add(name)
                    continue
                stack.append((name, True))
                instance = self.instances[name]
                for pin, net in instance['pins'].items():
                    if pin in instance['outputs'] or net not in self.driver:
                        continue
                    source_name = self.driver[net][0]
                    if source_name not in done and self.combinational(source_name):
                        stack.append((source_name, False))

    def evaluate(self, start):
        """Values after an edit at one instance, by events through the fan-out.

        Returns the nets whose values changed, with their previous values.
        """
        changed = {}
        queue = [(self.level.get(start, 0), start)]
        pending = {start}
        while queue:
            _, name = heapq.heappop(queue)
            pending.discard(name)
            if name not in self.instances or not self.combinational(name):
                continue
            for pin, value in self.compute(name).items():
                net = self.instances[name]['pins'][pin]
                old = self.values.get(net)
                if old is not None and np.array_equal(old, value):
                    continue
                if net not in changed:
                    changed[net] = old
                self.values[net] = value
                for load, _ in self.loads[net]:
                    if load not in pending and load in self.instances and self.combinational(load):
                        pending.add(load)
                        heapq.heappush(queue, (self.level.get(load, 0), load))
        return changed

    def connect(self, name, pin, net):
        old = self.instances[name]['pins'][pin]
        self.loads[old].discard((name, pin))
        self.loads[net].add((name, pin))
        self.instances[name]['pins'][pin] = net
        self.relevel(name)
        return old


def tcl(word):
    return '{' + word + '}'


# New cells and nets take a prefix that no cell of the base has
NEW_PREFIX = 'rev_'


class Patch:
    def __init__(self, base, synth, cells):
        self.base = base
        self.synth = synth
        self.cells = cells
        self.counter = 0
        self.spares = set()
        self.locations = {}
        self.near = None
        self.phase = 'set'
        self.old_values = {}
        self.corrections = []
        self.debug = bool(os.environ.get('ECO_PATCH_DEBUG'))
        self.new_instances = []
        self.new_nets = set()
        self.moves = {}
        self.copied = {}
        self.index = collections.defaultdict(set)
        for net, value in base.values.items():
            if net in base.driver:
                self.index[value.tobytes()].add(net)
        self.targets = {}
        for point in synth.all_points():
            self.targets[point] = synth.value(synth.point_net(point))

    def refresh_index(self, changed):
        for net, old in changed.items():
            if old is not None:
                self.index[old.tobytes()].discard(net)
            if net in self.base.driver:
                self.index[self.base.values[net].tobytes()].add(net)

    def mismatch(self, point):
        return ones(self.base.value(self.base.point_net(point)) ^ self.targets[point])

    def wrong_points(self):
        known = set(self.base.all_points())
        return sorted(point for point in self.targets if point in known and self.mismatch(point))

    def missing_points(self):
        known = set(self.base.all_points())
        return sorted(point for point in self.targets if point not in known)

    def new_name(self, kind):
        self.counter += 1
        return f'{NEW_PREFIX}{self.phase}_{kind}_{self.counter}'

    def reusable(self, value):
        """The net of that value nearest to the place being patched."""
        if not informative(value):
            return None
        nets = self.index.get(value.tobytes())
        if not nets:
            return None
        return min(nets, key=lambda net: (self.distance(self.base.driver[net][0]), net))

    def distance(self, name):
        if self.near is None or name not in self.locations:
            return 0
        x, y = self.locations[name]
        return abs(x - self.near[0]) + abs(y - self.near[1])

    def aim(self, name):
        self.near = self.locations.get(name, self.near)

    def add_cell(self, cell, connections, name=None):
        name = name or self.new_name('cell')
        if self.near is not None:
            self.locations[name] = self.near
        self.base.add_instance(name, cell, connections)
        self.new_instances.append(name)
        for pin, net in connections.items():
            if pin in self.base.instances[name]['outputs']:
                self.new_nets.add(net)
                self.refresh_index({net: None})
        return name

    def build(self, synth_net):
        """A net of the patched base with the value of a net of the synthesis."""
        if synth_net in self.copied:
            return self.copied[synth_net]
        if synth_net in ("1'b0", "1'b1"):
            return synth_net
        value = self.synth.value(synth_net)
        found = self.reusable(value)
        if found:
            self.copied[synth_net] = found
            return found
        inverse = self.reusable(~value)
        driver = self.synth.driver.get(synth_net)
        if driver is None:
            raise RuntimeError(f'no driver of {synth_net} in the synthesis')
        name, pin = driver
        instance = self.synth.instances[name]
        if inverse and instance['kind'] == 'logic' and not re.match(r'INV', instance['cell']):
            net = self.new_name('net')
            self.add_cell('INVx1_ASAP7_75t_L', {'A': inverse, 'Y': net})
            self.copied[synth_net] = net
            return net
        if instance['kind'] == 'register':
            return self.copy_register(name, synth_net)
        if instance['kind'] != 'logic':
            raise RuntimeError(f'{synth_net} comes from {instance["cell"]} {name}, which the base lacks')
        # Iterative copy of the cone, inputs first
        stack = [synth_net]
        while stack:
            current = stack[-1]
            if current in self.copied:
                stack.pop()
                continue
            value = self.synth.value(current)
            found = self.reusable(value)
            if found:
                self.copied[current] = found
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.copied[current] = current
                stack.pop()
                continue
            name, pin = self.synth.driver[current]
            instance = self.synth.instances[name]
            if instance['kind'] == 'register':
                self.copy_register(name, current)
                stack.pop()
                continue
            waiting = [net for input_pin, net in instance['pins'].items()
                       if input_pin not in instance['outputs'] and net not in self.copied]
            if waiting:
                stack.extend(waiting)
                continue
            connections = {}
            for cell_pin, net in instance['pins'].items():
                if cell_pin in instance['outputs']:
                    connections[cell_pin] = self.new_name('net')
                    self.copied[net] = connections[cell_pin]
                else:
                    connections[cell_pin] = self.copied[net]
            self.add_cell(instance['cell'], connections)
            stack.pop()
        return self.copied[synth_net]

    def copy_register(self, name, synth_net):
        """A register of the patched RTL that the base lacks, with its D input left for later."""
        instance = self.synth.instances[name]
        module = name.rsplit('.', 1)[0] + '.'
        neighbours = sorted(other for other in self.locations if other.startswith(module) and '$_' in other)
        if neighbours:
            self.aim(neighbours[0])
        connections = {}
        for pin, net in instance['pins'].items():
            if pin in instance['outputs']:
                connections[pin] = self.new_name('net')
                self.copied[net] = connections[pin]
            elif pin not in CLOCK_PINS:
                connections[pin] = "1'b0"
        self.add_cell(instance['cell'], connections, name=name)
        return self.copied[synth_net]

    def feeds(self, name, net):
        """Whether an instance lies in the fan-in of a net."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.base.driver:
                continue
            seen.add(current)
            driver = self.base.driver[current][0]
            instance = self.base.instances[driver]
            if driver == name and instance['kind'] in ('generic', 'logic'):
                return True
            if instance['kind'] not in ('generic', 'logic'):
                continue
            stack.extend(input_net for pin, input_net in instance['pins'].items() if pin not in instance['outputs'])
        return False

    def move(self, name, pin, net):
        if self.feeds(name, net):
            raise RuntimeError(f'moving {name}/{pin} to {net} would close a loop')
        key = (name, pin)
        if key not in self.moves:
            self.moves[key] = self.base.instances[name]['pins'][pin]
        self.base.connect(name, pin, net)
        changed = self.base.evaluate(name)
        self.refresh_index(changed)
        return changed

    def undo(self, name, pin, net, changed):
        self.base.connect(name, pin, net)
        if self.moves.get((name, pin)) == net:
            del self.moves[(name, pin)]
        restore = {}
        for changed_net, old in changed.items():
            restore[changed_net] = self.base.values[changed_net]
            self.base.values[changed_net] = old
        self.refresh_index(restore)

    def try_move(self, loads, net, point_nets, equal=False):
        """Move loads together when fewer compare points differ, or as many but by fewer values."""
        loads = [(name, pin) for name, pin in loads
                 if self.base.instances[name]['pins'][pin] != net and not self.feeds(name, net)]
        if not loads:
            return False
        affected = set()
        for name, pin in loads:
            affected.update(self.fanout_points(name, point_nets))
            affected.update(point for point in point_nets.get(self.base.instances[name]['pins'][pin], [])
                            if self.base.points.get(point) == (name, pin))
        before = {point: self.mismatch(point) for point in affected}
        undo = []
        for name, pin in loads:
            old_net = self.base.instances[name]['pins'][pin]
            undo.append((name, pin, old_net, self.move(name, pin, net)))
        after = {point: self.mismatch(point) for point in affected}
        wrong_before = sum(1 for value in before.values() if value)
        wrong_after = sum(1 for value in after.values() if value)
        better = (wrong_after, sum(after.values())) < (wrong_before, sum(before.values()))
        if equal:
            better = wrong_after <= wrong_before and sum(after.values()) <= sum(before.values())
        if self.debug:
            print(f'    try {len(loads)} loads {loads[:2]} -> {net}: {len(before)} points, wrong {wrong_before} -> '
                  f'{wrong_after}, mismatch {sum(before.values())} -> {sum(after.values())}', flush=True)
        if better:
            return True
        for name, pin, old_net, changed in reversed(undo):
            self.undo(name, pin, old_net, changed)
        return False

    def fanout_points(self, name, point_nets):
        """Compare points that an instance reaches through logic."""
        found = set()
        seen = {name}
        stack = [name]
        while stack:
            current = stack.pop()
            instance = self.base.instances[current]
            if instance['kind'] not in ('generic', 'logic'):
                continue
            for pin in instance['outputs']:
                net = instance['pins'].get(pin)
                if net is None:
                    continue
                found.update(point_nets.get(net, ()))
                if net in self.base.outputs:
                    found.update(point for point, port_net in self.base.output_points.items() if port_net == net)
                for load, _ in self.base.loads[net]:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
        return found

    def point_nets(self):
        by_net = collections.defaultdict(list)
        for point in self.base.all_points():
            if point in self.targets:
                by_net[self.base.point_net(point)].append(point)
        return by_net

    def copy_cones(self, points, log):
        for point in points:
            if point in self.base.output_points:
                raise RuntimeError(f'output port {point} differs, and ports are not patched')
            name, pin = self.base.points[point]
            self.aim(name)
            synth_net = self.synth.point_net(point)
            old = self.old_values.get(synth_net)
            self.phase = 'mask' if old is not None and not np.array_equal(old, self.synth.value(synth_net)) else 'set'
            net = self.build(self.synth.point_net(point))
            if self.base.instances[name]['pins'][pin] != net:
                self.move(name, pin, net)
            log.append(f'{point}: cone copied')

    def add_new_registers(self, log):
        """Registers of the patched RTL that the base lacks."""
        for point in self.missing_points():
            if not point.startswith('reg:'):
                raise RuntimeError(f'compare point {point} has no counterpart in the base')
            name, _ = self.synth.points[point]
            if name not in self.base.instances:
                instance = self.synth.instances[name]
                self.copy_register(name, instance['pins'][instance['outputs'][0]])
            log.append(f'{point}: new register')

    def loads_of(self, net):
        """Loads of a net that belong to the base."""
        return sorted((name, pin) for name, pin in self.base.loads[net]
                      if name in self.base.instances and name not in self.new_instances)

    def nets_of(self, value):
        """Nets of the base with this value or its inverse, each with its polarity, lowest level first."""
        found = [(net, True) for net in self.index.get(value.tobytes(), ())]
        found += [(net, False) for net in self.index.get((~value).tobytes(), ())]
        found = [(net, polarity) for net, polarity in found if net in self.base.driver]
        return sorted(found, key=lambda item: (self.base.level.get(self.base.driver[item[0]][0], 0), item[0]))

    def literal(self, value, earliest=False):
        """A net of this value, from the base or through an inverter of its inverse."""
        if not informative(value):
            return None
        if earliest:
            nets = self.nets_of(value)
            if not nets:
                return None
            net, polarity = nets[0]
            if polarity:
                return net
            return self.gate('INVx1_ASAP7_75t_L', {'A': net})
        found = self.reusable(value)
        if found:
            return found
        inverse = self.reusable(~value)
        if inverse is None:
            return None
        return self.gate('INVx1_ASAP7_75t_L', {'A': inverse})

    def gate(self, cell, inputs):
        net = self.new_name('net')
        self.add_cell(cell, dict(inputs, Y=net))
        return net

    def insert(self, net, loads, cell, inputs, pin, point_nets):
        """A gate between a net and some of its loads, kept when fewer compare points differ."""
        output = self.gate(cell, dict(inputs, **{pin: net}))
        return self.try_move(loads, output, point_nets)

    def sweep(self):
        """Logic of the base that drives nothing any more."""
        removed = []
        candidates = set(name for name in self.base.instances if self.base.combinational(name))
        changed = True
        while changed:
            changed = False
            for name in sorted(candidates):
                if name not in self.base.instances:
                    continue
                instance = self.base.instances[name]
                if re.match(r'TIE', instance['cell']) or name in self.spares:
                    continue
                nets = [instance['pins'][pin] for pin in instance['outputs'] if pin in instance['pins']]
                if any(self.base.loads[net] or net in self.base.outputs for net in nets):
                    continue
                self.base.remove_instance(name)
                candidates.discard(name)
                if name in self.new_instances:
                    self.new_instances.remove(name)
                else:
                    removed.append(name)
                changed = True
        return removed


BUFFER = re.compile(r'(BUF|HB|INV)')
AO_GATES = {1: ('OR2x2_ASAP7_75t_L', ['A'], 'B'), 2: ('AO21x1_ASAP7_75t_L', ['A1', 'A2'], 'B'),
            3: ('AO31x2_ASAP7_75t_L', ['A1', 'A2', 'A3'], 'B')}
OA_GATES = {1: ('AND2x2_ASAP7_75t_L', ['A'], 'B'), 2: ('OA21x2_ASAP7_75t_L', ['A1', 'A2'], 'B'),
            3: ('OA31x2_ASAP7_75t_L', ['A1', 'A2', 'A3'], 'B1')}
AND_GATES = {2: ('AND2x2_ASAP7_75t_L', 'AB'), 3: ('AND3x1_ASAP7_75t_L', 'ABC'),
             4: ('AND4x1_ASAP7_75t_L', 'ABCD'), 5: ('AND5x1_ASAP7_75t_L', 'ABCDE')}


def and_gate(patch, nets):
    if len(nets) == 1:
        return nets[0]
    if len(nets) > 5:
        return and_gate(patch, [nets[0], and_gate(patch, nets[1:])])
    cell, pins = AND_GATES[len(nets)]
    return patch.gate(cell, dict(zip(pins, nets)))


def register_value(patch, key):
    if not any(point.startswith(f'reg:{key}/') for point in patch.base.points):
        raise RuntimeError(f'no register {key} in the base')
    return source('reg:' + key)


def low_carry(patch, port, operands, width):
    """Carry out of the low bits of two operand registers, in pairs, from their inverted outputs.

    Each pair gives its generate through a majority gate and its propagate through
    an AO22, and the pairs are chained by OA21 gates. Every net is inverted, since
    the scan flops have QN outputs only.
    """
    inverted = []
    for bit in range(width):
        pair = []
        for operand in operands:
            net = patch.literal(~register_value(patch, f'{port}.{operand}[{bit}]'))
            if net is None:
                raise RuntimeError(f'no net of {port}.{operand}[{bit}]')
            pair.append(net)
        inverted.append(pair)
    carry = None
    for low in range(0, width, 2):
        (a0, b0), (a1, b1) = inverted[low], inverted[low + 1]
        kill = patch.gate('OR2x2_ASAP7_75t_L', {'A': a0, 'B': b0})
        generate = patch.gate('MAJx2_ASAP7_75t_L', {'A': a1, 'B': b1, 'C': kill})
        if carry is None:
            carry = generate
            continue
        propagate = patch.gate('AO22x1_ASAP7_75t_L', {'A1': a1, 'A2': b1, 'B1': a0, 'B2': b0})
        carry = patch.gate('OA21x2_ASAP7_75t_L', {'A1': propagate, 'A2': carry, 'B': generate})
    return carry


def spread_xor(patch, net, select, visited, point_nets):
    """XOR gates with the select on a net's loads, after any single chain of buffers.

    A buffer whose output feeds one more buffer is followed, so the gate sits where
    the chain starts to fan out and drives only that buffer. Loads that need the old
    value keep it, because a move is kept only when fewer compare points differ.
    """
    visited.add(net)
    group = []
    for name, pin in patch.loads_of(net):
        instance = patch.base.instances[name]
        if BUFFER.match(instance['cell']):
            output = instance['pins'][instance['outputs'][0]]
            following = patch.loads_of(output)
            if len(following) == 1 and BUFFER.match(patch.base.instances[following[0][0]]['cell']):
                spread_xor(patch, output, select, visited, point_nets)
                continue
        group.append((name, pin))
    if not group:
        return 0
    patch.aim(patch.base.driver[net][0])
    if patch.insert(net, group, 'XOR2x2_ASAP7_75t_L', {'B': select}, 'A', point_nets):
        return 1
    count = 0
    for load in group:
        count += patch.insert(net, [load], 'XOR2x2_ASAP7_75t_L', {'B': select}, 'A', point_nets)
    return count


def carry_select(patch, synth, reference, operands, width, log):
    """Real carry into the set index of every port.

    The base's set sum stays as the select's first input. The second input is the
    set plus one, so bit k flips when the carry is 1 and bits k-1 to 0 of the set are
    all 1. That term arrives with the low carry, ahead of the set bit, and one XOR per
    bit applies it.
    """
    patch.phase = 'set'
    pattern = re.compile(r'(.+)\.read_set\[(\d+)\]')
    ports = collections.defaultdict(int)
    for net in synth.driver:
        match = pattern.fullmatch(net)
        if match:
            ports[match.group(1)] = max(ports[match.group(1)], int(match.group(2)) + 1)
    for port, size in sorted(ports.items()):
        bits = [f'{port}.read_set[{k}]' for k in range(size)]
        old = [reference.value(bit) for bit in bits]
        new = [synth.value(bit) for bit in bits]
        roots = [patch.nets_of(value) for value in old]
        if not all(roots):
            raise RuntimeError(f'{port}: a set bit has no net in the base')
        patch.aim(patch.base.driver[roots[0][0][0]][0])

        carry_inverted = low_carry(patch, port, operands, width)
        if not np.array_equal(patch.base.value(carry_inverted), ~(old[0] ^ new[0])):
            raise RuntimeError(f'{port}: the low carry does not give the revised set')
        carry = patch.gate('INVx1_ASAP7_75t_L', {'A': carry_inverted})
        set_bits = [patch.literal(value, earliest=True) for value in old]

        inserted = 0
        for k in range(size):
            select = and_gate(patch, [carry] + set_bits[:k])
            if not np.array_equal(patch.base.value(select), old[k] ^ new[k]):
                raise RuntimeError(f'{bits[k]}: the select term is wrong')
            visited = set()
            while True:
                nets = [net for net, _ in patch.nets_of(old[k])
                        if net not in visited and net not in patch.new_nets and patch.loads_of(net)]
                if not nets:
                    break
                inserted += spread_xor(patch, nets[0], select, visited, patch.point_nets())
        log.append(f'{port}: low carry and set select, {inserted} XOR gates on the set bits')


def mask_gate(patch, net, polarity, kind, terms):
    """One gate on a net of a signal's old function, for new = old | AND(terms) or old & ~AND(terms)."""
    if (kind == 'or') == polarity:
        cell, pins, pin = AO_GATES[len(terms)]
        literals = [patch.literal(term) for term in terms]
    else:
        cell, pins, pin = OA_GATES[len(terms)]
        literals = [patch.literal(~term) for term in terms]
    if None in literals:
        raise RuntimeError('a term of the mask has no net in the base')
    loads = patch.loads_of(net)
    patch.aim(patch.base.driver[net][0])
    output = patch.gate(cell, dict(zip(pins, literals), **{pin: net}))
    for name, pin_name in loads:
        patch.move(name, pin_name, output)
    patch.corrections.append((output, net))
    return len(loads)


def starvation_mask(patch, synth, reference, mask, old_values, log):
    """Replay starvation mask on the nets of the arbiter's old lane and head signals.

    Every rule below is new = old | AND(terms) or new = old & ~AND(terms), checked
    on the vectors against the synthesis of the patched RTL before it is applied.
    """
    patch.phase = 'mask'
    module = mask.rsplit('.', 1)[0]
    masked = register_value(patch, mask)
    lanes = sorted(int(match.group(1)) for net in synth.driver
                   for match in [re.fullmatch(re.escape(module) + r'\.head_bank\[(\d+)\]', net)] if match)
    head_bank = [synth.value(f'{module}.head_bank[{lane}]') for lane in lanes]
    replay = [register_value(patch, f'load[{lane}].port.r_replay') for lane in lanes]

    # Any lane held, for lane_free
    mask_net = patch.literal(masked)
    any_masked = ZEROS
    lane_masked = []
    for lane in lanes:
        bank = patch.literal(head_bank[lane])
        if bank is None:
            bank = patch.build(f'{module}.head_bank[{lane}]')
        lane_masked.append(patch.gate('AND2x2_ASAP7_75t_L', {'A': mask_net, 'B': bank}))
        any_masked = any_masked | (masked & head_bank[lane])
    patch.gate('OR4x1_ASAP7_75t_L', dict(zip('ABCD', lane_masked)))

    # The head's bank compares are gated at head_blocked, or at each lane's
    # compare where the base has no head_blocked net
    rules = [(f'{module}.head_blocked', 'and_not', [masked])]
    rules += [(f'{module}.head_bank[{lane}]', 'and_not', [masked]) for lane in lanes]
    rules += [(f'{module}.lane_free', 'or', [any_masked])]
    for lane in lanes:
        rules += [(f'{module}.lane_lose[{lane}]', 'or', [masked, head_bank[lane]]),
                  (f'{module}.lane_leave[{lane}]', 'and_not', [masked, head_bank[lane]]),
                  (f'{module}.lane_enqueue[{lane}]', 'or', [masked, head_bank[lane], ~replay[lane]])]
    blocked_gates = 0
    for signal, kind, terms in rules:
        if '.head_bank[' in signal and blocked_gates:
            continue
        if '.head_bank[' in signal:
            old = synth.value(signal)
            target = old & ~masked
        elif signal in reference.values:
            old = reference.value(signal)
            target = synth.value(signal)
        else:
            log.append(f'{signal}: not in the base RTL netlist')
            continue
        if not np.array_equal(apply_rule(old, kind, terms), target):
            raise RuntimeError(f'{signal}: the rule does not give the patched function')
        gates, moved = correct_nets(patch, old, kind, terms)
        if signal.endswith('.head_blocked'):
            blocked_gates = gates
        log.append(f'{signal}: {gates} gates, {moved} loads moved')

    # Other nets of the synthesis that the mask changes, in the order of their
    # depth, where the base has their old function and one rule gives the new
    terms = [[any_masked], [masked]]
    for lane in lanes:
        terms += [[masked, head_bank[lane]], [masked, head_bank[lane], ~replay[lane]]]
    changed = [net for net in synth.driver if synth.combinational(synth.driver[net][0])
               and net in old_values and not np.array_equal(old_values[net], synth.values[net])]
    changed.sort(key=lambda net: (synth.level[synth.driver[net][0]], net))
    for net in changed:
        old = old_values[net]
        if not patch.nets_of(old) or not informative(old):
            continue
        for kind, candidate in ((kind, candidate) for kind in ('or', 'and_not') for candidate in terms):
            if np.array_equal(apply_rule(old, kind, candidate), synth.values[net]):
                gates, moved = correct_nets(patch, old, kind, candidate)
                if gates:
                    log.append(f'{net}: {gates} gates, {moved} loads moved')
                break

    # A gate that a gate before it on the same path makes redundant comes out
    # again, latest first, since each one in series costs a gate delay
    removed = 0
    latest_first = sorted(patch.corrections, key=lambda item: -patch.base.level.get(patch.base.driver[item[0]][0], 0))
    for output, net in latest_first:
        loads = patch.loads_of(output)
        if loads and patch.try_move(loads, net, patch.point_nets(), equal=True):
            removed += 1
    log.append(f'mask gates found redundant: {removed} of {len(patch.corrections)}')


def apply_rule(old, kind, terms):
    term = ONES
    for value in terms:
        term = term & value
    return old | term if kind == 'or' else old & ~term


def correct_nets(patch, old, kind, terms):
    """One gate on every net of the base that still carries the old function."""
    visited = set()
    gates = moved = 0
    while True:
        nets = [(net, polarity) for net, polarity in patch.nets_of(old)
                if net not in visited and net not in patch.new_nets and patch.loads_of(net)]
        if not nets:
            return gates, moved
        net, polarity = nets[0]
        visited.add(net)
        count = mask_gate(patch, net, polarity, kind, terms)
        gates += count > 0
        moved += count


def check(arguments):
    """Compare points of an edited netlist against the synthesis, over several seeds."""
    global SOURCES, random_words
    cells = liberty_functions()
    edited = Netlist(arguments.base)
    synthesis = Netlist(arguments.synth)
    reference = Netlist(arguments.reference)
    plain = random_words
    failed = set()
    for seed in range(arguments.check):
        def seeded(key, seed=seed):
            return plain(f'{seed}:{key}')
        random_words = seeded
        SOURCES = biased_sources() if seed % 2 == 0 else {}
        base = Circuit(edited, cells, 'base')
        synth = Circuit(synthesis, cells, 'synth')
        old = Circuit(reference, cells, 'reference')
        skipped = {point for point, net in old.output_points.items() if point in base.output_points
                   and not np.array_equal(base.value(base.output_points[point]), old.value(net))}
        known = set(base.all_points())
        wrong = [point for point in synth.all_points() if point not in skipped and (
            point not in known or not np.array_equal(base.value(base.point_net(point)), synth.value(synth.point_net(point))))]
        print(f'seed {seed}: {len(wrong)} compare points differ {sorted(wrong)[:12]}', flush=True)
        failed.update(wrong)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', type=int, default=0, help='only compare the netlist, over this many seeds')
    parser.add_argument('--base', required=True, help='netlist of the base database')
    parser.add_argument('--synth', required=True, help='mapped netlist of the patched RTL, ECO signals kept')
    parser.add_argument('--reference', required=True, help='generic netlist of the base RTL, ECO signals kept')
    parser.add_argument('--signals', help='Tcl file that lists the kept signals')
    parser.add_argument('--neutral', nargs='*', help='new registers that give the base function at 0')
    parser.add_argument('--carry-operands', nargs=2, default=['adder.base', 'adder.disp'],
                        help='operand registers of the set sum, below each port')
    parser.add_argument('--carry-width', type=int, default=6, help='low bits whose carry enters the set')
    parser.add_argument('--locations', help='instance places of the base, one "name x y" a line')
    parser.add_argument('--spares', help='spare list of the base, whose cells are never swept')
    parser.add_argument('--output', help='Tcl file of the patch')
    parser.add_argument('--report')
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments)

    started = time.time()

    def progress(text):
        print(f'[{time.time() - started:7.1f} s] {text}', flush=True)

    cells = liberty_functions()
    progress('libraries read')
    base = Circuit(Netlist(arguments.base), cells, 'base')
    synth = Circuit(Netlist(arguments.synth), cells, 'synth')
    reference = Circuit(Netlist(arguments.reference), cells, 'reference')
    progress('netlists simulated')
    patch = Patch(base, synth, cells)

    # Output ports that the base already drives otherwise (the scan outputs)
    # are no compare points
    for point, net in reference.output_points.items():
        if point in base.output_points and not np.array_equal(base.value(base.output_points[point]), reference.value(net)):
            del patch.targets[point]
    clashes = sorted(name for name in base.instances if name.startswith(NEW_PREFIX))
    if clashes:
        raise RuntimeError(f'base cells with the prefix {NEW_PREFIX}: {clashes[:5]}')
    if arguments.spares:
        for line in open(arguments.spares):
            if line.strip() and not line.startswith('#'):
                patch.spares.add(line.split('\t')[0])
        missing = sorted(patch.spares - set(base.instances))
        if missing or not patch.spares:
            raise RuntimeError(f'spares not in the base netlist: {missing[:5]}')
    if arguments.locations:
        for line in open(arguments.locations):
            name, x, y = line.split()
            patch.locations[name] = (int(x), int(y))

    log = []
    wrong = patch.wrong_points()
    missing = patch.missing_points()
    log.append(f'compare points: {len(patch.targets)} in the synthesis, {len(wrong)} differ in the base, '
               f'{len(missing)} new')
    log.extend(f'  differs: {point}' for point in wrong[:40])
    unmatched = sorted(point for point in base.all_points() if point not in patch.targets)
    log.append(f'compare points of the base alone: {len(unmatched)}')

    # New registers first, so that the mask has a net, then the two changes by
    # hand on the nets that carry their old functions
    # Values of the synthesis with the mask held at 0, which are the base's
    if arguments.neutral:
        for register in arguments.neutral:
            SOURCES['reg:' + register] = ZEROS
        synth.reset()
        patch.old_values = dict(synth.values)
        for register in arguments.neutral:
            del SOURCES['reg:' + register]
        synth.reset()

    patch.phase = 'mask'
    patch.add_new_registers(log)
    carry_select(patch, synth, reference, arguments.carry_operands, arguments.carry_width, log)
    progress(log[-1])
    for register in arguments.neutral or []:
        starvation_mask(patch, synth, reference, register, patch.old_values, log)
    progress(log[-1])

    remaining = patch.wrong_points()
    log.append(f'compare points still differing after the moves: {len(remaining)}')
    log.extend(f'  differs: {point}' for point in remaining)
    progress(f'{len(remaining)} compare points left for cone copies')
    patch.copy_cones(remaining, log)

    removed = patch.sweep()

    # Check from scratch on the edited netlist
    base.reset()
    final_wrong = patch.wrong_points() + patch.missing_points()

    new_cells = [name for name in patch.new_instances if name in base.instances]
    log.append(f'cells added: {len(new_cells)}')
    log.append(f'cells removed: {len(removed)}')
    log.append(f'base pins reconnected: {sum(1 for key in patch.moves if key[0] in base.instances and key[0] not in new_cells)}')
    log.append(f'compare points differing at the end: {len(final_wrong)}')
    log.extend(f'  still differs: {point}' for point in final_wrong[:40])

    with open(arguments.output, 'w') as file:
        file.write('# Written by scripts/eco_patch.py\n')
        file.write('set eco_cells {\n')
        for name in new_cells:
            instance = base.instances[name]
            pins = ' '.join(f'{pin} {tcl(net)}' for pin, net in sorted(instance['pins'].items()))
            file.write(f'    {{{tcl(name)} {instance["cell"]} {{{pins}}}}}\n')
        file.write('}\nset eco_moves {\n')
        for (name, pin), old in sorted(patch.moves.items()):
            if name not in base.instances or name in new_cells:
                continue
            net = base.instances[name]['pins'][pin]
            if net != old:
                file.write(f'    {{{tcl(name)} {pin} {tcl(net)}}}\n')
        file.write('}\nset eco_removed {\n')
        for name in removed:
            file.write(f'    {tcl(name)}\n')
        file.write('}\n')
    with open(arguments.report, 'w') as file:
        file.write('\n'.join(log) + '\n')
    print('\n'.join(log))
    return 1 if final_wrong else 0


if __name__ == '__main__':
    sys.exit(main())
