# DRC window coverage
#
# Run with a Python that has KLayout's module, on one or more output
# folders of the sign-off drc check:
#     scripts/drc_windows.py [--map] RUN_FOLDER...

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_SIZE = 10.0
LOCAL_SIZE = 15.0


def fail(message):
    print(f"drc_windows: {message}")
    sys.exit(1)


def read_die(run):
    path = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(path):
        fail(f"{run} has no layout/final.def")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                return [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no DIEAREA")


def layout_digest(run):
    digest = hashlib.sha256()
    with open(os.path.join(run, "layout", "final.def"), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Find the macros of the layout, from its DEF and the platform's LEF files,
# and the origins of its logic cells
def read_placement(run, platform_dir):
    path = os.path.join(run, "layout", "final.def")
    sizes = {}
    macros = []
    cells = []
    with open(path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "PLACED" in line and not re.search(r"\s(FILLER|TAPCELL)\w*\s", line):
                match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells.append((int(match.group(1)) / units, int(match.group(2)) / units))
            elif in_components and "FIXED" in line:
                match = re.match(r"\s*-\s+\S+\s+(\S+)\s.*\+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    continue
                master = match.group(1)
                if master not in sizes:
                    lef = os.path.join(platform_dir, "lef", f"{master}.lef")
                    if not os.path.isfile(lef):
                        continue
                    with open(lef) as lef_stream:
                        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_stream.read())
                    if not size:
                        fail(f"{lef} gives no SIZE")
                    sizes[master] = (float(size.group(1)), float(size.group(2)))
                width, height = sizes[master]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                macros.append(db.DBox(x, y, x + width, y + height))
    if not macros:
        fail(f"found no macro of the platform in {path}")
    return macros, cells


def read_check(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{run} has no report.json; the run did not finish")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("drc")
    if check is None:
        fail(f"{path} has no drc check")
    drawn = total = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if total is None:
        fail(f"{path} does not say how many windows the deck ran on")
    judged_rules = set()
    for item in check.get("items", []):
        if item["name"].startswith("rule/") and item["status"] != "pass":
            judged_rules.add(item["name"][len("rule/"):])
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    return check, drawn, total, judged_rules, figures


# Find the grid window that a clipped window GDS was cut for
# Each clip holds every shape that touches its window, so shapes stick out
# into the neighbours. Shapes longer than LOCAL_SIZE (straps, long wires) are
# left out where there are others, and the window that covers the most of
# the rest is taken.
def locate_window(path, die, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{path} has {len(top)} top cells")
    top = top[0]
    every = db.Region()
    every.merged_semantics = False
    for layer in layout.layer_indexes():
        every += db.Region(top.begin_shapes_rec(layer))
    limit = round(LOCAL_SIZE / layout.dbu)
    local = every.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False)
    region = local if not local.is_empty() else every
    region.merged_semantics = False
    if region.is_empty():
        fail(f"{path} holds no shapes")
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    box = region.bbox().to_dtype(layout.dbu)
    first_column = max(0, int((box.left - die[0]) // width))
    last_column = min(columns - 1, int((box.right - die[0]) // width))
    first_row = max(0, int((box.bottom - die[1]) // height))
    last_row = min(rows - 1, int((box.top - die[1]) // height))
    areas = []
    for column in range(first_column, last_column + 1):
        for row in range(first_row, last_row + 1):
            window = db.DBox(die[0] + column * width, die[1] + row * height,
                             die[0] + (column + 1) * width, die[1] + (row + 1) * height)
            area = region.area(window.to_itype(layout.dbu))
            areas.append((area, column, row))
    areas.sort(reverse=True)
    if not areas or areas[0][0] == 0:
        fail(f"{path} covers no window of the grid")
    close = len(areas) > 1 and areas[1][0] > 0.8 * areas[0][0]
    return (areas[0][1], areas[0][2]), close


# Give a marker the window that holds its centre, or else the drawn window
# nearest to it within one window, since the deck also reports on the margin
# of a clip, and a marker on a strap can run across the die
def marker_window(box, windows, die, grid):
    width = (die[2] - die[0]) / grid[0]
    height = (die[3] - die[1]) / grid[1]
    centre = (int(((box[0] + box[2]) / 2 - die[0]) // width), int(((box[1] + box[3]) / 2 - die[1]) // height))
    if centre in windows:
        return centre, False
    nearest = None
    for window in windows:
        left = die[0] + window[0] * width
        bottom = die[1] + window[1] * height
        dx = max(left - box[2], box[0] - (left + width), 0.0)
        dy = max(bottom - box[3], box[1] - (bottom + height), 0.0)
        if dx <= width and dy <= height and (nearest is None or math.hypot(dx, dy) < nearest[0]):
            nearest = (math.hypot(dx, dy), window)
    return (nearest[1] if nearest else None), True


def read_markers(run):
    path = os.path.join(run, "drc", "violations.txt")
    if not os.path.isfile(path):
        fail(f"{run} has no drc/violations.txt")
    markers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            markers.append((words[0], *(round(float(word), 4) for word in words[1:])))
    return markers


def main():
    parser = argparse.ArgumentParser(description="windows and markers of several sign-off drc runs")
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--map", action="store_true", help="print the windows covered as a map, north up")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder, for the macro sizes of the map")
    options = parser.parse_args()

    die = None
    grid = None
    covered = {}
    rules = {}
    close_calls = []
    print(f"{'run':<28} {'windows':>8} {'new':>5} {'together':>9} {'markers':>8} {'judged':>7}")
    for run in options.runs:
        run = os.path.normpath(run)
        check, drawn, total, judged_rules, figures = read_check(run)
        run_die = read_die(run)
        run_digest = layout_digest(run)
        if die is None:
            die = run_die
            digest = run_digest
            columns = math.ceil((die[2] - die[0]) / WINDOW_SIZE)
            rows = math.ceil((die[3] - die[1]) / WINDOW_SIZE)
            if columns * rows != total:
                fail(f"a grid of {columns} x {rows} windows on the die is not the {total} windows of {run}")
            grid = (columns, rows)
        elif run_digest != digest:
            fail(f"{run} checked another layout than {options.runs[0]}")

        # Locate the windows of this run
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        reports = glob.glob(os.path.join(run, "drc", "window*.lyrdb"))
        if len(clips) != drawn or len(reports) != drawn:
            fail(f"{run} has {len(clips)} window clips and {len(reports)} reports, but the check ran on {drawn}")
        windows = set()
        for clip in clips:
            window, close = locate_window(clip, die, *grid)
            if close:
                close_calls.append(f"{os.path.relpath(clip, os.path.dirname(run) or '.')} at {window}")
            if window in windows:
                fail(f"{clip} falls on window {window} a second time")
            windows.add(window)
        new = windows - set(covered)
        for window in windows:
            covered.setdefault(window, []).append(run)

        # Count the markers by rule, judged or not
        markers = read_markers(run)
        judged = 0
        stock = 0
        in_margins = 0
        for rule, *box in markers:
            entry = rules.setdefault(rule, {"judged": set(), "markers": {}, "runs": set()})
            if rule in judged_rules:
                entry["judged"].add(run)
                judged += 1
            else:
                stock += 1
            entry["runs"].add(run)
            window, margin = marker_window(box, windows, die, grid)
            if window is None:
                fail(f"{run}: the {rule} marker at {box} lies in no window that the run drew")
            entry["markers"].setdefault(tuple(box), window)
            in_margins += margin
        if "drc_violations" in figures and figures["drc_violations"] != judged:
            fail(f"{run}: {judged} markers in failed rules, but the check counts {figures['drc_violations']}")
        if "drc_stock_markers" in figures and figures["drc_stock_markers"] != stock:
            fail(f"{run}: {stock} markers in other rules, but the check counts {figures['drc_stock_markers']} stock markers")
        print(f"{run:<28} {len(windows):>8} {len(new):>5} {len(covered):>9} {len(markers):>8} {judged:>7}  "
              f"({check['status']}, {in_margins} markers in the margins of the windows)")

    total = grid[0] * grid[1]
    print()
    print(f"Layout: final.def with SHA-256 {digest[:16]}")
    print(f"Windows covered together: {len(covered)} of {total} ({100.0 * len(covered) / total:.1f}%), "
          f"grid {grid[0]} x {grid[1]} of {(die[2] - die[0]) / grid[0]:.3f} x {(die[3] - die[1]) / grid[1]:.3f} um")
    print(f"Windows drawn by more than one run: {sum(1 for runs in covered.values() if len(runs) > 1)}")
    if close_calls:
        print(f"Windows placed with a runner-up of over 80% of the best overlap: {', '.join(close_calls)}")

    print()
    print(f"{'rule':<20} {'kind':<7} {'markers':>8} {'windows':>8} {'runs':>5}")
    for rule in sorted(rules, key=lambda name: (not rules[name]["judged"], name)):
        entry = rules[rule]
        kind = "judged" if entry["judged"] else "stock"
        windows = len(set(entry["markers"].values()))
        print(f"{rule:<20} {kind:<7} {len(entry['markers']):>8} {windows:>8} {len(entry['runs']):>5}")
    judged_total = sum(len(entry["markers"]) for entry in rules.values() if entry["judged"])
    stock_total = sum(len(entry["markers"]) for entry in rules.values() if not entry["judged"])
    print(f"Distinct markers: {judged_total} judged, {stock_total} stock, in {len(rules)} rules")

    # Tell the windows left out over the cells from those over the macros
    macros, cells = read_placement(options.runs[0], options.platform_dir)
    macro_region = db.Region()
    for box in macros:
        macro_region.insert(box.to_itype(0.001))
    macro_region.merge()
    width = (die[2] - die[0]) / grid[0]
    height = (die[3] - die[1]) / grid[1]
    over_macros = set()
    for column in range(grid[0]):
        for row in range(grid[1]):
            window = db.DBox(die[0] + column * width, die[1] + row * height,
                             die[0] + (column + 1) * width, die[1] + (row + 1) * height)
            if (macro_region & db.Region(window.to_itype(0.001))).area() > window.area() / 2 / 0.001 ** 2:
                over_macros.add((column, row))
    left_out = [(column, row) for column in range(grid[0]) for row in range(grid[1]) if (column, row) not in covered]
    left_over_macros = sum(1 for window in left_out if window in over_macros)
    print(f"Windows left out: {len(left_out)}, {len(left_out) - left_over_macros} over cells and "
          f"{left_over_macros} mostly over macros (of {len(over_macros)} such windows)")
    cell_count = {}
    for x, y in cells:
        window = (min(int((x - die[0]) // width), grid[0] - 1), min(int((y - die[1]) // height), grid[1] - 1))
        cell_count[window] = cell_count.get(window, 0) + 1
    for label, group in (("covered", list(covered)), ("left out", left_out)):
        counts = sorted(cell_count.get(window, 0) for window in group)
        print(f"Logic cells in a window {label}: median {counts[len(counts) // 2]}, "
              f"{sum(counts):,} of {len(cells):,} cells")

    if options.map:
        print()
        print("Windows covered (#), left out over cells (.) and mostly over macros (:), north up")
        for row in reversed(range(grid[1])):
            line = ""
            for column in range(grid[0]):
                if (column, row) in covered:
                    line += "#"
                else:
                    line += ":" if (column, row) in over_macros else "."
            print(line)


if __name__ == "__main__":
    main()
