#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LIMITS = {'fwe_slice': 200, 'fwe_top': 50}

HEADER = re.compile(r'^(COMPONENTS|NETS) (\d+) ;$')
CONNECTION = re.compile(r'\( (\S+) (\S+) \)')
PLACEMENT = ('PLACED', 'FIXED', 'COVER')


class Unreadable(Exception):
    pass


def component(text):
    """Name, master and place of one COMPONENTS statement, or None where it is not understood."""
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != '-' or tokens[-1] != ';':
        return None
    name, master = tokens[1], tokens[2]
    place = None
    groups = ' '.join(tokens[3:-1]).split('+')
    if groups[0].strip():
        return None
    for group in groups[1:]:
        words = group.split()
        if not words:
            return None
        if words[0] in PLACEMENT:
            if len(words) != 6 or words[1] != '(' or words[4] != ')':
                return None
            try:
                place = (words[0], int(words[2]), int(words[3]), words[5])
            except ValueError:
                return None
        elif words[0] == 'UNPLACED' and len(words) == 1:
            place = None
    return name, master, place


def read_def(path, fill_masters):
    """Cells of a DEF with master, place and the net of each pin. Both sections must be whole and their counts
    must match their headers."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable('%s: %s' % (path, error.strerror))

    cells = {}
    counts = {}
    found = {'COMPONENTS': 0, 'NETS': 0}
    section = None
    current = None
    connections_done = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = HEADER.match(text)
                if match:
                    section = match.group(1)
                    if section in counts:
                        raise Unreadable('%s:%d: a second %s section' % (path, number, section))
                    counts[section] = int(match.group(2))
                continue
            if text == 'END ' + section:
                if current is not None:
                    raise Unreadable('%s:%d: statement not ended before END %s' % (path, number, section))
                section = None
                continue
            if not text:
                continue
            if current is None:
                if not text.startswith('- '):
                    raise Unreadable('%s:%d: not a statement of %s: %s' % (path, number, section, text[:80]))
                current = [number, text]
                connections_done = ' + ' in text
            elif section == 'COMPONENTS' or not connections_done:
                current[1] += ' ' + text
                connections_done = ' + ' in current[1]
            if not text.endswith(';'):
                continue
            start_line, statement = current
            current = None
            found[section] += 1
            if section == 'COMPONENTS':
                parsed = component(statement)
                if parsed is None:
                    raise Unreadable('%s:%d: component not understood: %s' % (path, start_line, statement[:100]))
                name, master, place = parsed
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill_masters):
                    continue
                cells[name] = {'master': master, 'place': place, 'pins': {}}
            else:
                head = statement.split(' + ')[0].rstrip(' ;')
                match = re.match(r'^- (\S+)((?: \( \S+ \S+ \))*)$', head)
                if not match:
                    raise Unreadable('%s:%d: net not understood: %s' % (path, start_line, head[:100]))
                for instance, pin in CONNECTION.findall(match.group(2)):
                    if instance != 'PIN' and instance in cells:
                        cells[instance]['pins'][pin] = match.group(1)
    if section is not None:
        raise Unreadable('%s: %s section not ended' % (path, section))
    for name in ('COMPONENTS', 'NETS'):
        if name not in counts:
            raise Unreadable('%s: no %s section' % (path, name))
        if counts[name] != found[name]:
            raise Unreadable('%s: %s gives %d statements, the section holds %d'
                             % (path, name, counts[name], found[name]))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=sorted(LIMITS))
    parser.add_argument('--start', required=True, help="revision A's final DEF")
    parser.add_argument('--final', required=True, help="revision B's final DEF")
    parser.add_argument('--spares', default='spare*', help='name pattern of the spare cells')
    parser.add_argument('--ties', default='*_tie', help='name pattern of the spares\' own tie cells')
    parser.add_argument('--fill', nargs='*', default=['FILLER*', 'DECAP*'], help='masters of fill, left out')
    parser.add_argument('--limit', type=int, help='in place of the level limit, to test the check')
    parser.add_argument('--list', action='store_true', help='print each cell that counts')
    arguments = parser.parse_args()
    limit = arguments.limit if arguments.limit is not None else LIMITS[arguments.level]

    try:
        start = read_def(arguments.start, arguments.fill)
        final = read_def(arguments.final, arguments.fill)
    except Unreadable as error:
        print('ECO CELLS %s no result: %s' % (arguments.level, error))
        return 1
    if not start or not final:
        print('ECO CELLS %s no result: a layout without cells' % arguments.level)
        return 1

    # A cell counts as moved when its place or orientation changes, resized when its master does. A spare that
    # keeps its place is rewired, not added or moved, when any of its pins changes net. Cells whose pins were
    # joined to other nets are listed apart, as the netlist's change.
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    moved, resized, rewired_spares, rewired = [], [], [], []
    unplaced = []
    for name in sorted(set(start) & set(final)):
        before, after = start[name], final[name]
        if after['place'] is None or after['place'][0] not in ('PLACED', 'FIXED'):
            unplaced.append(name)
        if before['place'] != after['place']:
            moved.append(name)
        if before['master'] != after['master']:
            resized.append(name)
        if before['pins'] != after['pins']:
            if fnmatch.fnmatchcase(name, arguments.spares):
                if before['place'] == after['place']:
                    rewired_spares.append(name)
            else:
                rewired.append(name)
    unplaced += [name for name in added if final[name]['place'] is None]
    spares = [name for name in start if fnmatch.fnmatchcase(name, arguments.spares)
              and not fnmatch.fnmatchcase(name, arguments.ties)]

    if arguments.list:
        for label, names in (('added', added), ('removed', removed), ('moved', moved), ('resized', resized),
                             ('rewired spare', rewired_spares), ('unplaced', unplaced)):
            for name in names:
                print('%s %s %s' % (label, name, (final.get(name) or start[name])['master']))

    counted = len(added) + len(moved)
    print('ECO CELLS %s: %d added, %d moved, %d resized, %d removed, %d of %d spares rewired in place, '
          '%d other cells rewired; added and moved %d, limit %d'
          % (arguments.level, len(added), len(moved), len(resized), len(removed), len(rewired_spares),
             len(spares), len(rewired), counted, limit))
    if unplaced:
        print('ECO CELLS %s FAIL: %d cells unplaced (%s)' % (arguments.level, len(unplaced), unplaced[0]))
        return 1
    if counted > limit:
        print('ECO CELLS %s FAIL: %d cells added or moved, above the limit of %d' % (arguments.level, counted, limit))
        return 1
    print('ECO CELLS %s PASS' % arguments.level)
    return 0


if __name__ == '__main__':
    sys.exit(main())
