#!/usr/bin/env python3
"""Tables of the hold buffers and of hold-slack drift, from the tables that hold_buffers.tcl writes."""

import argparse
import collections
import csv
import sys

STAGES = ("cts", "route", "eco")
SCENES = ("func_fast", "shift_fast", "func_slow", "shift_slow")
BUFFER_COLUMNS = ("buffer", "master", "stage", "endpoint", "startpoint", "kind", "slack")
KINDS = ("scan_hop", "register", "sram_input", "sram_output", "input_port", "output_port", "reset")


def fail(message):
    sys.exit(f"hold_summary: {message}")


def number(text, where):
    if text == "over":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a slack")


def read_table(path, columns):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            missing = [column for column in columns if column not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path}: no column {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path}: no rows")
    for index, row in enumerate(rows, 2):
        if None in row or any(value is None or value == "" for value in row.values()):
            fail(f"{path} line {index}: wrong number of fields")
    return rows


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--margins", default="0 2 4 6 10 20")
    args = parser.parse_args()

    buffers = read_table(args.buffers, BUFFER_COLUMNS)
    endpoint_columns = ["endpoint", "kind"] + [
        f"{table}_{scene}" for scene in SCENES for table in ("extracted", "placed", "global", "without")]
    endpoints = {row["endpoint"]: row for row in read_table(args.endpoints, endpoint_columns)}
    for row in buffers:
        if row["stage"] not in STAGES:
            fail(f"buffer {row['buffer']}: unknown stage {row['stage']}")
        if row["kind"] not in KINDS:
            fail(f"buffer {row['buffer']}: unknown path kind {row['kind']}")
        if row["endpoint"] not in endpoints:
            fail(f"buffer {row['buffer']}: endpoint {row['endpoint']} not measured")
    for row in endpoints.values():
        if row["kind"] not in KINDS:
            fail(f"endpoint {row['endpoint']}: unknown path kind {row['kind']}")

    out = []
    counts = collections.Counter((row["kind"], row["stage"]) for row in buffers)
    served = collections.defaultdict(set)
    for row in buffers:
        served[row["kind"]].add(row["endpoint"])
    kinds = [kind for kind in KINDS if served[kind]]
    rows = [[kind] + [counts[(kind, stage)] for stage in STAGES]
            + [sum(counts[(kind, stage)] for stage in STAGES), len(served[kind])] for kind in kinds]
    rows.append(["all"] + [sum(counts[(kind, stage)] for kind in kinds) for stage in STAGES]
                + [len(buffers), sum(len(served[kind]) for kind in kinds)])
    out.append(table("Hold buffers by path kind and by the stage that added them",
                     ["kind", "clock tree", "route", "ECO", "buffers", "endpoints"], rows))

    masters = collections.Counter(row["master"] for row in buffers)
    out.append(table("Hold buffers by master", ["master", "buffers"], sorted(masters.items())))

    # the scene whose slack without the buffers is worst asked for them
    asked = collections.Counter()
    without_fast = collections.defaultdict(list)
    for kind in kinds:
        for endpoint in served[kind]:
            row = endpoints[endpoint]
            slacks = {scene: number(row[f"without_{scene}"], endpoint) for scene in SCENES}
            slacks = {scene: slack for scene, slack in slacks.items() if slack is not None}
            if not slacks:
                fail(f"endpoint {endpoint}: no slack without its buffers")
            worst = min(slacks.values())
            scenes = "+".join(scene for scene in SCENES if scene in slacks and slacks[scene] == worst)
            asked[(kind, scenes)] += 1
            fast = [slacks[scene] for scene in ("func_fast", "shift_fast") if scene in slacks]
            without_fast[kind].append(min(fast) if fast else None)
    out.append(table("Scenes with the worst hold slack without the buffers (endpoints)",
                     ["kind", "scenes", "endpoints"], [[kind, scenes, count] for (kind, scenes), count in sorted(asked.items())]))

    rows = []
    for kind in kinds:
        values = sorted(value for value in without_fast[kind] if value is not None)
        rows.append([kind, len(values), f"{values[0]:.1f}", f"{quantile(values, 0.1):.1f}", f"{quantile(values, 0.5):.1f}",
                     f"{quantile(values, 0.9):.1f}", sum(1 for value in values if value >= 0)])
    out.append(table("Hold slack at FF of the buffered endpoints without their buffers (ps, placement estimate)",
                     ["kind", "endpoints", "min", "10%", "50%", "90%", "met without"], rows))

    # drift: extracted less estimated, on the same netlist, for endpoints under 60 ps
    rows = []
    for kind in KINDS:
        for estimate in ("placed", "global"):
            drift = []
            for row in endpoints.values():
                if row["kind"] != kind:
                    continue
                for scene in ("func_fast", "shift_fast"):
                    extracted = number(row[f"extracted_{scene}"], row["endpoint"])
                    estimated = number(row[f"{estimate}_{scene}"], row["endpoint"])
                    if extracted is not None and estimated is not None and extracted < 60:
                        drift.append(extracted - estimated)
                        break
            if len(drift) < 5:
                continue
            drift.sort()
            rows.append([kind, estimate, len(drift), f"{drift[0]:.1f}", f"{quantile(drift, 0.01):.1f}",
                         f"{quantile(drift, 0.05):.1f}", f"{quantile(drift, 0.5):.1f}"])
    out.append(table("Drift of hold slack at FF, extracted less estimated (ps)",
                     ["kind", "estimate", "endpoints", "min", "1%", "5%", "50%"], rows))

    # what each margin asks of the endpoints measured, without any hold buffer
    margins = [float(item) for item in args.margins.split()]
    rows = []
    for kind in KINDS:
        worst = []
        for row in endpoints.values():
            if row["kind"] != kind:
                continue
            slacks = [number(row[f"without_{scene}"], row["endpoint"]) for scene in SCENES]
            slacks = [slack for slack in slacks if slack is not None]
            if slacks:
                worst.append(min(slacks))
        if not worst:
            continue
        rows.append([kind, len(worst)] + [
            f"{sum(1 for slack in worst if slack < margin)} / {sum(margin - slack for slack in worst if slack < margin):.0f}"
            for margin in margins])
    out.append(table("Endpoints under each margin without hold buffers, and their summed shortfall (ps)",
                     ["kind", "endpoints"] + [f"{margin:g} ps" for margin in margins], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
