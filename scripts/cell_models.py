# Netlist simulation models of the kit cells

import glob
import os
import re
import sys

# Flop and latch outputs get 10 ps, more than any chain of zero-delay gates on
# a clock tree, so that every register samples before any register output
# moves, whatever order the simulator runs the gates in. The clock gates keep
# a zero-delay output, since they are part of the trees.
REGISTER_DELAY = "0.01"
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def fail(message):
    print(f"cell_models: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: cell_models.py KIT_MODEL_DIR OUTPUT_DIR FLAVOUR...")
kit_dir, out_dir = sys.argv[1:3]
flavours = sys.argv[3:]
os.makedirs(out_dir, exist_ok=True)

primitives = {}
register_outputs = 0


def convert(lines, flavour):
    global register_outputs
    kept = []
    modules = 0
    inputs = set()
    skip_until = None
    for line in lines:
        stripped = line.strip()

        # Leave the primitives to a file of their own
        if skip_until is not None:
            if stripped.startswith(skip_until):
                skip_until = None
            continue
        guard = re.match(r"`ifdef (_udp_def_\w+)", stripped)
        if guard:
            skip_until = "`endif"
            continue

        # Drop the timing checks and feed the delayed nets straight
        if stripped == "specify":
            skip_until = "endspecify"
            continue
        ports = re.match(r"input (\w+(?:, \w+)*);$", stripped)
        if ports:
            inputs.update(ports.group(1).split(", "))
        delayed = re.match(r"wire (delayed_\w+(?:, delayed_\w+)*);$", stripped)
        if delayed and all(name[len("delayed_"):] in inputs for name in delayed.group(1).split(", ")):
            kept.append(line)
            for name in delayed.group(1).split(", "):
                kept.append(f"\tassign {name} = {name[len('delayed_'):]};\n")
            continue

        # Delay the register outputs
        output = re.match(r"buf \((QN?), (int_fwire_IQN?)\);$", stripped)
        if output:
            kept.append(f"\tbuf #({REGISTER_DELAY}) ({output.group(1)}, {output.group(2)});\n")
            register_outputs += 1
            continue

        if stripped.startswith("module "):
            modules += 1
            inputs = set()
        kept.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", line))
    return kept, modules


def collect_primitives(lines):
    name = None
    block = []
    for line in lines:
        guard = re.match(r"`ifdef (_udp_def_\w+)", line.strip())
        if guard:
            name = guard.group(1)
            block = []
        if name is not None:
            block.append(line)
            if line.strip() == "`endif":
                primitives.setdefault(name, "".join(block))
                name = None


# Write the cells of each family and flavour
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
    print(f"cell_models: {family}: {modules} cells in each of {len(flavours)} flavours")

if register_outputs == 0:
    fail("found no flop or latch output to delay")
if not primitives:
    fail("found no primitives")
with open(os.path.join(out_dir, "asap7sc7p5t_primitives.v"), "w") as stream:
    stream.write("`timescale 1ns/10ps\n")
    stream.writelines(primitives.values())
print(f"cell_models: {written} cell models and {len(primitives)} primitives in {out_dir}")
