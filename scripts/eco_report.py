"""Spares and nets of a metal-only change, from its change table and DEF."""

import argparse
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_def import Def, EcoError, read_changes, read_routes, split_net, wire_items  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--changes', required=True)
    parser.add_argument('--routes', required=True, help='route table of the ECO stage')
    parser.add_argument('--base', required=True, help='base DEF')
    parser.add_argument('--def', dest='def_file', required=True, help='changed DEF')
    parser.add_argument('--segments', help='file for the added segments, for pictures')
    arguments = parser.parse_args()
    try:
        changes = read_changes(arguments.changes)
        routes = read_routes(arguments.routes)
        base = Def(arguments.base)
        changed = Def(arguments.def_file)
    except (EcoError, OSError) as error:
        print(f'eco_report: FAIL {error}')
        return 1
    places = {}
    for line in changed.lines:
        match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
        if match:
            places[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    units = next(int(m.group(1)) for m in map(re.compile(r'UNITS DISTANCE MICRONS (\d+)').match, changed.lines) if m)

    # Spares used and the distance to the cells their pins reach
    print('spare\tmaster\tfunction\tfarthest_um\tfarthest_cell')
    spares = {}
    for change in changes:
        if change['instance'].startswith('spare_'):
            spares.setdefault(change['instance'], change)
    for name, change in spares.items():
        farthest = (0.0, '-')
        x, y = places[name]
        for row in changes:
            if row['instance'] != name or row['new_net'] == row['old_net']:
                continue
            for other, _ in split_net(changed.nets[row['new_net']])[0]:
                if other == name or other not in places:
                    continue
                distance = (abs(places[other][0] - x) + abs(places[other][1] - y)) / units
                farthest = max(farthest, (distance, other))
        print(f'{name}\t{change["master"]}\t{change["function"]}\t{farthest[0]:.1f}\t{farthest[1]}')

    # Nets whose wiring changed, by kind, with the layers of the old and added wires
    print('\nnet\tkind\told_layers\tadded_layers\tadded_items\twire_um')
    segments = []
    for route in routes:
        name = route['net']
        old = wire_items(split_net(base.nets[name])[2]) if name in base.nets else []
        new = wire_items(split_net(changed.nets[name])[2])
        added = [item for item in new if item not in set(old)]
        layers = sorted({item.split()[0] for item in added} |
                        {f'M{level}' for item in added for pair in re.findall(r'VIA(\d)(\d)', item) for level in pair})
        length = 0
        for item in added:
            segment_of = re.match(r'(\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$', item)
            if segment_of and arguments.segments:
                layer, x1, y1, x2, y2 = segment_of.groups()
                segments.append(f'{name} {layer} {x1} {y1} {x1 if x2 == "*" else x2} {y1 if y2 == "*" else y2}')
            match = re.match(r'\w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$', item)
            if match:
                x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == '*' else x2
                y2 = y1 if y2 == '*' else y2
                length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        print(f'{name}\t{route["kind"]}\t{route["old_layers"]}\t{" ".join(layers)}\t{len(added)}\t{length / units:.1f}')
    if arguments.segments:
        with open(arguments.segments, 'w') as stream:
            stream.write('\n'.join(segments) + '\n')
        print(f'\neco_report: wrote {len(segments)} added segments to {arguments.segments}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
