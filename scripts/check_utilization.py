#!/usr/bin/env python3
"""Holds the starting utilization of the floorplan to the specification's 52%, within a point.

Utilization is the LEF area of the synthesized cells and the SRAMs over the core, as the
floorplan check counts it, before scan, repair and the clock tree add their cells.
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import check_floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--target", type=float, default=check_floorplan.TARGET_UTILIZATION)
    arguments = parser.parse_args()

    check_floorplan.TARGET_UTILIZATION = arguments.target
    settings = check_floorplan.read_settings(arguments.settings)
    platform = settings["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{check_floorplan.SRAM_BANK}.lef", f"{platform}/lef/{check_floorplan.SRAM_BUFFER}.lef"]
    masters = check_floorplan.read_lef(lefs)
    layout = check_floorplan.Layout(arguments.floorplan)
    check_floorplan.starting_utilization(layout, masters, settings)

    for message in check_floorplan.failures:
        print(f"FAIL {message}")
    if check_floorplan.failures:
        print(f"utilization check: {len(check_floorplan.failures)} failures")
        return 1
    print(f"utilization check: within {check_floorplan.UTILIZATION_TOLERANCE:.0%} of {arguments.target:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
