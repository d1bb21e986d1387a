#!/usr/bin/env python3
"""Print a level's core clock period in ns for the project's own simulations.

    level_clock.py signoff/LEVEL.toml func    the period that sign-off passes the bench: the first clock of the
                                              level's design description, held to the limits' core_clk in mode func
    level_clock.py signoff/LEVEL.toml shift   the limits' core_clk period in mode shift, which must equal fabric_clk's,
                                              since the scan bench shifts both clocks at one period

Exits 1 with a reason on a missing file, key or clock, or on periods that disagree.
"""
import json
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"level_clock: {text}", file=sys.stderr)
    sys.exit(1)


def clock_period(limits, name, mode, source):
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if name in clock.get("name", []) and mode in clock.get("modes", [])]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        fail(f"{source}: not one period for {name} in mode {mode}: {periods}")
    return float(periods[0])


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("func", "shift"):
        fail("usage: level_clock.py signoff/LEVEL.toml func|shift")
    config_path = Path(sys.argv[1])
    try:
        config = tomllib.loads(config_path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config_path}: {error}")
    for key in ("include", "design"):
        if not isinstance(config.get(key), str):
            fail(f"{config_path}: no {key}")
    try:
        limits = tomllib.loads(Path(config["include"]).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config['include']}: {error}")

    if sys.argv[2] == "shift":
        core = clock_period(limits, "core_clk", "shift", config["include"])
        fabric = clock_period(limits, "fabric_clk", "shift", config["include"])
        if core != fabric:
            fail(f"{config['include']}: shift periods differ, core_clk {core} and fabric_clk {fabric}")
        print(f"{core:.3f}")
        return

    try:
        design = json.loads(Path(config["design"]).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{config['design']}: {error}")
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "core_clk" or not isinstance(clocks[0].get("period_ns"), (int, float)):
        fail(f"{config['design']}: the first clock is not core_clk with a period: {clocks[:1]}")
    period = float(clocks[0]["period_ns"])
    limit = clock_period(limits, "core_clk", "func", config["include"])
    if abs(period - limit) > 1e-9:
        fail(f"{config['design']}: core_clk at {period} ns, the limits at {limit} ns")
    print(f"{period:.3f}")


if __name__ == "__main__":
    main()
