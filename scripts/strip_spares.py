#!/usr/bin/env python3
"""Writes a copy of a netlist without its spare cells, whose flops are on no scan chain by design."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\S+\s+(spare_r\d+c\d+_\w+)\s*\(.*?\);\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    stripped, count = INSTANCE.subn("", text)
    if count == 0:
        sys.exit(f"{arguments.netlist} has no spare cells")
    if re.search(r"\bspare_r\d+c\d+_\w+\s*\(", stripped):
        sys.exit(f"a spare cell of {arguments.netlist} was not removed")
    with open(arguments.output, "w") as output:
        output.write(stripped)
    print(f"removed {count} spare cells")


if __name__ == "__main__":
    sys.exit(main())
