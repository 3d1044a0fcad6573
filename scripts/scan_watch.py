# Watched flops of the scan shift test

import argparse
import os
import re
import sys


def fail(message):
    print(f"scan_watch: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


parser = argparse.ArgumentParser(description="Find watched scan flops on their chains")
parser.add_argument("--order", required=True, help="scan order report")
parser.add_argument("--chains", required=True, help="scan chain report")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--out", required=True, help="folder for scan_watch.svh and scan_watch.txt")
parser.add_argument("names", nargs="*", help="flop instance names")
arguments = parser.parse_args()

# Read the chain report: length and lockup latch of each chain
chains = {}
for number, line in enumerate(read_lines(arguments.chains), 1):
    fields = line.split()
    if not fields or not fields[0].isdigit():
        continue
    if len(fields) != 8 or not fields[2].isdigit():
        fail(f"{arguments.chains}:{number}: cannot parse")
    chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[5])
if not chains:
    fail(f"no chains in {arguments.chains}")

# Read the order report: a header for each chain, then its cells from scan_in
header = re.compile(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+)$")
order = {}
unchained = []
chain = None
for number, line in enumerate(read_lines(arguments.order), 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = header.match(line)
    if match:
        port, domain, scan_in, scan_out, parity = match.groups()
        chain = int(port)
        if scan_in != port or scan_out != port:
            fail(f"{arguments.order}:{number}: chain {port} between scan_in[{scan_in}] and scan_out[{scan_out}]")
        if chain in order:
            fail(f"{arguments.order}:{number}: chain {port} is listed twice")
        if chain not in chains:
            fail(f"{arguments.order}:{number}: chain {port} is not in {arguments.chains}")
        if (domain, parity) != (chains[chain][0], chains[chain][2]):
            fail(f"{arguments.order}:{number}: chain {port} is {domain} {parity}, "
                 f"{arguments.chains} gives {chains[chain][0]} {chains[chain][2]}")
        order[chain] = []
    elif line[0].isspace() and len(line.split()) == 1:
        (order[chain] if chain is not None else unchained).append(line.strip())
    else:
        fail(f"{arguments.order}:{number}: cannot parse")
if sorted(order) != sorted(chains):
    fail(f"{arguments.order} lists chains {sorted(order)}, {arguments.chains} lists {sorted(chains)}")

# Number the flops of each chain from scan_in, the lockup latch left out
positions = {}
for chain, cells in order.items():
    _, length, _, lockup = chains[chain]
    flops = [cell for cell in cells if cell != lockup]
    if lockup != "none" and len(flops) != len(cells) - 1:
        fail(f"chain {chain} of {arguments.order} holds its lockup latch {lockup} {len(cells) - len(flops)} times")
    if len(flops) != length:
        fail(f"chain {chain} of {arguments.order} holds {len(flops)} flops, {arguments.chains} gives {length}")
    for position, flop in enumerate(flops):
        positions.setdefault(flop, []).append((chain, position))
    if lockup != "none":
        positions.setdefault(lockup, []).append((chain, None))
for cell in unchained:
    positions.setdefault(cell, []).append((None, None))

netlist = None
watched = []
for name in arguments.names:
    # Find the flop on exactly one chain
    places = positions.get(name, [])
    if not places:
        fail(f"{name} is not in {arguments.order}")
    if len(places) > 1:
        fail(f"{name} is listed {len(places)} times in {arguments.order}")
    chain, position = places[0]
    if chain is None:
        fail(f"{name} is in {arguments.order} but on no chain")
    if position is None:
        fail(f"{name} is the lockup latch of chain {chain}, not a flop")

    # Find the instance and its QN pin in the netlist
    if netlist is None:
        try:
            with open(arguments.netlist) as stream:
                netlist = stream.read()
        except OSError as error:
            fail(f"cannot read {arguments.netlist}: {error.strerror}")
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) is not None
    reference = name if plain else f"\\{name} "
    instance = re.search(r"^\s*(\S+)\s+" + re.escape(reference) + r"\s*\(([^;]*)\)\s*;", netlist, re.MULTILINE)
    if not instance:
        fail(f"{name} is not an instance of {arguments.netlist}")
    cell, pins = instance.groups()
    if not re.search(r"\.QN\s*\(", pins):
        fail(f"{name} ({cell}) has no QN pin in {arguments.netlist}")
    length = chains[chain][1]
    print(f"scan_watch: {name} ({cell}) is on chain {chain} at position {position} of {length}, "
          f"loaded from scan_in[{chain}] in {position + 1} cycles, unloaded to scan_out[{chain}] in {length - 1 - position}")
    watched.append((name, reference, chain, position))

# Write the QN pins for the testbench, bit k for line k of the list
os.makedirs(arguments.out, exist_ok=True)
include = os.path.join(arguments.out, "scan_watch.svh")
listing = os.path.join(arguments.out, "scan_watch.txt")
pins = ", ".join(f"dut.{reference}.QN" for _, reference, _, _ in reversed(watched))
with open(include, "w") as stream:
    stream.write("// Watched scan flops\n")
    stream.write(f"`define SCAN_WATCH_COUNT {len(watched)}\n")
    stream.write(f"`define SCAN_WATCH_PINS {{{pins}}}\n" if watched else "`define SCAN_WATCH_PINS 1'b0\n")
with open(listing, "w") as stream:
    for name, _, chain, position in watched:
        stream.write(f"{chain} {position} {name}\n")
if not watched:
    print(f"scan_watch: no flop watched, written to {include} and {listing}")
else:
    print(f"scan_watch: {len(watched)} flops watched, written to {include} and {listing}")
