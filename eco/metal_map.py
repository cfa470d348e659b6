#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from random import Random

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import parse_function, read_liberty  # noqa: E402

# Functions that a metal-only change can take from revision A's cells. Each form gives, pin by pin in the order of
# CELL_PINS, the gate input that the pin takes, or 'tie' to leave the pin on the spare's own tie (low).
CELL_PINS = {'INV': ['A'], 'BUF': ['A'], 'HB1': ['A'], 'NAND2': ['A', 'B'], 'NOR2': ['A', 'B'],
             'AOI22': ['A1', 'A2', 'B1', 'B2'], 'OAI22': ['A1', 'A2', 'B1', 'B2']}
CELL_FORMS = {
    'INV': {'INV': [0]},
    'BUF': {'BUF': [0]},
    'HB1': {'BUF': [0]},
    'NAND2': {'NAND2': [0, 1], 'INV': [0, 0]},
    'NOR2': {'NOR2': [0, 1], 'INV': [0, 0]},
    'AOI22': {'AOI22': [0, 1, 2, 3], 'NAND2': [0, 1, 'tie', 'tie'], 'NOR2': [0, 0, 1, 1], 'INV': [0, 0, 'tie', 'tie']},
    'OAI22': {'OAI22': [0, 1, 2, 3], 'NAND2': [0, 'tie', 1, 'tie'], 'INV': [0, 'tie', 0, 'tie']},
}
# Longest net, in um, that each spare function drives within the slew limit at SS, with margin (first values,
# checked by the sign-off command's electrical check).
DRIVE_REACH = {'NOR2': 30, 'AOI22': 35, 'OAI22': 35, 'NAND2': 45, 'INV': 70, 'BUF': 150}
# A root net with more loads than this gets a spare buffer when one is free.
BUFFER_FANOUT = 6


def unescape(name):
    return name.replace('\\', '')


def cell_function(master):
    match = re.match(r'^([A-Z]+[0-9]*?)(x|xp|_)', master)
    name = match.group(1) if match else master
    if name.startswith('HB1'):
        return 'HB1'
    return name


# DEF
def read_def(path):
    cells = {}
    ports = {}
    nets = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ''
            if word in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = word
                continue
            if word == 'END':
                section = None
                continue
            if section == 'COMPONENTS' and word == '-':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', line)
                if not match:
                    raise SystemExit('metal_map: cannot read component line %r' % line)
                name, master, x, y, orient = match.groups()
                cells[unescape(name)] = {'master': master, 'x': int(x), 'y': int(y), 'fixed': 'FIXED' in line}
            elif section == 'PINS':
                if word == '-':
                    net = unescape(line.split()[1])
                match = re.search(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and net is not None:
                    ports[net] = (int(match.group(2)), int(match.group(3)))
            elif section == 'NETS':
                if word == '-':
                    net = unescape(line.split()[1])
                    reading = True
                if net is None or not reading:
                    continue
                head = line.split('+', 1)[0]
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                    if instance != 'PIN':
                        nets[net].append((unescape(instance), pin))
                if '+' in line or line.rstrip().endswith(';'):
                    reading = False
    if not cells or not nets:
        raise SystemExit('metal_map: %s has no components or nets' % path)
    return cells, ports, nets


# PATCH
def read_patch(path):
    gates = {}
    order = []
    moves = []
    removed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            words = re.findall(r'\{([^}]*)\}|(\S+)', line)
            words = [braced or plain for braced, plain in words]
            command = words[0]
            if command == 'eco_cell':
                gates[words[1]] = {'master': words[2], 'near': words[3], 'pins': {}}
                order.append(words[1])
            elif command == 'eco_connect':
                if words[1] in gates:
                    gates[words[1]]['pins'][words[2]] = words[3]
                else:
                    moves.append((words[1], words[2], words[3]))
            elif command == 'eco_remove':
                removed.append(words[1])
            else:
                raise SystemExit('metal_map: %s:%d: %s cannot be made in metal alone' % (path, number, command))
    if not gates:
        raise SystemExit('metal_map: %s adds no gate' % path)
    return gates, order, moves, removed


# LOGIC
def simplify(tree):
    kind = tree[0]
    if kind == 'not':
        inner = simplify(tree[1])
        return inner[1] if inner[0] == 'not' else ('not', inner)
    if kind in ('and', 'or', 'xor'):
        parts = []
        for part in (simplify(part) for part in tree[1]):
            if part[0] == kind and kind != 'xor':
                parts.extend(part[1])
            else:
                parts.append(part)
        return (kind, tuple(parts)) if len(parts) > 1 else parts[0]
    return tree


def substitute(tree, pins):
    kind = tree[0]
    if kind == 'pin':
        return pins[tree[1]]
    if kind == 'const':
        raise SystemExit('metal_map: a constant input needs a tie high, which the spares lack')
    if kind == 'not':
        return ('not', substitute(tree[1], pins))
    return (kind, tuple(substitute(part, pins) for part in tree[1]))


def name_tree(master, inputs):
    """The factored form that a cell's name gives (AND4, OAI21, AOI32 and the like), or None."""
    match = re.match(r'^(AND|OR|NAND|NOR|XOR|XNOR|AOI|OAI|AO|OA|INV|BUF|HB1)(\d*)', master)
    if not match:
        return None
    family, digits = match.groups()
    pins = [('pin', pin) for pin in inputs]
    if family in ('INV', 'BUF', 'HB1'):
        return ('not', pins[0]) if family == 'INV' else pins[0]
    if family in ('AND', 'OR', 'NAND', 'NOR', 'XOR', 'XNOR'):
        kind = {'AND': 'and', 'NAND': 'and', 'OR': 'or', 'NOR': 'or', 'XOR': 'xor', 'XNOR': 'xor'}[family]
        tree = (kind, tuple(pins))
        return ('not', tree) if family in ('NAND', 'NOR', 'XNOR') else tree
    groups = [int(digit) for digit in digits]
    if sum(groups) != len(inputs):
        return None
    inner, outer = ('and', 'or') if family.startswith('AO') else ('or', 'and')
    terms = []
    for index, size in enumerate(groups):
        letter = chr(ord('A') + index)
        names = [letter] if size == 1 else ['%s%d' % (letter, number) for number in range(1, size + 1)]
        if any(name not in inputs for name in names):
            return None
        items = tuple(('pin', name) for name in names)
        terms.append(items[0] if size == 1 else (inner, items))
    tree = (outer, tuple(terms))
    return ('not', tree) if family.endswith('I') else tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(part, values) for part in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) % 2


def same_function(first, second, inputs):
    for row in range(1 << len(inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        if evaluate(first, values) != evaluate(second, values):
            return False
    return True


class Mapper:
    """Maps an expression onto INV, NAND2, NOR2, AOI22, OAI22 and BUF, fewest levels first, then fewest gates."""

    def __init__(self):
        self.memo = {}

    def best(self, tree, positive):
        key = (tree, positive)
        if key not in self.memo:
            self.memo[key] = min(self.options(tree, positive), key=lambda option: option[0])
        return self.memo[key]

    @staticmethod
    def gate(function, children):
        depth = 1 + max(child[0][0] for child in children)
        count = 1 + sum(child[0][1] for child in children)
        return ((depth, count), (function, [child[1] for child in children]))

    def options(self, tree, positive):
        kind = tree[0]
        if kind == 'net':
            if positive:
                return [((0, 0), ('net', tree[1]))]
            return [self.gate('INV', [self.best(tree, True)])]
        if kind == 'not':
            return [self.best(tree[1], not positive)]
        parts = tree[1]
        found = []
        if kind == 'xor':
            if len(parts) != 2:
                return self.options(('xor', (parts[0], ('xor', parts[1:]))), positive)
            a, b = parts
            if positive:
                pins = [(a, True), (b, True), (a, False), (b, False)]
            else:
                pins = [(a, True), (b, False), (a, False), (b, True)]
            return [self.gate('AOI22', [self.best(part, polarity) for part, polarity in pins])]
        half = (len(parts) + 1) // 2
        left = parts[0] if half == 1 else (kind, parts[:half])
        right = parts[half] if len(parts) - half == 1 else (kind, parts[half:])
        inverting = 'NAND2' if kind == 'and' else 'NOR2'
        dual = 'NOR2' if kind == 'and' else 'NAND2'
        if not positive:
            found.append(self.gate(inverting, [self.best(left, True), self.best(right, True)]))
            complex_gate = 'OAI22' if kind == 'and' else 'AOI22'
            inner = 'or' if kind == 'and' else 'and'
            if len(parts) == 2 and all(part[0] == inner and len(part[1]) == 2 for part in parts):
                found.append(self.gate(complex_gate, [self.best(item, True) for part in parts for item in part[1]]))
        else:
            found.append(self.gate('INV', [self.best(tree, False)]))
            found.append(self.gate(dual, [self.best(left, False), self.best(right, False)]))
        return found


def flatten(structure, nodes, cache):
    if structure[0] == 'net':
        return structure[1]
    key = repr(structure)
    if key not in cache:
        inputs = [flatten(child, nodes, cache) for child in structure[1]]
        name = 'metal_net_%d' % (len(nodes) + 1)
        nodes.append({'function': structure[0], 'inputs': inputs, 'output': name})
        cache[key] = name
    return cache[key]


def absorb_target(net, loads, nets, cells, pin_net):
    """The net of revision A, its buffer and the buffer's input net, where the new net takes all its loads."""
    moved = set(loads[net])
    old_nets = {pin_net.get(pin) for pin in moved}
    if len(old_nets) != 1 or None in old_nets:
        return None
    old_net = old_nets.pop()
    drivers = [(instance, pin) for instance, pin in nets[old_net] if pin == 'Y']
    others = set(nets[old_net]) - set(drivers)
    if len(drivers) != 1 or others != moved:
        return None
    buffer_cell = drivers[0][0]
    if cell_function(cells[buffer_cell]['master']) not in ('BUF', 'HB1'):
        return None
    buffer_input = pin_net.get((buffer_cell, 'A'))
    if buffer_input is None:
        return None
    return old_net, buffer_cell, buffer_input


# PLACE ON CELLS
def centre(cells, name):
    cell = cells[name]
    return cell['x'], cell['y']


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Assignment:
    def __init__(self, nodes, resources, cells, ports, nets, loads, weights):
        self.nodes = nodes
        self.resources = resources
        self.cells = cells
        self.ports = ports
        self.nets = nets
        self.loads = loads
        self.weights = weights
        self.place = {}
        self.outputs = {node['output'] for node in nodes}
        self.point_cache = {}

    def driver_point(self, net):
        for node in self.nodes:
            if node['output'] == net:
                return self.cell_point(self.place[node['output']])
        for instance, pin in self.nets.get(net, []):
            if instance in self.cells and pin in ('Y', 'Q', 'QN', 'L', 'H', 'CON', 'SN'):
                return centre(self.cells, instance)
        if net in self.ports:
            return self.ports[net]
        for instance, pin in self.nets.get(net, []):
            if instance in self.cells:
                return centre(self.cells, instance)
        raise SystemExit('metal_map: no place for the source of %s' % net)

    def cell_point(self, name):
        return centre(self.cells, name)

    def net_points(self, net):
        points = [self.driver_point(net)]
        for node in self.nodes:
            if net in node['inputs']:
                points.append(self.cell_point(self.place[node['output']]))
        for instance, pin in self.loads.get(net, []):
            points.append(centre(self.cells, instance))
        return points

    def path_lengths(self):
        """Longest wire from a source of revision A to each root's loads, through the mapped gates."""
        arrival = {}
        for node in self.nodes:
            here = self.cell_point(self.place[node['output']])
            arrival[node['output']] = max(arrival.get(net, 0) + distance(self.driver_point(net), here)
                                          for net in node['inputs'])
        lengths = {}
        for node in self.nodes:
            if node.get('root'):
                here = self.cell_point(self.place[node['output']])
                ends = [centre(self.cells, instance) for instance, pin in self.loads.get(node['output'], [])]
                lengths[node['output']] = arrival[node['output']] + max([distance(here, end) for end in ends] or [0])
        return lengths

    def cost(self):
        total = 0
        for node in self.nodes:
            points = self.net_points(node['output'])
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            total += length

            # A weak spare's slew passes the limit on a long net.
            reach = DRIVE_REACH.get(cell_function(self.cells[self.place[node['output']]]['master']), 0)
            if reach and length > reach * 1000:
                total += 50 * (length - reach * 1000)
        for net, length in self.path_lengths().items():
            total += 3 * self.weights.get(net, 1) * length

        # Each tap on a net of revision A loads a path that is already signed off.
        for node in self.nodes:
            here = self.cell_point(self.place[node['output']])
            for net in node['inputs']:
                if net not in self.outputs:
                    total += self.tap_weight(net) * min(distance(point, here) for point in self.old_points(net))
        return total

    def tap_weight(self, net):
        """A longer tap costs a weak driver more delay on its own signed-off paths."""
        for instance, pin in self.nets.get(net, []):
            if instance in self.cells and pin in ('Y', 'Q', 'QN'):
                master = self.cells[instance]['master']
                if re.search(r'xp\d', master):
                    return 9
                if re.search(r'x1_', master):
                    return 6
        return 3

    def old_points(self, net):
        if net not in self.point_cache:
            points = [centre(self.cells, instance) for instance, pin in self.nets.get(net, [])
                      if instance in self.cells]
            self.point_cache[net] = points or [self.driver_point(net)]
        return self.point_cache[net]

    def fits(self, name, function, spare_set=None):
        form = CELL_FORMS.get(cell_function(self.cells[name]['master']), {}).get(function)
        if spare_set and not name.startswith('spare_%s_' % spare_set):
            return False
        return form is not None and ('tie' not in form or name.startswith('spare_'))

    def run(self):
        taken = {node['fixed'] for node in self.nodes if node.get('fixed')}
        taken |= {self.place[node['output']] for node in self.nodes if node['output'] in self.place}
        for node in sorted(self.nodes, key=lambda node: not node.get('set')):
            if node.get('fixed'):
                self.place[node['output']] = node['fixed']
                continue
            if node['output'] in self.place:
                continue
            wanted = [self.driver_point(net) for net in node['inputs'] if not net.startswith('metal_net_')]
            wanted += [centre(self.cells, instance) for instance, pin in self.loads.get(node['output'], [])]
            if not wanted:
                wanted = [self.cell_point(self.place[net]) for net in node['inputs'] if net in self.place]
            x = sum(point[0] for point in wanted) // len(wanted)
            y = sum(point[1] for point in wanted) // len(wanted)
            choices = [name for name in self.resources
                       if name not in taken and self.fits(name, node['function'], node.get('set'))]
            if not choices:
                raise SystemExit('metal_map: no free cell can be a %s' % node['function'])
            choice = min(choices, key=lambda name: (distance(centre(self.cells, name), (x, y)), name))
            self.place[node['output']] = choice
            taken.add(choice)

        # Annealing by moves and swaps, with a fixed seed so that runs repeat.
        random = Random(1)
        current = best = self.cost()
        best_place = dict(self.place)
        temperature = current / 20.0
        outputs = [node['output'] for node in self.nodes if not node.get('fixed')]
        fixed_cells = {node['fixed'] for node in self.nodes if node.get('fixed')}
        functions = {node['output']: node['function'] for node in self.nodes}
        sets = {node['output']: node.get('set') for node in self.nodes}
        for step in range(40000):
            output = random.choice(outputs)
            here = self.place[output]
            target = random.choice(self.resources)
            if target == here or target in fixed_cells or not self.fits(target, functions[output], sets[output]):
                continue
            other = next((key for key, value in self.place.items() if value == target), None)
            if other is not None and not self.fits(here, functions[other], sets[other]):
                continue
            self.place[output] = target
            if other is not None:
                self.place[other] = here
            trial = self.cost()
            if trial <= current or random.random() < math.exp((current - trial) / max(temperature, 1e-9)):
                current = trial
                if trial < best:
                    best = trial
                    best_place = dict(self.place)
            else:
                self.place[output] = here
                if other is not None:
                    self.place[other] = target
            temperature *= 0.9997
        self.place = best_place
        return best


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars='@')
    parser.convert_arg_line_to_args = lambda line: [] if line.lstrip().startswith('#') else line.split()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', help='metal-only patch')
    parser.add_argument('--report', required=True)
    parser.add_argument('--buffer-fanout', type=int, default=BUFFER_FANOUT)
    parser.add_argument('--repeaters', type=int, default=2, help='spare buffers that may be added on long nets')
    parser.add_argument('--critical', nargs='*', default=[], help='patterns of source nets whose paths weigh more')
    parser.add_argument('--tap-inverter', nargs='*', default=[], metavar='NET=SET',
                        help='the patch reads a net of revision A through one inverter of that set')
    parser.add_argument('--cone-set', nargs='*', default=[], metavar='NET=SET',
                        help='the gates of a net\'s cone take spares of that set only')
    parser.add_argument('--anchor', nargs='*', default=[], metavar='NET=CELL/PIN',
                        help='a net of revision A that keeps its held wires branches from that pin')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    gates, order, moves, removed = read_patch(args.patch)
    cells, ports, nets = read_def(args.def_path)

    # Loads of each new net among revision A's cells, and the nets that the new gates drive.
    loads = defaultdict(list)
    for instance, pin, net in moves:
        if instance not in cells:
            raise SystemExit('metal_map: %s is not in revision A' % instance)
        loads[net].append((instance, pin))
    outputs = {}
    for name in order:
        gate = gates[name]
        cell = library.get(gate['master'])
        if cell is None:
            raise SystemExit('metal_map: no Liberty cell %s' % gate['master'])
        output_pins = [pin for pin in cell['outputs'] if pin in gate['pins']]
        if len(output_pins) != 1:
            raise SystemExit('metal_map: %s drives %d outputs' % (name, len(output_pins)))
        outputs[gate['pins'][output_pins[0]]] = name

    # Expressions. A new net with one load, a new gate, is folded into that gate.
    gate_loads = defaultdict(list)
    for name in order:
        for pin, net in gates[name]['pins'].items():
            if pin in library[gates[name]['master']]['inputs']:
                gate_loads[net].append(name)

    taps = dict(item.split('=') for item in args.tap_inverter)

    def expression(net):
        if net in outputs and not loads[net] and len(gate_loads[net]) == 1:
            return gate_tree(outputs[net])
        if net in taps:
            return ('not', ('net', 'tap_' + net))
        return ('net', net)

    def gate_tree(name):
        gate = gates[name]
        cell = library[gate['master']]
        function = parse_function(next(function for pin, function in cell['outputs'].items()
                                       if pin in gate['pins']))
        factored = name_tree(gate['master'], cell['inputs'])
        if factored is not None and same_function(factored, function, cell['inputs']):
            function = factored
        pins = {pin: expression(gate['pins'][pin]) for pin in cell['inputs']}
        return simplify(substitute(function, pins))

    roots = [net for net in outputs if loads[net] or len(gate_loads[net]) != 1]
    pin_net = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = name
    renames = {}
    reads = {}
    moved_away = set()
    mapper = Mapper()
    nodes = [{'function': 'INV', 'inputs': [net], 'output': 'tap_' + net, 'set': spare_set}
             for net, spare_set in sorted(taps.items())]
    cache = {}
    mapped = {}
    for net in roots:
        cost, structure = mapper.best(gate_tree(outputs[net]), True)
        mapped[net] = (cost, structure)
        if structure[0] == 'net':
            raise SystemExit('metal_map: %s is a plain copy of %s' % (net, structure[1]))
        top = flatten(structure, nodes, cache)
        for node in nodes:
            if node['output'] == top:
                node['output'] = net
                node['root'] = True
        for node in nodes:
            node['inputs'] = [net if value == top else value for value in node['inputs']]
        # Where the new net takes every load of a net of revision A that a buffer drives, that net and its wires
        # stay, and the buffer takes the new logic on its input. Gates that read the old net read its input instead.
        absorbed = absorb_target(net, loads, nets, cells, pin_net)
        if absorbed or len(loads[net]) > args.buffer_fanout:
            driver = next(node for node in nodes if node['output'] == net)
            inner = 'metal_net_%d' % (len(nodes) + 1)
            driver['output'] = inner
            driver['root'] = False
            for node in nodes:
                node['inputs'] = [inner if value == net else value for value in node['inputs']]
            buffer = {'function': 'BUF', 'inputs': [inner], 'output': net, 'root': True}
            nodes.append(buffer)
            if absorbed:
                old_net, buffer_cell, buffer_input = absorbed
                buffer['output'] = old_net
                buffer['fixed'] = buffer_cell
                renames[net] = old_net
                reads[old_net] = buffer_input
                loads[old_net] = loads.pop(net)
                moved_away.add(net)

    # Gates that read an absorbed net's old value take the buffer's input, and those that read a new net that was
    # absorbed take the net of revision A that now carries it.
    for node in nodes:
        node['inputs'] = [reads[value] if value in reads else renames.get(value, value) for value in node['inputs']]

    # Revision A's spares, and the cells that the patch leaves without loads, which stay where they are.
    resources = sorted(name for name, cell in cells.items()
                       if name.startswith('spare_') and not name.endswith('_tie')
                       and cell_function(cell['master']) in CELL_FORMS)
    fixed_cells = {node['fixed'] for node in nodes if node.get('fixed')}
    reusable = sorted(name for name in removed if name in cells and name not in fixed_cells
                      and cell_function(cells[name]['master']) in CELL_FORMS)
    for name in removed:
        if name not in cells:
            raise SystemExit('metal_map: removed cell %s is not in revision A' % name)

    weights = {}
    for node in nodes:
        weights[node['output']] = 1
    for pattern in args.critical:
        regex = re.compile(pattern)
        frontier = [node for node in nodes if any(regex.search(net) for net in node['inputs'])]
        while frontier:
            node = frontier.pop()
            if weights[node['output']] == 4:
                continue
            weights[node['output']] = 4
            frontier += [other for other in nodes if node['output'] in other['inputs']]

    # Drivers ahead of their loads
    ordered = []
    pending = list(nodes)
    while pending:
        ready = [node for node in pending if not any(other['output'] in node['inputs'] for other in pending)]
        if not ready:
            raise SystemExit('metal_map: the mapped gates form a loop')
        ordered += ready
        pending = [node for node in pending if node not in ready]
    nodes[:] = ordered

    for item in args.cone_set:
        net, spare_set = item.split('=')
        net = renames.get(net, net)
        cone = [next((node for node in nodes if node['output'] == net), None)]
        if cone[0] is None:
            raise SystemExit('metal_map: no mapped gate drives %s' % net)
        while cone:
            node = cone.pop()
            if not node.get('fixed'):
                node['set'] = spare_set
            cone += [other for other in nodes if other['output'] in node['inputs'] and not other.get('root')]

    assignment = Assignment(nodes, resources + reusable, cells, ports, nets, loads, weights)
    assignment.run()

    # A net longer than its driver's reach gets a free spare buffer beside the driver, and the cells are placed again.
    for repeat in range(args.repeaters):
        worst = None
        for node in nodes:
            driver = assignment.place[node['output']]
            reach = DRIVE_REACH.get(cell_function(cells[driver]['master']), 0)
            points = assignment.net_points(node['output'])
            length = (max(point[0] for point in points) - min(point[0] for point in points)
                      + max(point[1] for point in points) - min(point[1] for point in points))
            if reach and length > reach * 1000 and (worst is None or length - reach * 1000 > worst[0]):
                worst = (length - reach * 1000, node)
        if worst is None:
            break
        node = worst[1]
        taken = set(assignment.place.values())
        free = [name for name in resources if name not in taken and assignment.fits(name, 'BUF')]
        if not free:
            break
        inner = 'metal_net_%d' % (len(nodes) + 1)
        buffer = {'function': 'BUF', 'inputs': [inner], 'output': node['output'], 'root': node.get('root', False)}
        assignment.place[inner] = assignment.place.pop(node['output'])
        node['output'] = inner
        node['root'] = False
        here = centre(cells, assignment.place[inner])
        assignment.place[buffer['output']] = min(free, key=lambda name: (distance(centre(cells, name), here), name))
        nodes.insert(nodes.index(node) + 1, buffer)
        assignment.outputs = {item['output'] for item in nodes}
        weights[inner] = weights.get(buffer['output'], 1)
        assignment.run()
    # Needs, repeaters included
    needs = defaultdict(int)
    for node in nodes:
        needs[node['function']] += 1
    used = set(assignment.place.values())
    kept = sorted(name for name in removed if name not in used)

    # Report
    scale = 1000.0
    lines = []
    lines.append('# %s metal-only mapping of %s (generated by eco/metal_map.py)' % (os.path.basename(args.def_path),
                                                                                   args.patch))
    lines.append('gates of the patch: %d, removed cells: %d, of which reusable: %d' % (len(order), len(removed),
                                                                                        len(reusable)))
    for name in order:
        gate = gates[name]
        joined = [centre(cells, instance) for net in gate['pins'].values() for instance, pin in nets.get(net, [])
                  if instance in cells] + [centre(cells, instance) for net in gate['pins'].values()
                                            for instance, pin in loads.get(net, [])]
        x0 = min(point[0] for point in joined) if joined else 0
        x1 = max(point[0] for point in joined) if joined else 0
        y0 = min(point[1] for point in joined) if joined else 0
        y1 = max(point[1] for point in joined) if joined else 0
        near = []
        for function in sorted(CELL_FORMS):
            if function in ('HB1',):
                continue
            best = None
            for resource in resources:
                if cell_function(cells[resource]['master']) != function:
                    continue
                x, y = centre(cells, resource)
                span = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
                best = (span, resource) if best is None or (span, resource) < best else best
            if best:
                near.append('%s %.1f um (%s)' % (function, best[0] / scale, best[1]))
        lines.append('gate %s %s: nearest free spare of each function: %s' % (name, gate['master'], ', '.join(near)))
    lines.append('mapped gates: %d' % len(nodes))
    for net, length in sorted(assignment.path_lengths().items()):
        lines.append('root %s: longest wire from a source to a load %.1f um' % (net, length / scale))
    for net in roots:
        cost, structure = mapped[net]
        lines.append('root %s: %d levels, %d gates, %d loads' % (net, cost[0], cost[1], len(loads[net])))
    for function in sorted(needs):
        capable = sum(1 for name in resources + reusable + sorted(fixed_cells) if function in
                      CELL_FORMS.get(cell_function(cells[name]['master']), {}))
        lines.append('need %-6s %2d, cells that can take it %2d' % (function, needs[function], capable))
    sets = defaultdict(lambda: defaultdict(int))
    for node in nodes:
        name = assignment.place[node['output']]
        spare_set = name.split('_')[1] if name.startswith('spare_') else 'revision_A'
        sets[spare_set][cell_function(cells[name]['master'])] += 1
    holds = defaultdict(lambda: defaultdict(int))
    for name in resources:
        holds[name.split('_')[1]][cell_function(cells[name]['master'])] += 1
    for spare_set in sorted(set(sets) | set(holds)):
        lines.append('set %-7s holds %s; takes %s' % (
            spare_set, ', '.join('%s %d' % item for item in sorted(holds[spare_set].items())) or 'none',
            ', '.join('%s %d' % item for item in sorted(sets[spare_set].items())) or 'none'))
    for node in nodes:
        name = assignment.place[node['output']]
        x, y = centre(cells, name)
        lines.append('node %-16s %-5s on %-20s %-24s at (%.2f, %.2f) from %s' % (
            node['output'], node['function'], name, cells[name]['master'], x / scale, y / scale,
            ' '.join(node['inputs'])))
    for net, old_net in sorted(renames.items()):
        lines.append('%s stays %s with its wires, driven by %s from its input' % (
            net, old_net, next(node['fixed'] for node in nodes if node['output'] == old_net)))
    lines.append('kept without loads: %s' % (' '.join(kept) or 'none'))
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    if not args.out:
        return

    # Metal-only patch: the inputs and output of each cell that takes a gate, and the loads that move.
    out = ['# Metal-only patch of %s on revision A, generated by eco/metal_map.py' % args.patch]
    connections = []
    for node in nodes:
        name = assignment.place[node['output']]
        function = cell_function(cells[name]['master'])
        for pin, role in zip(CELL_PINS[function], CELL_FORMS[function][node['function']]):
            if role != 'tie':
                connections.append((name, pin, node['inputs'][role]))
        connections.append((name, 'Y', node['output']))
    connections += [move for move in moves if move[2] not in moved_away]
    for instance, pin, net in connections:
        if pin_net.get((instance, pin)) != net:
            out.append('eco_connect {%s} {%s} {%s}' % (instance, pin, net))
    for name in kept:
        out.append('eco_keep {%s}' % name)
    for item in args.anchor:
        net, pin = item.split('=')
        if not any('%s/%s' % (instance, name) == pin for instance, name in nets.get(net, [])):
            raise SystemExit('metal_map: %s has no pin %s to branch from' % (net, pin))
        out.append('eco_anchor {%s} {%s}' % (net, pin))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')


if __name__ == '__main__':
    main()
