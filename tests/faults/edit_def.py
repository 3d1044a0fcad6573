# Layout faults in a DEF

import os
import re
import sys

SETTINGS = "flow/settings.tcl"
temporary = None


def fail(message):
    print(f"edit_def: {message}")
    if temporary and os.path.exists(temporary):
        os.remove(temporary)
    sys.exit(1)


# Read a setting of the flow as a list of words
def setting(name):
    with open(SETTINGS) as stream:
        match = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?$", stream.read(), re.MULTILINE)
    if match is None:
        fail(f"no setting {name} in {SETTINGS}")
    return match.group(1).split()


macro_masters = setting("macro_masters")
reserved_layer = setting("reserved_layer")[0]
reserved_every = int(setting("reserved_every")[0])
reserved_phase = int(setting("reserved_phase")[0])

point = r"\( (-?\d+) (-?\d+) \)"
die_pattern = re.compile(rf"^DIEAREA {point} {point} ;")
tracks_pattern = re.compile(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {reserved_layer} ;")
component_pattern = re.compile(rf"^(\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) ){point}(.*)$")
pin_pattern = re.compile(r"^\s*- (\S+) \+ NET .*\+ USE SIGNAL")
pin_layer_pattern = re.compile(rf"^\s*\+ LAYER \S+ {point} {point}")
pin_place_pattern = re.compile(rf"^(\s*\+ (?:FIXED|PLACED) ){point}( N ;.*)$")
wire_pattern = re.compile(rf"^(\s*(?:\+ ROUTED|NEW) ){reserved_layer} {point} \( \* (-?\d+) \)\s*$")
row_pattern = re.compile(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;")
net_pattern = re.compile(r"^(\s*- \S+)(.*)$", re.S)
spare_gate_pattern = re.compile(r"spare_g\d\d_(?!tielo|tiehi|sdfh|dffasr)")
spare_scan_pattern = re.compile(r"spare_g\d\d_sdfh")
spare_input_a_pattern = re.compile(r"spare_g\d\d_(inv|buf|dly|nand2|nor2|nand3|xor2|xnor2)(_\d+)?$")
state = {"section": None, "die": None, "tracks": None, "pin": None, "pin_left": None, "net": None, "site": None,
         "spare": None, "added": False, "removed": None}


# Move the first macro 10 um sideways, away from the nearer die edge
def moved_macro(line):
    match = component_pattern.match(line)
    if state["section"] != "COMPONENTS" or not match or match.group(3) not in macro_masters:
        return None
    x, y = int(match.group(4)), int(match.group(5))
    die = state["die"]
    shift = -10000 if x - die[0] > die[2] - x else 10000
    text = f"macro {match.group(2)} moved from x {x} to {x + shift}"
    return f"{match.group(1)}( {x + shift} {y} ){match.group(6)}\n", text


# Mirror the first pin of the west edge onto the east edge
def pin_side(line):
    if state["section"] != "PINS":
        return None
    if line.lstrip().startswith("- "):
        match = pin_pattern.match(line)
        state["pin"], state["pin_left"] = match.group(1) if match else None, None
    elif state["pin"] is None:
        return None
    elif match := pin_layer_pattern.match(line):
        state["pin_left"] = int(match.group(1))
    elif state["pin_left"] is not None and (match := pin_place_pattern.match(line)):
        x, y = int(match.group(2)), int(match.group(3))
        die = state["die"]
        if x + state["pin_left"] == die[0]:
            text = f"pin {state['pin']} moved from x {x} on the west edge to {die[2] - x} on the east edge"
            return f"{match.group(1)}( {die[2] - x} {y} ){match.group(4)}\n", text
        state["pin"] = None
    return None


# Shift the first vertical signal wire on the reserved layer onto the nearest reserved track
def reserved_track(line):
    match = wire_pattern.match(line)
    if state["section"] != "NETS" or not match:
        return None
    if state["tracks"] is None:
        fail(f"no {reserved_layer} tracks in {def_file}")
    x = int(match.group(2))
    nearest = min(state["tracks"][reserved_phase::reserved_every], key=lambda track: abs(track - x))
    text = f"{reserved_layer} wire of {state['net']} moved from x {x} to the reserved track at x {nearest}"
    return f"{match.group(1)}{reserved_layer} ( {nearest} {match.group(3)} ) ( * {match.group(4)} )\n", text


# Put the first vertical signal wire of the reserved layer, the top signal layer, on M8
def wire_on_m8(line):
    match = wire_pattern.match(line)
    if state["section"] != "NETS" or not match:
        return None
    text = f"{reserved_layer} wire of {state['net']} at x {match.group(2)} moved to M8"
    return f"{match.group(1)}M8 ( {match.group(2)} {match.group(3)} ) ( * {match.group(4)} )\n", text


# Give the first macro clock tap the kit's slowest buffer, so that its macro sees its clock late
def slow_macro_tap(line):
    match = component_pattern.match(line)
    if state["section"] != "COMPONENTS" or not match or not match.group(2).startswith("clkbuf_macro_"):
        return None
    text = f"tap {match.group(2)} changed from {match.group(3)} to HB1xp67_ASAP7_75t_R"
    return line.replace(f" {match.group(3)} ", " HB1xp67_ASAP7_75t_R ", 1), text


# Note the first spare of the COMPONENTS section whose name fits
def first_spare(line, pattern):
    match = component_pattern.match(line)
    if state["section"] == "COMPONENTS" and state["spare"] is None and match and pattern.match(match.group(2)):
        state["spare"] = match.group(2)
    return match


# Move the first spare gate four sites along its row
def spare_moved(line):
    match = first_spare(line, spare_gate_pattern)
    if state["spare"] is None or not match or match.group(2) != state["spare"]:
        return None
    if state["site"] is None:
        fail(f"no ROW ahead of COMPONENTS in {def_file}")
    x, y = int(match.group(4)), int(match.group(5))
    shift = 4 * state["site"] if x + 8 * state["site"] < state["die"][2] else -4 * state["site"]
    text = f"spare {state['spare']} moved from x {x} to {x + shift}"
    return f"{match.group(1)}( {x + shift} {y} ){match.group(6)}\n", text


# Connect the output Y of the first spare gate to the first design net
def spare_output_used(line):
    first_spare(line, spare_gate_pattern)
    if state["section"] != "NETS" or state["spare"] is None or not line.lstrip().startswith("- ") \
            or state["net"].startswith("spare_"):
        return None
    match = net_pattern.match(line)
    text = f"output Y of spare {state['spare']} connected to net {state['net']}"
    return f"{match.group(1)} ( {state['spare']} Y ){match.group(2)}", text


# Move SE of the first spare scan flop from its tie net onto scan_en
def spare_scan_enable(line):
    first_spare(line, spare_scan_pattern)
    if state["section"] != "NETS" or state["spare"] is None or state["net"] is None:
        return None
    connection = f"( {state['spare']} SE )"
    if state["net"] == "scan_en" and line.lstrip().startswith("- ") and not state["added"]:
        match = net_pattern.match(line)
        line = f"{match.group(1)} {connection}{match.group(2)}"
        state["added"] = True
    elif state["net"].startswith("spare_") and connection in line and state["removed"] is None:
        line = line.replace(f" {connection}", "", 1)
        line = line if line.strip() else ""
        state["removed"] = state["net"]
    else:
        return None
    if state["added"] and state["removed"]:
        return line, f"SE of spare {state['spare']} moved from {state['removed']} to scan_en"
    return line, None


# Names of the cells and nets of a change table
def change_table(path):
    cells, nets = set(), set()
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "instance" or not line.strip():
                    continue
                if len(fields) != 7:
                    fail(f"cannot parse {path}: {line.strip()[:80]}")
                cells.add(fields[0])
                nets.update(fields[4:6])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not cells:
        fail(f"no changes in {path}")
    return cells, nets


# Move input A of the first spare gate outside the change table off its tie
# net onto the first design net that the table does not name
def eco_free_spare(line):
    match = component_pattern.match(line)
    if state["section"] == "COMPONENTS" and state["spare"] is None and match \
            and spare_input_a_pattern.match(match.group(2)) and match.group(2) not in eco_cells:
        state["spare"] = match.group(2)
    if state["section"] != "NETS" or state["spare"] is None or state["net"] is None:
        return None
    connection = f"( {state['spare']} A )"
    if not state["added"] and line.lstrip().startswith("- ") and not state["net"].startswith("spare_") \
            and state["net"] not in eco_nets:
        match = net_pattern.match(line)
        line = f"{match.group(1)} {connection}{match.group(2)}"
        state["added"] = state["net"]
    elif state["net"].startswith("spare_") and connection in line and state["removed"] is None:
        line = line.replace(f" {connection}", "", 1)
        line = line if line.strip() else ""
        state["removed"] = state["net"]
    else:
        return None
    if state["added"] and state["removed"]:
        return line, f"input A of free spare {state['spare']} moved from {state['removed']} to net {state['added']}"
    return line, None


FAULTS = {"moved_macro": moved_macro, "pin_side": pin_side, "reserved_track": reserved_track, "wire_on_m8": wire_on_m8,
          "slow_macro_tap": slow_macro_tap, "spare_moved": spare_moved, "spare_output_used": spare_output_used,
          "spare_scan_enable": spare_scan_enable, "eco_free_spare": eco_free_spare}
arguments = 4 if sys.argv[1:2] == ["eco_free_spare"] else 3
if len(sys.argv) != arguments or sys.argv[1] not in FAULTS:
    fail(f"usage: edit_def.py {'|'.join(FAULTS)} DEF, or edit_def.py eco_free_spare DEF CHANGES")
fault, def_file = sys.argv[1:3]
edit = FAULTS[fault]
if fault == "eco_free_spare":
    eco_cells, eco_nets = change_table(sys.argv[3])

# Copy the DEF line by line, changing the first object that fits
temporary = def_file + ".edit"
done = None
try:
    with open(def_file) as source, open(temporary, "w") as target:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                state["section"] = word
            elif word == "END":
                state["section"] = None
            elif word == "-" and state["section"] == "NETS":
                state["net"] = line.split()[1]
            elif match := die_pattern.match(line):
                state["die"] = [int(value) for value in match.groups()]
            elif match := tracks_pattern.match(line):
                start, count, step = (int(value) for value in match.groups())
                state["tracks"] = [start + index * step for index in range(count)]
            elif state["site"] is None and (match := row_pattern.match(line)):
                state["site"] = int(match.group(1))
            if state["die"] is None and state["section"]:
                fail(f"no DIEAREA ahead of {state['section']} in {def_file}")
            if done is None and (result := edit(line)):
                line, done = result
            target.write(line)
except OSError as error:
    fail(f"cannot edit {def_file}: {error.strerror}")

if done is None:
    fail(f"found nothing for {fault} in {def_file}")
os.replace(temporary, def_file)
print(f"edit_def: {fault}: {done} in {def_file}")
