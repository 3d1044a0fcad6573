# Design description of the patched copy

import argparse
import json
import os
import sys


def fail(message):
    print("design_json: FAIL %s" % message)
    sys.exit(1)


def prefixed(value, where, prefix):
    if not isinstance(value, str) or not value:
        fail("%s is not a path: %r" % (where, value))
    if os.path.isabs(value):
        fail("%s is an absolute path: %s" % (where, value))
    path = prefix + value
    if not os.path.exists(path):
        fail("%s: %s does not exist" % (where, path))
    return path


def prefixed_list(holder, key, where, prefix):
    if key not in holder or not isinstance(holder[key], list):
        fail("%s.%s is missing or not a list" % (where, key))
    return [prefixed(value, "%s.%s" % (where, key), prefix) for value in holder[key]]


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
prefix = args.prefix.rstrip("/") + "/"

try:
    with open(args.design) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    fail("cannot read %s: %s" % (args.design, error))
if not isinstance(design, dict) or not isinstance(design.get("bench"), dict):
    fail("%s has no bench section" % args.design)

# Point the sources, the bench, the specification and the model at the copy
design["files"] = prefixed_list(design, "files", "design", prefix)
design["inc"] = prefixed_list(design, "inc", "design", prefix)
bench = design["bench"]
bench["files"] = prefixed_list(bench, "files", "bench", prefix)
bench["inc"] = prefixed_list(bench, "inc", "bench", prefix)
for key in ("spec", "model"):
    if key not in design:
        fail("%s has no %s" % (args.design, key))
    design[key] = prefixed(design[key], key, prefix)

# The bench opens its vectors by a path from the root, so its data stays as it is
for value in bench.get("data", []):
    if not os.path.exists(value):
        fail("bench.data: %s does not exist" % value)

with open(args.out + ".new", "w") as handle:
    json.dump(design, handle, indent=2)
os.replace(args.out + ".new", args.out)
count = len(design["files"]) + len(design["inc"]) + len(bench["files"]) + len(bench["inc"]) + 2
print("design_json: wrote %s, %d paths under %s" % (args.out, count, prefix))
