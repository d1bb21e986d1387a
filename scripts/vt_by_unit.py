#!/usr/bin/env python3
"""Tabulates the threshold flavors of a layout's standard cells by RTL unit, with the SLVT share of each."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef, read_settings
from unit_map import MACRO_MASTERS, UNIT_ORDER, attribute, read_def

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the platform")
    arguments = parser.parse_args()

    platform = read_settings(arguments.settings)["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{master}.lef" for master in MACRO_MASTERS]
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    cells = {name: master for name, (master, _) in design["cells"].items()}
    unit, _, kind = attribute(cells, design["nets"], masters)

    table = defaultdict(Counter)
    for name, master in cells.items():
        if master in MACRO_MASTERS or NOT_LOGIC.match(master):
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            sys.exit(f"FAIL vt_by_unit: no threshold flavor in {master} of {name}")
        key = kind.get(name) or unit.get(name) or "unassigned"
        table[key][flavor.group(1)] += 1
    total = sum((counter for counter in table.values()), Counter())
    if sum(total.values()) < 10000:
        sys.exit(f"FAIL vt_by_unit: only {sum(total.values())} standard cells in {arguments.def_file}")

    print(f"{'unit':28s} {'cells':>7s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s} {'LVT %':>6s} {'SLVT %':>6s}")
    for key in sorted(table, key=lambda key: (UNIT_ORDER.get(key, 99), key)) + ["all"]:
        counter = total if key == "all" else table[key]
        count = sum(counter.values())
        print(f"{key:28s} {count:7d} {counter['R']:7d} {counter['L']:7d} {counter['SL']:7d}"
              f" {100.0 * counter['L'] / count:6.1f} {100.0 * counter['SL'] / count:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
