"""Release setting in the sign-off bench runs."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json whose bench runs are checked")
    parser.add_argument("--revision", required=True, help="release setting, the hex digits that REVISION reads")
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9A-Fa-f]{1,8}", args.revision):
        print(f"check_release_setting: cannot run: release setting '{args.revision}' is not 1 to 8 hex digits")
        return 1
    try:
        with open(args.design) as stream:
            bench = json.load(stream).get("bench")
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_release_setting: cannot run: {error}")
        return 1
    runs = bench.get("plusargs") if isinstance(bench, dict) else None
    if not isinstance(runs, list) or not runs or not all(isinstance(run, str) for run in runs):
        print(f"check_release_setting: cannot run: {args.design} has no list of bench plusargs")
        return 1

    # Each run must carry the setting once, exactly as the release gives it
    wanted = f"+revision={args.revision}"
    failed = 0
    for run in runs:
        given = [word for word in run.split() if word.startswith("+revision=")]
        if given == [wanted]:
            print(f"PASS '{run}'")
            continue
        failed += 1
        if not given:
            print(f"FAIL '{run}': no {wanted}")
        elif len(given) > 1:
            print(f"FAIL '{run}': {len(given)} +revision= plusargs, one expected")
        else:
            print(f"FAIL '{run}': {given[0]}, the release setting is {wanted}")
    print(f"check_release_setting: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
