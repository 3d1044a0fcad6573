# Timing view arc fault

import re
import sys

if len(sys.argv) != 4:
    print("usage: drop_view_arc.py LIBERTY PIN RELATED_PIN")
    sys.exit(2)
liberty, pin, related = sys.argv[1:]


def fail(message):
    print(f"drop_view_arc: {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces after offset {start} in {liberty}")


try:
    with open(liberty) as stream:
        text = stream.read()
except OSError as error:
    fail(f"cannot read {liberty}: {error.strerror}")

# Find the pin group
match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
if not match:
    fail(f"no pin {pin} in {liberty}")
pin_start, pin_end = match.start(), group_end(text, match.start())
body = text[pin_start:pin_end]

# Cut every timing group of the pin that names the related pin
kept = []
position = 0
dropped = 0
for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M):
    if timing.start() < position:
        continue
    end = group_end(body, timing.start())
    if re.search(r'related_pin\s*:\s*"' + re.escape(related) + '"', body[timing.start():end]):
        kept.append(body[position:timing.start()])
        position = end
        dropped += 1
kept.append(body[position:])
if dropped == 0:
    fail(f"pin {pin} has no timing group related to {related} in {liberty}")

with open(liberty, "w") as stream:
    stream.write(text[:pin_start] + "".join(kept) + text[pin_end:])
print(f"drop_view_arc: took {dropped} timing groups of {pin} from {related} out of {liberty}")
