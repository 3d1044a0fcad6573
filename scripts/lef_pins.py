"""Pins of two LEF abstracts, byte for byte."""

import re
import sys


def pins(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for match in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', text, re.S | re.M):
        found[match.group(1)] = match.group(0)
    if not found:
        raise ValueError(f'{path} has no PIN')
    return found


def main():
    if len(sys.argv) != 3:
        print('usage: lef_pins.py BASE_LEF CHANGED_LEF')
        return 2
    try:
        base, changed = pins(sys.argv[1]), pins(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f'FAIL lef_pins: {error}')
        return 1
    missing = sorted(set(base) - set(changed))
    extra = sorted(set(changed) - set(base))
    different = sorted(name for name in set(base) & set(changed) if base[name] != changed[name])
    if missing or extra or different:
        print(f'FAIL lef_pins: missing {missing[:4]}, added {extra[:4]}, different {different[:4]} '
              f'of {len(base)} pins')
        return 1
    print(f'PASS lef_pins: {len(base)} pins byte-equal to {sys.argv[1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
