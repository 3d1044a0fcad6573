#!/usr/bin/env python3
# Pin order table for integration

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

# Planned groups on each edge, in order of increasing position, as the flow settings place them
PLAN = {
    "south": ["link scan", "link clocks", "core scan", "test control", "core clocks",
              "register port", "time count", "scan clock", "MAC clock", "MAC scan"],
    "west": ["PHY lanes"],
    "east": ["egress"],
}

GROUPS = [
    (r"phy_(data|lock)\[\d+\]", "PHY lanes"),
    (r"m_axis_\w+(\[\d+\])?", "egress"),
    (r"lclk_lc|lclk_ro|link_rst_n", "link clocks"),
    (r"scan_en|test_mode", "test control"),
    (r"scan_clk", "scan clock"),
    (r"sys_hi|sys_lo|core_rst_n", "core clocks"),
    (r"reg_\w+(\[\d+\])?", "register port"),
    (r"time_gray\[\d+\]", "time count"),
    (r"mac_clk|mac_rst_n", "MAC clock"),
]

DOMAIN_NAMES = {"link": "link", "core": "core", "mac": "MAC"}

# Direction of increasing position on each edge
EDGE_AXIS = {"south": "west to east", "north": "west to east",
             "west": "south to north", "east": "south to north"}
EDGE_ORDER = ["south", "west", "east", "north"]


class TableError(Exception):
    pass


def say(message):
    print(f"pin-table: {message}", flush=True)


def um(value, dbu):
    return f"{value / dbu:.3f}"


def centre_um(doubled, dbu):
    return f"{doubled / (2 * dbu):.3f}"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Read the units, the die and the PINS section of a DEF
def read_def(path):
    units = None
    die = None
    section = []
    declared = None
    in_pins = False
    ended = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if in_pins:
                if text.startswith("END PINS"):
                    ended = True
                    break
                section.append(text)
                continue
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if match:
                units = int(match.group(1))
                continue
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
            if match:
                die = tuple(int(value) for value in match.groups())
                continue
            match = re.match(r"PINS (\d+) ;", text)
            if match:
                declared = int(match.group(1))
                in_pins = True
    if units is None or die is None:
        raise TableError(f"{path} has no UNITS or no rectangular DIEAREA")
    if declared is None or not ended:
        raise TableError(f"{path} has no complete PINS section")
    pins = [parse_pin(statement) for statement in split_statements(" ".join(section))]
    if len(pins) != declared:
        raise TableError(f"PINS declares {declared} pins, {len(pins)} were read")
    return units, die, pins


def split_statements(text):
    statements = [part.strip() for part in text.split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    return statements


# Turn one pin statement into its name, net, use and shapes in die coordinates
def parse_pin(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise TableError(f"cannot read the pin statement '{statement[:80]}'")
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": None, "shapes": []}
    ports = []
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token != "+":
            raise TableError(f"pin {pin['name']}: unexpected '{token}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "NET":
            pin["net"] = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif keyword == "PORT":
            ports.append({"rects": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"rects": [], "place": None})
            layer = tokens[position]
            position += 1
            if tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            if tokens[position] != "(" or tokens[position + 4] != "(":
                raise TableError(f"pin {pin['name']}: cannot read the rectangle on {layer}")
            box = [int(tokens[position + 1]), int(tokens[position + 2]),
                   int(tokens[position + 5]), int(tokens[position + 6])]
            ports[-1]["rects"].append((layer, box))
            position += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"rects": [], "place": None})
            if tokens[position] != "(":
                raise TableError(f"pin {pin['name']}: cannot read its location")
            location = (int(tokens[position + 1]), int(tokens[position + 2]))
            ports[-1]["place"] = (location, tokens[position + 4])
            position += 5
        else:
            raise TableError(f"pin {pin['name']}: unknown keyword '{keyword}'")
    for port in ports:
        if port["place"] is None:
            raise TableError(f"pin {pin['name']} has a port that is not placed")
        (x, y), orientation = port["place"]
        for layer, box in port["rects"]:
            pin["shapes"].append((layer, transform(box, x, y, orientation, pin["name"])))
    if not pin["shapes"]:
        raise TableError(f"pin {pin['name']} has no shape")
    return pin


def transform(box, x, y, orientation, name):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "E": lambda px, py: (py, -px),
        "W": lambda px, py: (-py, px),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "FE": lambda px, py: (py, px),
        "FW": lambda px, py: (-py, -px),
    }
    if orientation not in turns:
        raise TableError(f"pin {name}: unknown orientation {orientation}")
    points = [turns[orientation](px, py) for px, py in corners]
    xs = [px + x for px, _ in points]
    ys = [py + y for _, py in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Read the chain report of the scan stitching
def read_chains(path):
    chains = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:4] != ["chain", "domain", "length", "parity"] or "lockup" not in header:
            raise TableError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(stream, start=2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                raise TableError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            index = int(row["chain"])
            if row["domain"] not in DOMAIN_NAMES or row["parity"] not in ("true", "invert"):
                raise TableError(f"{path} line {number}: cannot read '{line.strip()}'")
            if index in chains:
                raise TableError(f"{path}: chain {index} is listed twice")
            row["length"] = int(row["length"])
            chains[index] = row
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise TableError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_reservation(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise TableError(f"{path}: cannot read '{line.strip()}'")
            values[fields[0]] = fields[1]
    needed = ["layer", "pitch_um", "first_track_um", "tracks", "reserved_every", "reserved_phase",
              "first_reserved_um", "reserved"]
    missing = [key for key in needed if key not in values]
    if missing:
        raise TableError(f"{path} lacks {', '.join(missing)}")
    return values


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_of(name, chains):
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    if match:
        index = int(match.group(2))
        if index not in chains:
            raise TableError(f"{name} has no chain in the chain report")
        return f"{DOMAIN_NAMES[chains[index]['domain']]} scan"
    for pattern, group in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    raise TableError(f"port {name} belongs to no group")


# Place every signal pin on its edge
def edge_pins(pins, die, chains):
    x_min, y_min, x_max, y_max = die
    edges = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        sides = [edge for edge, touches in (("west", x0 <= x_min), ("east", x1 >= x_max),
                                            ("south", y0 <= y_min), ("north", y1 >= y_max)) if touches]
        if len(sides) != 1:
            raise TableError(f"pin {pin['name']} touches {len(sides)} edges of the die")
        edge = sides[0]
        # Keep twice the centre, so that positions stay whole database units
        position = x0 + x1 if edge in ("south", "north") else y0 + y1
        bus, bit = split_bus(pin["name"])
        edges[edge].append({"name": pin["name"], "bus": bus, "bit": bit, "layer": layer,
                            "position": position, "group": group_of(pin["name"], chains),
                            "direction": pin["direction"]})
    for edge in edges:
        edges[edge].sort(key=lambda item: (item["position"], item["layer"], item["name"]))
        for order, item in enumerate(edges[edge], start=1):
            item["order"] = order
    return edges


# Cut an edge into runs of one bus, or of two buses in alternation, with even bit and position steps
def runs_of(items):
    runs = []
    index = 0
    while index < len(items):
        pairs = pair_run(items, index)
        if pairs:
            runs.append(pairs)
            index += len(pairs["items"])
            continue
        item = items[index]
        index += 1
        run = runs[-1] if runs else None
        if run and not run.get("paired") and can_extend(run, item):
            if len(run["items"]) == 1:
                run["bit_step"] = item["bit"] - run["items"][0]["bit"]
                run["step"] = item["position"] - run["items"][0]["position"]
                run["layers"] = [run["items"][0]["layer"], item["layer"]]
            run["items"].append(item)
        else:
            runs.append({"items": [item], "bit_step": None, "step": None, "layers": [item["layer"]]})
    return runs


def pair_run(items, start):
    if start + 3 >= len(items):
        return None
    first, second = items[start], items[start + 1]
    if first["bit"] is None or second["bit"] is None or first["bus"] == second["bus"] or first["bit"] != second["bit"]:
        return None
    step = second["position"] - first["position"]
    bit_step = None
    end = start + 2
    while end + 1 < len(items):
        one, two = items[end], items[end + 1]
        if (one["bus"], two["bus"]) != (first["bus"], second["bus"]) or one["bit"] != two["bit"]:
            break
        if bit_step is None and abs(one["bit"] - items[end - 1]["bit"]) == 1:
            bit_step = one["bit"] - items[end - 1]["bit"]
        if one["bit"] - items[end - 1]["bit"] != bit_step:
            break
        if one["position"] - items[end - 1]["position"] != step or two["position"] - one["position"] != step:
            break
        if {one["layer"], two["layer"]} != {first["layer"]} or second["layer"] != first["layer"]:
            break
        end += 2
    if end - start < 4:
        return None
    return {"items": items[start:end], "paired": True, "step": step, "layers": [first["layer"]] * 2}


def can_extend(run, item):
    last = run["items"][-1]
    if item["bit"] is None or last["bit"] is None or item["bus"] != last["bus"]:
        return False
    bit_step = item["bit"] - last["bit"]
    step = item["position"] - last["position"]
    if abs(bit_step) != 1 or step <= 0:
        return False
    if len(run["items"]) == 1:
        return True
    if bit_step != run["bit_step"] or step != run["step"]:
        return False
    layers = run["layers"]
    expected = layers[0] if layers[0] == layers[1] else layers[len(run["items"]) % 2]
    return item["layer"] == expected


def run_row(run, dbu):
    items = run["items"]
    first, last = items[0], items[-1]
    if len(items) == 1:
        return [str(first["order"]), f"``{first['name']}``", first["layer"], centre_um(first["position"], dbu), "",
                first["group"]]
    if run.get("paired"):
        second, before = items[1], items[-2]
        port = f"``{first['name']}``, ``{second['name']}`` to ``{before['name']}``, ``{last['name']}``"
        span = f"{centre_um(first['position'], dbu)} to {centre_um(last['position'], dbu)}"
        return [f"{first['order']} to {last['order']}", port, first["layer"], span, centre_um(run["step"], dbu),
                first["group"]]
    if run["layers"][0] == run["layers"][1]:
        layer = run["layers"][0]
    else:
        layer = f"{run['layers'][0]}, {run['layers'][1]} alternating"
    span = f"{centre_um(first['position'], dbu)} to {centre_um(last['position'], dbu)}"
    return [f"{first['order']} to {last['order']}", f"``{first['name']}`` to ``{last['name']}``", layer, span,
            centre_um(run["step"], dbu), first["group"]]


def paragraph(text):
    return textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False) + [""]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = cell if cell != "" else " "
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    lines.append("")
    return lines


# Tell whether each bus keeps its bits in order along its edge
def bus_rows(edges, dbu):
    buses = {}
    for edge in EDGE_ORDER:
        for item in edges[edge]:
            if item["bit"] is not None:
                buses.setdefault(item["bus"], []).append((edge, item))
    rows = []
    findings = []
    for bus in sorted(buses):
        entries = buses[bus]
        bus_edges = sorted({edge for edge, _ in entries}, key=EDGE_ORDER.index)
        items = [item for _, item in entries]
        if len(bus_edges) != 1:
            order = f"split over the {' and '.join(bus_edges)} edges"
            findings.append(f"{bus} is split over {len(bus_edges)} edges")
            runs = ""
        else:
            edge = bus_edges[0]
            bits = [item["bit"] for item in items]
            run_count = sum(1 for run in runs_of(edges[edge]) if any(item["bus"] == bus for item in run["items"]))
            runs = str(run_count)
            if all(b > a for a, b in zip(bits, bits[1:])):
                order = f"ascending {EDGE_AXIS[edge]}"
            elif all(b < a for a, b in zip(bits, bits[1:])):
                order = f"descending {EDGE_AXIS[edge]}"
            else:
                order = "not monotonic"
                findings.append(f"{bus} is not monotonic")
        layers = ", ".join(sorted({item["layer"] for item in items}))
        low = min(item["position"] for item in items)
        high = max(item["position"] for item in items)
        rows.append([f"``{bus}``", str(len(items)), ", ".join(bus_edges), layers,
                     f"{centre_um(low, dbu)} to {centre_um(high, dbu)}", runs, order])
    return rows, findings


# Compare the groups along each edge with the plan
def group_runs(items):
    runs = []
    for item in items:
        if runs and runs[-1]["group"] == item["group"]:
            runs[-1]["items"].append(item)
        else:
            runs.append({"group": item["group"], "items": [item]})
    return runs


def plan_findings(edges):
    findings = []
    for edge in EDGE_ORDER:
        groups = [run["group"] for run in group_runs(edges[edge])]
        planned = PLAN.get(edge, [])
        if groups != planned:
            if len(groups) != len(set(groups)):
                findings.append(f"the {edge} edge has {len(groups)} runs of {len(set(groups))} groups, "
                                f"where the plan has {len(planned)} groups in one run each")
            else:
                findings.append(f"the {edge} edge has the groups {', '.join(groups) or 'none'}, "
                                f"where the plan has {', '.join(planned) or 'none'}")
    return findings


def write_document(args, dbu, die, pins, edges, chains, reservation, digest):
    lines = ["Pin order and physical figures", "==============================", ""]
    source = f"the final DEF (sha256 ``{digest}``)"
    if args.run:
        source = f"the final DEF of {args.run} (sha256 ``{digest}``)"
    lines += paragraph(f"This file is generated by ``make pin-table`` (``scripts/pin_table.py``) from {source}, "
                       "the scan chain report and the M7 track report of the same build. Do not edit it by hand.")

    # Outline
    x_min, y_min, x_max, y_max = die
    lines += [".. outline start", ""]
    lines += [f"Figures from {source}.", ""]
    lines += list_table("Outline", ["Item", "Value"], [
        ["die origin (um)", f"{um(x_min, dbu)}, {um(y_min, dbu)}"],
        ["die size, width by height (um)", f"{um(x_max - x_min, dbu)} by {um(y_max - y_min, dbu)}"],
        ["signal pins", str(sum(len(items) for items in edges.values()))],
        ["supply pins", ", ".join(pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND"))],
    ])
    lines += [".. outline end", ""]

    # Signal pins by edge
    lines += [".. pins start", ""]
    lines += paragraph(f"Pins as placed in {source}. Positions are pin centres in um from the die origin, along x "
                       "on the south and north edges and along y on the west and east edges. Order counts the pins "
                       "of an edge from 1 at the lowest position. A row that names two ports covers a run of one bus "
                       "in which the bit number changes by one from pin to pin and the pins are evenly spaced, so bit "
                       "b lies at the first position plus the step times the bits from the first. A row that names "
                       "four ports covers two buses in alternation, a pin of each for every bit, at one step from "
                       "pin to pin.")
    summary = []
    for edge in EDGE_ORDER:
        if edges[edge]:
            positions = [item["position"] for item in edges[edge]]
            summary.append([edge, str(len(edges[edge])), ", ".join(sorted({item["layer"] for item in edges[edge]})),
                            f"{centre_um(min(positions), dbu)} to {centre_um(max(positions), dbu)}", EDGE_AXIS[edge]])
    lines += list_table("Pins by edge", ["Edge", "Pins", "Layers", "Span (um)", "Positions increase"], summary)
    shapes = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            shapes.setdefault((layer, x1 - x0, y1 - y0), []).append(pin["name"])
    rows = [[layer, f"{um(width, dbu)} by {um(height, dbu)}", str(len(names))]
            for (layer, width, height), names in sorted(shapes.items())]
    lines += list_table("Signal pin shapes", ["Layer", "Width by height (um)", "Pins"], rows)
    for edge in EDGE_ORDER:
        if not edges[edge]:
            continue
        rows = [run_row(run, dbu) for run in runs_of(edges[edge])]
        lines += list_table(f"{edge.capitalize()} edge, {EDGE_AXIS[edge]}",
                            ["Order", "Port", "Layer", "Position (um)", "Step (um)", "Group"], rows,
                            widths=[10, 30, 14, 22, 10, 14])

    # Bit order of each bus
    rows, bus_issues = bus_rows(edges, dbu)
    lines += list_table("Bit order of each bus", ["Bus", "Bits", "Edge", "Layers", "Span (um)", "Runs",
                                                  "Bit order"], rows)
    if bus_issues:
        lines += [f"Bit order is not monotonic for {len(bus_issues)} of {len(rows)} buses.", ""]
    else:
        lines += [f"Every bus keeps its bits in monotonic order along its edge ({len(rows)} buses).", ""]

    # Groups along each edge against the plan
    group_rows = []
    for edge in EDGE_ORDER:
        for run in group_runs(edges[edge]):
            positions = [item["position"] for item in run["items"]]
            group_rows.append([edge, run["group"], str(len(run["items"])),
                               f"{centre_um(min(positions), dbu)} to {centre_um(max(positions), dbu)}"])
    issues = plan_findings(edges)
    if len(group_rows) <= 40:
        lines += list_table("Groups along each edge", ["Edge", "Group", "Pins", "Span (um)"], group_rows)
    else:
        lines += [f"The groups form {len(group_rows)} runs along the edges, too many to list.", ""]
    planned = ", ".join(PLAN["south"])
    lines += paragraph(f"The planned south edge order, west to east, is: {planned}.")
    if issues:
        lines += paragraph("The pin order departs from the plan, because " + "; ".join(issues) + ".")
    else:
        lines += ["The pin order follows the plan on every edge.", ""]
    lines += [".. pins end", ""]

    # Supply pins
    lines += [".. supply start", ""]
    lines += [f"Supply pin shapes in {source}, by net and layer.", ""]
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, box in pin["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer):
            boxes = by_layer[layer]
            sizes = sorted({(box[2] - box[0], box[3] - box[1]) for box in boxes})
            spans = sorted({(box[0], box[2]) for box in boxes})
            centres = sorted({box[1] + box[3] for box in boxes})
            steps = {b - a for a, b in zip(centres, centres[1:])}
            rows.append([
                pin["name"], layer, str(len(boxes)),
                " or ".join(f"{um(width, dbu)} by {um(height, dbu)}" for width, height in sizes),
                " and ".join(f"{um(low, dbu)} to {um(high, dbu)}" for low, high in spans[:2])
                + (f" and {len(spans) - 2} more" if len(spans) > 2 else ""),
                centre_um(centres[0], dbu), centre_um(steps.pop(), dbu) if len(steps) == 1 else "uneven",
            ])
    lines += list_table("Supply pins", ["Net", "Layer", "Shapes", "Width by height (um)", "x span (um)",
                                        "First centre y (um)", "Pitch in y (um)"], rows)
    lines += [".. supply end", ""]

    # M7 reservation
    pitch = float(reservation["pitch_um"])
    every = int(reservation["reserved_every"])
    first = float(reservation["first_reserved_um"])
    count = int(reservation["reserved"])
    lines += [".. m7 start", ""]
    lines += ["From the M7 track report that the floorplan wrote for the same build.", ""]
    lines += list_table("M7 reservation", ["Item", "Value"], [
        ["layer", reservation["layer"]],
        ["track pitch (um)", f"{pitch:.3f}"],
        ["first track, x (um)", f"{float(reservation['first_track_um']):.3f}"],
        ["tracks", f"{int(reservation['tracks']):,}"],
        ["reserved", f"one in {every}, from track {reservation['reserved_phase']}, {count:,} tracks"],
        ["reserved track centres, x (um)",
         f"{first:.3f} + {pitch * every:.3f} k, for k from 0 to {count - 1:,} "
         f"(last {first + pitch * every * (count - 1):.3f})"],
    ])
    lines += [".. m7 end", ""]

    # Scan chains
    lines += [".. chains start", ""]
    lines += ["From the chain report of the scan stitching for the same build.", ""]
    rows = []
    for index in sorted(chains):
        row = chains[index]
        rows.append([f"``scan_in[{index}]``, ``scan_out[{index}]``", DOMAIN_NAMES[row["domain"]],
                     f"{row['length']:,}", "as shifted in" if row["parity"] == "true" else "inverted",
                     f"``{row['lockup']}``" if row["lockup"] != "none" else "none"])
    lines += list_table("Scan chains", ["Ports", "Domain", "Flip-flops", "scan_out gives the data",
                                        "Lockup latch after the head"], rows)
    longest = max(row["length"] for row in chains.values())
    lines += [f"The longest chain has {longest:,} flip-flops, so a load takes {longest:,} cycles of",
              "``scan_clk``.", ""]
    lines += [".. chains end", ""]

    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    return bus_issues, issues


def main():
    parser = argparse.ArgumentParser(description="Write the pin order table of the final layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--chains", required=True, help="scan chain report")
    parser.add_argument("--m7", required=True, help="M7 track report")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="name of the run that made the layout")
    args = parser.parse_args()

    try:
        say(f"reading {args.def_file}")
        dbu, die, pins = read_def(args.def_file)
        digest = file_digest(args.def_file)
        chains = read_chains(args.chains)
        reservation = read_reservation(args.m7)
        edges = edge_pins(pins, die, chains)
        for edge in EDGE_ORDER:
            if edges[edge]:
                say(f"{edge} edge: {len(edges[edge])} pins in {len(runs_of(edges[edge]))} rows")
        bus_issues, plan_issues = write_document(args, dbu, die, pins, edges, chains, reservation, digest)
    except (OSError, ValueError, IndexError, TableError) as error:
        say(f"FAILED: {error}")
        return 1
    for issue in bus_issues:
        say(f"bit order: {issue}")
    for issue in plan_issues:
        say(f"plan: {issue}")
    say(f"bit order monotonic: {'no' if bus_issues else 'yes'}; planned group order: {'no' if plan_issues else 'yes'}")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
