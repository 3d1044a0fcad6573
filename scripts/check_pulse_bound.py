"""Shortest mux pulses of netlist runs against half the faster period."""

import argparse
import pathlib
import re
import sys

PULSE = re.compile(r"\] pulse (core_clk|link_clk) (high|low): shortest ([0-9.]+) ns at ([0-9.]+) ns \((steady|near a switch)\)"
                   r".*, half the faster period ([0-9.]+) ns (met|MISSED)$")
EXPECTED = [(clock, level) for clock in ("core_clk", "link_clk") for level in ("high", "low")]


def pending_reason(path, key):
    """Reason of the row under key, or None when the list or the row is absent."""
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and words[0] == key:
            return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, type=pathlib.Path, help="list of open items")
    parser.add_argument("--key", required=True, help="key of the row that stands for a missed bound")
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="simulation logs of the runs")
    args = parser.parse_args()

    # Take the shortest of each clock and level over every run
    shortest = {}
    for log in args.logs:
        try:
            found = [PULSE.search(line) for line in log.read_text(errors="replace").splitlines()]
        except OSError as error:
            print(f"check_pulse_bound: cannot run: {error}")
            return 1
        found = {(match[1], match[2]): match for match in found if match}
        if sorted(found) != sorted(EXPECTED):
            print(f"check_pulse_bound: cannot run: {log} has {len(found)} of the {len(EXPECTED)} pulse lines")
            return 1
        for name, match in found.items():
            if name not in shortest or float(match[3]) < float(shortest[name][0][3]):
                shortest[name] = (match, log.stem)

    # Print each figure, then judge the misses against the row
    missed = 0
    for clock, level in EXPECTED:
        match, run = shortest[(clock, level)]
        missed += match[7] == "MISSED"
        print(f"{clock} {level}: shortest {match[3]} ns in {run} at {match[4]} ns ({match[5]}), "
              f"half the faster period {match[6]} ns {match[7]}")
    reason = pending_reason(args.pending, args.key)
    if reason is not None and len(reason.split()) < 3:
        print(f"check_pulse_bound: FAIL, the row {args.key} in {args.pending} needs its reason in three words or more")
        return 1
    if missed and reason is None:
        print(f"check_pulse_bound: FAIL, {missed} of {len(EXPECTED)} MISSED and no row {args.key} in {args.pending}")
        return 1
    if not missed and reason is not None:
        print(f"check_pulse_bound: FAIL, every pulse is met, so the row {args.key} must leave {args.pending}")
        return 1
    if missed:
        print(f"check_pulse_bound: {missed} of {len(EXPECTED)} MISSED, open under {args.key}")
    else:
        print(f"check_pulse_bound: {len(EXPECTED)} of {len(EXPECTED)} met over {len(args.logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
