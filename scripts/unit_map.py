#!/usr/bin/env python3
"""Draws a placed or routed DEF with its cells coloured by RTL unit, and tabulates where each unit lies."""

import argparse
import bisect
import math
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

from check_floorplan import read_lef, read_settings

# unit, instance prefixes, colour; the longest matching prefix wins
UNITS = [
    ("u_loader", ("u_loader",), (31, 119, 180)),
    ("u_bank0", ("u_bank0",), (23, 190, 207)),
    ("u_bank1", ("u_bank1",), (0, 110, 120)),
    ("u_link_sel", ("u_link_sel",), (148, 103, 189)),
    ("u_engine", ("u_engine",), (255, 127, 14)),
    ("u_mularray", ("u_mularray",), (214, 39, 40)),
    ("u_factor.u_recip", ("u_factor.u_recip",), (20, 90, 20)),
    ("u_factor", ("u_factor",), (60, 170, 60)),
    ("u_assembler", ("u_assembler",), (227, 119, 194)),
    ("u_field_buf", ("u_field_buf",), (255, 215, 0)),
    ("u_block_buf", ("u_block_buf",), (255, 215, 0)),
    ("u_out_buf", ("u_out_buf",), (255, 215, 0)),
    ("u_outstream", ("u_outstream",), (188, 189, 34)),
    ("u_regs", ("u_regs",), (0, 0, 128)),
    ("u_cdc", ("u_cdc",), (255, 187, 120)),
    ("u_ctrl", ("u_ctrl",), (120, 60, 20)),
    ("reset sync", ("u_cdc.u_core_reset_sync", "u_cdc.u_fabric_reset_sync"), (0, 0, 0)),
    ("spare cells", ("spare_",), (255, 0, 255)),
    ("top level", (), (140, 86, 75)),
]
UNIT_ORDER = {key: index for index, (key, _, _) in enumerate(UNITS)}
UNIT_COLOUR = {key: colour for key, _, colour in UNITS}
PREFIXES = sorted(((prefix, key) for key, prefixes, _ in UNITS for prefix in prefixes), key=lambda p: -len(p[0]))
ADDED_COLOUR = (170, 170, 170)

# sub-units counted again within their unit
PARENT = {"u_factor.u_recip": "u_factor"}

# cells the tools add, by the last part of the name or by the master
ADDED_NAMES = [
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|\w+_port_buffer\d*)$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|cts)")),
]
ADDED_MASTERS = [
    ("taps and edge cells", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("tie cells", re.compile(r"^TIE(HI|LO)")),
]
ADDED_KINDS = [kind for kind, _ in ADDED_NAMES + ADDED_MASTERS]
MACRO_MASTERS = ("fakeram_256x64", "fakeram7_128x64")
DISTANCE_PAIRS = [("u_factor", "u_mularray"), ("u_factor.u_recip", "u_mularray"), ("u_engine", "u_mularray")]
PASS_MASTERS = re.compile(r"^(INV|BUF|HB)")
REGISTER_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL)")
# pins that carry clock or scan, which say nothing of the function a cell belongs to
SIDE_PINS = {"CLK", "clk", "SE", "SI"}

# 5 x 8 glyphs, a base-32 digit a row, the left pixel in the high bit
FONT = {
    '0': "ehjlphe0", '1': "4c4444e0", '2': "eh1248v0", '3': "u11e11u0", '4': "26aiv220", '5': "vgu11he0",
    '6': "68guhhe0", '7': "v1248880", '8': "ehhehhe0", '9': "ehhf12c0", 'A': "ehhvhhh0", 'B': "uhhuhhu0",
    'C': "ehggghe0", 'D': "uhhhhhu0", 'E': "vgguggv0", 'F': "vgguggg0", 'G': "ehgnhhf0", 'H': "hhhvhhh0",
    'I': "e44444e0", 'J': "72222ic0", 'K': "hikokih0", 'L': "ggggggv0", 'M': "hrllhhh0", 'N': "hhpljhh0",
    'O': "ehhhhhe0", 'P': "uhhuggg0", 'Q': "ehhhlid0", 'R': "uhhukih0", 'S': "fgge11u0", 'T': "v4444440",
    'U': "hhhhhhe0", 'V': "hhhhha40", 'W': "hhhllla0", 'X': "hha4ahh0", 'Y': "hha44440", 'Z': "v1248gv0",
    'a': "00e1fhf0", 'b': "ggmphhu0", 'c': "00egghe0", 'd': "11djhhf0", 'e': "00ehvge0", 'f': "698s8880",
    'g': "00fhhf1e", 'h': "ggmphhh0", 'i': "40c444e0", 'j': "206222ic", 'k': "ggikoki0", 'l': "c44444e0",
    'm': "00qllll0", 'n': "00mphhh0", 'o': "00ehhhe0", 'p': "00uhhugg", 'q': "00fhhf11", 'r': "00mpggg0",
    's': "00ege1u0", 't': "88s88960", 'u': "00hhhjd0", 'v': "00hhha40", 'w': "00hhlla0", 'x': "00ha4ah0",
    'y': "00hhhf1e", 'z': "00v248v0", ' ': "00000000", '_': "0000000v", '.': "00000cc0", ',': "00000c48",
    '(': "24888420", ')': "84222480", '[': "e88888e0", ']': "e22222e0", '-': "000v0000", '+': "044v4400",
    ':': "0cc0cc00", '/': "11248gg0", '*': "04lel400", '%': "pp248jj0", '=': "00v0v000",
}


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    for prefix, key in PREFIXES:
        if name.startswith(prefix) and (prefix.endswith("_") or len(name) == len(prefix) or name[len(prefix)] in "./["):
            return key
    return None


def added_kind(name, master):
    for kind, pattern in ADDED_MASTERS:
        if pattern.match(master):
            return kind
    base = name.rsplit("/", 1)[-1]
    for kind, pattern in ADDED_NAMES:
        if pattern.match(base):
            return kind
    return None


def parent_of(key):
    return PARENT.get(key, key)


def read_def(path):
    """Components, pins and net terminals of a DEF; routing is skipped."""
    design = {"dbu": None, "die": None, "rows": [], "cells": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    in_terminals = False
    net_name = None
    terminals = []
    terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    declared = {}
    pin_statements = 0
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(value / design["dbu"] for value in numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x / design["dbu"], y / design["dbu"], (x + count * step) / design["dbu"]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                    declared[section] = int(words[1])
                continue
            stripped = line.strip()
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net_name = unescape(words[1])
                    terminals = []
                    in_terminals = True
                    stripped = words[2] if len(words) > 2 else ""
                if in_terminals:
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    terminals.extend((unescape(inst), pin) for inst, pin in terminal.findall(head))
                    if "+" in stripped or ";" in stripped:
                        in_terminals = False
                        design["nets"][net_name] = terminals
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"{path}: {section} statement not read: {text[:80]}")
            dbu = design["dbu"]
            if section == "COMPONENTS":
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                location = None
                if place:
                    location = (float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4))
                design["cells"][unescape(words[1])] = (words[2], location)
            elif section == "PINS":
                pin_statements += 1
                if "+ SPECIAL" in text:
                    continue
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                rect = re.search(r"\+\s+LAYER\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place:
                    x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
                    box = (x, y, x, y)
                    if rect:
                        values = [float(value) / dbu for value in rect.groups()]
                        box = (x + values[0], y + values[1], x + values[2], y + values[3])
                    design["pins"][unescape(words[1])] = box
    for key in ("dbu", "die"):
        if design[key] is None:
            raise SystemExit(f"{path}: no {key.upper()}")
    found = {"COMPONENTS": len(design["cells"]), "PINS": pin_statements, "NETS": len(design["nets"])}
    for key, count in found.items():
        if declared.get(key) != count:
            raise SystemExit(f"{path}: {count} {key.lower()} read, the DEF declares {declared.get(key)}")
    return design


def attribute(cells, nets, masters, label_of=unit_of, order=UNIT_ORDER.get):
    """Unit of every cell: by name prefix, else by the nearest named cells its output feeds, else by those feeding it.

    cells maps a name to its master; nets map a name to (cell, pin) terminals, "PIN" standing for a port.
    label_of gives the label of a named cell (its unit, or something finer), order sorts tied labels.
    Returns the label and the rule (name, register output, fan-out, fan-in, none) of each cell that is not
    added by the tools, and the kind of each added cell.
    """
    unit = {}
    rule = {}
    kind = {}
    for name, master in cells.items():
        found = added_kind(name, master)
        if found:
            kind[name] = found
            continue
        key = label_of(name)
        if key:
            unit[name] = key
            rule[name] = "name"
    open_cells = {name for name in cells if name not in unit}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, terminals in nets.items():
        drivers = []
        loads = []
        for inst, pin in terminals:
            if inst == "PIN" or inst not in cells or pin in SIDE_PINS:
                continue
            direction = masters.get(cells[inst], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers.append(inst)
            elif direction == "INPUT":
                loads.append(inst)
        for load in loads:
            inputs[load].extend(drivers)
        for driver in drivers:
            outputs[driver].extend(loads)

    # an inverter or buffer straight after a register restores its output, so it stays with the register
    for cell in open_cells:
        if cell in kind or not PASS_MASTERS.match(cells[cell]):
            continue
        drivers = inputs.get(cell, [])
        if len(drivers) == 1 and rule.get(drivers[0]) == "name" and REGISTER_MASTERS.match(cells[drivers[0]]):
            unit[cell] = unit[drivers[0]]
            rule[cell] = "register output"

    for graph, name in ((inputs, "fan-out"), (outputs, "fan-in")):
        frontier = [cell for cell in unit]
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in graph.get(cell, ()):
                    if other in open_cells and other not in unit:
                        votes[other][unit[cell]] += 1
            frontier = []
            for cell, counter in votes.items():
                best = max(counter.values())
                tied = sorted((key for key, count in counter.items() if count == best), key=order)
                # a tie goes by a hash of the name, so that tied units share such cells evenly
                unit[cell] = tied[zlib.crc32(cell.encode()) % len(tied)]
                frontier.append(cell)
                if cell not in kind:
                    rule[cell] = name
    for cell in open_cells:
        if cell not in unit and cell not in kind:
            unit[cell] = "top level"
            rule[cell] = "none"
    return unit, rule, kind


def percentile_box(points, share):
    """Smallest box cut at equal percentiles from both ends in x and y that holds the share of the points."""
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    count = len(points)

    def box(cut):
        low = int(math.floor(cut * (count - 1)))
        high = count - 1 - low
        return (xs[low], ys[low], xs[high], ys[high])

    def held(b):
        return sum(1 for x, y in points if b[0] <= x <= b[2] and b[1] <= y <= b[3]) / count

    low_cut, high_cut = 0.0, 0.5
    for _ in range(30):
        middle = (low_cut + high_cut) / 2
        if held(box(middle)) >= share:
            low_cut = middle
        else:
            high_cut = middle
    result = box(low_cut)
    return result, held(result)


def mean_pair_distance(first, second):
    """Exact mean Manhattan distance over all pairs, one point from each list."""
    total = 0.0
    for axis in (0, 1):
        values = sorted(p[axis] for p in second)
        prefix = [0.0]
        for value in values:
            prefix.append(prefix[-1] + value)
        for point in first:
            v = point[axis]
            index = bisect.bisect_right(values, v)
            total += v * index - prefix[index] + (prefix[-1] - prefix[index]) - v * (len(values) - index)
    return total / (len(first) * len(second))


def nearest_distances(first, second, bucket=5.0):
    """Manhattan distance from each point of the first list to the nearest point of the second."""
    grid = defaultdict(list)
    for x, y in second:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    result = []
    for x, y in first:
        cx, cy = int(x // bucket), int(y // bucket)
        best = math.inf
        ring = 0
        while ring * bucket <= best + bucket and ring < 200:
            for gx in range(cx - ring, cx + ring + 1):
                for gy in range(cy - ring, cy + ring + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != ring:
                        continue
                    for px, py in grid.get((gx, gy), ()):
                        best = min(best, abs(px - x) + abs(py - y))
            ring += 1
        result.append(best)
    return result


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.palette = [background]
        self.index = {background: 0}
        self.pixels = bytearray(width * height)

    def colour(self, rgb):
        if rgb not in self.index:
            if len(self.palette) == 256:
                raise SystemExit("more than 256 colours in the picture")
            self.index[rgb] = len(self.palette)
            self.palette.append(rgb)
        return self.index[rgb]

    def rect(self, x0, y0, x1, y1, rgb):
        value = self.colour(rgb)
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        for y in range(y0, y1):
            start = y * self.width
            self.pixels[start + x0:start + x1] = bytes([value]) * max(0, x1 - x0)

    def frame(self, x0, y0, x1, y1, rgb, width=1):
        self.rect(x0, y0, x1, y0 + width, rgb)
        self.rect(x0, y1 - width, x1, y1, rgb)
        self.rect(x0, y0, x0 + width, y1, rgb)
        self.rect(x1 - width, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb, scale=2, spacing=None):
        value = self.colour(rgb)
        for char in string:
            code = FONT.get(char, FONT["*"])
            for row, digit in enumerate(code):
                bits = int(digit, 32)
                for column in range(5):
                    if bits & (16 >> column):
                        for dy in range(scale):
                            for dx in range(scale):
                                px, py = x + column * scale + dx, y + row * scale + dy
                                if 0 <= px < self.width and 0 <= py < self.height:
                                    self.pixels[py * self.width + px] = value
            x += 5 * scale + (scale if spacing is None else spacing)

    def save(self, path):
        raw = bytearray()
        for y in range(self.height):
            raw.append(0)
            raw.extend(self.pixels[y * self.width:(y + 1) * self.width])

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(rgb) for rgb in self.palette)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"PLTE", palette))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(string, scale=2, spacing=None):
    return (5 * scale + (scale if spacing is None else spacing)) * len(string)


def blend(rgb, alpha, background=(255, 255, 255)):
    return tuple(int(round(alpha * c + (1 - alpha) * b)) for c, b in zip(rgb, background))


def macro_label(name):
    match = re.match(r"^u_bank(\d)\D+(\d+)", name)
    if match:
        return f"B{match.group(1)}.{match.group(2)}"
    return {"u_field_buf": "FLD", "u_block_buf": "BLK", "u_out_buf": "OUT"}.get(name.split(".")[0], "?")


def cell_box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def draw(design, masters, unit, kind, path, title, width):
    die = design["die"]
    margin = 12
    scale = (width - 2 * margin) / (die[2] - die[0])
    title_height = 26
    layout_height = int(math.ceil((die[3] - die[1]) * scale))
    top = title_height + margin

    present = {value for name, value in unit.items() if name not in kind}
    legend = [(key, UNIT_COLOUR[key]) for key, _, _ in UNITS if key in present and key not in ("u_block_buf", "u_out_buf")]
    legend = [("u_*_buf" if key == "u_field_buf" else key, colour) for key, colour in legend]
    legend.append(("added by tools", ADDED_COLOUR))
    columns = 4
    column_width = (width - 2 * margin) // columns
    legend_rows = (len(legend) + columns - 1) // columns
    legend_top = top + layout_height + margin + 6
    height = legend_top + legend_rows * 22 + 44

    canvas = Canvas(width, height, (255, 255, 255))

    def px(x):
        return margin + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    # cell coverage per pixel and unit
    coverage = defaultdict(Counter)
    for name, (master, location) in design["cells"].items():
        if location is None or master in MACRO_MASTERS or master not in masters:
            continue
        group = kind.get(name)
        if group == "fill":
            continue
        key = "added" if group else unit.get(name, "top level")
        x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
        left, right = px(x0), px(x1)
        upper, lower = py(y1), py(y0)
        for ix in range(int(left), int(math.ceil(right))):
            overlap_x = min(right, ix + 1) - max(left, ix)
            if overlap_x <= 0:
                continue
            for iy in range(int(upper), int(math.ceil(lower))):
                overlap_y = min(lower, iy + 1) - max(upper, iy)
                if overlap_y > 0:
                    coverage[(ix, iy)][key] += overlap_x * overlap_y

    # core outline, then cells shaded by how much of the pixel they cover
    canvas.rect(px(die[0]), py(die[3]), px(die[2]), py(die[1]), (250, 250, 250))
    for (ix, iy), counter in coverage.items():
        key, _ = counter.most_common(1)[0]
        filled = min(1.0, sum(counter.values()))
        rgb = ADDED_COLOUR if key == "added" else UNIT_COLOUR[key]
        alpha = 1.0 if filled > 0.55 else 0.7 if filled > 0.25 else 0.4
        canvas.rect(ix, iy, ix + 1, iy + 1, blend(rgb, alpha))
    canvas.frame(px(die[0]) - 1, py(die[3]) - 1, px(die[2]) + 1, py(die[1]) + 1, (0, 0, 0))

    # macros
    for name, (master, location) in design["cells"].items():
        if master not in MACRO_MASTERS or location is None:
            continue
        x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
        canvas.rect(px(x0), py(y1), px(x1), py(y0), (226, 232, 240))
        canvas.frame(px(x0), py(y1), px(x1), py(y0), (60, 60, 60), 2)
        label = macro_label(name)
        left = int((px(x0) + px(x1) - text_width(label, 2, 1)) / 2)
        canvas.text(left, int((py(y0) + py(y1)) / 2 - 8), label, (0, 0, 0), 2, 1)

    # a ring round units too small to see
    for key in UNIT_COLOUR:
        group = [design["cells"][name][1] for name, value in unit.items() if value == key and name not in kind]
        if not 0 < len(group) < 30:
            continue
        x0, x1 = min(p[0] for p in group), max(p[0] for p in group)
        y0, y1 = min(p[1] for p in group), max(p[1] for p in group)
        if x1 - x0 < 20 and y1 - y0 < 20:
            canvas.frame(px(x0) - 5, py(y1) - 5, px(x1) + 6, py(y0) + 6, (0, 0, 0))

    # pins as ticks outside the die edge
    for name, box in design["pins"].items():
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if abs(x - die[0]) < 1.0:
            canvas.rect(px(die[0]) - 8, py(y), px(die[0]) - 1, py(y) + 1, (0, 0, 0))
        elif abs(x - die[2]) < 1.0:
            canvas.rect(px(die[2]) + 1, py(y), px(die[2]) + 8, py(y) + 1, (0, 0, 0))
        elif abs(y - die[1]) < 1.0:
            canvas.rect(px(x), py(die[1]) + 1, px(x) + 1, py(die[1]) + 8, (0, 0, 0))
        else:
            canvas.rect(px(x), py(die[3]) - 8, px(x) + 1, py(die[3]) - 1, (0, 0, 0))

    canvas.text(margin, 6, title, (0, 0, 0))
    for index, (label, colour) in enumerate(legend):
        x = margin + (index % columns) * column_width
        y = legend_top + (index // columns) * 22
        canvas.rect(x, y, x + 16, y + 16, colour)
        canvas.text(x + 22, y + 1, label, (0, 0, 0))
    notes = ["B0.3 is bank 0, macro 3. FLD, BLK, OUT: field, block, output buffers.",
             "Ticks on the edges are pins. Paler colour: fewer cells. Fill not drawn."]
    for index, note in enumerate(notes):
        canvas.text(margin, legend_top + legend_rows * 22 + 2 + 20 * index, note, (60, 60, 60))
    canvas.save(path)


def fmt(value, digits=1):
    return f"{value:,.{digits}f}"


def table_rst(design, masters, unit, rule, kind, source):
    cells = design["cells"]
    points = defaultdict(list)
    area = defaultdict(float)
    for name, (master, location) in cells.items():
        if location is None or master in MACRO_MASTERS or master not in masters:
            continue
        x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        keys = [kind[name]] if name in kind else [unit[name]]
        if name not in kind and unit[name] in PARENT:
            keys.append(PARENT[unit[name]])
        for key in keys:
            points[key].append(centre)
            area[key] += (x1 - x0) * (y1 - y0)

    lines = [f".. generated by scripts/unit_map.py from {source}; do not edit", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Unit", "     - Cells", "     - Area um2", "     - Centroid x, y (um)",
              "     - 90% box x (um)", "     - 90% box y (um)", "     - Held"]
    rows = [key for key, _, _ in UNITS] + ADDED_KINDS
    total = 0
    for key in rows:
        if key not in points:
            continue
        group = points[key]
        if key not in PARENT:
            total += len(group)
        cx = sum(p[0] for p in group) / len(group)
        cy = sum(p[1] for p in group) / len(group)
        box, held = percentile_box(group, 0.90)
        label = f"``{key}``" if key.startswith("u_") else key
        if key in PARENT:
            label += f" (within ``{PARENT[key]}``)"
        children = [child.rsplit(".", 1)[-1] for child, parent in PARENT.items() if parent == key]
        label += "".join(f" (with ``{child}``)" for child in children)
        if key in ADDED_KINDS:
            label = f"added: {key}" + (" (not drawn)" if key == "fill" else "")
        lines += [f"   * - {label}", f"     - {len(group):,}", f"     - {fmt(area[key])}", f"     - {cx:.1f}, {cy:.1f}",
                  f"     - {box[0]:.1f} to {box[2]:.1f}", f"     - {box[1]:.1f} to {box[3]:.1f}", f"     - {held:.1%}"]
    total_area = sum(value for key, value in area.items() if key not in PARENT)
    lines += ["   * - all placed cells, macros aside", f"     - {total:,}", f"     - {fmt(total_area)}",
              "     -", "     -", "     -", "     -", ""]

    rules = Counter(value for name, value in rule.items() if cells[name][0] not in MACRO_MASTERS)
    logic = sum(count for name, count in rules.items() if name != "name")
    lines += [
        f"Cells named with a unit prefix ({rules['name']:,}) belong to that unit. The other {logic:,} logic cells,"
        " which synthesis named without a prefix (and the layout tools' remapped cells, where there are any),"
        " are attributed by connectivity. An inverter or buffer fed straight by a prefixed register takes the"
        f" register's unit ({rules['register output']:,}). Any other cell takes the unit of the nearest prefixed"
        " cells that its output feeds, counted in cells passed, the unit with most such loads, and a tie by a"
        " hash of the cell's name"
        f" ({rules['fan-out']:,}); a cell that feeds none takes the unit of the nearest prefixed cells driving it"
        f" ({rules['fan-in']:,}), and {rules['none']:,} reach no prefixed cell (top level). Clock, scan-in and"
        " scan-enable pins are not followed. Buffers, taps, tie and fill cells that the tools added are counted"
        " by kind, not by unit. The centroid is the mean of the cell centres. The 90% box is cut at equal"
        " percentiles from both ends of x and of y, as far in as it can be while it still holds 90% of the unit's"
        " cells, which keeps a few outlying cells from stretching it. Held is the share of the unit's cells"
        " inside that box.",
        "",
    ]

    # distances to the multiplier array
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Cells of", "     - To cells of", "     - Centroids apart (um)", "     - Mean over all pairs (um)",
              "     - Mean to the nearest (um)", "     - Median to the nearest (um)"]
    for first_key, second_key in DISTANCE_PAIRS:
        first, second = points.get(first_key), points.get(second_key)
        if not first or not second:
            continue
        fc = (sum(p[0] for p in first) / len(first), sum(p[1] for p in first) / len(first))
        sc = (sum(p[0] for p in second) / len(second), sum(p[1] for p in second) / len(second))
        nearest = sorted(nearest_distances(first, second))
        lines += [f"   * - ``{first_key}``" + (" (with ``u_recip``)" if first_key == "u_factor" else ""),
                  f"     - ``{second_key}``", f"     - {abs(fc[0] - sc[0]) + abs(fc[1] - sc[1]):.1f}",
                  f"     - {mean_pair_distance(first, second):.1f}", f"     - {sum(nearest) / len(nearest):.1f}",
                  f"     - {nearest[len(nearest) // 2]:.1f}"]
    lines += ["", "All distances are Manhattan. The mean over all pairs takes every cell of the first unit with every"
              " cell of the second, exactly. The distance to the nearest is from each cell of the first unit to the"
              " closest cell of the second, averaged over the first unit's cells.", ""]
    return lines


def regions_rst(design, masters, unit, kind):
    """Cells of each unit in the four corners beside the bank rows, and where the bank read registers lie."""
    cells = design["cells"]
    banks = defaultdict(dict)
    for name, (master, location) in cells.items():
        match = re.match(r"^u_bank([01])\D+(\d+)", name)
        if master == MACRO_MASTERS[0] and match and location:
            banks[int(match.group(1))][int(match.group(2))] = cell_box(location, masters[master]["size"])
    if len(banks[0]) != 9 or len(banks[1]) != 9:
        return ["The DEF does not hold both banks of nine macros, so the corners and channels are not reported.", ""]
    rows = design["rows"]
    heights = sorted({r[1] for r in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0.0
    core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + row_height)
    west = min(box[0] for box in banks[0].values())
    east = max(box[2] for box in banks[0].values())
    band_low = max(box[3] for box in banks[1].values())
    band_high = min(box[1] for box in banks[0].values())
    regions = [
        ("northwest corner", (core[0], band_high, west, core[3])),
        ("southwest corner", (core[0], core[1], west, band_low)),
        ("northeast corner", (east, band_high, core[2], core[3])),
        ("southeast corner", (east, core[1], core[2], band_low)),
    ]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Region", "     - Box x, y (um)", "     - Cells by unit"]
    for label, box in regions:
        counter = Counter()
        for name, (master, location) in cells.items():
            if location is None or master in MACRO_MASTERS or master not in masters:
                continue
            x0, y0, x1, y1 = cell_box(location, masters[master]["size"])
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if box[0] <= cx <= box[2] and box[1] <= cy <= box[3]:
                key = f"added: {kind[name]}" if name in kind else unit[name]
                counter[key] += 1
        parts = ", ".join(f"{key} {count:,}" for key, count in counter.most_common())
        lines += [f"   * - {label}", f"     - {box[0]:.1f} to {box[2]:.1f}, {box[1]:.1f} to {box[3]:.1f}",
                  f"     - {parts if parts else 'none'}"]
    lines += ["", "The corners are the core beyond the ends of the bank rows, north and south of the band, with cells"
              " counted by their centres.", ""]

    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Column", "     - Macro x (um)", "     - Pins face", "     - Channel x (um)",
              "     - Bank 0 read registers x; y (um)", "     - Bank 1 read registers x; y (um)"]
    registers = defaultdict(list)
    for name, (master, location) in cells.items():
        match = re.match(r"^u_bank([01])\.rd_data\[(\d+)\]", name)
        if match and location:
            registers[(int(match.group(1)), int(match.group(2)) // 64)].append(location[:2])
    for column in range(9):
        box = banks[0][column]
        faces_west = column % 2 == 0
        if faces_west:
            neighbour = banks[0].get(column - 1)
            channel = ((neighbour[2] if neighbour else core[0]) + box[0]) / 2
        else:
            neighbour = banks[0].get(column + 1)
            channel = (box[2] + (neighbour[0] if neighbour else core[2])) / 2
        cells_text = []
        for bank in (0, 1):
            group = registers.get((bank, column), [])
            if group:
                ys = sorted(p[1] for p in group)
                cells_text.append(f"{sum(p[0] for p in group) / len(group):.1f}; {sum(ys) / len(ys):.1f}"
                                  f" ({ys[len(ys) // 10]:.1f} to {ys[(9 * len(ys)) // 10]:.1f})")
            else:
                cells_text.append("none")
        lines += [f"   * - {column}", f"     - {box[0]:.1f} to {box[2]:.1f}", f"     - {'west' if faces_west else 'east'}",
                  f"     - {channel:.1f}", f"     - {cells_text[0]}", f"     - {cells_text[1]}"]
    lines += ["", "Read registers are ``u_bank0.rd_data`` and ``u_bank1.rd_data``, 64 bits a column (bits 64e to 64e + 63),"
              " given by the mean x and the mean y of their cells, with the 10th to 90th percentile of y in"
              " parentheses. The channel x is the middle of the gap that the column's pins face, or of the corner"
              f" for column 0. The band runs from y = {band_low:.1f} um (bank 1's macros) to {band_high:.1f} um"
              " (bank 0's).", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the platform")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--table", help="reStructuredText tables to write")
    parser.add_argument("--title", default=None, help="title line of the picture")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    arguments = parser.parse_args()
    if not arguments.png and not arguments.table:
        parser.error("give --png, --table or both")

    settings = read_settings(arguments.settings)
    platform = settings["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{master}.lef" for master in MACRO_MASTERS]
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)

    missing = sorted({master for master, _ in design["cells"].values() if master not in masters})
    if missing:
        raise SystemExit(f"no LEF for {', '.join(missing[:5])}")
    unplaced = [name for name, (_, location) in design["cells"].items() if location is None]
    if unplaced:
        raise SystemExit(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    unit, rule, kind = attribute({name: master for name, (master, _) in design["cells"].items()}, design["nets"], masters)
    macros = [name for name, (master, _) in design["cells"].items() if master in MACRO_MASTERS]
    if len(macros) != 21:
        raise SystemExit(f"{len(macros)} macros, not 21")

    if arguments.png:
        title = arguments.title or f"{settings.get('top', 'design')}: cells by unit, {arguments.def_file}"
        draw(design, masters, unit, kind, arguments.png, title, arguments.width)
    if arguments.table:
        lines = table_rst(design, masters, unit, rule, kind, arguments.def_file)
        lines += regions_rst(design, masters, unit, kind)
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines))
    counts = Counter(parent_of(key) for name, key in unit.items() if name not in kind and name not in macros)
    print(", ".join(f"{key} {count}" for key, count in sorted(counts.items(), key=lambda item: UNIT_ORDER[item[0]])))
    print(f"added by tools: {len(kind)}; macros: {len(macros)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
