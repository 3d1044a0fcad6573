# Scan chain list for the shift test

import sys


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: scan_chains.py CHAIN_REPORT OUTPUT")
report, output = sys.argv[1:]

# Read the chain report of the stitching
try:
    with open(report) as stream:
        lines = stream.read().splitlines()
except OSError as error:
    fail(f"cannot read {report}: {error.strerror}")

chains = {}
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or not fields[0].isdigit():
        continue
    if len(fields) != 8:
        fail(f"{report}:{number}: {len(fields)} columns, expected 8")
    port, domain, length, parity, _, lockup = fields[:6]
    if not length.isdigit() or int(length) == 0:
        fail(f"{report}:{number}: chain {port} has length {length}")
    if parity not in ("true", "invert"):
        fail(f"{report}:{number}: chain {port} has parity {parity}")
    if int(port) in chains:
        fail(f"{report}:{number}: chain {port} is listed twice")
    chains[int(port)] = (domain, int(length), parity == "invert", lockup != "none")

if not chains:
    fail(f"no chains in {report}")
if sorted(chains) != list(range(len(chains))):
    fail(f"the chains in {report} are not numbered 0 to {len(chains) - 1}")

# Write one line a chain: port, domain, length, inverted, lockup latch
with open(output, "w") as stream:
    for port in sorted(chains):
        domain, length, inverted, lockup = chains[port]
        stream.write(f"{port} {domain} {length} {int(inverted)} {int(lockup)}\n")
lengths = [chain[1] for chain in chains.values()]
print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, written to {output}")
