# Layout picture
#
# Run in KLayout's batch mode, with def_file, png_file, platform_dir,
# vt_flavours and width given by -rd.

import os
import re
import sys

import pya


def fail(message):
    print(f"layout_picture: {message}")
    sys.exit(1)


for name in ("def_file", "png_file", "platform_dir", "vt_flavours", "width"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")

# Units by instance name, then the cells outside them
UNITS = [
    ("u_link", "link", 0x1F77B4),
    ("u_unpack", "unpack", 0xFF7F0E),
    ("u_linebuf", "line buffer", 0x2CA02C),
    ("u_output", "output", 0xD62728),
    ("u_regs", "registers", 0x9467BD),
    ("u_time", "time", 0xE377C2),
    ("u_clocking", "clocking", 0xBCBD22),
]
OTHER = ("other", "top level and buffers", 0x8C8C8C)
SPARE_COLOUR = 0x00E0E0
USED_COLOUR = 0x8B4513
WIRE_COLOUR = 0xFF00FF
# Draw the wires of a metal-only change this wide, so that they can be seen
WIRE_WIDTH = 0.8
# Draw a spare group as a box this much larger than its cells, so that a
# group two rows tall can be seen
SPARE_GROW = 1.5
MACRO_COLOUR = 0xD8D8D8
PIN_COLOUR = 0x000000
DIE_COLOUR = 0x000000
BACKGROUND = 0xFFFFFF

# Draw a pin as a tick outside the die, long enough to be seen
PIN_LENGTH = 3.0
PIN_WIDTH = 0.4

# Read the cell sizes from the LEF files
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavours.split()]
lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_64x64")]
sizes = {}
blocks = set()
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"cannot find {path}")
    master = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
print(f"layout_picture: {len(sizes)} cell sizes from {len(lef_files)} LEF files")

# Read the die, the placed cells, the nets and the signal pins from the DEF
die = None
dbu = None
components = []
pins = []
nets = []
section = None
statement = ""
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                net = None
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        if section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
            elif words[0] in ("+", "NEW"):
                net = None
            if net is not None:
                net += [name for name, _ in re.findall(r"\( (\S+) (\S+) \)", line) if name != "PIN"]
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if match:
                components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "PINS" and "POWER" not in words and "GROUND" not in words:
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if match:
                pins.append((words[1], int(match.group(2)), int(match.group(3))))
if die is None or dbu is None:
    fail(f"{def_file} has no DIEAREA or UNITS")
if not components:
    fail(f"{def_file} places no cell")
print(f"layout_picture: {len(components)} components and {len(pins)} signal pins in {def_file}")

# Give each cell its unit
# Synthesis names its gates without the unit, so a gate takes the unit that
# most of its neighbours have, spreading out from the named cells. Buffers
# and cells outside the units do not vote, and wide nets (clocks, resets,
# scan enable) are passed over.
unit_of = {}
for name, master, _, _, _ in components:
    for prefix, _, _ in UNITS:
        if name.startswith(prefix + "."):
            unit_of[name] = prefix
            break
gates = {name for name, _, _, _, _ in components if re.fullmatch(r"_\d+_", name)}
neighbours = {}
for members in nets:
    if len(members) > 32:
        continue
    for member in members:
        if member in gates:
            neighbours.setdefault(member, set()).update(members)
pending = set(neighbours)
spread = 0
while pending:
    found = {}
    for gate in pending:
        votes = {}
        for other in neighbours[gate]:
            unit = unit_of.get(other)
            if unit:
                votes[unit] = votes.get(unit, 0) + 1
        if votes:
            found[gate] = max(sorted(votes), key=votes.get)
    if not found:
        break
    unit_of.update(found)
    pending -= set(found)
    spread += len(found)
print(f"layout_picture: {spread} of {len(gates)} gates take a unit from their neighbours")

# Build a layout with one layer for each colour
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


unit_count = {}
macros = 0
spare_groups = {}
for name, master, x, y, orientation in components:
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(x, y, x + round(cell_width * dbu), y + round(cell_height * dbu))
    if master in blocks:
        top.shapes(layer_for("macro")).insert(box)
        macros += 1
        continue
    group = re.match(r"spare_(g\d+)_", name)
    if group:
        spare_groups[group.group(1)] = spare_groups.get(group.group(1), pya.Box()) + box
        continue
    key = unit_of.get(name, OTHER[0])
    unit_count[key] = unit_count.get(key, 0) + 1
    top.shapes(layer_for(key)).insert(box)

# Draw the spare groups over the cells
spare_grow = round(SPARE_GROW * dbu)
for box in spare_groups.values():
    top.shapes(layer_for("spare")).insert(box.enlarged(spare_grow, spare_grow))
print(f"layout_picture: {len(spare_groups)} spare groups")

# Mark the spares and wires of a metal-only change, from its table and
# the added segments that scripts/eco_report.py lists
eco_legend = []
if globals().get("eco_changes"):
    used = set()
    with open(eco_changes) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0].startswith("spare_") and fields[4] != fields[5]:
                used.add(fields[0])
    placed = {name: (master, x, y, orientation) for name, master, x, y, orientation in components}
    for name in sorted(used):
        if name not in placed:
            fail(f"used spare {name} is not in {def_file}")
        master, x, y, orientation = placed[name]
        cell_width, cell_height = sizes[master]
        box = pya.Box(x, y, x + round(cell_width * dbu), y + round(cell_height * dbu))
        top.shapes(layer_for("used")).insert(box.enlarged(round(2.5 * dbu), round(2.5 * dbu)))
    eco_legend.append(("used", "spares used by the change", USED_COLOUR))
    print(f"layout_picture: {len(used)} used spares")
if globals().get("eco_wires"):
    half = round(WIRE_WIDTH * dbu / 2)
    count = 0
    with open(eco_wires) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 6:
                continue
            x1, y1, x2, y2 = (int(word) for word in words[2:])
            box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            top.shapes(layer_for("wire")).insert(box)
            count += 1
    if count == 0:
        fail(f"no segment in {eco_wires}")
    eco_legend.append(("wire", "wires added by the change", WIRE_COLOUR))
    print(f"layout_picture: {count} segments of the change")

# Draw the pins as ticks on their nearest edge
pin_length = round(PIN_LENGTH * dbu)
pin_half = round(PIN_WIDTH * dbu / 2)
for name, x, y in pins:
    edges = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    edge = min(edges, key=edges.get)
    if edge == "left":
        box = pya.Box(die[0] - pin_length, y - pin_half, die[0], y + pin_half)
    elif edge == "right":
        box = pya.Box(die[2], y - pin_half, die[2] + pin_length, y + pin_half)
    elif edge == "bottom":
        box = pya.Box(x - pin_half, die[1] - pin_length, x + pin_half, die[1])
    else:
        box = pya.Box(x - pin_half, die[3], x + pin_half, die[3] + pin_length)
    top.shapes(layer_for("pin")).insert(box)

# Draw the die outline
frame = round(1.0 * dbu)
outline = layer_for("die")
top.shapes(outline).insert(pya.Box(die[0] - frame, die[1] - frame, die[0], die[3] + frame))
top.shapes(outline).insert(pya.Box(die[2], die[1] - frame, die[2] + frame, die[3] + frame))
top.shapes(outline).insert(pya.Box(die[0], die[1] - frame, die[2], die[1]))
top.shapes(outline).insert(pya.Box(die[0], die[3], die[2], die[3] + frame))

# Draw the legend to the right of the die
legend = [(prefix, label, colour) for prefix, label, colour in UNITS] + [OTHER]
legend += [("macro", "SRAM and register files", MACRO_COLOUR), ("spare", "spare cell groups", SPARE_COLOUR)]
legend += eco_legend + [("pin", "signal pins", PIN_COLOUR)]
text_layer = layer_for("text")
step = round(9.0 * dbu)
swatch = round(6.0 * dbu)
left = die[2] + round(14.0 * dbu)
row_y = die[3] - swatch
for key, label, colour in legend:
    top.shapes(layer_for(key)).insert(pya.Box(left, row_y, left + swatch, row_y + swatch))
    top.shapes(text_layer).insert(pya.Text(label, left + swatch + round(2.0 * dbu), row_y + swatch // 2))
    row_y -= step
print("layout_picture: cells by unit " + ", ".join(f"{key} {count}" for key, count in sorted(unit_count.items())))
print(f"layout_picture: {macros} macros")

# Colour each layer and save the picture
view = pya.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "5")
view.set_config("text-font", "0")
view.set_config("bitmap-oversampling", "2")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
colours = {prefix: colour for prefix, _, colour in legend}
colours["die"] = DIE_COLOUR
for key, layer in layers.items():
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.dither_pattern = 0
    node.width = 0 if key != "macro" else 1
    if key == "text":
        node.frame_color = 0x000000
        node.fill_color = 0x000000
    else:
        node.fill_color = colours[key]
        node.frame_color = 0x404040 if key == "macro" else colours[key]
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = round(4.0 * dbu)
picture_box = pya.Box(die[0] - margin - pin_length, die[1] - margin - pin_length,
                      left + round(95.0 * dbu), die[3] + margin + pin_length)
picture_width = int(width)
picture_height = round(picture_width * picture_box.height() / picture_box.width())
view.save_image_with_options(png_file, picture_width, picture_height, 0, 0, 0,
                             pya.DBox(picture_box) * layout.dbu, False)
if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
    fail(f"wrote no {png_file}")
print(f"layout_picture: wrote {png_file}, {picture_width} x {picture_height} pixels")
