#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[start:end]
    entries = {}
    for match in re.finditer(r'\n    - (\S+) (.*?);(?=\n)', body, re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def routing(entry):
    match = re.search(r'\n\s*\+ ROUTED (.*?);$', entry, re.S)
    return match.group(1).rstrip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    plan = {}
    with open(args.plan) as handle:
        for line in handle:
            words = line.split()
            if words:
                plan[words[1]] = words[0]
    with open(args.patched) as handle:
        patched = handle.read()
    with open(args.scratch) as handle:
        scratch = handle.read()
    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)

    edits = []
    for name, kind in sorted(plan.items()):
        key = name if name in patched_entries else next((key for key in patched_entries
                                                          if key.replace('\\', '') == name), None)
        if key is None or key not in scratch_entries:
            sys.exit('def_splice: net %s is missing from %s' % (name, args.patched if key is None else args.scratch))
        new = routing(scratch_entries[key][2])
        if new is None:
            sys.exit('def_splice: the scratch routing has no wires for %s' % name)
        begin, end, entry = patched_entries[key]
        old = routing(entry)
        if kind == 'route':
            if old is not None:
                sys.exit('def_splice: %s still has wires in the patched DEF' % name)
            entry = entry[:-1] + '\n      + ROUTED ' + new + ' ;'
        elif kind == 'branch':
            if old is None:
                sys.exit('def_splice: %s lost its wires in the patched DEF' % name)
            entry = entry[:-1].rstrip() + '\n      NEW ' + new + ' ;'
        else:
            sys.exit('def_splice: unknown plan line for %s' % name)
        edits.append((begin, end, entry))

    pieces = []
    last = 0
    for begin, end, entry in sorted(edits):
        pieces.append(patched[last:begin])
        pieces.append(entry)
        last = end
    pieces.append(patched[last:])
    with open(args.out, 'w') as handle:
        handle.write(''.join(pieces))
    print('def_splice: %d nets routed again, %d branched' % (
        sum(1 for kind in plan.values() if kind == 'route'), sum(1 for kind in plan.values() if kind == 'branch')))


if __name__ == '__main__':
    main()
