"""Frozen figures of a metal-only change against its route table."""

import argparse
import csv
import json
import sys

ZERO = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the change's sign-off run")
    parser.add_argument("--routes", required=True, help="route table of the ECO stage")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            figures = json.load(stream).get("figures")
        with open(args.routes, newline="") as stream:
            routes = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, ValueError) as error:
        print(f"frozen_figures: cannot run: {error}")
        return 1
    if not isinstance(figures, dict):
        print(f"frozen_figures: cannot run: {args.report} has no figures")
        return 1
    if not routes or "net" not in routes[0] or "kind" not in routes[0]:
        print(f"frozen_figures: cannot run: {args.routes} is not a route table")
        return 1
    failed = 0
    for name in ZERO + ("nets_rerouted",):
        if not isinstance(figures.get(name), (int, float)):
            print(f"frozen_figures: cannot run: {args.report} has no figure {name}")
            return 1
    changed = [name for name in ZERO if figures[name] != 0]
    if changed:
        failed += 1
        print("FAIL cells: " + ", ".join(f"{name} {figures[name]:g}" for name in changed))
    else:
        print("PASS cells: " + ", ".join(f"{name} 0" for name in ZERO))
    kinds = {}
    for route in routes:
        kinds.setdefault(route["kind"], []).append(route["net"])
    if figures["nets_rerouted"] != len(routes):
        failed += 1
        print(f"FAIL nets_rerouted: {figures['nets_rerouted']:g}, the change routes {len(routes)} nets")
    else:
        print(f"PASS nets_rerouted: {len(routes)}, as many as the change routes")
    for kind in sorted(kinds):
        print(f"INFO {kind} {len(kinds[kind])}: {' '.join(kinds[kind])}")
    print(f"frozen_figures: {2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
