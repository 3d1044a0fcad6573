# Scan chain fault

import re
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/dprx/6_final.v"
report = sys.argv[2] if len(sys.argv) > 2 else "build/dprx/reports/scan_chains.txt"


def fail(message):
    print(f"break_scan_chain: {message}")
    sys.exit(1)


# Take the first chain of the report and its first flop
try:
    with open(report) as stream:
        rows = [line.split() for line in stream if line.split() and line.split()[0].isdigit()]
except OSError as error:
    fail(f"cannot read {report}: {error.strerror}")
if not rows or len(rows[0]) != 8:
    fail(f"no chain rows in {report}")
chain, head = rows[0][0], rows[0][6]
print(f"break_scan_chain: chain {chain} starts at {head}")

try:
    with open(netlist) as stream:
        text = stream.read()
except OSError as error:
    fail(f"cannot read {netlist}: {error.strerror}")

# Find the instance, written as an escaped name
start = text.find(f" \\{head} ")
if start < 0:
    fail(f"{head} is not in {netlist}")
end = text.find(");", start)
instance = text[start:end]
connection = re.search(r"\.SI\(([^()]*)\)", instance)
if connection is None:
    fail(f"{head} has no SI pin in {netlist}")

# Tie its scan input to 0, a deliberate test bug that stops the chain
tied = instance[:connection.start()] + ".SI(1'b0)" + instance[connection.end():]
with open(netlist, "w") as stream:
    stream.write(text[:start] + tied + text[end:])
print(f"break_scan_chain: {head} SI was {connection.group(1)}, now 1'b0 in {netlist}")
