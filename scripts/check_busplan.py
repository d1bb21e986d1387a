#!/usr/bin/env python3
"""Holds the routed design to the bus plan of the specification.

Each bus of the plan's table is followed through the routed DEF as a chain of groups: ports, SRAM
pins or registers, each fed from the one before through gates and buffers alone. A bit of a group
whose input cone holds no member of the group before it has a station that the plan lacks. For each
bus the check compares the width, the stations and the routing layers with the table. Layers count
on the wires between the groups; M1 and M2, which carry the pin access under every cell, count only
where the table names them, and at least LAYER_SHARE of the rest must lie on the layers that the
table names, in each direction.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_lef, read_settings, unescape  # noqa: E402

LAYER_SHARE = 0.8
REGISTER = re.compile(r"^(SDFH|DFF)")
MACROS = ("fakeram_256x64", "fakeram7_128x64")
FLAVORS = ("R", "L", "SL")


def group(kind, pattern, station=False):
    return {"kind": kind, "pattern": re.compile(pattern), "station": station}


def bank_macro(bank, pins):
    return rf"^u_bank{bank}\.g_macro\[\d+\]\.u_sram\.u_macro/({pins})(\[\d+\])?$"


# the design's groups for each bus of the table; width counts at the group marked by "width"
BUSES = {
    "link input": {
        "chain": [group("port", r"^link_t(data\[\d+\]|valid|last|user)$"),
                  group("register", r"^u_loader\.station_(data|valid|last|user)\b", station=True)],
        "width": 0,
    },
    "inverse output": {
        "chain": [group("register", r"^u_outstream\.inv_t(data|valid|last)\b", station=True),
                  group("port", r"^inv_t(data\[\d+\]|valid|last)$")],
        "width": 1,
    },
    "multiplier operands": {
        "chain": [group("register", r"^u_(engine|factor)\."),
                  group("register", r"^u_mularray\.operand_[ab]\b")],
        "width": 1,
    },
    "configuration snapshot": {
        "chain": [group("register", r"^u_cdc\.cfg_hold\b"),
                  group("register", r"^u_cdc\.cfg_(coeff|diag|extents)\b")],
        "width": 1,
    },
    "status snapshot": {
        "chain": [group("register", r"^u_cdc\.status_hold\b"),
                  group("register", r"^u_cdc\.status_fabric\b")],
        "width": 1,
    },
}
for number in (0, 1):
    BUSES[f"loader write, bank {number}"] = {
        "row": "loader write, each bank",
        "chain": [group("register", r"^u_loader\.wr_(data|addr|macro_en|macro_hi)\b"),
                  group("register", rf"^u_bank{number}\.macro_(wdata|addr|ce|we)\b", station=True),
                  group("macro", bank_macro(number, "wd_in|addr_in|ce_in|we_in"))],
        "width": 0,
    }
    BUSES[f"link read, bank {number}"] = {
        "row": "link read, each bank",
        "chain": [group("macro", bank_macro(number, "rd_out")),
                  group("register", rf"^u_bank{number}\.rd_data\b", station=True),
                  group("register", r"^u_link_sel\.link_data\b", station=True),
                  group("register", r"^u_engine\.link_matrix\b")],
        "width": 1,
    }


def read_plan(path, num_mult):
    lines = open(path).read().splitlines()
    if "Bus plan" not in lines:
        raise SystemExit(f"{path}: no section Bus plan")
    index = lines.index("Bus plan")
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        index += 1
    rows = []
    for line in lines[index + 1:]:
        if line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    if not rows or rows[0][0] != "Bus":
        raise SystemExit(f"{path}: the bus plan table has no header row")
    plan = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise SystemExit(f"{path}: bus plan row {row} does not have five cells")
        name, width, _, stations, layers = row
        plan[name] = {"width": parse_width(width, num_mult), "at_least": "and more" in width,
                      "stations": int(re.match(r"\d+", stations).group(0)), "layers": parse_layers(layers)}
    return plan


def parse_width(text, num_mult):
    text = text.replace("``NUM_MULT``", str(num_mult)).split("(")[0]
    total = 0
    for term in re.findall(r"\d+(?:\s*x\s*\d+)?", text):
        factors = [int(value) for value in re.findall(r"\d+", term)]
        product = 1
        for factor in factors:
            product *= factor
        total += product
    if not total:
        raise SystemExit(f"no width in '{text}'")
    return total


def parse_layers(text):
    if text.strip() == "local":
        return None
    layers = set()
    for low, high in re.findall(r"M(\d+) to M(\d+)", text):
        layers.update(f"M{number}" for number in range(int(low), int(high) + 1))
    layers.update(re.findall(r"M\d+", text))
    if not layers:
        raise SystemExit(f"no layers in '{text}'")
    return layers


class Routed:
    def __init__(self, path, masters):
        self.components = {}
        self.port_direction = {}
        self.net_pins = {}
        self.pin_net = {}
        self.pins_of = defaultdict(list)
        self.wire = {}
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                parts = text.split()
                self.components[unescape(parts[1])] = parts[2]
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                self.port_direction[unescape(text.split()[1])] = direction.group(1) if direction else None
            else:
                self.read_net(text)
        self.masters = masters

    def read_net(self, text):
        name = unescape(text.split()[1])
        routed = text.find("+ ROUTED")
        head = text if routed < 0 else text[:routed]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.net_pins[name] = pins
        for pin in pins:
            self.pin_net[pin] = name
            self.pins_of[pin[0]].append(pin)
        lengths = defaultdict(float)
        if routed >= 0:
            for segment in re.split(r"\+ ROUTED|NEW", text[routed:])[1:]:
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
                x0 = y0 = None
                for x, y in points:
                    x1 = x0 if x == "*" else float(x)
                    y1 = y0 if y == "*" else float(y)
                    if x0 is not None:
                        lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
                    x0, y0 = x1, y1
        self.wire[name] = lengths

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        return self.masters.get(self.components[inst], {}).get("pins", {}).get(pin)

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                if self.port_direction.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None


def member_name(inst, pin, kind):
    if kind == "port":
        return pin
    if kind == "macro":
        return f"{inst}/{pin}"
    return re.sub(r"\$.*$", "", inst)


def members(routed, chain_group):
    found = {}
    kind = chain_group["kind"]
    pattern = chain_group["pattern"]
    if kind == "port":
        for net, pins in routed.net_pins.items():
            for inst, pin in pins:
                if inst == "PIN" and pattern.search(pin):
                    found[pin] = ("PIN", pin)
    elif kind == "macro":
        for (inst, pin), _ in routed.pin_net.items():
            if inst != "PIN" and routed.components.get(inst) in MACROS and pattern.search(f"{inst}/{pin}"):
                found[f"{inst}/{pin}"] = (inst, pin)
    else:
        for inst, master in routed.components.items():
            if REGISTER.match(master) and pattern.search(inst):
                found[re.sub(r"\$.*$", "", inst)] = (inst, "D")
    return found


def input_cone(routed, start):
    """Registers, ports and SRAM outputs that reach the pin through gates alone, with the nets passed."""
    sources = set()
    nets = set()
    frontier = [routed.pin_net.get(start)]
    while frontier:
        net = frontier.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        source = routed.driver(net)
        if source is None:
            continue
        inst, pin = source
        if inst == "PIN":
            sources.add(("port", pin))
            continue
        master = routed.components[inst]
        if master in MACROS:
            sources.add(("macro", f"{inst}/{pin}"))
        elif REGISTER.match(master):
            sources.add(("register", re.sub(r"\$.*$", "", inst)))
        else:
            for other_inst, other_pin in routed.pins_of[inst]:
                if routed.direction(other_inst, other_pin) == "INPUT":
                    frontier.append(routed.pin_net.get((other_inst, other_pin)))
    return sources, nets


def check_bus(name, bus, plan_row, routed, directions, report):
    failures = []
    chain = bus["chain"]
    groups = [members(routed, chain_group) for chain_group in chain]
    for chain_group, found in zip(chain, groups):
        if not found:
            failures.append(f"{name}: no {chain_group['kind']} matches {chain_group['pattern'].pattern}")
    if failures:
        return failures

    wire_nets = set()
    for index in range(1, len(chain)):
        previous = {(chain[index - 1]["kind"], key) for key in groups[index - 1]}
        reached = set()
        missing = []
        for key, pin in groups[index].items():
            sources, nets = input_cone(routed, pin)
            hits = sources & previous
            if hits:
                reached.update(hits)
                wire_nets.update(nets)
            else:
                missing.append(key)
        if missing:
            failures.append(f"{name}: {len(missing)} bits of stage {index} are not fed by stage {index - 1} through gates"
                            f" alone (a station the plan lacks, or a broken bus), such as {sorted(missing)[:3]}")
        if index == 1:
            groups[0] = {key: value for key, value in groups[0].items() if (chain[0]["kind"], key) in reached}

    width = len(groups[bus["width"]])
    stations = sum(1 for chain_group in chain if chain_group["station"])
    report.append(f"{name}: width {width}, stations {stations}, {len(wire_nets)} nets")
    expected = plan_row["width"]
    if (plan_row["at_least"] and width < expected) or (not plan_row["at_least"] and width != expected):
        failures.append(f"{name}: width {width}, the plan gives {expected}{' or more' if plan_row['at_least'] else ''}")
    if stations != plan_row["stations"]:
        failures.append(f"{name}: {stations} stations, the plan gives {plan_row['stations']}")

    lengths = defaultdict(float)
    for net in wire_nets:
        for layer, length in routed.wire.get(net, {}).items():
            lengths[layer] += length
    summary = " ".join(f"{layer} {lengths[layer] / 1000:.0f}" for layer in sorted(lengths))
    report.append(f"  wire um by layer: {summary}")
    allowed = plan_row["layers"]
    if allowed is None:
        report.append("  layers: local, not judged")
        return failures
    counted = {layer for layer in lengths if layer not in ("M1", "M2") or layer in allowed}
    for direction in ("HORIZONTAL", "VERTICAL"):
        layers = [layer for layer in counted if directions.get(layer) == direction]
        total = sum(lengths[layer] for layer in layers)
        planned = sum(lengths[layer] for layer in layers if layer in allowed)
        if total == 0:
            continue
        share = planned / total
        report.append(f"  {direction.lower()}: {share:.1%} of {total / 1000:.0f} um on {sorted(allowed)}")
        if share < LAYER_SHARE:
            failures.append(f"{name}: {share:.1%} of the {direction.lower()} wire on the plan's layers"
                            f" {sorted(allowed)}, under {LAYER_SHARE:.0%}")
    return failures


def layer_directions(path):
    directions = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="the specification with the bus plan table")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--num-mult", type=int, default=2)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    platform = read_settings(arguments.settings)["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in MACROS]
    masters = read_lef(lefs)
    directions = layer_directions(f"{platform}/lef/asap7_tech_1x_201209.lef")
    plan = read_plan(arguments.plan, arguments.num_mult)
    routed = Routed(arguments.def_file, masters)

    failures = []
    report = []
    rows_seen = set()
    for name, bus in BUSES.items():
        row = bus.get("row", name)
        if row not in plan:
            failures.append(f"{name}: the plan has no row '{row}'")
            continue
        rows_seen.add(row)
        failures += check_bus(name, bus, plan[row], routed, directions, report)
    for row in plan:
        if row not in rows_seen:
            failures.append(f"the plan's bus '{row}' has no description in this check")

    report += [f"FAIL {failure}" for failure in failures]
    report.append(f"bus plan check: {len(failures)} failures" if failures else "bus plan check: the layout matches the plan")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
