#!/usr/bin/env python3
"""Holds the share of SLVT cells in the final layout to the specification's limit of 32% of cells.

Cells are the standard cells of the DEF's components; fill, tap and SRAM instances are not cells of
the logic and are left out.
"""

import argparse
import re
import sys

LIMIT_PCT = 32.0
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    in_components = False
    for line in open(arguments.def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not in_components or words[0] != "-":
            continue
        master = words[2]
        if NOT_LOGIC.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others += 1
    cells = sum(counts.values())
    if cells < 10000:
        print(f"FAIL only {cells} standard cells found in {arguments.def_file}")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; {others} macros")
    print(f"slvt_share_pct {share:.2f} limit {arguments.limit:.2f}")
    if share > arguments.limit:
        print(f"FAIL SLVT share {share:.2f}% is over {arguments.limit:.2f}%")
        return 1
    print("SLVT share within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
