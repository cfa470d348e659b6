#!/usr/bin/env python3
import argparse
import os
import sys
from itertools import product

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'eco'))
import metal_map  # noqa: E402
from eco_patch import parse_function, read_liberty  # noqa: E402

# A spare of each function as the layouts place it, and the gate functions that the forms claim.
SPARES = {'INV': 'INVx1_ASAP7_75t_L', 'BUF': 'BUFx2_ASAP7_75t_L', 'NAND2': 'NAND2xp5_ASAP7_75t_L',
          'NOR2': 'NOR2xp33_ASAP7_75t_L', 'AOI22': 'AOI22xp5_ASAP7_75t_L', 'OAI22': 'OAI22xp5_ASAP7_75t_L',
          'HB1': 'HB1xp67_ASAP7_75t_R'}
GATES = {'INV': lambda v: 1 - v[0], 'BUF': lambda v: v[0], 'NAND2': lambda v: 1 - (v[0] & v[1]),
         'NOR2': lambda v: 1 - (v[0] | v[1]), 'AOI22': lambda v: 1 - ((v[0] & v[1]) | (v[2] & v[3])),
         'OAI22': lambda v: 1 - ((v[0] | v[1]) & (v[2] | v[3]))}
EXPRESSIONS = [
    ('and', tuple(('net', 'm%d' % index) for index in range(8))),
    ('not', ('and', (('or', (('and', tuple(('net', 'm%d' % index) for index in range(8))), ('net', 'k0'))),
                     ('not', ('net', 'k1'))))),
    ('xor', (('net', 'a'), ('net', 'b'))),
    ('or', (('and', (('net', 'a'), ('net', 'b'), ('net', 'c'))), ('and', (('net', 'd'), ('net', 'e'))))),
]


def check_forms(library, forms):
    failures = 0
    for cell_function, gates in sorted(forms.items()):
        master = library[SPARES[cell_function]]
        function = parse_function(next(iter(master['outputs'].values())))
        pins = metal_map.CELL_PINS[cell_function]
        for gate, form in sorted(gates.items()):
            width = max([role for role in form if role != 'tie'], default=-1) + 1
            for values in product((0, 1), repeat=width):
                assignment = {pin: (0 if role == 'tie' else values[role]) for pin, role in zip(pins, form)}
                if metal_map.evaluate(function, assignment) != GATES[gate](values):
                    print('FAIL %s as %s gives the wrong value for inputs %s' % (cell_function, gate, values))
                    failures += 1
                    break
            else:
                print('PASS %s as %s' % (cell_function, gate))
    return failures


def check_mapper():
    failures = 0
    for tree in EXPRESSIONS:
        tree = metal_map.simplify(tree)
        cost, structure = metal_map.Mapper().best(tree, True)
        nets = sorted(set(leaves(tree)))
        for values in product((0, 1), repeat=len(nets)):
            assignment = dict(zip(nets, values))
            if run(structure, assignment) != evaluate(tree, assignment):
                print('FAIL mapping of %r differs for %s' % (tree, assignment))
                failures += 1
                break
        else:
            print('PASS mapping of %d inputs in %d levels and %d gates' % (len(nets), cost[0], cost[1]))
    return failures


def leaves(tree):
    if tree[0] == 'net':
        return [tree[1]]
    if tree[0] == 'not':
        return leaves(tree[1])
    return [name for part in tree[1] for name in leaves(part)]


def evaluate(tree, values):
    if tree[0] == 'net':
        return values[tree[1]]
    if tree[0] == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(part, values) for part in tree[1]]
    if tree[0] == 'and':
        return int(all(results))
    if tree[0] == 'or':
        return int(any(results))
    return sum(results) % 2


def run(structure, values):
    if structure[0] == 'net':
        return values[structure[1]]
    return GATES[structure[0]]([run(child, values) for child in structure[1]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--broken', action='store_true', help='swap two forms, which the check must catch')
    args = parser.parse_args()
    library = read_liberty(args.liberty)
    missing = [master for master in SPARES.values() if master not in library]
    if missing:
        print('FAIL no Liberty cell for %s' % ', '.join(missing))
        return 1
    forms = {name: dict(gates) for name, gates in metal_map.CELL_FORMS.items()}
    if args.broken:
        forms['OAI22']['NAND2'] = [0, 1, 'tie', 'tie']
    failures = check_forms(library, forms) + check_mapper()
    print('%s: %d failures' % ('FAIL' if failures else 'PASS', failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
