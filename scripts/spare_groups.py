#!/usr/bin/env python3
# Spare cell groups for integration

import argparse
import re
import sys
import textwrap
from pathlib import Path

VIEW_COLUMNS = ["instance", "master", "group", "region", "x_um", "y_um", "orient", "row", "pins"]
STAGE_COLUMNS = ["instance", "master", "group", "region", "role", "x", "y", "orient", "pins"]
CHANGE_COLUMNS = ["instance", "master", "function", "pin", "old_net", "new_net", "note"]
PIN_ENTRY = re.compile(r"(\w+)=([^\s,=]+)")
# An output without a net, as the view and the stage table write it
NO_NET = {"open", "-"}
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
                      "region": row["region"], "x": x, "y": y, "orient": row["orient"], "pins": row["pins"],
                      "line": number})
    if columns is None:
        raise TableError(f"{path} has no header line")
    if not cells:
        raise TableError(f"{path} lists no spare cell")
    return cells, columns == VIEW_COLUMNS, layout


# Change table of a metal-only change, one row a pin
def read_changes(path):
    rows = []
    header = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != CHANGE_COLUMNS:
                raise TableError(f"{path} line {number} is not the header of a change table")
            header = fields
            continue
        if len(fields) != len(CHANGE_COLUMNS) or not all(fields) or fields[5] == "-" \
                or any(len(fields[index].split()) != 1 for index in (0, 1, 3, 4, 5)):
            raise TableError(f"{path} line {number}: cannot parse {line!r}")
        rows.append(dict(zip(CHANGE_COLUMNS, fields), line=number))
    if header is None:
        raise TableError(f"{path} has no header line")
    if not rows:
        raise TableError(f"{path} lists no change")
    return rows


def table_pins(cell, path):
    entries = cell["pins"].split(",")
    pins = {}
    for entry in entries:
        match = PIN_ENTRY.fullmatch(entry)
        if not match or match.group(1) in pins:
            raise TableError(f"{path} line {cell['line']}: cannot read the pins of {cell['name']}")
        pins[match.group(1)] = None if match.group(2) in NO_NET else match.group(2)
    return pins


# Spares that the change tables use, each held to the spare table, which
# must be read from the changed layout
def used_spares(cells, table_path, change_paths):
    by_name = {cell["name"]: cell for cell in cells}
    used = {}
    for change_path in change_paths:
        rows = read_changes(change_path)
        change = Path(change_path).parent.name
        spares = {}
        others = set()
        for row in rows:
            if not SPARE_NAME.fullmatch(row["instance"]):
                others.add(row["instance"])
                continue
            spare = spares.setdefault(row["instance"], {"master": row["master"], "function": row["function"],
                                                        "pins": {}})
            if row["master"] != spare["master"] or row["pin"] in spare["pins"]:
                raise TableError(f"{change_path} line {row['line']}: {row['instance']} is listed twice "
                                 f"or with two masters")
            spare["pins"][row["pin"]] = row["new_net"]
        if not spares:
            raise TableError(f"{change_path} uses no spare cell")

        for name, spare in sorted(spares.items()):
            cell = by_name.get(name)
            if cell is None:
                raise TableError(f"{name} of {change_path} is not in {table_path}")
            if cell["master"] != spare["master"]:
                raise TableError(f"{name} is {cell['master']} in {table_path}, {spare['master']} in {change_path}")
            pins = table_pins(cell, table_path)
            differ = [f"{pin} on {pins[pin] or 'no net'}, not {net}" if pin in pins else f"no pin {pin}"
                      for pin, net in sorted(spare["pins"].items()) if pins.get(pin) != net]
            if differ:
                raise TableError(f"{table_path} does not show the change of {change_path}, so it is not read from "
                                 f"the changed layout: {name} has {', '.join(differ)}")
            entry = used.setdefault(name, {"group": cell["group"], "master": cell["master"], "changes": [],
                                           "function": spare["function"]})
            entry["changes"].append(change)
        say(f"{change_path}: {len(spares)} spare cells used in groups "
            f"{' '.join(sorted({by_name[name]['group'] for name in spares}))}, {len(others)} other cells changed, "
            f"every pin as {table_path} has it")
    return used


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
    parser.add_argument("--changes", action="append", default=[],
                        help="change table of a metal-only change on this layout, whose spares are marked used")
    args = parser.parse_args()

    try:
        say(f"reading {args.table}")
        cells, is_view, layout = read_table(args.table, args.dbu)
        sizes = read_sizes(args.lef)
        rows = group_rows(cells, sizes)
        used = used_spares(cells, args.table, args.changes)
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
    header = ["Group", "Region", "x (um)", "y (um)", "Cells"]
    if args.changes:
        tables = ", ".join(f"``{path}``" for path in args.changes)
        lines += textwrap.wrap(f"The Used column counts the spares that the metal-only changes of {tables} have "
                               f"taken. They are listed after the groups.", 100) + [""]
        header.append("Used")
        for row in rows:
            row.append(str(sum(1 for spare in used.values() if spare["group"] == row[0])))
    lines += list_table("Spare cell groups", header, rows)
    if args.changes:
        used_rows = [[f"``{name}``", spare["group"], f"``{spare['master']}``", spare["function"],
                      ", ".join(spare["changes"])] for name, spare in sorted(used.items())]
        lines += list_table("Used spare cells", ["Spare", "Group", "Master", "Function", "Change"], used_rows)
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")

    regions = {}
    for row in rows:
        regions[row[1]] = regions.get(row[1], 0) + 1
    say(f"{len(cells)} spare cells in {len(rows)} groups: "
        + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    if args.changes:
        say(f"{len(used)} spare cells marked used, {len(cells) - len(used)} free")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
