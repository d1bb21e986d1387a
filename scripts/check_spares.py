#!/usr/bin/env python3
"""Holds the spare cells of the final layout to their placed masters, places and clocks, and to the floorplan's spare
rules, which the spares on a list of used spares are exempt from in their connections."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan


def read_used(path):
    """The list of used spares: one '<instance> <function>' a line, '#' starts a comment line."""
    if not os.path.isfile(path):
        raise SystemExit(f"no list of used spares {path}")
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or not words[1].strip():
            raise SystemExit(f"{path}:{number}: no function for {words[0]}")
        if words[0] in used:
            raise SystemExit(f"{path}:{number}: {words[0]} is listed twice")
        used[words[0]] = words[1].strip()
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF after placement, or the one that a metal-only change starts from")
    parser.add_argument("--final", required=True, help="DEF after routing and the last repairs")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--used", help="list of the spares that a metal-only change connected")
    arguments = parser.parse_args()
    used = read_used(arguments.used) if arguments.used else None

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
    # a start layout with its clock tree holds each spare flop to its own clock net, one without the tree
    # to the clock port behind it
    for name in sorted(set(before) & set(after)):
        if not before[name][0].startswith("SDFH"):
            continue
        placed_clock = floorplan.clock_of(placed, masters, name)
        final_clock = floorplan.clock_of(final, masters, name)
        if final_clock != placed_clock:
            floorplan.fail(f"spare flop {name} was clocked from {placed_clock}, now from {final_clock}")
        placed_net = placed.pin_net.get((name, "CLK"))
        final_net = final.pin_net.get((name, "CLK"))
        from_port = floorplan.driver(placed, masters, placed_net) == ("PIN", placed_clock)
        if not from_port and final_net != placed_net:
            floorplan.fail(f"spare flop {name} was clocked by net {placed_net}, now by {final_net}")
    for name in sorted(set(used or {}) - set(after)):
        floorplan.fail(f"listed spare {name} ({used[name]}) is not a spare cell of the final layout")

    banks = {0: [], 1: []}
    for name, (master, location) in final.components.items():
        if master == floorplan.SRAM_BANK and location is not None and name.startswith("u_bank"):
            banks[int(name[6])].append(floorplan.macro_box(location, masters[master]["size"]))
    if not banks[0] or not banks[1]:
        floorplan.fail("the final layout lacks a bank")
    else:
        band = (max(box[3] for box in banks[1]), min(box[1] for box in banks[0]))
        floorplan.check_spares(final, masters, settings, band, set(used) if used is not None else None)

    for message in floorplan.failures:
        print(f"FAIL {message}")
    if floorplan.failures:
        print(f"spare check: {len(floorplan.failures)} failures")
        return 1
    usage = "" if used is None else f", {len(used)} of them listed as used"
    print(f"spare check: {len(after)} spare cells at their placed masters and places{usage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
