"""Power split by instance class."""

import argparse
import csv
import math
import re
import sys
import time
from collections import defaultdict

INSTANCE_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
HOLD_HEADER = ['buffer', 'master', 'stage', 'class', 'endpoints', 'needed_by', 'worst_mode']
HOLD_CLASSES = ['scan_input', 'scan_output', 'functional', 'reset', 'other']
CLOCK_PORTS = ['sys_hi', 'sys_lo', 'lclk_lc', 'lclk_ro', 'mac_clk', 'scan_clk']
TREE_ROOTS = {'u_clocking.u_core_mux.u_or': 'core', 'u_clocking.u_link_mux.u_or': 'link',
              'u_clocking.u_mac_test.u_ao': 'mac'}
MASTER_CLASSES = {
    'fakeram_': ('macros', 'all'), 'fakeregfile_': ('macros', 'all'),
    'SDF': ('registers', 'scan flops'), 'DFF': ('registers', 'flops'),
    'DLL': ('registers', 'latches'), 'DHL': ('registers', 'latches'),
    'FILLER': ('physical', 'fillers'), 'TAPCELL': ('physical', 'taps'), 'DECAP': ('physical', 'decaps'),
    'TIEHI': ('physical', 'ties'), 'TIELO': ('physical', 'ties'),
}
SUBCLASSES = {
    'spare': [],
    'macros': [],
    'hold buffers': HOLD_CLASSES,
    'clock network': ['tree core', 'tree link', 'tree mac', 'tree scan', 'clock inputs', 'macro clock buffers',
                      'mux gates', 'functional gates', 'rate and test muxes'],
    'registers': ['scan flops', 'flops', 'latches'],
    'combinational': [],
    'physical': ['fillers', 'taps', 'decaps', 'ties'],
}
SPARE_PREFIX = 'spare_'
BUFFERS = ('BUF', 'INV', 'CKINV')
NOT_WRITTEN = ('FILLER', 'TAPCELL', 'DECAP')
FLAVOUR_MARK = '_ASAP7_75t_'

# Anchor lines on blanks only: a leading \s* rescans every blank run and makes the
# leftover check quadratic on a full netlist.
MODULE = re.compile(r'^[ \t]*module\s+(\S+?)\s*\(', re.M)
INSTANCE = re.compile(r'^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;', re.M | re.S)
DECLARATION = re.compile(r'^[ \t]*(?:wire|input|output|inout)\b[^;]*;', re.M)
INPUT = re.compile(r'^[ \t]*input\s+(?:\[[^\]]*\]\s*)?([^;]+);', re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)')
NET = re.compile(r'\\(\S+)|([^\s{},]+)')


def fail(message):
    sys.exit(f'power_split: error: {message}')


def read_text(path):
    try:
        with open(path, newline='') as handle:
            return handle.read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def read_lines(path):
    numbered = [(number, line) for number, line in enumerate(read_text(path).splitlines(), 1) if line.strip()]
    while numbered and numbered[0][1].startswith('#'):
        numbered.pop(0)
    if not numbered:
        fail(f'{path} is empty')
    return numbered


def read_instances(path):
    lines = read_lines(path)
    if lines[0][1].split('\t') != INSTANCE_HEADER:
        fail(f'{path}: header is not "{" ".join(INSTANCE_HEADER)}"')
    rows = {}
    for number, line in lines[1:]:
        fields = line.split('\t')
        try:
            power = [float(field) for field in fields[2:]]
        except ValueError:
            power = []
        if len(fields) != len(INSTANCE_HEADER) or len(power) != 4 or not all(map(math.isfinite, power)):
            fail(f'{path} line {number}: cannot parse "{line[:120]}"')
        if fields[0] in rows:
            fail(f'{path} line {number}: instance {fields[0]} listed twice')
        rows[fields[0]] = (fields[1], power)
    if not rows:
        fail(f'{path} holds no instances')
    print(f'read {path}: {len(rows)} instances')
    return rows


def read_hold_list(path):
    lines = read_lines(path)
    table = list(csv.reader(line for _, line in lines))
    if table[0][:len(HOLD_HEADER)] != HOLD_HEADER:
        fail(f'{path}: header does not start with "{",".join(HOLD_HEADER)}"')
    buffers = {}
    for (number, _), row in zip(lines[1:], table[1:]):
        if len(row) < len(HOLD_HEADER) or not row[5]:
            fail(f'{path} line {number}: cannot parse "{",".join(row)[:120]}"')
        if row[3] not in HOLD_CLASSES:
            fail(f'{path} line {number}: unknown class {row[3]}')
        if row[0] in buffers:
            fail(f'{path} line {number}: hold buffer {row[0]} listed twice')
        buffers[row[0]] = (row[1], row[3], row[5])
    print(f'read {path}: {len(buffers)} hold buffers')
    return buffers


def read_netlist(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', read_text(path), flags=re.S)
    modules = MODULE.findall(text)
    if len(modules) != 1:
        fail(f'{path}: expected one flat module, found {len(modules)}')
    body = text[text.index(');', MODULE.search(text).end()) + 2:text.rfind('endmodule')]

    # Collect cells and the loads of each net
    cells = {}
    loads = defaultdict(list)
    for master, name, pin_list in INSTANCE.findall(body):
        name = name.strip().lstrip('\\')
        if name in cells:
            fail(f'{path}: instance {name} declared twice')
        pins = {}
        for pin, expression in PIN.findall(pin_list):
            pins[pin] = [escaped or simple for escaped, simple in NET.findall(expression)]
            for net in pins[pin]:
                loads[net].append((name, pin))
        cells[name] = (master, pins)

    # Reject assigns and anything else left unparsed
    rest = DECLARATION.sub('', INSTANCE.sub('', body)).strip()
    if rest:
        fail(f'{path}: cannot parse "{" ".join(rest.split())[:120]}"')
    inputs = {name.strip().lstrip('\\') for group in INPUT.findall(body) for name in group.split(',')}
    missing = [port for port in CLOCK_PORTS if port not in inputs]
    if missing:
        fail(f'{path}: clock ports {" ".join(missing)} are not inputs')
    if not cells:
        fail(f'{path} holds no instances')
    print(f'read {path}: {len(cells)} instances in module {modules[0]}')
    return cells, loads


def master_class(master):
    for prefix, found in MASTER_CLASSES.items():
        if master.startswith(prefix):
            return found
    return 'combinational', 'all'


def trace_clocks(cells, loads):
    labels = defaultdict(set)
    drivers = defaultdict(set)
    queue = [(port, 'scan' if port == 'scan_clk' else 'inputs', None) for port in CLOCK_PORTS]
    visited = set()
    while queue:
        net, label, driver = queue.pop()
        if (net, label) in visited:
            continue
        visited.add((net, label))
        for name, pin in loads.get(net, ()):
            master, pins = cells[name]
            if master.startswith('ICG'):
                if pin != 'CLK':
                    continue
                output = 'GCLK'
            elif master.startswith(BUFFERS) or (name.startswith('u_clocking.') and
                                                master_class(master)[0] == 'combinational'):
                output = 'Y'
            else:
                continue
            labels[name].add(label)
            drivers[name].add(driver)
            queue.extend((out, TREE_ROOTS.get(name, label), name) for out in pins.get(output, ()))

    # Mark cells that feed a tree root
    feeding = set()
    stack = [name for name in TREE_ROOTS if name in labels]
    while stack:
        for driver in drivers[stack.pop()] - feeding - {None}:
            feeding.add(driver)
            stack.append(driver)

    # Name the clock subclass of each cell
    subclasses = {}
    for name, found in labels.items():
        master = cells[name][0]
        trees = sorted(found & set(TREE_ROOTS.values()))
        if master.startswith('ICG'):
            subclasses[name] = 'mux gates' if name.startswith('u_clocking.') else 'functional gates'
        elif not master.startswith(BUFFERS):
            subclasses[name] = 'rate and test muxes'
        elif name.startswith('clkbuf_macro_'):
            subclasses[name] = 'macro clock buffers'
        elif len(trees) > 1:
            fail(f'clock buffer {name} hangs below several roots: {" ".join(trees)}')
        elif trees:
            subclasses[name] = f'tree {trees[0]}'
        else:
            subclasses[name] = 'tree scan' if found == {'scan'} and name not in feeding else 'clock inputs'
    if not subclasses:
        fail('no clock cell found below the clock ports')
    print(f'traced clock network: {len(subclasses)} cells')
    return subclasses


def main():
    parser = argparse.ArgumentParser(description='Split the per-instance sign-off power of a layout by class.')
    for option in ('--instances', '--netlist', '--hold-list', '--out'):
        parser.add_argument(option, required=True)
    parser.add_argument('--label', default='')
    args = parser.parse_args()
    started = time.monotonic()
    rows = read_instances(args.instances)
    cells, loads = read_netlist(args.netlist)
    holds = read_hold_list(args.hold_list)
    clocks = trace_clocks(cells, loads)

    # Match the three inputs
    for name, (master, _) in rows.items():
        if name not in cells and not master.startswith(NOT_WRITTEN):
            fail(f'instance {name} ({master}) of the power table is not in the netlist')
        if name in cells and cells[name][0] != master:
            fail(f'instance {name} is {master} in the power table but {cells[name][0]} in the netlist')
    for name in cells.keys() - rows.keys():
        fail(f'netlist instance {name} has no row in the power table')
    for name, (master, _, _) in holds.items():
        if name not in rows:
            fail(f'hold buffer {name} is not in the power table')
        if rows[name][0] != master:
            fail(f'hold buffer {name} is {master} in the hold list but {rows[name][0]} in the power table')

    # Add each instance to its class lines
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, power) in rows.items():
        group, subclass = master_class(master)
        keys = [('whole table', 'all')]
        if group != 'macros':
            flavour = master.partition(FLAVOUR_MARK)[2]
            if not flavour:
                fail(f'instance {name}: no threshold flavour in master {master}')
            keys += [('standard cells', 'all'), ('standard cells', f'flavour {flavour}')]
            if name.startswith(SPARE_PREFIX):
                group, subclass = 'spare', 'all'
            elif name in holds:
                group, subclass, needed = 'hold buffers', holds[name][1], holds[name][2]
                keys.append((group, 'margin only' if needed == 'none' else f'needed {needed}'))
            elif name in clocks:
                group, subclass = 'clock network', clocks[name]
        for key in {(group, 'all'), (group, subclass), *keys}:
            sums[key] = [total + value for total, value in zip(sums[key], [1, *power])]

    # Check the classes against the whole table
    whole = sums[('whole table', 'all')]
    for column in range(1, 5):
        parts = math.fsum(sums[(group, 'all')][column] for group in SUBCLASSES)
        if abs(parts - whole[column]) > 1e-9 * abs(whole[column]):
            fail(f'classes sum to {parts} W of {INSTANCE_HEADER[column + 1]}, the table to {whole[column]} W')
    if whole[4] <= 0:
        fail('total power of the table is not positive')

    # Order the lines
    needed = sorted(key[1] for key in sums if key[0] == 'hold buffers' and key[1] not in HOLD_CLASSES + ['all'])
    lines = []
    for group, subclasses in SUBCLASSES.items():
        lines += [(group, subclass) for subclass in ['all', *subclasses, *(needed if group == 'hold buffers' else [])]]
    lines += sorted(key for key in sums if key[0] == 'standard cells') + [('whole table', 'all')]

    # Print the table and collect the output rows
    print(f'\nPower split by class: {args.label}')
    print(f'{"class":<32}{"count":>8}{"internal_mw":>14}{"switching_mw":>14}{"leakage_mw":>14}'
          f'{"total_mw":>14}{"share":>9}')
    output = ['class\tsubclass\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw']
    for group, subclass in lines:
        count, *watts = sums[(group, subclass)]
        output.append('\t'.join([group, subclass, str(count)] + [f'{value * 1e3:.6f}' for value in watts]))
        title = group if subclass == 'all' else f'  {subclass}'
        if count:
            milliwatts = ''.join(f'{value * 1e3:>14.3f}' for value in watts)
            print(f'{title:<32}{count:>8}{milliwatts}{100 * watts[3] / whole[4]:>8.2f}%')
        else:
            print(f'{title:<32}{0:>8}' + f'{"-":>14}' * 4 + f'{"-":>9}')
        if (group, subclass) == ('clock network', 'rate and test muxes'):
            print('  note: register clock pin power cannot be told apart from register power in a per-instance')
            print('        table; it stays under registers and is not estimated')
    print('hold buffers appear twice: by census class, then by the modes that need them')

    # Write the class lines
    try:
        with open(args.out, 'w') as handle:
            handle.write('\n'.join(output) + '\n')
    except OSError as error:
        fail(f'cannot write {args.out}: {error.strerror}')
    print(f'\nwrote {args.out}: {len(output) - 1} lines')
    print(f'run time: {time.monotonic() - started:.1f} s')


if __name__ == '__main__':
    main()
