#!/usr/bin/env python3
"""Holds the spare cells of the final layout to their placed masters and places, and to the floorplan's spare rules."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--final", required=True, help="DEF after routing and the last repairs")
    parser.add_argument("--settings", required=True, help="flow settings")
    arguments = parser.parse_args()

    settings = floorplan.read_settings(arguments.settings)
    platform = settings["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{floorplan.SRAM_BANK}.lef", f"{platform}/lef/{floorplan.SRAM_BUFFER}.lef"]
    masters = floorplan.read_lef(lefs)

    placed = floorplan.Layout(arguments.placed)
    final = floorplan.Layout(arguments.final)
    before = {name: entry for name, entry in placed.components.items() if name.startswith(floorplan.SPARE_PREFIX)}
    after = {name: entry for name, entry in final.components.items() if name.startswith(floorplan.SPARE_PREFIX)}
    if not before:
        floorplan.fail("the placed layout has no spare cells")
    for name in sorted(set(before) - set(after))[:5]:
        floorplan.fail(f"spare {name} was removed after placement")
    for name in sorted(set(after) - set(before))[:5]:
        floorplan.fail(f"spare {name} was added after placement")
    changed = [name for name in sorted(set(before) & set(after)) if before[name] != after[name]]
    for name in changed[:5]:
        floorplan.fail(f"spare {name} was {before[name][0]} at {before[name][1]}, now {after[name][0]} at {after[name][1]}")
    if len(changed) > 5:
        floorplan.fail(f"{len(changed)} spares were sized or moved after placement")

    banks = {0: [], 1: []}
    for name, (master, location) in final.components.items():
        if master == floorplan.SRAM_BANK and location is not None and name.startswith("u_bank"):
            banks[int(name[6])].append(floorplan.macro_box(location, masters[master]["size"]))
    if not banks[0] or not banks[1]:
        floorplan.fail("the final layout lacks a bank")
    else:
        band = (max(box[3] for box in banks[1]), min(box[1] for box in banks[0]))
        floorplan.check_spares(final, masters, settings, band)

    for message in floorplan.failures:
        print(f"FAIL {message}")
    if floorplan.failures:
        print(f"spare check: {len(floorplan.failures)} failures")
        return 1
    print(f"spare check: {len(after)} spare cells at their placed masters and places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
