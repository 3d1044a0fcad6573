"""Metal-only change on a routed DEF."""

import argparse
import csv
import hashlib
import re
import sys

CHANGE_HEADER = ['instance', 'master', 'function', 'pin', 'old_net', 'new_net', 'note']
ROUTE_HEADER = ['net', 'kind', 'old_layers', 'added_pins', 'removed_pins']
CONNECTION = re.compile(r'\( (\S+) (\S+) \)')
LAYER = re.compile(r'(?:ROUTED|NEW|FIXED|COVER) (\w+) ')
COMPONENT = re.compile(r'- (\S+) (\S+) ')


class EcoError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def read_changes(path):
    with open(path, newline='') as stream:
        rows = list(csv.reader(stream, delimiter='\t'))
    if not rows or rows[0] != CHANGE_HEADER:
        raise EcoError(f'{path}: header is not {" ".join(CHANGE_HEADER)}')
    changes = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(CHANGE_HEADER):
            raise EcoError(f'{path} line {number}: {len(row)} fields, {len(CHANGE_HEADER)} expected')
        changes.append(dict(zip(CHANGE_HEADER, row)))
    if not changes:
        raise EcoError(f'{path}: no change')
    return changes


class Def:
    """A DEF held as lines, with its components and nets indexed."""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split('\n')
        self.path = path
        self.components = {}
        self.nets = {}
        self.net_order = []
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            if re.match(r'(COMPONENTS|NETS) \d+ ;$', line):
                section = line.split()[0]
                if section == 'NETS':
                    self.nets_start = index
            elif line.startswith('END '):
                if section == 'NETS':
                    self.nets_end = index
                section = None
            elif section == 'COMPONENTS' and line.lstrip().startswith('- '):
                match = COMPONENT.match(line.lstrip())
                self.components[plain(match.group(1))] = match.group(2)
            elif section == 'NETS' and line.lstrip().startswith('- '):
                first = index
                while not self.lines[index].rstrip().endswith(';'):
                    index += 1
                block = '\n'.join(self.lines[first:index + 1])
                name = plain(block.split()[1])
                self.nets[name] = block
                self.net_order.append(name)
            index += 1
        if not hasattr(self, 'nets_start') or not hasattr(self, 'nets_end'):
            raise EcoError(f'{path}: no NETS section')

    def write(self, path, nets, order):
        head = self.lines[:self.nets_start]
        tail = self.lines[self.nets_end:]
        with open(path, 'w') as stream:
            stream.write('\n'.join(head))
            stream.write(f'\nNETS {len(order)} ;\n')
            for name in order:
                stream.write(nets[name] + '\n')
            stream.write('\n'.join(tail))


def split_net(block):
    """Connections, options and wiring of a net block."""
    body = block.strip()
    assert body.endswith(';')
    body = body[:-1]
    parts = re.split(r'\s\+ ', ' ' + body.split(None, 2)[2] if len(body.split(None, 2)) > 2 else '')
    connections = [(plain(instance), pin) for instance, pin in CONNECTION.findall(parts[0])]
    options = []
    wiring = []
    for part in parts[1:]:
        if re.match(r'(ROUTED|FIXED|COVER|NOSHIELD) ', part):
            wiring.append(part)
        else:
            options.append(part.strip())
    return connections, options, wiring


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def join_net(name, connections, options, wiring):
    lines = [f'    - {escape(name)}']
    row = ''
    for instance, pin in connections:
        item = f' ( {escape(instance)} {pin} )'
        if len(row) + len(item) > 160:
            lines[-1] += row
            lines.append('     ')
            row = ''
        row += item
    lines[-1] += row
    for option in options:
        lines.append(f'      + {option}')
    for part in wiring:
        lines.append('      + ' + part.strip())
    return '\n'.join(lines) + ' ;'


def layers_of(wiring):
    found = set()
    for part in wiring:
        found.update(LAYER.findall(part))
        found.update(re.findall(r'\bNEW (\w+) ', part))
    return sorted(found)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b''):
            digest.update(chunk)
    return digest.hexdigest()


def connect(arguments):
    if arguments.sha256:
        found = sha256(arguments.def_file)
        if found != arguments.sha256:
            raise EcoError(f'{arguments.def_file} has SHA-256 {found}, not {arguments.sha256}')
        print(f'eco_def: {arguments.def_file} has the expected SHA-256 {found}')
    layout = Def(arguments.def_file)
    changes = read_changes(arguments.changes)
    allowed = set(arguments.layers.split())

    # Check every row against the layout
    pin_net = {}
    for name in layout.net_order:
        for instance, pin in split_net(layout.nets[name])[0]:
            pin_net[(instance, pin)] = name
    problems = []
    moves = []
    for change in changes:
        instance, pin = change['instance'], change['pin']
        master = layout.components.get(instance)
        if master is None:
            problems.append(f'{instance}: no such component')
            continue
        if master != change['master']:
            problems.append(f'{instance}: master {master}, the table says {change["master"]}')
        old = pin_net.get((instance, pin), '-')
        if old != change['old_net']:
            problems.append(f'{instance}/{pin}: on net {old}, the table says {change["old_net"]}')
        if change['new_net'] != change['old_net']:
            moves.append((instance, pin, change['old_net'], change['new_net']))
    if problems:
        raise EcoError('the change table does not match the layout:\n  ' + '\n  '.join(problems))

    # Move the pins
    nets = dict(layout.nets)
    order = list(layout.net_order)
    parsed = {}
    added = {}
    removed = {}
    for instance, pin, old, new in moves:
        if old != '-':
            if old not in parsed:
                parsed[old] = list(split_net(nets[old]))
            parsed[old][0].remove((instance, pin))
            removed.setdefault(old, []).append(f'{instance}/{pin}')
        if new not in parsed:
            if new in nets:
                parsed[new] = list(split_net(nets[new]))
            else:
                parsed[new] = [[], ['USE SIGNAL'], []]
                order.append(new)
        parsed[new][0].append((instance, pin))
        added.setdefault(new, []).append(f'{instance}/{pin}')

    # Sort the changed nets: a net that loses a pin is routed again in full,
    # which keeps the upper layers only if it has no wire on them
    routes = []
    for name, (connections, options, wiring) in parsed.items():
        old_layers = layers_of(wiring)
        if name not in layout.nets:
            kind = 'new'
        elif name in removed:
            kind = 'full'
            above = [layer for layer in old_layers if layer not in allowed]
            if above:
                raise EcoError(f'net {name} loses a pin but has wires on {" ".join(above)}, '
                               f'outside the ECO layers {" ".join(sorted(allowed))}')
            wiring = []
        else:
            # The router routes a net with wires above its top layer anew
            kind = 'branch'
            above = [layer for layer in old_layers if layer not in allowed]
            if above:
                raise EcoError(f'net {name} gains a pin but has wires on {" ".join(above)}, outside the ECO '
                               f'layers {" ".join(sorted(allowed))}, and would be routed anew: take another net')
        if len(connections) < 2:
            raise EcoError(f'net {name} is left with {len(connections)} pin')
        nets[name] = join_net(name, connections, options, wiring)
        routes.append([name, kind, ' '.join(old_layers) or '-', ' '.join(added.get(name, [])) or '-',
                       ' '.join(removed.get(name, [])) or '-'])
    layout.write(arguments.out, nets, order)
    with open(arguments.route_set, 'w') as stream:
        stream.write('\t'.join(ROUTE_HEADER) + '\n')
        for row in routes:
            stream.write('\t'.join(row) + '\n')
    counts = {kind: sum(1 for row in routes if row[1] == kind) for kind in ('new', 'full', 'branch')}
    print(f'eco_def: moved {len(moves)} pins; nets new {counts["new"]}, routed again {counts["full"]}, '
          f'branched {counts["branch"]}; wrote {arguments.out}')


def wire_items(wiring):
    """Segments, vias and patches of a net's wiring, one text each."""
    text = ' '.join(part.strip() for part in wiring)
    if not text:
        return []
    if not text.startswith('ROUTED '):
        raise EcoError(f'wiring that is not plain ROUTED: {text[:40]}')
    items = [re.sub(r'\s+', ' ', item).strip() for item in re.split(r'\s(?:ROUTED|NEW)\s', ' ' + text)]
    return [item for item in items if item]


def read_routes(path):
    with open(path, newline='') as stream:
        rows = list(csv.reader(stream, delimiter='\t'))
    if not rows or rows[0] != ROUTE_HEADER:
        raise EcoError(f'{path}: header is not {" ".join(ROUTE_HEADER)}')
    return [dict(zip(ROUTE_HEADER, row)) for row in rows[1:]]


SEGMENT = re.compile(r'(\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$')


def segment_line(item):
    """Layer, direction, fixed coordinate and span of a plain segment."""
    match = SEGMENT.match(item)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == '*' else x2
    y2 = y1 if y2 == '*' else y2
    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
    if y1 == y2:
        return (layer, 'h', y1), (min(x1, x2), max(x1, x2))
    if x1 == x2:
        return (layer, 'v', x1), (min(y1, y2), max(y1, y2))
    return None


def covered(item, items):
    """Whether a segment lies on the union of the segments of a list."""
    line = segment_line(item)
    if line is None:
        return False
    key, (low, high) = line
    spans = sorted(span for other in items for other_key, span in [segment_line(other) or (None, None)]
                   if other_key == key)
    reach = low
    for start, end in spans:
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def join_routes(connected, routed, routes, allowed):
    """Net blocks of the routed nets, with their old wires kept first."""
    blocks = {}
    for route in routes:
        name = route['net']
        if name not in routed.nets:
            raise EcoError(f'{routed.path} has no net {name}')
        connections, options, wiring = split_net(connected.nets[name])
        old = wire_items(wiring)
        found = wire_items(split_net(routed.nets[name])[2])
        # A segment that the router split where a branch joins it is kept
        lost = [item for item in old if item not in set(found) and not covered(item, found)]
        if lost:
            raise EcoError(f'net {name} lost {len(lost)} of its wires in routing, such as {lost[0]}')
        added = [item for item in found if item not in set(old) and not covered(item, old)]
        if not added:
            raise EcoError(f'net {name} gained no wiring in {routed.path}')
        added_layers = set()
        for item in added:
            added_layers.add(item.split()[0])
            for via in re.findall(r'\) (\w+)$', item):
                match = re.match(r'VIA(\d)(\d)$', via)
                if not match:
                    raise EcoError(f'net {name} gained via {via}, whose layers are not known')
                added_layers.update(f'M{level}' for level in match.groups())
        above = sorted(layer for layer in added_layers if layer not in allowed)
        if above:
            raise EcoError(f'net {name} gained wires on {" ".join(above)}, outside the ECO layers')
        wiring = ['ROUTED ' + '\n      NEW '.join(old + added)]
        blocks[name] = join_net(name, connections, options, wiring)
        print(f'eco_def: {name} ({route["kind"]}) keeps {len(old)} wire items and gains {len(added)} '
              f'on {" ".join(sorted(added_layers))}')
    return blocks


def route(arguments):
    """Route the branches one net at a time, then the other nets together."""
    import subprocess
    import os
    routes = read_routes(arguments.route_set)
    allowed = set(arguments.layers.split())
    steps = [[route] for route in routes if route['kind'] == 'branch']
    steps.append([route for route in routes if route['kind'] != 'branch'])
    current = arguments.connected
    seeds = arguments.seeds.split()
    for number, step in enumerate(steps, 1):
        names = ' '.join(route['net'] for route in step)
        connected = Def(current)
        blocks = None
        for seed in seeds:
            output = os.path.join(arguments.work, f'route_{number:02d}_seed{seed}.def')
            log = os.path.join(arguments.work, f'route_{number:02d}_seed{seed}.log')
            if os.path.exists(output):
                os.remove(output)
            print(f'eco_def: step {number} of {len(steps)} routes {names} with seed {seed}, log in {log}')
            environment = dict(os.environ, ECO_CONNECTED_DEF=os.path.abspath(current), ECO_SEED=seed,
                               ECO_ROUTED_DEF=os.path.abspath(output), ECO_NETS=names,
                               ECO_LAYERS=arguments.router_layers)
            with open(log, 'w') as stream:
                status = subprocess.run(arguments.router, shell=True, env=environment, stdout=stream,
                                        stderr=subprocess.STDOUT).returncode
            if status != 0 or not os.path.exists(output):
                raise EcoError(f'the router failed in step {number} (exit {status}), log in {log}')
            with open(log) as stream:
                counts = re.findall(r'Number of violations = (\d+)', stream.read())
            if not counts or counts[-1] != '0':
                print(f'eco_def: seed {seed} left {counts[-1] if counts else "an unknown number of"} violations')
                continue
            try:
                blocks = join_routes(connected, Def(output), step, allowed)
            except EcoError as error:
                print(f'eco_def: seed {seed}: {error}')
                continue
            break
        if blocks is None:
            raise EcoError(f'step {number} found no clean route that keeps the old wires with seeds {" ".join(seeds)}')
        nets = dict(connected.nets)
        nets.update(blocks)
        current = os.path.join(arguments.work, f'spliced_{number:02d}.def')
        connected.write(current, nets, connected.net_order)
    os.replace(current, arguments.out)
    print(f'eco_def: wrote {arguments.out}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('connect', help='move the pins of the change table')
    step.add_argument('--def', dest='def_file', required=True)
    step.add_argument('--sha256')
    step.add_argument('--changes', required=True)
    step.add_argument('--layers', required=True, help='layers that a net routed again may have used')
    step.add_argument('--out', required=True)
    step.add_argument('--route-set', required=True)
    step = commands.add_parser('route', help='route the changed nets and join them to the connected DEF')
    step.add_argument('--connected', required=True)
    step.add_argument('--route-set', required=True)
    step.add_argument('--router', required=True, help='command that runs the routing script')
    step.add_argument('--router-layers', required=True, help='routing layers, lowest first')
    step.add_argument('--layers', required=True, help='layers on which the change may add wires')
    step.add_argument('--seeds', default='0 1 2 3 4 5', help='seeds of the router to try in turn')
    step.add_argument('--work', required=True)
    step.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        {'connect': connect, 'route': route}[arguments.command](arguments)
    except (EcoError, OSError) as error:
        print(f'eco_def: FAIL {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
