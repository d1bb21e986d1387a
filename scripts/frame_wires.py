#!/usr/bin/env python3
"""Wiring of the FRAME change: trims the nets that lost pins, and splices the routed nets into the base DEF.

A net that lost pins and reaches the frozen layers is trimmed; one that stays on M1 to M4 (the spare
groups' tie nets) is routed anew, which also gives its remaining wire the area that the rules ask for."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA_NAME = re.compile(r"^VIA(\d)(\d)$")
REMOVABLE_LAYERS = {"M1", "M2", "M3", "M4"}
REMOVABLE_VIAS = {"VIA12", "VIA23", "VIA34", "VIA45"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_widths(lef):
    widths = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths and len(words) >= 2:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def read_changes(path):
    changes = {"new": [], "gain": {}, "lose": {}, "keep": {}, "left": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "new" and len(words) == 2:
                changes["new"].append(words[1])
            elif words[0] in ("gain", "lose") and len(words) == 4:
                changes[words[0]].setdefault(words[1], []).append((words[2], words[3]))
            elif words[0] in ("keep", "left") and len(words) == 9:
                changes[words[0]].setdefault(words[1], []).append((f"{words[2]}/{words[3]}", words[4],
                                                                   *(int(value) for value in words[5:])))
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    for name in changes["lose"]:
        if name not in changes["keep"]:
            fail(f"no pins kept on {name}")
    return changes


class Entry:
    """One net of the NETS section: its lines up to the wiring, and its wiring items."""

    def __init__(self, lines):
        text = " ".join(line.strip() for line in lines)
        if not text.endswith(";"):
            fail(f"net entry does not end: {text[:80]}")
        text = text[:-1].strip()
        self.name = ENTRY.match(text).group(1)
        head, routed, wiring = text.partition("+ ROUTED")
        self.head = head.strip()
        self.items = [item.strip() for item in wiring.split(" NEW ")] if routed else []
        if any("+" in item for item in self.items):
            fail(f"net {self.name} has properties after its wiring")

    def lines(self):
        if not self.items:
            return [f"    {self.head} ;\n"]
        result = [f"    {self.head}\n"]
        for number, item in enumerate(self.items):
            lead = "+ ROUTED" if number == 0 else "NEW"
            end = " ;" if number == len(self.items) - 1 else ""
            result.append(f"      {lead} {item}{end}\n")
        return result


def read_entries(path, names):
    """The entries of the named nets in the NETS section, and the number of nets."""
    entries = {}
    count = None
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                    count = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                break
            match = ENTRY.match(line)
            if match:
                current = [] if match.group(1) in names else None
                name = match.group(1)
            if current is not None:
                current.append(line)
                if line.rstrip().endswith(";"):
                    entries[name] = Entry(current)
                    current = None
    if count is None:
        fail(f"no NETS section in {path}")
    return entries, count


class Item:
    """A wiring item as a set of nodes (layer, x, y) that it touches."""

    def __init__(self, text, widths, unit):
        words = text.split()
        self.text = text
        self.layer = words[0]
        points = []
        last = None
        for x, y, _ in POINT.findall(text.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        rest = POINT.sub("", text.split("RECT")[0]).split()[1:]
        self.via = rest[0] if rest else None
        self.patch = "RECT" in text
        if not points or (self.via and len(points) != 1) or (self.patch and len(points) != 1) or len(points) > 2 \
                or len(rest) > 1:
            fail(f"unparsed wiring item: {text}")
        half = round(widths[self.layer] * unit / 2)
        self.layers = [self.layer]
        if self.via:
            match = VIA_NAME.match(self.via)
            if not match:
                fail(f"unknown via {self.via}")
            self.layers = [f"M{match.group(1)}", f"M{match.group(2)}"]
            x, y = points[0]
            self.boxes = [(layer, x - half, y - half, x + half, y + half) for layer in self.layers]
        elif self.patch:
            x, y = points[0]
            dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", text.split("RECT")[1]))
            # a patch joins the wire at its point, which can lie outside its rectangle
            self.boxes = [(self.layer, min(x, x + dx1), min(y, y + dy1), max(x, x + dx2), max(y, y + dy2))]
        else:
            (x1, y1), (x2, y2) = points[0], points[-1]
            self.boxes = [(self.layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]
        self.points = [(layer, x, y) for layer in self.layers for x, y in points]
        self.removable = (self.via in REMOVABLE_VIAS) if self.via else (self.layer in REMOVABLE_LAYERS)


def inside(node, box):
    layer, x, y = node
    return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]


def trim(entry, pins, left, widths, unit):
    """Removes the wiring that no longer leads to a pin, on M1 to M4 alone.

    On a net with wiring on M5 or above, the wire on M4 and the vias to M5 stay too, so that a stub
    that goes on to the frozen layers keeps a landing of the area that the rules ask for.

    Pins are their shapes on M1 and M2, where the cells have them."""
    items = [Item(text, widths, unit) for text in entry.items]
    if any(not item.removable and (item.via or item.layer != "M4") for item in items):
        for item in items:
            if item.via == "VIA45" or (not item.via and item.layer == "M4"):
                item.removable = False
    nodes = sorted({node for item in items for node in item.points})
    # a via joins the wires at its own point, a segment every point on it, a patch its anchor
    touching = [item.points if item.via or item.patch else
                [node for node in nodes if any(inside(node, box) for box in item.boxes)] for item in items]
    terminal = {node for node in nodes if any(inside(node, pin[1:]) for pin in pins)}
    alive = [True] * len(items)
    while True:
        degree = {}
        for number, item in enumerate(items):
            if alive[number] and not item.patch:
                for node in touching[number]:
                    degree[node] = degree.get(node, 0) + 1
        removed = False
        for number, item in enumerate(items):
            if not alive[number] or item.patch or not item.removable:
                continue
            joined = [node for node in touching[number] if degree.get(node, 0) > 1 or node in terminal]
            if len(joined) <= 1:
                alive[number] = False
                removed = True
                break
        if not removed:
            break
    for number, item in enumerate(items):
        if item.patch and alive[number]:
            anchors = [node for node in touching[number] if any(
                alive[other] and not items[other].patch and node in touching[other] for other in range(len(items)))]
            alive[number] = bool(anchors)
    for number, item in enumerate(items):
        for pin in left:
            if alive[number] and any(inside(node, pin[1:]) for node in touching[number]):
                fail(f"{entry.name}: {item.text} still reaches {pin[0]}, which left the net")
    pieces = connected_pins(items, touching, alive, pins)
    if len(pieces) != 1:
        fail(f"{entry.name}: the wire left after trimming joins its pins in {len(pieces)} pieces: {pieces}")
    kept = [item.text for number, item in enumerate(items) if alive[number]]
    dropped = [item.text for number, item in enumerate(items) if not alive[number]]
    return kept, dropped


def connected_pins(items, touching, alive, pins):
    """The groups of pins that the live wiring joins, a pin being its shapes of one name."""
    parent = {}

    def root(key):
        while parent.setdefault(key, key) != key:
            key = parent[key]
        return key

    def join(first, second):
        parent[root(first)] = root(second)

    for number, item in enumerate(items):
        if alive[number]:
            for node in touching[number]:
                join(("item", number), ("node", node))
    for pin in pins:
        for number, item in enumerate(items):
            if alive[number]:
                for node in touching[number]:
                    if inside(node, pin[1:]):
                        join(("pin", pin[0]), ("node", node))
        root(("pin", pin[0]))
    groups = {}
    for pin in {pin[0] for pin in pins}:
        groups.setdefault(root(("pin", pin)), []).append(pin)
    return sorted(sorted(group) for group in groups.values())


def on_frozen_layers(entry, widths, unit):
    return any(not Item(text, widths, unit).removable and Item(text, widths, unit).layer != "M4"
               for text in entry.items)


def prune(arguments):
    """Trims the nets that lost pins and reach the frozen layers; the others are routed anew."""
    changes = read_changes(arguments.changes)
    widths = read_widths(arguments.lef)
    entries, _ = read_entries(arguments.defin, set(changes["lose"]))
    report = open(arguments.report, "w")
    anew = open(arguments.anew, "w")
    for name in sorted(changes["lose"]):
        if name not in entries:
            fail(f"no net {name} in {arguments.defin}")
        if not on_frozen_layers(entries[name], widths, arguments.unit):
            report.write(f"{name}: all {len(entries[name].items)} wiring items removed, routed anew\n")
            anew.write(f"{name}\n")
            entries[name].items = []
            continue
        kept, dropped = trim(entries[name], changes["keep"][name], changes["left"].get(name, []), widths,
                             arguments.unit)
        if not dropped:
            fail(f"nothing trimmed from {name}, which lost {len(changes['lose'][name])} pins")
        report.write(f"{name}: {len(dropped)} of {len(kept) + len(dropped)} wiring items removed\n")
        for text in dropped:
            report.write(f"  removed {text}\n")
        entries[name].items = kept
    report.close()
    anew.close()
    write_with(arguments.defin, arguments.output, entries, [])


def write_with(source, output, replaced, appended):
    """Copies a DEF, with some NETS entries replaced and new ones added at the end of the section."""
    in_nets = False
    skipping = False
    done = set()
    with open(source) as handle, open(output, "w") as out:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                    line = f"NETS {int(line.split()[1]) + len(appended)} ;\n"
                out.write(line)
                continue
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if line.startswith("END NETS"):
                for entry in appended:
                    out.writelines(entry.lines())
                in_nets = False
                out.write(line)
                continue
            match = ENTRY.match(line)
            if match and match.group(1) in replaced:
                out.writelines(replaced[match.group(1)].lines())
                done.add(match.group(1))
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    missing = set(replaced) - done
    if missing:
        fail(f"nets not found in {source}: {sorted(missing)}")


def splice(arguments):
    changes = read_changes(arguments.changes)
    widths = read_widths(arguments.lef)
    changed = set(changes["gain"]) | set(changes["lose"])
    base, _ = read_entries(arguments.base, changed)
    connected, _ = read_entries(arguments.connected, changed)
    routed, _ = read_entries(arguments.routed, changed | set(changes["new"]))
    replaced = {}
    for name in sorted(changed):
        for source, entries in (("base", base), ("connected", connected)):
            if name not in entries:
                fail(f"no net {name} in the {source} DEF")
        entry = base[name]
        entry.head = connected[name].head
        if name in changes["lose"] and not on_frozen_layers(entry, widths, arguments.unit):
            if name not in routed or not routed[name].items:
                fail(f"the router left {name} unrouted")
            entry.items = routed[name].items
        elif name in changes["lose"]:
            entry.items, _ = trim(entry, changes["keep"][name], changes["left"].get(name, []), widths, arguments.unit)
        if name in changes["gain"]:
            if name not in routed or not routed[name].items:
                fail(f"the router left no wire for the new pins of {name}")
            entry.items = entry.items + routed[name].items
        replaced[name] = entry
    appended = []
    for name in changes["new"]:
        if name not in routed or not routed[name].items:
            fail(f"the router left new net {name} unrouted")
        appended.append(routed[name])
    write_with(arguments.base, arguments.output, replaced, appended)
    print(f"spliced {len(replaced)} changed nets and {len(appended)} new nets into {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trimming = commands.add_parser("prune", help="trim the nets that lost pins in a DEF")
    trimming.add_argument("--def", dest="defin", required=True)
    trimming.add_argument("--output", required=True)
    trimming.add_argument("--report", required=True)
    trimming.add_argument("--anew", required=True, help="the list of nets whose wiring was removed, to route")
    splicing = commands.add_parser("splice", help="the base DEF with the changed and new nets")
    splicing.add_argument("--base", required=True, help="the DEF that the change starts from")
    splicing.add_argument("--connected", required=True, help="the DEF with the new connections")
    splicing.add_argument("--routed", required=True, help="the DEF in which the router wired the changed nets")
    splicing.add_argument("--output", required=True)
    for command in (trimming, splicing):
        command.add_argument("--changes", required=True)
        command.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
        command.add_argument("--unit", type=int, default=1000, help="DEF units a micron")
    arguments = parser.parse_args()
    if arguments.command == "prune":
        prune(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
