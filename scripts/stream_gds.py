# GDS streaming
#
# Run in KLayout's batch mode, with def_file, gds_file, platform_dir,
# vt_flavours and empty_cells given by -rd.

import os
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


for name in ("def_file", "gds_file", "platform_dir", "vt_flavours", "empty_cells"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")

flavours = vt_flavours.split()
allowed_empty = set(empty_cells.split())
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# Take the layer map and reader settings from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name the LEF files with full paths
# The technology names them relative to the DEF's folder, and a DEF read
# from elsewhere would lose its vias with no more than a warning.
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
lef_files += [os.path.join(lef_dir, f"{cell}.lef") for cell in sorted(allowed_empty)]
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"cannot find {path}")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Leave the cells empty, so that their own layouts fill them
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# Read the design
layout = pya.Layout()
print(f"stream_gds: reading {def_file}")
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"the DEF gives {len(top_cells)} top cells")
top = top_cells[0]
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
print(f"stream_gds: design {top.name} places {len(used)} kinds of cells")

# Read the cells' own layouts into the empty cells
for vt in flavours:
    path = os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds")
    if not os.path.isfile(path):
        fail(f"cannot find {path}")
    print(f"stream_gds: reading {path}")
    layout.read(path)

# Drop the library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every placed cell has a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
unexpected = sorted(set(empty) - allowed_empty)
if unexpected:
    fail(f"{len(unexpected)} cells have no layout: {' '.join(unexpected[:10])}")
for name in sorted(set(empty) & allowed_empty):
    print(f"stream_gds: {name} stays an empty cell, since the kit has no layout for it")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file}")
