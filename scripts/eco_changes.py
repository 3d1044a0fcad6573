#!/usr/bin/env python3
"""What an ECO changed between two DEF files of one design.

Counts the components added, removed, resized (same name, other master)
and moved, leaving out fill cells, and the nets whose connections or
routing changed. Lists every changed component and net, and ends with a
line of figures.

Usage: eco_changes.py START.def FINAL.def [--fill PATTERN ...] [--out FILE]
"""

import argparse
import fnmatch
import re
import sys


def sections(path):
    """Components (name -> (master, place)) and nets (name -> text)."""
    components, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                m = re.match(r'(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;', stripped)
                if m:
                    section = m.group(1)
                continue
            if stripped.startswith('END '):
                section = None
                statement = []
                continue
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            m = re.match(r'-\s+(\S+)\s+(.*);$', text)
            if not m:
                continue
            name, rest = m.group(1), m.group(2)
            if section == 'COMPONENTS':
                master = rest.split()[0]
                place = re.search(r'\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\w+)?', rest)
                components[name] = (master, re.sub(r'\s+', ' ', place.group(2)) if place and place.group(2) else '')
            elif section == 'NETS':
                nets[name] = rest
    if not components or not nets:
        raise SystemExit('%s: no COMPONENTS or NETS section read' % path)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--fill', nargs='*', default=['FILLER*'], help='masters of fill cells, left out')
    parser.add_argument('--out')
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)

    def fill(master):
        return any(fnmatch.fnmatch(master, p) for p in args.fill)

    start_cells = {n: v for n, v in start_cells.items() if not fill(v[0])}
    final_cells = {n: v for n, v in final_cells.items() if not fill(v[0])}
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized, moved = [], []
    for name in sorted(set(start_cells) & set(final_cells)):
        if start_cells[name][0] != final_cells[name][0]:
            resized.append(name)
        if start_cells[name][1] != final_cells[name][1]:
            moved.append(name)
    nets_added = sorted(set(final_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n] != final_nets[n])

    lines = []
    for name in added:
        lines.append('added    %-40s %s at %s' % (name, *final_cells[name]))
    for name in removed:
        lines.append('removed  %-40s %s at %s' % (name, *start_cells[name]))
    for name in resized:
        lines.append('resized  %-40s %s -> %s' % (name, start_cells[name][0], final_cells[name][0]))
    for name in moved:
        lines.append('moved    %-40s %s -> %s' % (name, start_cells[name][1], final_cells[name][1]))
    for name in nets_added:
        lines.append('net added    %s' % name)
    for name in nets_removed:
        lines.append('net removed  %s' % name)
    for name in rerouted:
        lines.append('net changed  %s' % name)
    lines.append('cells_added %d cells_removed %d cells_resized %d cells_moved %d nets_added %d nets_removed %d nets_rerouted %d'
                 % (len(added), len(removed), len(resized), len(moved), len(nets_added), len(nets_removed), len(rerouted)))
    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    print(lines[-1])


if __name__ == '__main__':
    main()
