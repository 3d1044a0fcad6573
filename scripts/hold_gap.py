"""Hold slack of the router against the sign-off, end by end."""

import argparse
import csv
import os
import sys


def fail(message):
    print(f"hold_gap: cannot run: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="CSV of scripts/hold_slacks.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--modes", nargs="+", default=["r1", "r2", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--near-ps", type=float, default=30.0, help="compare the ends under this slack")
    args = parser.parse_args()

    # Read the router's slacks by scene
    router = {}
    try:
        with open(args.router, newline="") as stream:
            for row in csv.DictReader(stream):
                router.setdefault(row["scene"], {})[row["endpoint"]] = float(row["slack_ps"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.router}: {error}")
    print(f"hold_gap: {sum(len(ends) for ends in router.values())} router slacks in {len(router)} scenes")

    # Compare with the sign-off's facts of each mode and corner
    worst_overall = None
    print(f"{'scene':10s} {'ends':>6s} {'median':>8s} {'p99':>8s} {'max':>8s}  end of the largest gap (router less sign-off, ps)")
    for mode in args.modes:
        for corner in args.corners:
            scene = f"{mode}_{corner.lower()}"
            facts = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
            if scene not in router:
                fail(f"no router slacks for {scene}")
            gaps = []
            try:
                with open(facts) as stream:
                    for line in stream:
                        fields = line.rstrip("\n").split("\t")
                        if fields[:3] != ["slack", "min", "hold"]:
                            continue
                        slack = 1000.0 * float(fields[4])
                        end = fields[5]
                        if end in router[scene] and min(slack, router[scene][end]) < args.near_ps:
                            gaps.append((router[scene][end] - slack, end))
            except (OSError, IndexError, ValueError) as error:
                fail(f"{facts}: {error}")
            if not gaps:
                fail(f"no common hold end under {args.near_ps} ps in {scene}")
            gaps.sort()
            values = [gap for gap, _ in gaps]
            largest, end = gaps[-1]
            print(f"{scene:10s} {len(values):6d} {values[len(values) // 2]:8.2f} "
                  f"{values[int(0.99 * (len(values) - 1))]:8.2f} {largest:8.2f}  {end}")
            if worst_overall is None or largest > worst_overall[0]:
                worst_overall = (largest, scene, end)
    print(f"hold_gap: largest gap {worst_overall[0]:.2f} ps in {worst_overall[1]} at {worst_overall[2]}")


if __name__ == "__main__":
    main()
