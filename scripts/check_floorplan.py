#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.52
TARGET_ASPECT = 1.6
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
CHANNEL_RANGE = (10.0, 14.0)
TOP_SIGNAL_LAYER = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
CORE_CHAINS = 8
FABRIC_CHAINS = 1
SRAM_BANK = "fakeram_256x64"
SRAM_BUFFER = "fakeram7_128x64"
BUFFER_NAMES = ("u_field_buf", "u_block_buf", "u_out_buf")
RESET_SYNC_MODULES = {"nunki_reset_sync"}
SYNC_MODULES = {"nunki_sync"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
CLOCK_CELLS = re.compile(r"^(BUF|HB|INV|ICG)")
SPARE_PREFIX = "spare_"
SPARE_REACH = 25.0
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# pins that face west in each orientation, after the LEF's pins on the x = 0 edge
PINS_WEST = {"N": True, "FS": True, "S": False, "FN": False}
# orientations whose clock, address and control end (the LEF's top) points north
CONTROL_NORTH = {"N": True, "FN": True, "S": False, "FS": False}

failures = []


def fail(message):
    failures.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_settings(paths):
    """Reads the settings files of a level, given as a list joined by ':'; later files win."""
    settings = {}
    text = "\n".join(open(path).read() for path in paths.split(":"))
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif master is not None and pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def sections(path):
    found = {}
    current = None
    lines = []
    header = {}
    for line in open(path):
        words = line.split()
        if current is None:
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                current = words[0]
                lines = []
            elif words and words[0] in ("DIEAREA", "UNITS", "ROW"):
                header.setdefault(words[0], []).append(line)
            continue
        if words[:2] == ["END", current]:
            found[current] = " ".join(lines)
            current = None
            continue
        lines.append(line.strip())
    return header, found


class Layout:
    def __init__(self, path):
        header, found = sections(path)
        for key in ("UNITS", "DIEAREA", "ROW"):
            if key not in header:
                raise SystemExit(f"{path}: no {key}")
        for key in ("COMPONENTS", "PINS", "NETS"):
            if key not in found:
                raise SystemExit(f"{path}: no {key} section")
        self.dbu = float(header["UNITS"][0].split()[3])
        numbers = [float(value) for value in re.findall(r"-?\d+", header["DIEAREA"][0])]
        self.die = tuple(value / self.dbu for value in numbers[:4])
        rows = []
        for line in header["ROW"]:
            words = line.split()
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.rows = rows
        self.components = {}
        for statement in found["COMPONENTS"].split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            location = None
            if place:
                location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4), place.group(1))
            self.components[unescape(words[1])] = (words[2], location)
        self.pins = {}
        for statement in found["PINS"].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            location = None
            if place:
                location = (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
            special = "+ SPECIAL" in statement
            self.pins[unescape(words[1])] = (layers, location, special)
        self.nets = {}
        for statement in found["NETS"].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
            self.nets[unescape(words[1])] = terminals
        self.special_layers = set()
        self.special_nets = set()
        for statement in found.get("SPECIALNETS", "").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.special_nets.add(words[1])
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        self.pin_net = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                self.pin_net[terminal] = net

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows))


def starting_utilization(layout, masters, settings):
    cell_area = 0.0
    macro_area = 0.0
    tap = settings.get("tap_cell", "TAPCELL")
    for name, (master, location) in layout.components.items():
        if master not in masters:
            fail(f"no LEF size for {master} ({name})")
            continue
        width, height = masters[master]["size"]
        if master in (SRAM_BANK, SRAM_BUFFER):
            macro_area += width * height
        elif master != tap:
            cell_area += width * height
    core_llx, core_lly, core_urx, core_ury = layout.core()
    row_height = layout.rows[1][1] - layout.rows[0][1] if len(layout.rows) > 1 else 0.27
    core_ury += row_height
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    utilization = (cell_area + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"starting utilization {utilization:.4f}, aspect {aspect:.4f}, core {core_width:.3f} x {core_height:.3f} um")
    if abs(float(settings.get("utilization", 0)) - TARGET_UTILIZATION) > 1e-9:
        fail(f"settings give utilization {settings.get('utilization')}, not {TARGET_UTILIZATION}")
    if abs(float(settings.get("aspect", 0)) - TARGET_ASPECT) > 1e-9:
        fail(f"settings give aspect {settings.get('aspect')}, not {TARGET_ASPECT}")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {utilization:.4f} is more than a point from {TARGET_UTILIZATION}")
    if abs(aspect - TARGET_ASPECT) > ASPECT_TOLERANCE * TARGET_ASPECT:
        fail(f"aspect {aspect:.4f} is not {TARGET_ASPECT}")
    return (core_llx, core_lly, core_urx, core_ury)


def macro_box(location, size):
    x, y, orient, _ = location
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(layout, masters, settings, core):
    core_llx, core_lly, core_urx, core_ury = core
    core_width = core_urx - core_llx
    halo = float(settings["macro_halo"])
    corner_width = float(settings["corner_width"])
    channel = float(settings["macro_channel"])
    back_gap = float(settings["macro_back_gap"])
    if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
        fail(f"macro channel {channel} um is outside {CHANNEL_RANGE}")
    banks = defaultdict(dict)
    buffers = {}
    boxes = []
    for name, (master, location) in layout.components.items():
        if master not in (SRAM_BANK, SRAM_BUFFER):
            continue
        if location is None or location[3] not in ("FIXED", "FIRM"):
            fail(f"macro {name} is not fixed")
            continue
        box = macro_box(location, masters[master]["size"])
        boxes.append((name, box))
        match = re.match(r"^u_bank([01])\D+(\d+)", name)
        if master == SRAM_BANK and match:
            banks[int(match.group(1))][int(match.group(2))] = (location, box)
        elif master == SRAM_BUFFER:
            buffers[name.split(".")[0]] = (location, box)
        else:
            fail(f"macro {name} belongs to no bank or buffer")
    for bank in (0, 1):
        if sorted(banks[bank]) != list(range(9)):
            fail(f"bank {bank} has columns {sorted(banks[bank])}, not 0 to 8")
            return boxes
    for bank in (0, 1):
        for column, (location, box) in banks[bank].items():
            orient = location[2]
            if orient not in PINS_WEST:
                fail(f"bank {bank} column {column} is turned ({orient})")
                continue
            if bank == 0 and abs(box[3] - core_ury) > 1e-3:
                fail(f"bank 0 column {column} is not on the north edge")
            if bank == 1 and abs(box[1] - core_lly) > 1e-3:
                fail(f"bank 1 column {column} is not on the south edge")
            if CONTROL_NORTH[orient] != (bank == 1):
                fail(f"bank {bank} column {column} turns its control end away from the band ({orient})")
            if PINS_WEST[orient] != (column % 2 == 0):
                fail(f"bank {bank} column {column} has its pins on the wrong side ({orient})")
        for column in range(8):
            left = banks[bank][column][1]
            right = banks[bank][column + 1][1]
            gap = right[0] - left[2]
            expected = back_gap if column % 2 == 0 else channel
            if abs(gap - expected) > 0.5:
                fail(f"bank {bank} columns {column} and {column + 1} stand {gap:.2f} um apart, not {expected}")
        if banks[bank][0][1][0] < core_llx + corner_width - 1e-3:
            fail(f"bank {bank} starts inside the southwest corner region")
    for column in range(9):
        if abs(banks[0][column][1][0] - banks[1][column][1][0]) > 1e-3:
            fail(f"column {column} of the two banks is not at one x")
    for name in BUFFER_NAMES:
        if name not in buffers:
            fail(f"buffer macro {name} is missing")
            continue
        box = buffers[name][1]
        if box[0] < core_llx + 2 * core_width / 3 - 1e-3:
            fail(f"buffer macro {name} is not in the east third")
        if box[1] < banks[1][0][1][3] or box[3] > banks[0][0][1][1]:
            fail(f"buffer macro {name} is not in the band")
    for index, (name, box) in enumerate(boxes):
        if box[0] < core_llx - 1e-3 or box[1] < core_lly - 1e-3 or box[2] > core_urx + 1e-3 or box[3] > core_ury + 1e-3:
            fail(f"macro {name} lies outside the core")
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                fail(f"macros {name} and {other} overlap")
    keep_outs = []
    for bank in (0, 1):
        row = [box for _, box in banks[bank].values()]
        keep_outs.append((min(b[0] for b in row) - halo, min(b[1] for b in row) - halo,
                          max(b[2] for b in row) + halo, max(b[3] for b in row) + halo))
    for _, box in buffers.values():
        keep_outs.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    inside = 0
    for name, (master, location) in layout.components.items():
        if master in (SRAM_BANK, SRAM_BUFFER) or location is None or master not in masters:
            continue
        width, height = masters[master]["size"]
        x, y = location[0], location[1]
        for box in keep_outs:
            if x < box[2] - 1e-3 and box[0] < x + width - 1e-3 and y < box[3] - 1e-3 and box[1] < y + height - 1e-3:
                inside += 1
                if inside <= 5:
                    fail(f"cell {name} lies in a macro keep-out")
                break
    if inside > 5:
        fail(f"{inside} cells lie in macro keep-outs in all")
    return banks


def expand_ports(text):
    """Port names of a table cell, in order: ``bus[0:127]`` runs from bit 0 to bit 127."""
    ports = []
    for item in re.findall(r"``([^`]+)``", text):
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            ports += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports.append(item)
    return ports


def read_pin_table(path, level):
    """The rows of the list-table titled 'Pins of LEVEL': edge, layer, first centre, pitch, ports."""
    lines = open(path).read().splitlines()
    title = f".. list-table:: Pins of {level}"
    if title not in (line.strip() for line in lines):
        raise SystemExit(f"{path}: no table '{title[15:]}'")
    start = [line.strip() for line in lines].index(title)
    cells = []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        match = re.match(r"^\s+(\*)?\s+- (.*)$", line)
        if match:
            if match.group(1):
                cells.append([])
            cells[-1].append(match.group(2).strip())
        elif line.strip() and cells and not line.strip().startswith(":"):
            cells[-1][-1] += " " + line.strip()
    if not cells or cells[0][:4] != ["Edge", "Layer", "First centre (um)", "Pitch (um)"]:
        raise SystemExit(f"{path}: the table of {level} does not start with Edge, Layer, First centre (um), Pitch (um)")
    rows = []
    for row in cells[1:]:
        if len(row) != 5:
            raise SystemExit(f"{path}: a row of the table of {level} has {len(row)} cells: {row}")
        edge, layer, first, pitch, ports = row
        match = re.match(r"^[xy] (-?[\d.]+)$", first)
        if edge not in ("west", "east", "south", "north") or not match:
            raise SystemExit(f"{path}: unreadable row of the table of {level}: {row}")
        rows.append((edge, layer, float(match.group(1)), float(pitch), expand_ports(ports)))
    return rows


def check_pins(layout, pin_rows):
    die_llx, die_lly, die_urx, die_ury = layout.die
    expected = {}
    for edge, layer, first, pitch, ports in pin_rows:
        for index, port in enumerate(ports):
            if port in expected:
                fail(f"pin {port} is listed twice in the pin table")
            expected[port] = (edge, layer, first + index * pitch)
    for name, (layers, location, special) in layout.pins.items():
        if special:
            if set(layers) != {"M9"}:
                fail(f"supply pin {name} is on {sorted(set(layers))}, not M9")
            continue
        if location is None:
            fail(f"pin {name} is not placed")
            continue
        if name not in expected:
            fail(f"pin {name} is not in the pin table")
            continue
        edge, layer, along = expected.pop(name)
        x, y = location
        if layers != [layer]:
            fail(f"pin {name} is on {layers}, the table gives {layer}")
        edge_position = {"west": (x, die_llx), "east": (x, die_urx), "south": (y, die_lly), "north": (y, die_ury)}[edge]
        position = y if edge in ("west", "east") else x
        if abs(edge_position[0] - edge_position[1]) > 0.5 or abs(position - along) > 1e-3:
            fail(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge at {along:.3f} um")
    for name in sorted(expected)[:5]:
        fail(f"pin {name} of the pin table is not in the layout")


def first_stage(layout, masters, flop, prefix):
    """A first stage has no other flop of its synchronizer in its data cone."""
    frontier = [layout.pin_net.get((flop, "D"))]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" or not inst.startswith(prefix):
                continue
            master = layout.components[inst][0]
            pins = masters.get(master, {}).get("pins", {})
            if pins.get(pin) != "OUTPUT":
                continue
            if re.match(r"^(DFF|SDF)", master):
                return False
            frontier.extend(layout.pin_net.get((inst, other)) for other, kind in pins.items() if kind == "INPUT")
    return True


def synchronizer_flops(netlist_path, layout, masters):
    text = open(netlist_path).read()
    top = text[text.rfind("\nmodule "):]
    skip = []
    first = []
    for module, name in re.findall(r"^\s*(\S+)\s+\\?(\S+)\s*\($", top, re.M):
        module = re.sub(r"(\$|__).*$", "", module)
        if module in RESET_SYNC_MODULES:
            skip.append(name + "/")
        elif module in SYNC_MODULES:
            first.append(name + "/")
    if not skip or not first:
        fail("the netlist has no reset synchronizer or no synchronizer to hold off the chains")
    off_chain = set()
    for name, (master, _) in layout.components.items():
        if not re.match(r"^(DFF|SDF)", master):
            continue
        if any(name.startswith(prefix) for prefix in skip):
            off_chain.add(name)
            continue
        prefix = next((p for p in first if name.startswith(p)), None)
        if prefix is None:
            continue
        if first_stage(layout, masters, name, prefix):
            off_chain.add(name)
    return off_chain


def driver(layout, masters, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins.get(pin) is not None:
                return ("PIN", pin)
            continue
        master = layout.components[inst][0]
        if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def clock_of(layout, masters, flop):
    net = layout.pin_net.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = driver(layout, masters, net)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = layout.components[inst][0]
        if not CLOCK_CELLS.match(master):
            return None
        input_pin = "CLK" if master.startswith("ICG") else "A"
        net = layout.pin_net.get((inst, input_pin))
    return None


def chain_successor(layout, masters, net):
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = layout.components[inst][0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((inst, pin))
            elif PASS_CELLS.match(master) and masters.get(master, {}).get("pins", {}).get(pin) == "INPUT":
                output = layout.pin_net.get((inst, "Y"))
                if output:
                    frontier.append(output)
    return found


def spare_groups(layout):
    groups = defaultdict(dict)
    for name, (master, location) in layout.components.items():
        match = re.match(r"^(spare_r\d+c\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = (name, master, location)
        elif name.startswith(SPARE_PREFIX):
            fail(f"spare cell {name} belongs to no group")
    return groups


def spare_terminals(layout, net):
    """Cell pins and ports on a net, without the points of its routed wires."""
    return [(inst, pin) for inst, pin in layout.nets.get(net, []) if inst == "PIN" or inst in layout.components]


def check_spares(layout, masters, settings, band, used=None):
    """Spare groups: the mix, fixed places, tied inputs, open outputs, their clocks, and their reach, which is the
    distance from a logic cell to the nearest cell of a group. The spares named in used may have new connections,
    and must have at least one; used is None where no list of used spares applies."""
    groups = spare_groups(layout)
    if not groups:
        fail("the layout has no spare cells")
        return groups
    listed = used or set()
    flavor = settings["spare_flavor"]
    mix = settings["spare_mix"]
    wanted = {}
    for cell, count in zip(mix[0::2], mix[1::2]):
        for index in range(int(count)):
            wanted[f"{cell.lower()}_{index}"] = f"{cell}_ASAP7_75t_{flavor}"
    tie = settings["spare_tie_cell"]
    for kind in ("gates", "flops"):
        wanted[f"tie_{kind}"] = tie
    row_start = layout.core()[0] + float(settings["corner_width"])
    boxes = []
    cells = 0
    listed_count = 0
    for group, members in sorted(groups.items()):
        if sorted(members) != sorted(wanted):
            fail(f"{group} holds {sorted(members)}, not the mix {sorted(wanted)}")
            continue
        xs = []
        ys = []
        for label, (name, master, location) in members.items():
            cells += 1
            if master != wanted[label]:
                fail(f"spare {name} is a {master}, not a {wanted[label]}")
            if location is None or location[3] not in ("FIXED", "FIRM"):
                fail(f"spare {name} is not fixed")
                continue
            xs.append(location[0])
            ys.append(location[1])
            pins = masters.get(master, {}).get("pins", {})
            changes = []
            for pin, direction in pins.items():
                net = layout.pin_net.get((name, pin))
                if direction == "OUTPUT":
                    if label.startswith("tie_"):
                        if net != f"{group}_low_{label[4:]}":
                            fail(f"spare tie {name} drives {net}, not {group}_low_{label[4:]}")
                            continue
                        outside = [inst for inst, _ in spare_terminals(layout, net) if not inst.startswith(group + "_")]
                        if outside:
                            changes.append(f"ties cells outside {group} to {net}, such as {outside[0]}")
                    elif net is not None and len(spare_terminals(layout, net)) > 1:
                        changes.append(f"pin {pin} drives {net}")
                elif direction == "INPUT":
                    if label.startswith("sdfh") and pin == "CLK":
                        continue
                    kind = "flops" if label.startswith("sdfh") else "gates"
                    if net is None and name in listed:
                        fail(f"used spare {name} pin {pin} is open")
                    elif net != f"{group}_low_{kind}":
                        changes.append(f"pin {pin} is on {net}, not on {group}_low_{kind}")
            if name in listed:
                listed_count += 1
                if not changes:
                    fail(f"spare {name} is listed as used but has no new connection")
            else:
                for change in changes:
                    fail(f"spare {name} {change}")
                if changes and used is not None:
                    fail(f"spare {name} has new connections but is not on the list of used spares")
            if label.startswith("sdfh"):
                x, y = location[0], location[1]
                expected = "fabric_clk" if x < row_start and y < band[0] else "core_clk"
                clock = clock_of(layout, masters, name)
                if clock != expected:
                    fail(f"spare flop {name} is clocked from {clock}, not from the {expected} tree")
        if xs:
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    worst = 0.0
    far = 0
    for name, (master, location) in layout.components.items():
        if location is None or name.startswith(SPARE_PREFIX) or NO_LOGIC.match(master):
            continue
        if master in (SRAM_BANK, SRAM_BUFFER):
            continue
        x, y = location[0], location[1]
        distance = min(math.hypot(max(llx - x, 0, x - urx), max(lly - y, 0, y - ury)) for llx, lly, urx, ury in boxes)
        worst = max(worst, distance)
        if distance > SPARE_REACH:
            far += 1
            if far <= 5:
                fail(f"cell {name} at ({x:.1f}, {y:.1f}) has no spare group within {SPARE_REACH} um ({distance:.1f})")
    if far > 5:
        fail(f"{far} cells have no spare group within {SPARE_REACH} um")
    usage = "" if used is None else f", {listed_count} listed as used"
    print(f"spares: {len(groups)} groups, {cells} cells{usage}, farthest logic cell {worst:.1f} um from a group")
    return groups


def check_scan(layout, masters, netlist_path):
    off_chain = synchronizer_flops(netlist_path, layout, masters)
    scan_flops = {name for name, (master, _) in layout.components.items()
                  if master.startswith("SDFH") and not name.startswith(SPARE_PREFIX)}
    plain_flops = {name for name, (master, _) in layout.components.items() if re.match(r"^DFF", master)}
    for name in sorted(off_chain & scan_flops)[:5]:
        fail(f"synchronizer flop {name} is a scan flop")
    for name in sorted(plain_flops - off_chain)[:5]:
        fail(f"flop {name} is not a scan flop")
    chained = {}
    clocks_count = defaultdict(int)
    for chain in range(CORE_CHAINS + FABRIC_CHAINS):
        port = f"scan_in[{chain}]"
        net = layout.pin_net.get(("PIN", port))
        if net is None:
            fail(f"{port} drives nothing")
            continue
        flops = []
        clocks = set()
        ended = False
        while True:
            successors = chain_successor(layout, masters, net)
            if len(successors) != 1:
                fail(f"chain {chain} forks or breaks after {len(flops)} flops ({len(successors)} successors)")
                break
            inst, pin = successors[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {pin}")
                ended = True
                break
            if inst in chained:
                fail(f"flop {inst} is on chains {chained[inst]} and {chain}")
                break
            chained[inst] = chain
            flops.append(inst)
            clocks.add(clock_of(layout, masters, inst))
            net = layout.pin_net.get((inst, "QN"))
        expected = "core_clk" if chain < CORE_CHAINS else "fabric_clk"
        if clocks != {expected}:
            fail(f"chain {chain} has flops on {sorted(str(c) for c in clocks)}, not only {expected}")
        if not flops:
            fail(f"chain {chain} is empty")
        clocks_count[expected] += 1
        print(f"chain {chain}: {len(flops)} flops on {expected}, {'ends at scan_out' if ended else 'open'}")
    missing = scan_flops - set(chained)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    for name in off_chain & set(chained):
        fail(f"synchronizer flop {name} is on chain {chained[name]}")
    for name in sorted(name for name in chained if name.startswith(SPARE_PREFIX))[:5]:
        fail(f"spare flop {name} is on chain {chained[name]}")


def check_layers(layout, settings):
    signal = settings.get("signal_layers", "")
    match = re.match(r"M(\d+)-M(\d+)$", signal if isinstance(signal, str) else "")
    if not match or int(match.group(2)) > TOP_SIGNAL_LAYER:
        fail(f"signal layers {signal} reach above M{TOP_SIGNAL_LAYER}")
    clock = settings.get("clock_layers", "")
    match = re.match(r"M(\d+)-M(\d+)$", clock if isinstance(clock, str) else "")
    if not match or int(match.group(2)) > TOP_SIGNAL_LAYER:
        fail(f"clock layers {clock} reach above M{TOP_SIGNAL_LAYER}")
    if set(settings.get("power_only_layers", [])) != POWER_ONLY_LAYERS:
        fail(f"settings give power-only layers {settings.get('power_only_layers')}, not M8 and M9")
    if not POWER_ONLY_LAYERS <= layout.special_layers:
        fail(f"the power grid does not reach {sorted(POWER_ONLY_LAYERS - layout.special_layers)}")
    extra = layout.special_nets - {settings.get("supply_net", "VDD"), settings.get("ground_net", "VSS")}
    if extra:
        fail(f"special nets other than the supplies: {sorted(extra)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--pins", required=True, help="integration notes with the pin table of the level")
    parser.add_argument("--level", required=True, help="level whose pin table applies")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = settings["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{SRAM_BANK}.lef", f"{platform}/lef/{SRAM_BUFFER}.lef"]
    masters = read_lef(lefs)

    floorplan = Layout(arguments.floorplan)
    core = starting_utilization(floorplan, masters, settings)
    placed = Layout(arguments.placed)
    if any(abs(a - b) > 1e-3 for a, b in zip(placed.core(), floorplan.core())):
        fail("the placed core differs from the floorplan's")
    banks = check_macros(placed, masters, settings, core)
    check_pins(placed, read_pin_table(arguments.pins, arguments.level))
    if isinstance(banks, dict) and len(banks) == 2:
        band = (max(box[3] for _, box in banks[1].values()), min(box[1] for _, box in banks[0].values()))
        check_spares(placed, masters, settings, band)
    check_scan(placed, masters, arguments.netlist)
    check_layers(placed, settings)

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        return 1
    print("floorplan check: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
