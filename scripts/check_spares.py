"""Spare cell checks of the layout."""

import argparse
import math
import re
import statistics
import sys
import time
from collections import Counter, defaultdict, namedtuple

# Group mix by kind: master, count, role, the tie net of each input (lo or
# hi of the group) and of each output (None for an open output)
Kind = namedtuple('Kind', 'master count role inputs outputs')
MIX = {
    'tielo': Kind('TIELOx1_ASAP7_75t_R', 1, 'tie', {}, {'L': 'lo'}),
    'tiehi': Kind('TIEHIx1_ASAP7_75t_R', 1, 'tie', {}, {'H': 'hi'}),
    'inv': Kind('INVx2_ASAP7_75t_SL', 2, 'gate', {'A': 'lo'}, {'Y': None}),
    'buf': Kind('BUFx4f_ASAP7_75t_SL', 1, 'gate', {'A': 'lo'}, {'Y': None}),
    'dly': Kind('BUFx2_ASAP7_75t_R', 2, 'gate', {'A': 'lo'}, {'Y': None}),
    'nand2': Kind('NAND2x1_ASAP7_75t_SL', 2, 'gate', {'A': 'lo', 'B': 'lo'}, {'Y': None}),
    'nor2': Kind('NOR2x1_ASAP7_75t_SL', 2, 'gate', {'A': 'lo', 'B': 'lo'}, {'Y': None}),
    'aoi22': Kind('AOI22x1_ASAP7_75t_L', 1, 'gate', {'A1': 'lo', 'A2': 'lo', 'B1': 'lo', 'B2': 'lo'}, {'Y': None}),
    'oai22': Kind('OAI22x1_ASAP7_75t_L', 1, 'gate', {'A1': 'lo', 'A2': 'lo', 'B1': 'lo', 'B2': 'lo'}, {'Y': None}),
    'xor2': Kind('XOR2x2_ASAP7_75t_L', 1, 'gate', {'A': 'lo', 'B': 'lo'}, {'Y': None}),
    'xnor2': Kind('XNOR2x2_ASAP7_75t_L', 1, 'gate', {'A': 'lo', 'B': 'lo'}, {'Y': None}),
    'nand3': Kind('NAND3x1_ASAP7_75t_L', 1, 'gate', {'A': 'lo', 'B': 'lo', 'C': 'lo'}, {'Y': None}),
    'sdfh': Kind('SDFHx1_ASAP7_75t_R', 2, 'flop', {'CLK': 'lo', 'D': 'lo', 'SE': 'lo', 'SI': 'lo'}, {'QN': None}),
    'dffasr': Kind('DFFASRHQNx1_ASAP7_75t_R', 1, 'flop', {'CLK': 'lo', 'D': 'lo', 'RESETN': 'lo', 'SETN': 'hi'},
                   {'QN': None}),
}
TIE_CELLS = {'lo': ('tielo', 'L'), 'hi': ('tiehi', 'H')}

# Tie level of every flop pin, checked apart from the mix so that the
# reset flop is seen to stay cleared
FLOP_TIES = {'CLK': 'lo', 'D': 'lo', 'SE': 'lo', 'SI': 'lo', 'RESETN': 'lo', 'SETN': 'hi'}

TABLE_HEADER = ['instance', 'master', 'group', 'region', 'role', 'x', 'y', 'orient', 'pins']
CHANGES_HEADER = ['instance', 'master', 'function', 'pin', 'old_net', 'new_net', 'note']
REGIONS = ('west', 'channel', 'east', 'south')
CHAIN_HEADER = ['chain', 'domain', 'length', 'parity', 'wire_um', 'lockup', 'head', 'tail']
MACROS = ('fakeram_256x128', 'fakeregfile_64x64')
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')
ORIENTS = {'N': False, 'S': False, 'FN': False, 'FS': False, 'E': True, 'W': True, 'FE': True, 'FW': True}

SPARE_NAME = re.compile(r'spare_(g\d\d)_([a-z0-9]+?)(?:_(\d+))?$')
OPTION = r'(?: \+ (?:SOURCE|WEIGHT|EEQMASTER|MASKSHIFT|HALO|ROUTEHALO|REGION|PROPERTY)(?: [^+;]+?)?)*'
COMPONENT = re.compile(rf'\s*- (\S+) (\S+)({OPTION})(?: \+ (?:(FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)|UNPLACED))?'
                       rf'({OPTION}) ;$')
SECTION_COUNT = re.compile(r'(COMPONENTS|NETS) (\d+) ;$')
UNITS = re.compile(r'UNITS DISTANCE MICRONS (\d+) ;$')
ROW = re.compile(r'ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$')
MODULE = re.compile(r'module\s+(\\\S+|\w+)\s*(?:\((.*)\))?$', re.S)
INSTANCE = re.compile(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)')
NET = re.compile(r'\\(\S+)|([^\s{},]+)')


class ReadError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f'cannot read {path}: {getattr(error, "strerror", None) or error}')


# Spare table
def read_table(path):
    rows = {}
    header = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if header is None:
            if fields != TABLE_HEADER:
                raise ReadError(f'{path} line {number}: header is not "{" ".join(TABLE_HEADER)}"')
            header = fields
            continue
        try:
            if len(fields) != len(TABLE_HEADER) or fields[7] not in ORIENTS:
                raise ValueError
            pins = {}
            for entry in fields[8].split(','):
                pin, net = entry.split('=')
                if not pin or not net or pin in pins:
                    raise ValueError
                pins[pin] = None if net == '-' else net
            if list(pins) != sorted(pins):
                raise ValueError
            row = dict(zip(TABLE_HEADER, fields), x=int(fields[5]), y=int(fields[6]), pins=pins)
        except ValueError:
            raise ReadError(f'{path} line {number}: cannot parse "{line[:120]}"')
        if row['instance'] in rows:
            raise ReadError(f'{path} line {number}: {row["instance"]} listed twice')
        rows[row['instance']] = row
    if header is None or not rows:
        raise ReadError(f'{path} holds no spare cells')
    print(f'check_spares: read {path}: {len(rows)} spare cells')
    return rows


# DEF: units, the row segments by y, the components kept by keep(name, master),
# and optionally the nets
# Only the eco subcommand takes the rows, so a ROW line that does not parse is
# kept under None for it to fail on, and the other subcommands read on.
def read_def(path, keep, with_nets):
    started = time.monotonic()
    units = None
    rows = defaultdict(list)
    components = {}
    counts = {}
    section = None
    total = 0
    nets = defaultdict(list)
    pending = ''
    net = None
    connecting = False
    try:
        stream = open(path)
    except OSError as error:
        raise ReadError(f'cannot read {path}: {error.strerror}')
    with stream:
        for number, line in enumerate(stream, 1):
            if section == 'COMPONENTS':
                text = line.rstrip()
                if text.startswith('END COMPONENTS') and not pending:
                    counts[section] = total
                    section = None
                    if not with_nets:
                        break
                    continue
                if not text.endswith(';'):
                    pending += text + ' '
                    continue
                if pending:
                    text, pending = ' '.join((pending + text).split()), ''
                match = COMPONENT.match(text)
                if match is None:
                    raise ReadError(f'{path} line {number}: cannot parse "{text.strip()[:120]}"')
                total += 1
                name, master = match.group(1), match.group(2)
                if keep(name, master):
                    status = match.group(4) or 'UNPLACED'
                    if status != 'UNPLACED' and match.group(7) not in ORIENTS:
                        raise ReadError(f'{path} line {number}: unknown orientation {match.group(7)}')
                    x = int(match.group(5)) if match.group(5) else None
                    y = int(match.group(6)) if match.group(6) else None
                    components[name.replace('\\', '')] = (master, status, x, y, match.group(7))
            elif section == 'NETS':
                stripped = line.lstrip()
                if stripped.startswith('- '):
                    words = stripped.split()
                    net = words[1].replace('\\', '')
                    if net in nets:
                        raise ReadError(f'{path} line {number}: net {net} listed twice')
                    nets[net] = []
                    total += 1
                    connecting = True
                    words = words[2:]
                elif connecting and stripped.startswith('('):
                    words = stripped.split()
                elif stripped.startswith('END NETS'):
                    counts[section] = total
                    section = None
                    break
                else:
                    continue
                index = 0
                while connecting and index < len(words):
                    word = words[index]
                    if word == '(' and words[index + 3:index + 4] == [')']:
                        nets[net].append((words[index + 1].replace('\\', ''), words[index + 2]))
                        index += 4
                    elif word.startswith('+') or word == ';':
                        connecting = False
                    else:
                        raise ReadError(f'{path} line {number}: cannot parse "{line.strip()[:120]}"')
            else:
                if match := UNITS.match(line):
                    units = int(match.group(1))
                elif line.startswith('ROW '):
                    match = ROW.match(line.rstrip())
                    if match is None:
                        rows[None].append(f'{path} line {number}: cannot parse "{line.strip()[:120]}"')
                        continue
                    site, x, y, count, step = match.groups()
                    rows[int(y)].append((int(x), int(x) + int(count) * int(step), site))
                elif match := SECTION_COUNT.match(line):
                    section = match.group(1)
                    counts[section + ' declared'] = int(match.group(2))
                    total = 0
                    if units is None:
                        raise ReadError(f'{path}: no UNITS DISTANCE MICRONS ahead of {section}')

    # Hold the sections to their declared counts
    for name in ('COMPONENTS', 'NETS') if with_nets else ('COMPONENTS',):
        if name not in counts:
            raise ReadError(f'{path}: no complete {name} section')
        if counts[name] != counts[name + ' declared']:
            raise ReadError(f'{path}: {name} declares {counts[name + " declared"]}, holds {counts[name]}')
    pins = defaultdict(lambda: defaultdict(list))
    for name, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin].append(name)
    print(f'check_spares: read {path} in {time.monotonic() - started:.1f} s: {counts["COMPONENTS"]} components'
          + (f', {counts["NETS"]} nets' if with_nets else ''))
    return units, rows, components, nets, pins


# Structural netlist of one flat module
def read_netlist(path):
    text = '\n'.join(read_lines(path))
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
    statements = text.split(';')
    if statements[-1].strip() != 'endmodule':
        raise ReadError(f'{path}: does not end on endmodule')
    module = MODULE.match(statements[0].strip())
    if module is None:
        raise ReadError(f'{path}: does not start with a module')
    ports = {word.lstrip('\\') for word in re.split(r'[\s,]+', module.group(2) or '') if word}
    nets = defaultdict(list)
    pins = defaultdict(lambda: defaultdict(list))
    masters = {}
    for statement in statements[1:-1]:
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ''
        if keyword in ('input', 'output', 'inout', 'wire'):
            continue
        if keyword == 'assign':
            for escaped, simple in NET.findall(statement[6:].replace('=', ' ')):
                nets[escaped or simple].append(('assign', statement[:60]))
            continue
        match = INSTANCE.match(statement)
        leftover = match and PIN.sub('', match.group(3)).replace(',', '').strip()
        if match is None or leftover:
            raise ReadError(f'{path}: cannot parse "{" ".join(statement.split())[:120]}"')
        name = match.group(2).lstrip('\\')
        if name in masters:
            raise ReadError(f'{path}: instance {name} declared twice')
        masters[name] = match.group(1)
        for pin, expression in PIN.findall(match.group(3)):
            connected = [escaped or simple for escaped, simple in NET.findall(expression)]
            pins[name][pin] = connected
            for net in connected:
                nets[net].append((name, pin))
    if not masters:
        raise ReadError(f'{path} holds no instances')
    print(f'check_spares: read {path}: {len(masters)} instances')
    return masters, ports, nets, pins


# Scan chain report
def read_chains(path):
    lines = [(number, line) for number, line in enumerate(read_lines(path), 1)
             if line.strip() and not line.startswith('#')]
    if not lines or lines[0][1].split() != CHAIN_HEADER:
        raise ReadError(f'{path}: header is not "{" ".join(CHAIN_HEADER)}"')
    chains = []
    for number, line in lines[1:]:
        fields = line.split()
        if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit() or not fields[2].isdigit():
            raise ReadError(f'{path} line {number}: cannot parse "{line[:120]}"')
        chains.append(fields)
    if not chains:
        raise ReadError(f'{path} holds no chains')
    print(f'check_spares: read {path}: {len(chains)} chains')
    return chains


# Change table of a metal-only change, one row a pin
# A used spare lists every signal pin, its tied pins with the tie net as old
# and new net, and its outputs with - as old net. Another cell lists only the
# pins it moves.
def read_changes(path):
    changes = []
    header = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if header is None:
            if fields != CHANGES_HEADER:
                raise ReadError(f'{path} line {number}: header is not "{" ".join(CHANGES_HEADER)}"')
            header = fields
            continue
        names = fields[:2] + fields[3:6]
        if len(fields) != len(CHANGES_HEADER) or not all(fields) or any(len(name.split()) != 1 for name in names) \
                or fields[5] == '-':
            raise ReadError(f'{path} line {number}: cannot parse "{line[:120]}"')
        row = dict(zip(CHANGES_HEADER, fields), line=number)
        row['old_net'] = None if row['old_net'] == '-' else row['old_net']
        changes.append(row)
    if not changes:
        raise ReadError(f'{path} holds no changes')
    print(f'check_spares: read {path}: {len(changes)} pins of {len({row["instance"] for row in changes})} cells')
    return changes


# LEF sizes of the masters and sites
def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        before = len(sizes)
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            if words[:1] == ['MACRO'] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ['SITE'] and len(words) == 2 and macro is None:
                site = words[1]
            elif (macro or site) and words[:1] == ['SIZE']:
                try:
                    if len(words) != 5 or words[2] != 'BY' or words[4] != ';':
                        raise ValueError
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise ReadError(f'{path} line {number}: cannot parse "{line.strip()}"')
                if macro:
                    sizes[macro] = size
                else:
                    sites[site] = size
            elif macro and words == ['END', macro]:
                if macro not in sizes:
                    raise ReadError(f'{path} line {number}: macro {macro} has no SIZE')
                macro = None
            elif site and words == ['END', site]:
                site = None
        print(f'check_spares: read {path}: {len(sizes) - before} cell sizes')
    if not sizes:
        raise ReadError('no SIZE in the LEF files')
    return sizes, sites


def spare_kind(name):
    match = SPARE_NAME.match(name)
    return (match.group(1), match.group(2)) if match and match.group(2) in MIX else (None, None)


def tie_net(group, level):
    return f'spare_{group}_{level}'


class Verdicts:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, problems, detail):
        if problems:
            self.failed += 1
            shown = '; '.join(problems[:5]) + (f'; {len(problems) - 5} more' if len(problems) > 5 else '')
            print(f'FAIL {name}: {detail}: {shown}')
        else:
            self.passed += 1
            print(f'PASS {name}: {detail}')

    def finish(self):
        print(f'check_spares: {self.passed} rules passed, {self.failed} failed')
        sys.exit(1 if self.failed else 0)


def read_or_fail(reader, *arguments):
    try:
        return reader(*arguments)
    except ReadError as error:
        print(f'FAIL read_{reader.__name__[5:]}: {error}')
        print('check_spares: cannot run')
        sys.exit(1)


# Table rows against the mix
def check_table(verdicts, rows):
    problems = []
    regions = {}
    for name, row in rows.items():
        group, kind = spare_kind(name)
        if kind is None:
            problems.append(f'{name} is not spare_gNN_<kind>[_<k>] with a kind of the mix')
            continue
        expected = MIX[kind]
        if row['group'] != group:
            problems.append(f'{name} is in group {row["group"]}')
        if row['master'] != expected.master:
            problems.append(f'{name} is {row["master"]}, {expected.master} expected')
        if row['role'] != expected.role:
            problems.append(f'{name} has role {row["role"]}, {expected.role} expected')
        if row['region'] not in REGIONS:
            problems.append(f'{name} is in region {row["region"]}')
        if regions.setdefault(group, row['region']) != row['region']:
            problems.append(f'group {group} spans regions {regions[group]} and {row["region"]}')
        wanted = {pin: level and tie_net(group, level) for pin, level in {**expected.inputs, **expected.outputs}.items()}
        if row['pins'] != wanted:
            problems.append(f'{name} pins {row["pins"]}, {wanted} expected')
    verdicts.rule('table_mix', problems, f'{len(rows)} rows against the mix of {len(MIX)} kinds')


def check_groups(verdicts, rows):
    kinds = defaultdict(Counter)
    for name in rows:
        group, kind = spare_kind(name)
        if kind:
            kinds[group][kind] += 1
    problems = []
    for group, found in sorted(kinds.items()):
        for kind, expected in MIX.items():
            if found[kind] != expected.count:
                problems.append(f'group {group} has {found[kind]} {kind}, {expected.count} expected')
    verdicts.rule('groups_complete', problems,
                  f'{len(kinds)} groups of {sum(kind.count for kind in MIX.values())} cells')
    return sorted(kinds)


def check_components(verdicts, rows, components):
    missing = [f'{name} not in the DEF' for name in rows if name not in components]
    extra = [f'{name} not in the table' for name in components if name not in rows]
    verdicts.rule('def_components', missing + extra, f'{len(rows)} table rows, {len(components)} spare components')
    present = [name for name in rows if name in components]
    problems = [f'{name} is {components[name][0]}, {rows[name]["master"]} in the table'
                for name in present if components[name][0] != rows[name]['master']]
    verdicts.rule('def_masters', problems, f'{len(present)} spare components')
    problems = []
    for name in present:
        master, status, x, y, orient = components[name]
        row = rows[name]
        if (x, y, orient) != (row['x'], row['y'], row['orient']):
            problems.append(f'{name} at ( {x} {y} ) {orient}, ( {row["x"]} {row["y"]} ) {row["orient"]} in the table')
        if status != 'FIXED':
            problems.append(f'{name} is {status}')
    verdicts.rule('def_placement', problems, f'{len(present)} spare components at their table location, FIXED')


# Pins of the spares in one connectivity view (DEF or netlist)
def check_connections(verdicts, view, rows, groups, nets, pins, ports):
    inputs, outputs, ties, flops = [], [], [], []
    for name, row in rows.items():
        group, kind = spare_kind(name)
        if kind is None:
            continue
        expected = MIX[kind]
        found = pins.get(name, {})
        for pin in found:
            if pin not in expected.inputs and pin not in expected.outputs:
                inputs.append(f'{name}/{pin} is no signal pin of {expected.master}')
        for pin in expected.inputs:
            if found.get(pin, []) != [row['pins'].get(pin)]:
                inputs.append(f'{name}/{pin} on {" ".join(found.get(pin, [])) or "no net"}, '
                              f'{row["pins"].get(pin)} in the table')
        for pin, level in expected.outputs.items():
            if level is None and found.get(pin):
                outputs.append(f'{name}/{pin} on {" ".join(found[pin])}')
            if level is not None and found.get(pin, []) != [tie_net(group, level)]:
                ties.append(f'{name}/{pin} on {" ".join(found.get(pin, [])) or "no net"}, '
                            f'{tie_net(group, level)} expected')
        if expected.role == 'flop':
            for pin in expected.inputs:
                wanted = tie_net(group, FLOP_TIES[pin])
                if found.get(pin, []) != [wanted]:
                    flops.append(f'{name}/{pin} on {" ".join(found.get(pin, [])) or "no net"}, {wanted} expected')

    ties += tie_problems(rows, groups, nets, ports)
    verdicts.rule(f'{view}_inputs', inputs, 'every spare input on the tie net of the table and on no other net')
    verdicts.rule(f'{view}_outputs', outputs, 'every spare output without a net')
    verdicts.rule(f'{view}_tie_nets', ties,
                  f'{2 * len(groups)} tie nets, each driven by its tie cell and reaching its own group alone')
    verdicts.rule(f'{view}_flop_pins', flops, 'spare flops with CLK, D, SE, SI and RESETN low, SETN high')


# Check every tie net for its one driver and for loads of its own group
def tie_problems(rows, groups, nets, ports):
    ties = []
    tie_names = set()
    for group in groups:
        for level, (kind, driver_pin) in TIE_CELLS.items():
            net = tie_net(group, level)
            tie_names.add(net)
            if net not in nets:
                ties.append(f'no net {net}')
                continue
            if net in ports:
                ties.append(f'{net} is a port')
            drivers = []
            for instance, pin in nets[net]:
                load_group, load_kind = spare_kind(instance)
                if instance in rows and load_kind and pin in MIX[load_kind].outputs:
                    drivers.append(f'{instance}/{pin}')
                elif instance not in rows or load_group != group or pin not in MIX[load_kind].inputs:
                    ties.append(f'{net} reaches {instance}/{pin}')
            if drivers != [f'spare_{group}_{kind}/{driver_pin}']:
                ties.append(f'{net} driven by {" ".join(drivers) or "nothing"}, spare_{group}_{kind}/{driver_pin} expected')
    for net in nets:
        if net.startswith('spare_') and net not in tie_names:
            ties.append(f'net {net} belongs to no group of the table')
    return ties


def check_netlist_cells(verdicts, rows, masters):
    problems = [f'{name} not in the netlist' for name in rows if name not in masters]
    problems += [f'{name} is {masters[name]} in the netlist, {rows[name]["master"]} in the table'
                 for name in rows if name in masters and masters[name] != rows[name]['master']]
    problems += [f'{name} not in the table' for name in masters if name.startswith('spare_') and name not in rows]
    verdicts.rule('netlist_cells', problems, f'{len(rows)} table rows against {len(masters)} netlist instances')


def check_chain_report(verdicts, rows, chains):
    problems = [f'chain {fields[0]} {column} {value}' for fields in chains
                for column, value in zip(CHAIN_HEADER[5:], fields[5:]) if value in rows or value.startswith('spare_')]
    verdicts.rule('chain_report', problems, f'no spare among the lockups, heads and tails of {len(chains)} chains')


def integrity(args):
    rows = read_or_fail(read_table, args.table)
    spare = lambda name, master: name.startswith('spare_')
    _, _, components, def_nets, def_pins = read_or_fail(read_def, args.def_file, spare, True)
    masters, ports, netlist_nets, netlist_pins = read_or_fail(read_netlist, args.netlist)
    chains = read_or_fail(read_chains, args.chains)
    verdicts = Verdicts()

    # Check the table, the DEF and the netlist
    check_table(verdicts, rows)
    groups = check_groups(verdicts, rows)
    check_components(verdicts, rows, components)
    check_connections(verdicts, 'def', rows, groups, def_nets, def_pins, set())
    check_netlist_cells(verdicts, rows, masters)
    check_connections(verdicts, 'netlist', rows, groups, netlist_nets, netlist_pins, ports)
    check_chain_report(verdicts, rows, chains)

    # Print the counts
    print(f'check_spares: {len(groups)} groups, {len(rows)} cells')
    for master, count in sorted(Counter(row['master'] for row in rows.values()).items()):
        print(f'check_spares: {count:6d} {master}')
    verdicts.finish()


# Centre of each placed cell, from its LEF size and orientation
def cell_centres(verdicts, components, units, sizes, detail):
    centres = {}
    problems = []
    for name, (master, status, x, y, orient) in components.items():
        if status == 'UNPLACED':
            problems.append(f'{name} is not placed')
        elif master not in sizes:
            problems.append(f'{master} of {name} has no SIZE in the LEF files')
        else:
            width, height = sizes[master]
            if ORIENTS[orient]:
                width, height = height, width
            centres[name] = (x / units + width / 2, y / units + height / 2)
    verdicts.rule('placed_cells', problems, f'{len(components)} {detail} placed and sized')
    return centres


# Distance from each point to the nearest target, a target being the cell
# centres that must all lie within the distance
# The points are taken by tiles. A target whose least distance to a tile is
# above the largest distance to another target is passed over for that tile,
# which keeps the result exact.
def nearest_targets(points, targets, tile=20.0):
    bounds = {}
    for name, centres in targets.items():
        bounds[name] = (max(x + y for x, y in centres), min(x + y for x, y in centres),
                        max(x - y for x, y in centres), min(x - y for x, y in centres))
    tiles = defaultdict(list)
    for index, (x, y) in enumerate(points):
        tiles[(math.floor(x / tile), math.floor(y / tile))].append(index)
    best = [math.inf] * len(points)
    nearest = [None] * len(points)
    for members in tiles.values():
        sums = [points[index][0] + points[index][1] for index in members]
        differences = [points[index][0] - points[index][1] for index in members]
        low_sum, high_sum, low_difference, high_difference = min(sums), max(sums), min(differences), max(differences)
        least = {}
        limit = math.inf
        for name, (top_sum, bottom_sum, top_difference, bottom_difference) in bounds.items():
            least[name] = max(top_sum - high_sum, low_sum - bottom_sum,
                              top_difference - high_difference, low_difference - bottom_difference)
            limit = min(limit, max(top_sum - low_sum, high_sum - bottom_sum,
                                   top_difference - low_difference, high_difference - bottom_difference))
        for name, (top_sum, bottom_sum, top_difference, bottom_difference) in bounds.items():
            if least[name] > limit + 1e-6:
                continue
            for index in members:
                x, y = points[index]
                distance = max(top_sum - x - y, x + y - bottom_sum, top_difference - x + y, x - y - bottom_difference)
                if distance < best[index]:
                    best[index] = distance
                    nearest[index] = name
    return best, nearest


def percentile_99(values):
    ordered = sorted(values)
    return ordered[math.ceil(0.99 * len(ordered)) - 1]


def reach(args):
    rows = read_or_fail(read_table, args.table)
    standard = lambda name, master: not master.startswith(PHYSICAL) and master not in MACROS
    units, _, components, _, _ = read_or_fail(read_def, args.def_file, standard, False)
    sizes, _ = read_or_fail(read_lef, args.lef)
    verdicts = Verdicts()
    centres = cell_centres(verdicts, components, units, sizes, 'standard cells')

    # Keep the groups whose every cell of the mix is in the DEF
    members = defaultdict(list)
    for name, row in rows.items():
        members[row['group']].append(name)
    complete = {}
    incomplete = []
    for group, names in sorted(members.items()):
        kinds = Counter(spare_kind(name)[1] for name in names
                        if name in centres and components[name][0] == rows[name]['master'])
        if all(kinds[kind] == expected.count for kind, expected in MIX.items()) and sum(kinds.values()) == len(names):
            complete[group] = [centres[name] for name in names]
        else:
            incomplete.append(group)
    verdicts.rule('complete_groups', incomplete or ([] if complete else ['none']),
                  f'{len(complete)} of {len(members)} groups complete in the DEF')

    # Measure each cell to the farthest cell of a group, so that the whole group is in reach
    sources = [(name, centre) for name, centre in centres.items() if not name.startswith('spare_') and name not in rows]
    if not complete or not sources:
        verdicts.rule('reach', ['no complete group or no placed cell'], 'cannot measure')
        verdicts.finish()
    best, nearest = nearest_targets([centre for _, centre in sources], complete)
    worst = max(range(len(sources)), key=best.__getitem__)
    detail = (f'largest {best[worst]:.1f} um at {sources[worst][0]} (group {nearest[worst]}), '
              f'99th percentile {percentile_99(best):.1f} um, median {statistics.median(best):.1f} um, '
              f'limit {args.max_distance:.1f} um')
    verdicts.rule('reach', [f'{sum(value > args.max_distance for value in best)} cells out of reach']
                  if best[worst] > args.max_distance else [], detail)

    # Spares against every placed standard cell
    spares = sum(1 for name in components if name.startswith('spare_') or name in rows)
    share = 100 * spares / len(components)
    verdicts.rule('share', [f'{share:.2f} % over {args.max_share:.2f} %'] if share > args.max_share else [],
                  f'{spares} spares among {len(components)} placed cells ({share:.2f} %), complete groups {len(complete)}')
    verdicts.finish()


# Change table against the spare table
def check_changes(verdicts, rows, changes):
    problems = []
    used = defaultdict(dict)
    others = []
    seen = set()
    masters = {}
    for row in changes:
        name, pin, old, new = row['instance'], row['pin'], row['old_net'], row['new_net']
        where = f'line {row["line"]} {name}/{pin}'
        if (name, pin) in seen:
            problems.append(f'{where} listed twice')
            continue
        seen.add((name, pin))
        if masters.setdefault(name, row['master']) != row['master']:
            problems.append(f'{where} gives master {row["master"]}, {masters[name]} on an earlier line')

        # Pins of other cells move from one design net to another
        if name not in rows and not name.startswith('spare_'):
            if old is None or old == new:
                problems.append(f'{where} keeps its net' if old else f'{where} has no old net')
            elif old.startswith('spare_') or new.startswith('spare_'):
                problems.append(f'{where} moves from {old} to {new}, a spare net')
            else:
                others.append(row)
            continue

        # Pins of used spares start from the spare table
        group, kind = spare_kind(name)
        if name not in rows or kind is None:
            problems.append(f'{where}: {name} is no spare of the spare table')
            continue
        table = rows[name]
        if table['master'] != row['master']:
            problems.append(f'{where}: master {row["master"]}, {table["master"]} in the spare table')
        if MIX[kind].role == 'tie':
            problems.append(f'{where}: {name} is a tie cell, which drives its group alone')
            continue
        if pin not in table['pins']:
            problems.append(f'{where} is no signal pin of {table["master"]}')
            continue
        if old != table['pins'][pin]:
            problems.append(f'{where} has old net {old or "-"}, {table["pins"][pin] or "-"} in the spare table')
        if new.startswith('spare_') and new != old:
            problems.append(f'{where} moves onto the spare net {new}')
        used[name][pin] = new

    # Every pin of a used spare, every output with one driver and a load
    drivers = defaultdict(list)
    for name, listed in used.items():
        missing = sorted(set(rows[name]['pins']) - set(listed))
        if missing:
            problems.append(f'{name} has no row for {" ".join(missing)}')
        for pin in MIX[spare_kind(name)[1]].outputs:
            if pin in listed:
                drivers[listed[pin]].append(f'{name}/{pin}')
    loads = Counter(row['new_net'] for row in changes)
    for net, names in sorted(drivers.items()):
        if len(names) > 1:
            problems.append(f'{net} driven by {" ".join(names)}')
        elif loads[net] < 2:
            problems.append(f'{net} of {names[0]} reaches no pin of the change table')
    verdicts.rule('eco_table', problems,
                  f'{len(changes)} rows against the spare table: {len(used)} used spares, '
                  f'{len(others)} pins of other cells')
    return used, others


def nets_text(nets):
    return ' '.join(nets) or 'no net'


# Spares outside the change table keep the connections of the spare table
def check_unlisted(verdicts, view, rows, used, pins):
    problems = []
    for name, row in rows.items():
        if name in used:
            continue
        found = pins.get(name, {})
        for pin in sorted(set(found) | set(row['pins'])):
            wanted = [row['pins'][pin]] if row['pins'].get(pin) else []
            if pin not in row['pins']:
                problems.append(f'{name}/{pin} is no signal pin of {row["master"]}')
            elif found.get(pin, []) != wanted:
                problems.append(f'{name}/{pin} on {nets_text(found.get(pin, []))}, {row["pins"][pin] or "open"} '
                                f'in the spare table, and {name} is not in the change table')
    verdicts.rule(f'{view}_unlisted', problems,
                  f'{len(rows) - len(used)} spares outside the change table with the pins of the spare table')


# Used spares on the nets of the change table, each output net with the loads it lists
def check_used(verdicts, view, rows, used, changes, nets, pins):
    problems = []
    outputs = 0
    for name, listed in used.items():
        found = pins.get(name, {})
        for pin in found:
            if pin not in rows[name]['pins']:
                problems.append(f'{name}/{pin} is no signal pin of {rows[name]["master"]}')
        for pin, table_net in rows[name]['pins'].items():
            wanted = listed.get(pin, table_net)
            if found.get(pin, []) != ([wanted] if wanted else []):
                source = 'change table' if pin in listed else 'spare table'
                problems.append(f'{name}/{pin} on {nets_text(found.get(pin, []))}, {wanted or "open"} in the {source}')
        for pin in MIX[spare_kind(name)[1]].outputs:
            if pin not in listed:
                continue
            outputs += 1
            net = listed[pin]
            implied = {(row['instance'], row['pin']) for row in changes if row['new_net'] == net} - {(name, pin)}
            present = set(nets.get(net, [])) - {(name, pin)}
            problems += [f'{net} misses {instance}/{load}' for instance, load in sorted(implied - present)]
            problems += [f'{net} reaches {instance}/{load}, which the change table does not list'
                         for instance, load in sorted(present - implied)]
    verdicts.rule(f'{view}_used', problems,
                  f'{len(used)} used spares on the nets of the change table, {outputs} output nets with its loads')


# Moved pins of other cells on their new nets and off their old ones
def check_existing(verdicts, view, others, pins, master_of):
    problems = []
    for row in others:
        name, pin, old, new = row['instance'], row['pin'], row['old_net'], row['new_net']
        master = master_of(name)
        if master is None:
            problems.append(f'{name} not in the {"DEF" if view == "def" else view}')
            continue
        if master != row['master']:
            problems.append(f'{name} is {master}, {row["master"]} in the change table')
        found = pins.get(name, {}).get(pin, [])
        if old in found:
            problems.append(f'{name}/{pin} still on {old}, moved to {new} in the change table')
        elif found != [new]:
            problems.append(f'{name}/{pin} on {nets_text(found)}, {new} in the change table')
    verdicts.rule(f'{view}_existing', problems, f'{len(others)} pins of other cells moved as the change table gives')


# Tie nets of the groups on every pin that stays tied
def check_tie_reach(verdicts, view, rows, used, nets):
    problems = []
    tied = 0
    for name, row in rows.items():
        kind = spare_kind(name)[1]
        if kind is None or MIX[kind].role == 'tie':
            continue
        for pin in MIX[kind].inputs:
            net = row['pins'].get(pin)
            if net is None or used.get(name, {}).get(pin, net) != net:
                continue
            tied += 1
            if (name, pin) not in nets.get(net, ()):
                problems.append(f'{net} misses {name}/{pin}')
    verdicts.rule(f'{view}_tie_reach', problems, f'{tied} spare inputs that stay tied, each on its tie net')


# Sample points of the rows, taken as the spare stage takes them: every
# sample_rows-th row from the lowest, one point every step along each segment
def row_points(verdicts, def_rows, units, sites, step, every):
    points = []
    sample = round(step * units)
    problems = list(def_rows.get(None, []))
    heights = sorted(y for y in def_rows if y is not None)
    for y in heights[::every]:
        for low, high, site in def_rows[y]:
            if site not in sites:
                problems.append(f'site {site} has no SIZE in the LEF files')
                continue
            centre = (y + round(sites[site][1] * units) // 2) / units
            if high - low <= sample:
                points.append(((low + high) // 2 / units, centre))
            else:
                points.extend((x / units, centre) for x in range(low + sample // 2, high, sample))
    if not heights:
        problems.append('no ROW in the DEF')
    elif not points and not problems:
        problems.append('no point on the rows')
    verdicts.rule('row_points', list(dict.fromkeys(problems)),
                  f'{len(points)} points {step:.1f} um apart, on one row in {every} of {len(heights)}')
    return points


# Reach of the free spares of each kind, without a bound
def free_reach(verdicts, rows, used, components, units, sizes, sites, def_rows, args):
    free = {name: components[name] for name in rows if name not in used and name in components}
    centres = cell_centres(verdicts, free, units, sizes, 'free spares')
    points = row_points(verdicts, def_rows, units, sites, args.sample_step, args.sample_rows)
    if not points:
        return
    print(f'check_spares: reach of the free spares from {len(points)} row points')
    print(f'check_spares: {"kind":<7} {"free":>4} {"largest_um":>10} {"p99_um":>7}  farthest point')
    for kind, entry in MIX.items():
        if entry.role == 'tie':
            continue
        targets = {name: [centre] for name, centre in centres.items() if spare_kind(name)[1] == kind}
        if not targets:
            print(f'check_spares: {kind:<7} {0:4d} {"none":>10} {"none":>7}')
            continue
        best, nearest = nearest_targets(points, targets)
        worst = max(range(len(points)), key=best.__getitem__)
        x, y = points[worst]
        print(f'check_spares: {kind:<7} {len(targets):4d} {best[worst]:10.1f} {percentile_99(best):7.1f}  '
              f'( {x:.1f} {y:.1f} ) to {nearest[worst]}')


def eco(args):
    rows = read_or_fail(read_table, args.table)
    changes = read_or_fail(read_changes, args.changes)
    named = {row['instance'] for row in changes}
    keep = lambda name, master: name.startswith('spare_') or name.replace('\\', '') in named
    units, def_rows, components, def_nets, def_pins = read_or_fail(read_def, args.def_file, keep, True)
    masters, ports, netlist_nets, netlist_pins = read_or_fail(read_netlist, args.netlist)
    chains = read_or_fail(read_chains, args.chains)
    sizes, sites = read_or_fail(read_lef, args.lef)
    verdicts = Verdicts()

    # Check the spare table and the change table
    check_table(verdicts, rows)
    groups = check_groups(verdicts, rows)
    used, others = check_changes(verdicts, rows, changes)

    # Check the DEF and the netlist against both
    spares = {name: value for name, value in components.items() if name.startswith('spare_')}
    check_components(verdicts, rows, spares)
    check_netlist_cells(verdicts, rows, masters)
    views = (('def', def_nets, def_pins, set(), lambda name: components.get(name, (None,))[0]),
             ('netlist', netlist_nets, netlist_pins, ports, masters.get))
    for view, nets, pins, view_ports, master_of in views:
        check_unlisted(verdicts, view, rows, used, pins)
        check_used(verdicts, view, rows, used, changes, nets, pins)
        check_existing(verdicts, view, others, pins, master_of)
        verdicts.rule(f'{view}_tie_nets', tie_problems(rows, groups, nets, view_ports),
                      f'{2 * len(groups)} tie nets, each driven by its tie cell and reaching its own group alone')
        check_tie_reach(verdicts, view, rows, used, nets)
    check_chain_report(verdicts, rows, chains)

    # Report the reach of what is left, and the used spares
    free_reach(verdicts, rows, used, spares, units, sizes, sites, def_rows, args)
    print(f'check_spares: {len(used)} of {len(rows)} spares used, {len(others)} pins of other cells moved')
    for name in sorted(used):
        print(f'check_spares: used {name} ({rows[name]["master"]})')
    verdicts.finish()


def main():
    parser = argparse.ArgumentParser(description='Hold the spare cells of a layout to their table and reach.')
    commands = parser.add_subparsers(dest='command', required=True)
    check = commands.add_parser('integrity', help='spare table against the final DEF, netlist and chain report')
    check.add_argument('--table', required=True)
    check.add_argument('--def', dest='def_file', required=True)
    check.add_argument('--netlist', required=True)
    check.add_argument('--chains', required=True)
    target = commands.add_parser('reach', help='distance from every placed cell to a complete group, spare share')
    target.add_argument('--table', required=True)
    target.add_argument('--def', dest='def_file', required=True)
    target.add_argument('--lef', nargs='+', required=True)
    target.add_argument('--max-distance', type=float, default=40.0, help='um')
    target.add_argument('--max-share', type=float, default=2.0, help='percent of the placed cells')
    change = commands.add_parser('eco', help='spare table and change table against the DEF, netlist and chain '
                                             'report of a metal-only change, and the reach of the free spares')
    change.add_argument('--table', required=True)
    change.add_argument('--changes', required=True)
    change.add_argument('--def', dest='def_file', required=True)
    change.add_argument('--netlist', required=True)
    change.add_argument('--chains', required=True)
    change.add_argument('--lef', nargs='+', required=True)
    change.add_argument('--sample-step', type=float, default=3.0, help='um between the row points')
    change.add_argument('--sample-rows', type=int, default=4, help='one row of points in this many rows')
    args = parser.parse_args()
    print(f'check_spares: {args.command}')
    {'integrity': integrity, 'reach': reach, 'eco': eco}[args.command](args)


if __name__ == '__main__':
    main()
