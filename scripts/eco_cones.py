#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist.

Compares the functions of the fan-in cones of every register, clock gate, macro input and
output port in two synthesized netlists of the same design, the one that a
layout was built from and the one of the changed RTL. Each end whose cone
differs is cut from its old cone in the layout netlist and joined to a copy
of its new cone, whose gates are named eco_* and whose leaves (ports,
registers, macros, constants) are the layout's own nets. Gates of the
layout that then drive nothing are swept, repeatedly.

Writes the patched layout netlist and a report of the changed ends, the
added and swept cells and the nets that changed.

Usage: eco_cones.py --liberty LIB... --old-synth OLD.v --new-synth NEW.v
       --layout LAYOUT.v --out PATCHED.v --report REPORT.txt
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict


# ---------------------------------------------------------------------------
# Liberty: pin directions and which cells hold state

def read_liberty(paths):
    directions = {}
    functions = {}
    stateful = set()
    func_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    dir_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    state_re = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell|is_macro_cell\s*:\s*true')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                m = cell_re.match(line)
                if m:
                    cell = m.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                m = pin_re.match(line)
                if m:
                    pin = m.group(2)
                    continue
                m = dir_re.match(line)
                if m and pin is not None:
                    directions[cell][pin] = m.group(1)
                    continue
                m = func_re.match(line)
                if m and pin is not None:
                    functions.setdefault(cell, {})[pin] = m.group(1)
                    continue
                if state_re.search(line):
                    stateful.add(cell)
    return directions, functions, stateful


# ---------------------------------------------------------------------------
# Flat gate-level Verilog

ident = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
net_ref = re.compile(r'\s*(' + ident + r')\s*(\[\s*\d+\s*\])?\s*')


class Instance:
    __slots__ = ('master', 'name', 'pins', 'start', 'end')

    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins          # pin (bit name) -> net
        self.start = start        # offsets of the statement in the text
        self.end = end


def clean_name(name):
    """Name without the escape, as the database prints it."""
    return name[1:] if name.startswith('\\') else name


def split_top(text, sep=','):
    parts, depth, last = [], 0, 0
    for i, ch in enumerate(text):
        if ch in '({':
            depth += 1
        elif ch in ')}':
            depth -= 1
        elif ch == sep and depth == 0:
            parts.append(text[last:i])
            last = i + 1
    parts.append(text[last:])
    return parts


def expand_nets(expr, widths):
    """Bits of a connection expression, most significant first."""
    expr = expr.strip()
    if expr == '':
        return []
    if expr.startswith('{'):
        bits = []
        for part in split_top(expr[1:-1]):
            bits.extend(expand_nets(part, widths))
        return bits
    m = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expr)
    if m:
        width = int(m.group(1))
        value = int(m.group(3).replace('_', ''), 2 if m.group(2) == 'b' else 16)
        return ["1'b%d" % ((value >> (width - 1 - i)) & 1) for i in range(width)]
    m = re.fullmatch(r'(' + ident + r')\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', expr)
    if m:
        base, high, low = clean_name(m.group(1).strip()), int(m.group(2)), int(m.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (base, i) for i in range(high, low + step, step)]
    m = re.fullmatch(r'(' + ident + r')\s*\[\s*(\d+)\s*\]', expr)
    if m:
        return ['%s[%s]' % (clean_name(m.group(1).strip()), m.group(2))]
    name = clean_name(expr.strip())
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.ports = {}           # bit name -> direction
        self.widths = {}          # bus name -> (high, low)
        self.aliases = []         # (left bits, right bits) of assign statements
        self.directions = directions
        self.endmodule = None
        self.parse()

    def parse(self):
        text = self.text
        # Blank out comments, keeping offsets
        masked = re.sub(r'/\*.*?\*/', lambda m: ' ' * len(m.group(0)), text, flags=re.S)
        masked = re.sub(r'//[^\n]*', lambda m: ' ' * len(m.group(0)), masked)
        self.endmodule = masked.rfind('endmodule')
        header_end = masked.find(';')
        pos = header_end + 1
        decl_re = re.compile(r'\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)', re.S)
        inst_re = re.compile(r'\s*(' + ident + r')\s+(' + ident + r')\s*\((.*)\)\s*$', re.S)
        while True:
            end = masked.find(';', pos)
            if end < 0 or end > self.endmodule:
                break
            statement = masked[pos:end]
            start = pos + len(statement) - len(statement.lstrip())
            pos = end + 1
            stripped = statement.strip()
            if not stripped:
                continue
            m = decl_re.fullmatch(statement)
            if m and stripped.split()[0] in ('input', 'output', 'inout', 'wire'):
                kind = m.group(1)
                names = [clean_name(n.strip()) for n in split_top(m.group(5)) if n.strip()]
                for name in names:
                    if m.group(2):
                        high, low = int(m.group(3)), int(m.group(4))
                        self.widths[name] = (high, low)
                        bits = ['%s[%d]' % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind != 'wire':
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if stripped.startswith('assign'):
                left, right = stripped[len('assign'):].split('=', 1)
                self.aliases.append((expand_nets(left, self.widths), expand_nets(right, self.widths)))
                continue
            m = inst_re.fullmatch(statement)
            if not m:
                raise SystemExit('%s: cannot read the statement at offset %d: %s' % (self.path, start, stripped[:120]))
            master, name, body = m.group(1), clean_name(m.group(2)), m.group(3)
            pins = {}
            for part in split_top(body):
                part = part.strip()
                if not part:
                    continue
                pm = re.fullmatch(r'\.(\w+)\s*\((.*)\)', part, re.S)
                if not pm:
                    raise SystemExit('%s: cannot read the connection %s of %s' % (self.path, part, name))
                pin, expr = pm.group(1), pm.group(2)
                bits = expand_nets(expr, self.widths)
                if len(bits) == 1 and pin in self.directions.get(master, {}):
                    pins[pin] = bits[0]
                else:
                    for i, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - i)] = bit
            if master not in self.directions:
                raise SystemExit('%s: no Liberty cell %s for %s' % (self.path, master, name))
            self.instances[name] = Instance(master, name, pins, start, end + 1)
        self.build_index()

    def pin_direction(self, master, pin):
        table = self.directions[master]
        if pin in table:
            return table[pin]
        base = pin.split('[')[0]
        return table.get(base, 'input')

    def build_index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if self.pin_direction(inst.master, pin) == 'output':
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        # An assign joins two names of one net: follow the right-hand side
        self.alias = {}
        for left, right in self.aliases:
            for l, r in zip(left, right):
                self.alias[l] = r

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def function_of(master):
    m = re.match(r'^(.*?)(x\d+[a-z0-9]*|xp\d+[a-z0-9]*)?_ASAP7_75t_\w+$', master)
    return m.group(1) if m else master


# ---------------------------------------------------------------------------
# Cones

def compile_function(text):
    """Python expression over pin names for a Liberty function; M is all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M^%s)' % primary()
        if token == '(':
            inner = expression()
            if take() != ')':
                raise ValueError(text)
            result = '(%s)' % inner
        elif token in ('0', '1'):
            result = '0' if token == '0' else 'M'
        elif re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', token):
            result = 'v[%r]' % token
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = '(M^%s)' % result
        return result

    def term():
        result = primary()
        while peek() is not None and (peek() in ('*', '&') or peek() == '!' or peek() == '('
                                      or re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', peek())):
            if peek() in ('*', '&'):
                take()
            result = '(%s&%s)' % (result, primary())
        return result

    def xor():
        result = term()
        while peek() == '^':
            take()
            result = '(%s^%s)' % (result, term())
        return result

    def expression():
        result = xor()
        while peek() in ('+', '|'):
            take()
            result = '(%s|%s)' % (result, xor())
        return result

    code = expression()
    if position[0] != len(tokens):
        raise ValueError(text)
    return code


class Cones:
    """Signature of the function of each net over random values of its
    leaves: ports, constants and the outputs of registers, clock gates and
    macros. Leaves of the same name get the same values in both netlists,
    so two ends with the same signature compute the same function of the
    same leaves, whatever the gates between (to the odds of PATTERNS random
    patterns). A changed function is found for certain only where the
    patterns reach the difference; the equivalence check of the patched
    layout covers what they miss."""

    PATTERNS = 1024

    def __init__(self, netlist, functions, stateful, seed=1):
        self.n = netlist
        self.functions = functions
        self.stateful = stateful
        self.mask = (1 << self.PATTERNS) - 1
        self.seed = seed
        self.memo = {}
        self.code = {}

    def leaf(self, inst):
        return inst.master in self.stateful

    def random(self, name):
        value = 0
        for i in range(self.PATTERNS // 256):
            digest = hashlib.blake2b(('%d:%s:%d' % (self.seed, name, i)).encode(), digest_size=32).digest()
            value = (value << 256) | int.from_bytes(digest, 'big')
        return value

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit('no Liberty function for %s/%s' % (master, pin))
            self.code[key] = compile(compile_function(text), key[0] + '/' + key[1], 'eval')
        return self.code[key]

    def value(self, net):
        net = self.n.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current == "1'b0":
                self.memo[current] = 0
            elif current == "1'b1":
                self.memo[current] = self.mask
            else:
                driver = self.n.driver.get(current)
                if driver is None:
                    self.memo[current] = self.random('port:' + current if current in self.n.ports else 'undriven:' + current)
                else:
                    inst = self.n.instances[driver[0]]
                    if self.leaf(inst):
                        self.memo[current] = self.random('leaf:%s:%s' % (inst.name, driver[1]))
                    else:
                        inputs = {p: self.n.resolve(m) for p, m in inst.pins.items()
                                  if self.n.pin_direction(inst.master, p) != 'output'}
                        pending = [m for m in inputs.values() if m not in self.memo]
                        if pending:
                            stack.extend(pending)
                            continue
                        v = {p: self.memo[m] for p, m in inputs.items()}
                        self.memo[current] = eval(self.function(inst.master, driver[1]), {'M': self.mask, 'v': v})
            stack.pop()
        return self.memo[net]

    def ends(self):
        """Every cone end: inputs of registers, gates and macros, and outputs."""
        ends = {}
        for inst in self.n.instances.values():
            if not self.leaf(inst):
                continue
            for pin, net in inst.pins.items():
                if self.n.pin_direction(inst.master, pin) != 'output':
                    ends[(inst.name, pin)] = net
        for port, direction in self.n.ports.items():
            if direction == 'output':
                ends[('', port)] = port
        return ends


# ---------------------------------------------------------------------------
# Patch

def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--keep', nargs='*', default=[],
                        help='functions never swept (tap, fill, tie cells)')
    parser.add_argument('--macros', nargs='*', default=[],
                        help='masters taken as ends and leaves, like registers')
    args = parser.parse_args()

    directions, functions, stateful = read_liberty(args.liberty)
    stateful |= set(args.macros)
    old = Netlist(args.old_synth, directions)
    new = Netlist(args.new_synth, directions)
    layout = Netlist(args.layout, directions)
    old_cones, new_cones = Cones(old, functions, stateful), Cones(new, functions, stateful)
    old_ends, new_ends = old_cones.ends(), new_cones.ends()

    report = []
    failures = []
    added_ends = sorted(set(new_ends) - set(old_ends))
    removed_ends = sorted(set(old_ends) - set(new_ends))
    changed = []
    for end in sorted(set(new_ends) & set(old_ends)):
        if old_cones.value(old_ends[end]) != new_cones.value(new_ends[end]):
            changed.append(end)
    report.append('ends compared: %d, changed: %d, only in the new netlist: %d, only in the old: %d'
                  % (len(set(new_ends) & set(old_ends)), len(changed), len(added_ends), len(removed_ends)))
    for end in added_ends:
        failures.append('the new netlist has an end that the old lacks: %s/%s' % end)
    for end in removed_ends:
        failures.append('the old netlist has an end that the new lacks: %s/%s' % end)

    # Copy the new cone of each changed end into the layout
    new_cells = []
    new_nets = []
    built = {}
    counter = [0]

    def layout_net(net):
        """Layout net for a net of the new synthesized netlist."""
        net = new.resolve(net)
        if net in built:
            return built[net]
        if net.startswith("1'b"):
            built[net] = net
            return net
        driver = new.driver.get(net)
        if driver is None:
            if net in new.ports:
                built[net] = net
                return net
            raise SystemExit('new netlist: %s has no driver' % net)
        inst = new.instances[driver[0]]
        if inst.master in stateful:
            twin = layout.instances.get(inst.name)
            if twin is None or driver[1] not in twin.pins:
                raise SystemExit('layout: no %s/%s for the leaf of a new cone' % (inst.name, driver[1]))
            built[net] = layout.resolve(twin.pins[driver[1]])
            return built[net]
        counter[0] += 1
        name = 'eco_%d' % counter[0]
        out_net = 'eco_net_%d' % (len(new_nets) + 1)
        new_nets.append(out_net)
        built[net] = out_net
        pins = {}
        for pin, pin_net in inst.pins.items():
            if new.pin_direction(inst.master, pin) == 'output':
                pins[pin] = out_net if pin == driver[1] else None
            else:
                pins[pin] = layout_net(pin_net)
        new_cells.append((inst.master, name, pins, inst.name))
        return out_net

    rewired = []
    for end in changed:
        inst_name, pin = end
        if inst_name == '':
            failures.append('an output port changed its cone: %s (not patched)' % pin)
            continue
        twin = layout.instances.get(inst_name)
        if twin is None or pin not in twin.pins:
            failures.append('the layout has no %s/%s' % end)
            continue
        target = layout_net(new_ends[end])
        rewired.append((inst_name, pin, twin.pins[pin], target))
        report.append('end %s/%s: layout net %s -> %s' % (inst_name, pin, twin.pins[pin], target))

    # Apply the rewiring, then sweep the layout gates left without loads
    loads = defaultdict(set)
    for net, items in layout.loads.items():
        loads[layout.resolve(net)].update(items)
    for inst_name, pin, old_net, target in rewired:
        loads[layout.resolve(old_net)].discard((inst_name, pin))
        layout.instances[inst_name].pins[pin] = target
    for master, name, pins, _ in new_cells:
        for pin, net in pins.items():
            if net is not None and new.pin_direction(master, pin) != 'output':
                loads[layout.resolve(net)].add((name, pin))
    keep = set(args.keep)
    port_nets = set(layout.ports) | {bit for left, right in layout.aliases for bit in left + right}
    swept = []
    swept_set = set()
    queue = [layout.resolve(old_net) for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads[net] or net in port_nets or net in layout.ports:
            continue
        driver = layout.driver.get(net)
        if driver is None:
            continue
        inst = layout.instances[driver[0]]
        if inst.master in stateful or function_of(inst.master) in keep or inst.name in swept_set:
            continue
        outputs = [n for p, n in inst.pins.items() if layout.pin_direction(inst.master, p) == 'output']
        if any(loads[layout.resolve(n)] or layout.resolve(n) in port_nets for n in outputs):
            continue
        swept.append(inst.name)
        swept_set.add(inst.name)
        for p, n in inst.pins.items():
            if layout.pin_direction(inst.master, p) != 'output':
                loads[layout.resolve(n)].discard((inst.name, p))
                queue.append(layout.resolve(n))

    # Write the patched netlist: rewired pins, swept cells out, new cells in
    def escape(name):
        if name.startswith("1'b") or re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?', name):
            return name
        m = re.fullmatch(r'(.*)(\[\d+\])', name)
        if m and m.group(1) in layout.widths:
            return escape(m.group(1)) + m.group(2)
        return '\\' + name + ' '

    def statement(master, name, pins):
        body = ',\n    '.join('.%s(%s)' % (p, escape(n) if n is not None else '')
                              for p, n in pins.items())
        return '  %s %s (\n    %s);\n' % (master, escape(name), body)

    edits = []
    for inst_name, pin, _, _ in rewired:
        inst = layout.instances[inst_name]
        edits.append((inst.start, inst.end, statement(inst.master, inst.name, inst.pins).strip()))
    for name in swept:
        inst = layout.instances[name]
        edits.append((inst.start, inst.end, ''))
    edits.sort()
    for a, b in zip(edits, edits[1:]):
        if a[1] > b[0]:
            raise SystemExit('overlapping edits at offset %d' % b[0])
    text = layout.text
    pieces, last = [], 0
    for start, end, replacement in edits:
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    tail = text[last:]
    cut = tail.rfind('endmodule')
    added = ''.join('  wire %s;\n' % escape(n) for n in new_nets)
    added += ''.join(statement(master, name, pins) for master, name, pins, _ in new_cells)
    pieces.append(tail[:cut] + added + tail[cut:])
    with open(args.out, 'w') as handle:
        handle.write(''.join(pieces))

    by_master = defaultdict(int)
    for master, _, _, _ in new_cells:
        by_master[master] += 1
    report.append('cells added: %d (%s)' % (len(new_cells), ', '.join('%s %d' % kv for kv in sorted(by_master.items()))))
    for master, name, pins, origin in new_cells:
        report.append('  added %s %s, copy of %s' % (master, name, origin))
    swept_masters = defaultdict(int)
    for name in swept:
        swept_masters[layout.instances[name].master] += 1
    report.append('cells swept: %d (%s)' % (len(swept), ', '.join('%s %d' % kv for kv in sorted(swept_masters.items()))))
    for name in swept:
        report.append('  swept %s %s' % (layout.instances[name].master, name))
    report.append('nets added: %d' % len(new_nets))
    for line in failures:
        report.append('FAIL ' + line)
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
