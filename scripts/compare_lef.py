#!/usr/bin/env python3
"""Compares two LEF abstracts of one macro: every line the same, with the pins in any order."""

import argparse
import re
import sys


def read(path):
    """The lines outside the pins, and each pin's lines by its name."""
    outside = []
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            start = re.match(r"^\s*PIN (\S+)$", line)
            if name is None and start:
                name = start.group(1)
                if name in pins:
                    raise SystemExit(f"FAIL {path}: pin {name} twice")
                pins[name] = [line]
                outside.append(f"PIN {len(pins)}")
                continue
            if name is not None:
                pins[name].append(line)
                if re.match(rf"^\s*END {re.escape(name)}$", line):
                    name = None
                continue
            outside.append(line)
    if name is not None:
        raise SystemExit(f"FAIL {path}: pin {name} does not end")
    if not pins:
        raise SystemExit(f"FAIL {path}: no pins")
    return outside, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first_outside, first_pins = read(arguments.first)
    second_outside, second_pins = read(arguments.second)
    faults = []
    if first_outside != second_outside:
        faults.append("the lines outside the pins differ")
    for name in sorted(set(first_pins) | set(second_pins)):
        if first_pins.get(name) != second_pins.get(name):
            faults.append(f"pin {name} differs")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {len(first_pins)} pins and every other line equal")


if __name__ == "__main__":
    main()
