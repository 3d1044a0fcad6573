# Timed simulation models of the kit cells

import glob
import os
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def fail(message):
    print(f"timed_cell_models: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: timed_cell_models.py KIT_MODEL_DIR OUTPUT_DIR FLAVOUR...")
kit_dir, out_dir = sys.argv[1:3]
flavours = sys.argv[3:]
os.makedirs(out_dir, exist_ok=True)

primitives = {}
specify_blocks = 0


def convert(lines, flavour):
    global specify_blocks
    kept = []
    modules = 0
    skip_until = None
    for line in lines:
        stripped = line.strip()

        # Leave the primitives to a file of their own
        if skip_until is not None:
            if stripped.startswith(skip_until):
                skip_until = None
            continue
        if re.match(r"`ifdef _udp_def_\w+", stripped):
            skip_until = "`endif"
            continue

        # Keep 1 ps precision, so that annotated delays are not rounded to 10 ps
        if stripped.startswith("`timescale"):
            kept.append("`timescale 1ns/1ps\n")
            continue

        if stripped == "specify":
            specify_blocks += 1
        if stripped.startswith("module "):
            modules += 1
        kept.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", line))
    return kept, modules


# Let a flop keep its state when its data changes while its clock is unknown.
# A flop samples only on an edge, but the kit's tables leave this case out,
# so every flop would turn unknown while the clock trees settle at time 0.
DATA_CHANGE = re.compile(r"^(\s*\?\s+)b(\s+\*.*)$")
held_rows = 0


def collect_primitives(lines):
    global held_rows
    name = None
    block = []
    for line in lines:
        guard = re.match(r"`ifdef (_udp_def_\w+)", line.strip())
        if guard:
            name = guard.group(1)
            block = []
        if name is not None:
            block.append(line)
            row = DATA_CHANGE.match(line.rstrip("\n"))
            if row:
                block.append(f"{row.group(1)}x{row.group(2)}\n")
                held_rows += 1
            if line.strip() == "`endif":
                if name not in primitives:
                    primitives[name] = "".join(block)
                name = None


# Write the cells of each family and flavour with their specify blocks
written = 0
for family in FAMILIES:
    sources = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{family}_RVT_*.v"))
    if len(sources) != 1:
        fail(f"expected one {family} model in {kit_dir}, found {len(sources)}")
    with open(sources[0]) as stream:
        lines = stream.readlines()
    collect_primitives(lines)
    for flavour in flavours:
        kept, modules = convert(lines, flavour)
        if modules == 0:
            fail(f"no cell modules in {sources[0]}")
        path = os.path.join(out_dir, f"asap7sc7p5t_{family}_{flavour}.v")
        with open(path, "w") as stream:
            stream.writelines(kept)
        written += modules
    print(f"timed_cell_models: {family}: {modules} cells in each of {len(flavours)} flavours")

if specify_blocks == 0:
    fail("found no specify block to annotate")
if not primitives:
    fail("found no primitives")
if held_rows == 0:
    fail("found no flop table row for a data change")
with open(os.path.join(out_dir, "asap7sc7p5t_primitives.v"), "w") as stream:
    stream.write("`timescale 1ns/1ps\n")
    stream.writelines(primitives.values())
print(f"timed_cell_models: {written} cell models and {len(primitives)} primitives in {out_dir}")
