# Verdict of one cross run

import argparse
import re
import sys

# Closing lines that give the error count of a run that reached its end
COUNTS = {
    "bench": re.compile(r"^\S+: (\d+) error\(s\)$"),
    "unit": re.compile(r"\[regs\] FAIL: (\d+) errors in \d+ accesses"),
}
CLOSING = {
    "bench": re.compile(r"^BENCH FAIL$"),
    "unit": COUNTS["unit"],
}

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--kind", required=True, choices=sorted(COUNTS))
parser.add_argument("--run", required=True, choices=["PASS", "FAIL"])
parser.add_argument("--expect", required=True, choices=["pass", "fail"])
parser.add_argument("--address", required=True)
parser.add_argument("--title", required=True)
args = parser.parse_args()


def verdict(held, detail):
    print("%s %s: %s" % ("PASS" if held else "FAIL", args.title, detail))
    sys.exit(0 if held else 1)


try:
    with open(args.log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
except OSError as error:
    verdict(False, "cannot read %s: %s" % (args.log, error.strerror))

if args.expect == "pass":
    if args.run == "PASS":
        verdict(True, "passed as expected")
    verdict(False, "expected to pass, failed, log in %s" % args.log)

if args.run == "PASS":
    verdict(False, "expected to fail, passed, log in %s" % args.log)

# An expected failure counts only when the run reached its own verdict and
# every reported error is a read of the address
counts = [int(match.group(1)) for match in map(COUNTS[args.kind].search, lines) if match]
if not counts or not any(CLOSING[args.kind].search(line) for line in lines):
    verdict(False, "failed without its closing error count (a crash or a time-out), log in %s" % args.log)
errors = [line for line in lines if re.search(r"\bERROR\b", line)]
others = [line for line in errors if args.address.lower() not in line.lower()]
if not errors:
    verdict(False, "failed with no ERROR line, log in %s" % args.log)
if others:
    verdict(False, "%d of %d ERROR lines do not name %s, first: %s" % (len(others), len(errors), args.address,
                                                                       others[0].strip()))
if counts[-1] != len(errors):
    verdict(False, "reports %d errors but prints %d ERROR lines, log in %s" % (counts[-1], len(errors), args.log))
verdict(True, "failed as expected, %d ERROR line%s, each at %s" % (len(errors), "" if len(errors) == 1 else "s", args.address))
