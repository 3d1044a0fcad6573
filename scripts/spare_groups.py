#!/usr/bin/env python3
# Spare cell groups for integration

import argparse
import re
import sys
import textwrap
from pathlib import Path

VIEW_COLUMNS = ["instance", "master", "group", "region", "x_um", "y_um", "orient", "row", "pins"]
STAGE_COLUMNS = ["instance", "master", "group", "region", "role", "x", "y", "orient", "pins"]
SPARE_NAME = re.compile(r"spare_(g\d\d)_[a-z0-9]+(?:_\d+)?")
REGIONS = {"west", "channel", "east", "south"}
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}


class TableError(Exception):
    pass


def say(message):
    print(f"spare-groups: {message}", flush=True)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        raise TableError(f"no cell sizes in {', '.join(paths)}")
    return sizes


# Read a spare table, the view (sites in um) or the spare stage's (database units)
def read_table(path, dbu):
    cells = []
    columns = None
    layout = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            match = re.search(r"read from (\S+) \(sha256 (\w+)\)", line)
            if match:
                layout = match.groups()
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if columns is None:
            if fields not in (VIEW_COLUMNS, STAGE_COLUMNS):
                raise TableError(f"{path} line {number} is not the header of a spare table")
            columns = fields
            continue
        if len(fields) != len(columns):
            raise TableError(f"{path} line {number}: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        match = SPARE_NAME.fullmatch(row["instance"])
        if not match or match.group(1) != row["group"] or row["region"] not in REGIONS \
                or row["orient"] not in ORIENTS:
            raise TableError(f"{path} line {number}: cannot parse {line!r}")
        try:
            if columns == VIEW_COLUMNS:
                x, y = float(row["x_um"]), float(row["y_um"])
            else:
                x, y = int(row["x"]) / dbu, int(row["y"]) / dbu
        except ValueError:
            raise TableError(f"{path} line {number}: cannot read the site of {row['instance']}")
        cells.append({"name": row["instance"], "master": row["master"], "group": row["group"],
                      "region": row["region"], "x": x, "y": y, "orient": row["orient"]})
    if columns is None:
        raise TableError(f"{path} has no header line")
    if not cells:
        raise TableError(f"{path} lists no spare cell")
    return cells, columns == VIEW_COLUMNS, layout


# Box, region and count of each group
def group_rows(cells, sizes):
    groups = {}
    for cell in cells:
        if cell["master"] not in sizes:
            raise TableError(f"{cell['name']}: master {cell['master']} is not in the cell LEF")
        width, height = sizes[cell["master"]]
        if cell["orient"] in TURNED:
            width, height = height, width
        group = groups.setdefault(cell["group"], {"regions": set(), "cells": 0, "box": None})
        group["regions"].add(cell["region"])
        group["cells"] += 1
        box = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        if group["box"]:
            low = group["box"]
            box = (min(low[0], box[0]), min(low[1], box[1]), max(low[2], box[2]), max(low[3], box[3]))
        group["box"] = box
    rows = []
    for name in sorted(groups):
        group = groups[name]
        if len(group["regions"]) != 1:
            raise TableError(f"group {name} is listed in the regions {', '.join(sorted(group['regions']))}")
        x_min, y_min, x_max, y_max = group["box"]
        rows.append([name, group["regions"].pop(), f"{x_min:.3f} to {x_max:.3f}", f"{y_min:.3f} to {y_max:.3f}",
                     str(group["cells"])])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell groups of the final layout.")
    parser.add_argument("--table", required=True, help="spare cell view or spare stage table")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="name of the run that made the layout")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um of a stage table")
    args = parser.parse_args()

    try:
        say(f"reading {args.table}")
        cells, is_view, layout = read_table(args.table, args.dbu)
        sizes = read_sizes(args.lef)
        rows = group_rows(cells, sizes)
    except (OSError, TableError) as error:
        say(f"FAILED: {error}")
        return 1

    # Name the layout as the table does
    layout_name = f"the final layout of {args.run}" if args.run else "the final layout"
    if is_view and layout:
        source = f"{layout_name} (database sha256 ``{layout[1]}``), through its spare cell view"
    elif is_view:
        source = f"{layout_name}, through its spare cell view"
    else:
        source = f"the spare table ``{Path(args.table).name}`` of {layout_name}'s build"
    lines = ["Spare cell groups", "=================", ""]
    lines += textwrap.wrap(f"This file is generated by ``make spare-groups`` from {source}.", 100) + [""]
    lines += list_table("Spare cell groups", ["Group", "Region", "x (um)", "y (um)", "Cells"], rows)
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")

    regions = {}
    for row in rows:
        regions[row[1]] = regions.get(row[1], 0) + 1
    say(f"{len(cells)} spare cells in {len(rows)} groups: "
        + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
