#!/usr/bin/env python3
"""Draws two placed layouts side by side with their hold buffers marked."""

import argparse
import math
import os
import sys
from collections import defaultdict

from check_floorplan import read_lef, read_settings
from unit_map import MACRO_MASTERS, Canvas, added_kind, blend, cell_box, read_def, text_width

HOLD_COLOUR = (220, 20, 60)
CELL_COLOUR = (110, 110, 110)
MACRO_COLOUR = (170, 170, 170)
MACRO_EDGE = (90, 90, 90)
DIE_COLOUR = (252, 252, 252)
MARGIN = 12
TITLE_HEIGHT = 30
NOTE_HEIGHT = 22


def fail(message):
    raise SystemExit(f"FAIL hold_map: {message}")


def has_components(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                return True
    return False


def read_layout(path, masters):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    if not has_components(path):
        fail(f"{path} has no COMPONENTS section")
    try:
        design = read_def(path)
    except SystemExit as error:
        fail(str(error))
    cells = design["cells"]
    if not cells:
        fail(f"{path} has no components")
    missing = sorted({master for master, _ in cells.values() if master not in masters})
    if missing:
        fail(f"{path}: no LEF for {', '.join(missing[:5])}")
    unplaced = [name for name, (_, location) in cells.items() if location is None]
    if unplaced:
        fail(f"{path}: {len(unplaced)} cells are not placed, such as {unplaced[0]}")
    holds = [name for name, (master, _) in cells.items() if added_kind(name, master) == "hold buffers"]
    if not holds:
        fail(f"{path} has no hold buffers (cells named hold followed by a number)")
    return design, holds


def draw_half(canvas, design, masters, holds, left, scale, label):
    die = design["die"]
    top = TITLE_HEIGHT + MARGIN
    half = canvas.width // 2
    offset = left + (half - (die[2] - die[0]) * scale) / 2

    def px(x):
        return offset + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    title = f"{label}: {len(holds):,} hold buffers"
    canvas.text(int(left + (half - text_width(title)) / 2), 8, title, (0, 0, 0))
    canvas.rect(px(die[0]), py(die[3]), px(die[2]), py(die[1]), DIE_COLOUR)

    # standard cells, shaded by how much of each pixel they cover
    coverage = defaultdict(float)
    for name, (master, location) in design["cells"].items():
        if master in MACRO_MASTERS or added_kind(name, master) == "fill":
            continue
        x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
        left_edge, right_edge = px(x0), px(x1)
        upper, lower = py(y1), py(y0)
        for ix in range(int(left_edge), int(math.ceil(right_edge))):
            overlap_x = min(right_edge, ix + 1) - max(left_edge, ix)
            if overlap_x <= 0:
                continue
            for iy in range(int(upper), int(math.ceil(lower))):
                overlap_y = min(lower, iy + 1) - max(upper, iy)
                if overlap_y > 0:
                    coverage[(ix, iy)] += overlap_x * overlap_y
    for (ix, iy), filled in coverage.items():
        alpha = 0.32 if filled > 0.55 else 0.22 if filled > 0.25 else 0.12
        canvas.rect(ix, iy, ix + 1, iy + 1, blend(CELL_COLOUR, alpha))

    # macros
    for name, (master, location) in design["cells"].items():
        if master not in MACRO_MASTERS:
            continue
        x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
        canvas.rect(px(x0), py(y1), px(x1), py(y0), MACRO_COLOUR)
        canvas.frame(px(x0), py(y1), px(x1), py(y0), MACRO_EDGE)

    # hold buffers, two pixels or more so that a single one shows
    for name in holds:
        master, location = design["cells"][name]
        x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
        cx, cy = (px(x0) + px(x1)) / 2, (py(y0) + py(y1)) / 2
        width = max(2.0, px(x1) - px(x0))
        height = max(2.0, py(y0) - py(y1))
        canvas.rect(round(cx - width / 2), round(cy - height / 2), round(cx + width / 2), round(cy + height / 2),
                    HOLD_COLOUR)

    canvas.frame(px(die[0]) - 1, py(die[3]) - 1, px(die[2]) + 1, py(die[1]) + 1, (0, 0, 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="placed or routed DEF drawn on the left")
    parser.add_argument("--after", required=True, help="placed or routed DEF drawn on the right")
    parser.add_argument("--labels", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="title of each half")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--width", type=int, default=1800, help="total width in pixels")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the platform")
    arguments = parser.parse_args()
    if arguments.width < 400:
        fail(f"a width of {arguments.width} pixels is too small to draw in")

    for path in arguments.settings.split(":"):
        if not os.path.isfile(path):
            fail(f"no such file {path}")
    platform = read_settings(arguments.settings).get("platform")
    if not platform:
        fail(f"{arguments.settings} sets no platform")
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{master}.lef" for master in MACRO_MASTERS]
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"no such file {path}")
    masters = read_lef(lefs)

    layouts = [read_layout(path, masters) for path in (arguments.before, arguments.after)]

    # one scale for both halves so that equal lengths look equal
    half = arguments.width // 2
    widest = max(design["die"][2] - design["die"][0] for design, _ in layouts)
    tallest = max(design["die"][3] - design["die"][1] for design, _ in layouts)
    scale = (half - 2 * MARGIN) / widest
    height = TITLE_HEIGHT + MARGIN + int(math.ceil(tallest * scale)) + MARGIN + 2 * NOTE_HEIGHT + 6
    canvas = Canvas(2 * half, height, (255, 255, 255))
    for index, ((design, holds), label) in enumerate(zip(layouts, arguments.labels)):
        draw_half(canvas, design, masters, holds, index * half, scale, label)
    canvas.rect(half, 4, half + 1, height - 2 * NOTE_HEIGHT - 6, (200, 200, 200))

    notes = ["Red: hold buffers, the cells named hold followed by a number. Grey blocks: SRAM macros.",
             "Pale grey: every other cell, darker where cells are denser. Fill not drawn."]
    for index, note in enumerate(notes):
        canvas.text(MARGIN, height - 2 * NOTE_HEIGHT - 2 + NOTE_HEIGHT * index, note, (60, 60, 60))
    canvas.save(arguments.png)

    for (design, holds), label, path in zip(layouts, arguments.labels, (arguments.before, arguments.after)):
        print(f"{label}: {len(holds):,} hold buffers of {len(design['cells']):,} cells in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
