#!/usr/bin/env python3
# Spare cell view check

import argparse
import os
import re
import sys
from pathlib import Path

VIEW_COLUMNS = ["instance", "master", "group", "region", "x_um", "y_um", "orient", "row", "pins"]
STAGE_COLUMNS = ["instance", "master", "group", "region", "role", "x", "y", "orient", "pins"]
SPARE_NAME = re.compile(r"spare_(g\d\d)_([a-z0-9]+)(?:_\d+)?")
REGIONS = {"west", "channel", "east", "south"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MICRONS = re.compile(r"-?\d+\.\d{3}")
PIN_ENTRY = re.compile(r"(\w+)=([^\s,=]+)")
TIE_KINDS = {"tielo": ("TIELO", "lo"), "tiehi": ("TIEHI", "hi")}
# Inputs tied high, so that the set-reset flop is held cleared
TIED_HIGH = {"SETN"}
EXAMPLES = 3

failures = 0


def say(message):
    print(f"check_spare_view: {message}", flush=True)


def result(ok, name, detail):
    global failures
    if ok:
        print(f"PASS {name}: {detail}", flush=True)
    else:
        print(f"FAIL {name}: {detail}", flush=True)
        failures += 1


def findings(name, problems, good, checked):
    if problems:
        result(False, name, f"{len(problems)} of {checked}: {problem_list(problems)}")
    else:
        result(checked > 0, name, good if checked > 0 else "nothing to check")


def problem_list(problems):
    more = f" and {len(problems) - EXAMPLES} more" if len(problems) > EXAMPLES else ""
    return "; ".join(problems[:EXAMPLES]) + more


def not_run(name, reason):
    result(False, name, f"not run, {reason}")


# DB names escape brackets, the netlist escapes whole names
def net_key(name):
    return name.replace("\\", "")


# Read a spare table, the view or the spare stage's own
def read_table(path, columns, stage):
    rows = {}
    problems = []
    comments = []
    header = False
    try:
        text = Path(path).read_text()
    except OSError as error:
        return None, [f"cannot read it ({error.strerror})"], []
    except UnicodeDecodeError:
        return None, ["cannot read it as text"], []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            comments.append(line)
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if not header:
            if fields != columns:
                problems.append(f"line {number} is not the header ({' '.join(columns)})")
                break
            header = True
            continue
        row = parse_row(fields, columns, stage)
        if isinstance(row, str):
            problems.append(f"line {number}: {row}")
        elif row["instance"] in rows:
            problems.append(f"line {number}: {row['instance']} listed twice")
        else:
            rows[row["instance"]] = row
    if not header and not problems:
        problems.append("no header line")
    return rows, problems, comments


def parse_row(fields, columns, stage):
    if len(fields) != len(columns):
        return f"{len(fields)} fields, not {len(columns)}"
    row = dict(zip(columns, fields))
    match = SPARE_NAME.fullmatch(row["instance"])
    if not match:
        return f"instance {row['instance']!r} does not follow the spare naming"
    if match.group(1) != row["group"]:
        return f"{row['instance']} is listed in group {row['group']!r}"
    row["kind"] = match.group(2)
    if not re.fullmatch(r"\w+", row["master"]):
        return f"{row['instance']} has master {row['master']!r}"
    if row["region"] not in REGIONS:
        return f"{row['instance']} has region {row['region']!r}"
    if row["orient"] not in ORIENTS:
        return f"{row['instance']} has orientation {row['orient']!r}"
    if stage:
        if row["role"] not in {"tie", "gate", "flop"}:
            return f"{row['instance']} has role {row['role']!r}"
        if not (re.fullmatch(r"-?\d+", row["x"]) and re.fullmatch(r"-?\d+", row["y"])):
            return f"{row['instance']} has site {row['x']!r} {row['y']!r}, not database units"
        row["site"] = (int(row["x"]), int(row["y"]))
    else:
        if not (MICRONS.fullmatch(row["x_um"]) and MICRONS.fullmatch(row["y_um"])):
            return f"{row['instance']} has site {row['x_um']!r} {row['y_um']!r}, not um to 0.001"
        if not re.fullmatch(r"\S+", row["row"]):
            return f"{row['instance']} has row {row['row']!r}"
    pins = {}
    for entry in row["pins"].split(","):
        match = PIN_ENTRY.fullmatch(entry)
        if not match:
            return f"{row['instance']} has pin entry {entry!r}"
        if match.group(1) in pins:
            return f"{row['instance']} lists pin {match.group(1)} twice"
        pins[match.group(1)] = match.group(2)
    if list(pins) != sorted(pins):
        return f"{row['instance']} lists its pins out of order"
    no_net = "-" if stage else "open"
    row["nets"] = {pin: (None if net == no_net else net_key(net)) for pin, net in pins.items()}
    return row


# Read the signal pins of every master in the cell LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    masters[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return {name: {pin: info["direction"] for pin, info in pins.items()
                   if info["use"] not in ("POWER", "GROUND")}
            for name, pins in masters.items()}


TOKEN = re.compile(r"""(?P<space>\s+|//[^\n]*|/\*.*?\*/)
    |\\(?P<escaped>\S+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<mark>[()\[\]{}.,;:=#])""", re.S | re.X)


class NetlistError(Exception):
    pass


# Split a netlist into statements of (kind, value) tokens
def statements(text):
    statement = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        token = (kind, match.group(kind))
        if token == ("name", "endmodule") and not statement:
            yield [token], match.start()
            continue
        if token == ("mark", ";"):
            yield statement, match.start()
            statement = []
        else:
            statement.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
    if statement:
        raise NetlistError("the last statement has no semicolon")


def signal_name(tokens):
    if not tokens:
        return None
    if len(tokens) == 1 and tokens[0][0] in ("name", "escaped"):
        return tokens[0][1]
    if (len(tokens) == 4 and tokens[0][0] in ("name", "escaped") and tokens[1] == ("mark", "[")
            and tokens[2][0] == "number" and tokens[3] == ("mark", "]")):
        return f"{tokens[0][1]}[{tokens[2][1]}]"
    return "expression " + "".join(value for kind, value in tokens)


def line_of(text, offset):
    return f"line {text.count(chr(10), 0, offset) + 1}"


def parse_connections(tokens):
    connections = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ("mark", ".") or index + 2 >= len(tokens) or tokens[index + 1][0] != "name" \
                or tokens[index + 2] != ("mark", "("):
            raise NetlistError(f"cannot read its connections at {tokens[index][1]!r}")
        pin = tokens[index + 1][1]
        depth = 1
        end = index + 3
        while end < len(tokens) and depth > 0:
            if tokens[end] == ("mark", "("):
                depth += 1
            elif tokens[end] == ("mark", ")"):
                depth -= 1
            end += 1
        if depth > 0:
            raise NetlistError(f"pin {pin} is not closed")
        connections[pin] = signal_name(tokens[index + 3:end - 1])
        index = end
        if index < len(tokens):
            if tokens[index] != ("mark", ","):
                raise NetlistError(f"no comma after pin {pin}")
            index += 1
    return connections


# Read the instances, ports and assignments of the design's module
def read_netlist(path, design):
    text = Path(path).read_text()
    instances = {}
    ports = set()
    assigned = set()
    module = None
    found = False
    for statement, offset in statements(text):
        if not statement:
            continue
        first = statement[0][1]
        if statement[0][0] == "name" and first == "module":
            module = statement[1][1] if len(statement) > 1 else None
            found = found or module == design
            continue
        if statement[0][0] == "name" and first == "endmodule":
            module = None
            continue
        if module != design:
            continue
        if statement[0][0] == "name" and first in ("input", "output", "inout"):
            ports.update(value for kind, value in statement[1:] if kind in ("name", "escaped"))
            continue
        if statement[0][0] == "name" and first in ("wire", "tri", "supply0", "supply1", "reg"):
            continue
        if statement[0][0] == "name" and first == "assign":
            assigned.update(value for kind, value in statement[1:] if kind in ("name", "escaped"))
            continue
        if len(statement) < 4 or statement[0][0] not in ("name", "escaped") \
                or statement[1][0] not in ("name", "escaped") or statement[2] != ("mark", "(") \
                or statement[-1] != ("mark", ")"):
            raise NetlistError(f"{line_of(text, offset)}: cannot read the statement starting {first!r}")
        name = statement[1][1]
        if name in instances:
            raise NetlistError(f"{line_of(text, offset)}: instance {name} appears twice")
        try:
            pins = parse_connections(statement[3:-1])
        except NetlistError as error:
            raise NetlistError(f"{line_of(text, offset)}, {name}: {error}")
        instances[name] = {"master": first, "pins": pins}
    if not found:
        raise NetlistError(f"no module {design}")
    return instances, ports, assigned


def main():
    lef_default = []
    if os.environ.get("PLATFORM_DIR") and os.environ.get("VT_FLAVOURS"):
        lef_default = [f"{os.environ['PLATFORM_DIR']}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
                       for vt in os.environ["VT_FLAVOURS"].split()]
    parser = argparse.ArgumentParser(description="Check the spare cell view against the netlist view "
                                                 "and the spare stage's table.")
    parser.add_argument("--view-dir", default=os.environ.get("CHECK_VIEW_DIR"), help="folder of the views")
    parser.add_argument("--design", default=os.environ.get("DESIGN_TOP"), help="top module")
    parser.add_argument("--stage-table", default=os.environ.get("SPARE_TABLE"), help="spare stage's table")
    parser.add_argument("--lef", nargs="+", default=lef_default, help="cell LEF files")
    args = parser.parse_args()
    missing = [option for option, value in (("--view-dir or CHECK_VIEW_DIR", args.view_dir),
                                            ("--design or DESIGN_TOP", args.design),
                                            ("--stage-table or SPARE_TABLE", args.stage_table),
                                            ("--lef or PLATFORM_DIR and VT_FLAVOURS", args.lef)) if not value]
    if missing:
        say(f"cannot run without {', '.join(missing)}")
        return 2

    view_file = Path(args.view_dir) / f"{args.design}_spare_cells.tsv"
    netlist_file = Path(args.view_dir) / f"{args.design}.v"

    # Read the view
    say(f"reading {view_file}")
    view, problems, comments = read_table(view_file, VIEW_COLUMNS, stage=False)
    title = re.search(r"^# Spare cells of (\S+) .*read from (\S+)", "\n".join(comments), re.M)
    units = re.search(r"\((\d+) database units per um\)", "\n".join(comments))
    if view is not None:
        if not title or title.group(1) != args.design:
            problems.append(f"no comment line naming the spare cells of {args.design} and their layout")
        if not units:
            problems.append("no comment line giving the database units")
    if problems:
        result(False, "spare_view_read", f"{view_file}: {problem_list(problems)}")
    else:
        groups = {row["group"] for row in view.values()}
        result(len(view) > 0, "spare_view_read",
               f"{len(view)} spare cells in {len(groups)} groups, read from {title.group(2)}")
    dbu = int(units.group(1)) if units else None

    # Read the netlist view and the cell LEF
    say(f"reading {netlist_file}")
    try:
        instances, ports, assigned = read_netlist(netlist_file, args.design)
    except OSError as error:
        instances = None
        result(False, "spare_netlist_read", f"{netlist_file}: cannot read it ({error.strerror})")
    except (UnicodeDecodeError, NetlistError) as error:
        instances = None
        result(False, "spare_netlist_read", f"{netlist_file}: {error}")
    else:
        spare_names = {name for name in instances if name.startswith("spare_")}
        result(len(instances) > 0, "spare_netlist_read",
               f"{len(instances)} instances in module {args.design}, {len(spare_names)} named spare_")
    say(f"reading {', '.join(args.lef)}")
    try:
        masters = read_lef(args.lef)
    except (OSError, UnicodeDecodeError, IndexError) as error:
        say(f"cannot read the cell LEF: {error}")
        masters = None

    # Hold the view to the netlist
    if view is None or instances is None or masters is None:
        reason = "the view, the netlist or the cell LEF cannot be read"
        for name in ("spare_in_netlist", "spare_in_table", "spare_masters", "spare_pins", "spare_ties",
                     "spare_tie_nets", "spare_rows"):
            not_run(name, reason)
    else:
        try:
            used = read_changes(os.environ.get("ECO_CHANGES"))
        except (OSError, ValueError) as error:
            result(False, "spare_changes_read", f"cannot read the change table: {error}")
            used = None
        if used is not None:
            if used:
                result(True, "spare_changes_read", f"{len(used)} spares used by the change table")
            check_netlist(view, instances, ports, assigned, masters, used)

    # Hold the view to the spare stage's table
    say(f"reading {args.stage_table}")
    stage, problems, _ = read_table(args.stage_table, STAGE_COLUMNS, stage=True)
    if problems:
        result(False, "spare_stage_read", f"{args.stage_table}: {problem_list(problems)}")
    else:
        result(len(stage) > 0, "spare_stage_read", f"{len(stage)} spare cells in {args.stage_table}")
    if view is None or stage is None or dbu is None:
        not_run("spare_stage_match", "the view or the stage table cannot be read")
        not_run("spare_regions", "the view or the stage table cannot be read")
    else:
        check_stage(view, stage, dbu)

    print(f"Finished with {failures} failures", flush=True)
    return 1 if failures else 0


def read_changes(path):
    """Pins of the spares that a metal-only change uses, with their nets."""
    used = {}
    if not path:
        return used
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not rows or rows[0][:6] != ["instance", "master", "function", "pin", "old_net", "new_net"]:
        raise ValueError(f"{path} is not a change table")
    for row in rows[1:]:
        if len(row) < 6:
            raise ValueError(f"{path}: short line {' '.join(row)}")
        if row[0].startswith("spare_"):
            used.setdefault(row[0], {})[(row[0], row[3])] = row[5]
    return used


def check_netlist(view, instances, ports, assigned, masters, used):
    # Every spare of the view is in the netlist, and every spare of the netlist in the view
    absent = sorted(name for name in view if name not in instances)
    findings("spare_in_netlist", [f"{name} is not an instance of the netlist" for name in absent],
             f"all {len(view)} spare cells are instances of the netlist", len(view))
    unlisted = sorted(name for name in instances if name.startswith("spare_") and name not in view)
    spare_count = sum(1 for name in instances if name.startswith("spare_"))
    findings("spare_in_table", [f"{name} is missing from the view" for name in unlisted],
             f"all {spare_count} spare_ instances of the netlist are listed", max(spare_count, len(view)))

    # Same masters
    present = [name for name in sorted(view) if name in instances]
    problems = [f"{name} is {view[name]['master']} in the view and {instances[name]['master']} in the netlist"
                for name in present if view[name]["master"] != instances[name]["master"]]
    findings("spare_masters", problems, f"{len(present)} masters agree", len(present))
    matched = [name for name in present if view[name]["master"] == instances[name]["master"]]

    # Same pins and nets
    problems = []
    for name in matched:
        row = view[name]
        signals = masters.get(row["master"])
        if signals is None:
            problems.append(f"{name}: master {row['master']} is not in the cell LEF")
            continue
        if set(row["nets"]) != set(signals):
            problems.append(f"{name} lists pins {','.join(row['nets'])}, the master has {','.join(sorted(signals))}")
            continue
        connected = instances[name]["pins"]
        for pin, net in row["nets"].items():
            actual = connected.get(pin)
            if net != actual:
                problems.append(f"{name}/{pin} is {net or 'open'} in the view and {actual or 'open'} in the netlist")
    findings("spare_pins", problems, f"every pin of {len(matched)} spare cells as in the netlist", len(matched))

    # Inputs on the group's tie nets, outputs open, tie cells on their own nets
    problems = []
    ties = {}
    for name in matched:
        row = view[name]
        group = row["group"]
        signals = masters.get(row["master"], {})
        connected = instances[name]["pins"]
        if row["kind"] in TIE_KINDS:
            prefix, level = TIE_KINDS[row["kind"]]
            if not row["master"].startswith(prefix):
                problems.append(f"{name} is a {row['kind']} of master {row['master']}")
            if (group, level) in ties:
                problems.append(f"{group} has a second {row['kind']}, {name}")
            ties[(group, level)] = name
            for pin, direction in signals.items():
                want = f"spare_{group}_{level}" if direction == "OUTPUT" else None
                if connected.get(pin) != want:
                    problems.append(f"{name}/{pin} is on {connected.get(pin) or 'no net'}, not {want or 'no net'}")
            continue
        if name in used:
            for pin, direction in sorted(signals.items()):
                if (name, pin) not in used[name]:
                    problems.append(f"used spare {name}/{pin} is not in the change table")
                elif connected.get(pin) != used[name][(name, pin)]:
                    problems.append(f"used spare {name}/{pin} is on {connected.get(pin) or 'no net'}, the change "
                                    f"table gives {used[name][(name, pin)]}")
            continue
        for pin, direction in sorted(signals.items()):
            net = connected.get(pin)
            if direction == "INPUT":
                want = f"spare_{group}_{'hi' if pin in TIED_HIGH else 'lo'}"
                if net != want:
                    problems.append(f"input {name}/{pin} is on {net or 'no net'}, not {want}")
            elif net is not None:
                problems.append(f"output {name}/{pin} drives {net}")
    groups = sorted({view[name]["group"] for name in matched})
    for group in groups:
        for level in ("lo", "hi"):
            if (group, level) not in ties:
                problems.append(f"{group} has no tie{level} cell")
    findings("spare_ties", problems, f"inputs of {len(matched) - len(used)} free spare cells in {len(groups)} groups "
                                     f"on their group's tie nets, outputs open; {len(used)} used spares as the "
                                     "change table gives", len(matched))

    # Each tie net joins its tie cell and spare inputs of its own group alone
    members = {}
    for instance, data in instances.items():
        for pin, net in data["pins"].items():
            if net is not None and not net.startswith("expression "):
                members.setdefault(net, []).append((instance, pin))
    problems = []
    checked = 0
    for (group, level), tie in sorted(ties.items()):
        net = f"spare_{group}_{level}"
        checked += 1
        if net in ports or net in assigned:
            problems.append(f"{net} reaches a port or an assignment")
        drivers = []
        for instance, pin in members.get(net, []):
            master = instances[instance]["master"]
            direction = masters.get(master, {}).get(pin)
            if direction != "INPUT":
                drivers.append(f"{instance}/{pin}")
            elif not instance.startswith(f"spare_{group}_"):
                problems.append(f"{net} reaches {instance}/{pin} outside its group")
        if drivers != [f"{tie}/{'H' if level == 'hi' else 'L'}"]:
            problems.append(f"{net} is driven by {', '.join(drivers) or 'nothing'}")
    findings("spare_tie_nets", problems, f"{checked} tie nets, each driven by its own tie cell alone", checked)

    # Every spare on a row
    off_rows = [f"{name} at {row['x_um']} {row['y_um']} is on no row" for name, row in sorted(view.items())
                if row["row"] == "none"]
    findings("spare_rows", off_rows, f"all {len(view)} spare cells on rows", len(view))


def check_stage(view, stage, dbu):
    # Same instances, masters and sites as the spare stage placed
    problems = [f"{name} is missing from the view" for name in sorted(set(stage) - set(view))]
    problems += [f"{name} is not in the stage table" for name in sorted(set(view) - set(stage))]
    both = sorted(set(view) & set(stage))
    for name in both:
        row = view[name]
        placed = stage[name]
        site = (round(float(row["x_um"]) * dbu), round(float(row["y_um"]) * dbu))
        if row["master"] != placed["master"]:
            problems.append(f"{name} is {row['master']}, placed as {placed['master']}")
        if site != placed["site"] or row["orient"] != placed["orient"]:
            problems.append(f"{name} is at {row['x_um']} {row['y_um']} {row['orient']}, placed at "
                            f"{placed['site'][0] / dbu:.3f} {placed['site'][1] / dbu:.3f} {placed['orient']}")
    findings("spare_stage_match", problems, f"{len(both)} spare cells with the masters and sites that the spare "
                                            "stage gave them", max(len(view), len(stage)))
    problems = [f"{name} is in region {view[name]['region']}, placed in {stage[name]['region']}"
                for name in both if view[name]["region"] != stage[name]["region"]]
    findings("spare_regions", problems, f"{len(both)} spare cells in the regions of the stage table", len(both))


if __name__ == "__main__":
    sys.exit(main())
