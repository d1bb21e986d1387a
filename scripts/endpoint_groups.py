#!/usr/bin/env python3
"""Groups the failing setup endpoints of a timing report by unit, with a slack histogram and, for the
worst path of each group, the parts of its delay: clock arrival, cell delay, wire and SRAM access."""

import argparse
import re
import sys
from collections import defaultdict

from unit_map import unit_of

ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
STEP = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
MACROS = ("fakeram_256x64", "fakeram7_128x64")
BIN_PS = 10


def group_of(pin):
    """unit, then the first level below it with indices dropped (lanes, multipliers and stages alike)"""
    name = pin.rsplit("/", 1)[0]
    unit = unit_of(name) or "top level"
    rest = name[len(unit):].lstrip(".")
    parts = [part for part in re.split(r"\.", re.sub(r"\[\d+\]", "", rest)) if part]
    below = parts[0] if len(parts) > 1 else ""
    if below.startswith("g_") and len(parts) > 2:
        below = parts[1] if not parts[1].startswith("u_") or len(parts) < 4 else parts[1] + "." + parts[2]
    return unit + ("." + below if below and not re.search(r"\$|_\d+$", below) else "")


def read_endpoints(path):
    endpoints = []
    for line in open(path):
        match = ENDPOINT.match(line)
        if match:
            endpoints.append((match.group(1), float(match.group(4))))
    if not endpoints:
        sys.exit(f"FAIL endpoint_groups: no endpoint in {path}")
    return endpoints


def read_paths(path):
    """for each path: endpoint pin, slack, launch and capture arrival, clock-to-output, logic, wire, SRAM, setup, depth"""
    paths = {}
    block = []
    for line in open(path):
        block.append(line)
        if line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
            parsed = parse_path(block)
            if parsed:
                paths[parsed["endpoint"]] = parsed
            block = []
    if not paths:
        sys.exit(f"FAIL endpoint_groups: no path in {path}")
    return paths


def parse_path(lines):
    text = "".join(lines)
    start = re.search(r"Startpoint: (\S+)", text)
    end = re.search(r"Endpoint: (\S+)", text)
    slack = re.search(r"(-?[\d.]+)\s+slack", text)
    if not (start and end and slack):
        return None
    arrival_at = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch = [STEP.match(line) for line in lines[:arrival_at]]
    capture = [STEP.match(line) for line in lines[arrival_at:]]
    startpoint, endpoint = start.group(1), end.group(1)
    result = dict(start=startpoint, endpoint=None, slack=float(slack.group(1)), launch=0.0, capture=0.0,
                  clock_to_output=0.0, logic=0.0, wire=0.0, sram=0.0, setup=0.0, depth=0, port=0.0)
    data = []
    for index, match in enumerate(launch):
        if match and match.group(3).rsplit("/", 1)[0] == startpoint:
            data = [m for m in launch[index:] if m]
            result["launch"] = float(match.group(2))
            break
    external = re.search(r"(-?[\d.]+)\s+[\d.]+\s+[\^v]?\s*input external delay", text)
    if not data:
        # a port: the path starts at the input external delay
        data = [m for m in launch if m]
        result["port"] = float(external.group(1)) if external else 0.0
    previous = data[0].group(3).rsplit("/", 1)[0] if data else None
    for match in data[1:]:
        delay, pin, cell = float(match.group(1)), match.group(3), match.group(4)
        instance = pin.rsplit("/", 1)[0]
        if previous == instance:
            if previous == startpoint:
                result["clock_to_output"] += delay
            elif cell in MACROS:
                result["sram"] += delay
            else:
                result["logic"] += delay
                result["depth"] += 1
                result["vt_" + cell.rsplit("_", 1)[-1]] = result.get("vt_" + cell.rsplit("_", 1)[-1], 0.0) + delay
        else:
            result["wire"] += delay
        previous = instance
        result["endpoint"] = pin
    if len(data) > 1 and data[1].group(4) in MACROS and data[1].group(3).rsplit("/", 1)[0] == startpoint:
        result["sram"] += result["clock_to_output"]
        result["clock_to_output"] = 0.0
    period = None
    for match in capture:
        if match and result["endpoint"] and match.group(3).rsplit("/", 1)[0] == result["endpoint"].rsplit("/", 1)[0]:
            result["capture"] = float(match.group(2))
            break
    edge = re.search(r"\n\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \(rise edge\)\n(?:.*\n)*?.*data required", text[text.index("data arrival time"):])
    period = float(edge.group(2)) if edge else 0.0
    result["capture"] -= period
    pessimism = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", text)
    result["pessimism"] = float(pessimism.group(1)) if pessimism else 0.0
    library = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+library setup time", text)
    result["setup"] = -float(library.group(1)) if library else 0.0
    if result["endpoint"] is None:
        return None
    return result


def share(path, vt):
    return 100.0 * path.get("vt_" + vt, 0.0) / path["logic"] if path["logic"] else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--title", default="setup at SS")
    args = parser.parse_args()

    endpoints = read_endpoints(args.endpoints)
    paths = read_paths(args.paths)
    failing = [(pin, slack) for pin, slack in endpoints if slack < 0]

    print(f"{args.title}: {len(failing)} failing endpoints, TNS {sum(s for _, s in failing):.1f} ps, "
          f"{len(endpoints)} within 50 ps")
    print()
    print("slack histogram, 10 ps bins")
    bins = defaultdict(int)
    for _, slack in endpoints:
        bins[int((slack // BIN_PS) * BIN_PS)] += 1
    for low in sorted(bins):
        print(f"  {low:+5d} to {low + BIN_PS:+5d} ps  {bins[low]:6d}  {'#' * min(60, (bins[low] + 9) // 10)}")
    print()

    groups = defaultdict(list)
    for pin, slack in failing:
        groups[group_of(pin)].append((slack, pin))
    print("failing endpoints by unit; the worst path of each group, in ps: launch and capture clock arrival, "
          "clock-to-output, logic cells (count), wire, SRAM access, setup, reconvergence pessimism given back, "
          "and the share of the logic delay in LVT and SLVT cells")
    print(f"{'group':44s} {'ends':>5s} {'worst':>7s} {'TNS':>9s} {'launch':>7s} {'capture':>7s} {'c-q':>6s} "
          f"{'logic':>7s} {'cells':>5s} {'wire':>6s} {'sram':>6s} {'setup':>6s} {'crpr':>5s} {'LVT':>4s} {'SLVT':>4s}  start of the worst path")
    for key, members in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        members.sort()
        worst = min(members)
        path = paths.get(worst[1])
        line = f"{key:44s} {len(members):5d} {worst[0]:7.1f} {sum(s for s, _ in members):9.1f}"
        if path:
            line += (f" {path['launch']:7.1f} {path['capture']:7.1f} {path['clock_to_output']:6.1f} {path['logic']:7.1f}"
                     f" {path['depth']:5d} {path['wire']:6.1f} {path['sram']:6.1f} {path['setup']:6.1f} {path['pessimism']:5.1f}"
                     f" {share(path, 'L'):4.0f} {share(path, 'SL'):4.0f}  {path['start']}")
        else:
            line += "  (worst path not in the path report)"
        print(line)


if __name__ == "__main__":
    main()
