"""Release 1.2 job targets."""

import argparse
import csv
import json
import sys


def fail(message):
    print(f"job_targets: cannot run: {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


def read_census(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows or "buffer" not in rows[0] or "needed_by" not in rows[0]:
        fail(f"{path} is not a hold buffer census")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", help="hold_buffers.csv of the final layout")
    parser.add_argument("--max-hold-buffers", type=int)
    parser.add_argument("--report", help="report.json of the sign-off run on the same layout")
    parser.add_argument("--max-cell-power-mw", type=float)
    args = parser.parse_args()
    if (args.census is None) != (args.max_hold_buffers is None) or \
            (args.report is None) != (args.max_cell_power_mw is None) or (args.census is None and args.report is None):
        fail("give --census with --max-hold-buffers, --report with --max-cell-power-mw, or both pairs")

    # Judge each target asked for
    failed = 0
    judged = 0
    if args.census is not None:
        rows = read_census(args.census)
        print(f"job_targets: {len(rows)} hold buffers in {args.census}")
        count = len(rows)
        margin_only = sum(1 for row in rows if row["needed_by"] == "none")
        verdict = "PASS" if count <= args.max_hold_buffers else "FAIL"
        failed += verdict == "FAIL"
        judged += 1
        print(f"{verdict} hold_buffers: {count} (limit {args.max_hold_buffers}), {margin_only} needed by no mode")
    if args.report is not None:
        figures = read_report(args.report)
        print(f"job_targets: power figures of {args.report}")
        cell_power = figures["power_mw"] - figures["macro_power_mw"]
        verdict = "PASS" if cell_power <= args.max_cell_power_mw else "FAIL"
        failed += verdict == "FAIL"
        judged += 1
        print(f"{verdict} cell_power_mw: {cell_power:.3f} (limit {args.max_cell_power_mw:.1f}), "
              f"power {figures['power_mw']:.3f} less macros {figures['macro_power_mw']:.3f}")
    print(f"job_targets: {judged - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
