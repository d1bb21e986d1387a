#!/usr/bin/env python3
"""Holds the routed design to the bus plan of the specification.

Each bus of the plan's table is followed through the DEF as a chain of groups (ports, SRAM pins or
registers), each fed from the one before through gates and buffers alone. The stations of a bus are
counted from the netlist alone: for every data bit at the bus's far end, the fewest registers that
lie between it and the near end. The bus's wire is that of the nets on paths from one group to the
next. Each wire segment counts in its own direction, east-west or north-south, and at least
LAYER_SHARE of each direction's wire must lie on the layers that the table names for that
direction. M1 and M2, which carry the pin access under every cell, count only where the table names
them. With --nets the check also writes each bus's nets with the layer range that the table gives
them, for the router.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_lef, read_settings, unescape  # noqa: E402

LAYER_SHARE = 0.8
MAX_STATIONS = 4
PIN_ACCESS = ("M1", "M2")
REGISTER = re.compile(r"^(SDFH|DFF)")
MACROS = ("fakeram_256x64", "fakeram7_128x64")
FLAVORS = ("R", "L", "SL")
DIRECTIONS = {"east-west": "east-west", "north-south": "north-south"}


def group(kind, pattern):
    return {"kind": kind, "pattern": re.compile(pattern)}


def bank_macro(bank, pins):
    return rf"^u_bank{bank}\.g_macro\[\d+\]\.u_sram\.u_macro/({pins})(\[\d+\])?$"


# each bus's chain of groups, the group whose size is the width, and the two ends between which
# the stations are counted, on the data bits
BUSES = {
    "link input": {
        "chain": [group("port", r"^link_t(data\[\d+\]|valid|last|user)$"),
                  group("register", r"^u_loader\.station_(data|valid|last|user)\b")],
        "width": 0,
        "near": group("port", r"^link_tdata\[\d+\]$"),
        "far": group("register", r"^u_loader\.queue\b"),
    },
    "inverse output": {
        "chain": [group("register", r"^u_outstream\.inv_t(data|valid|last)\b"),
                  group("port", r"^inv_t(data\[\d+\]|valid|last)$")],
        "width": 1,
        "near": group("any", r"^(u_out_buf\.u_sram\.u_macro/rd_out\[\d+\]|u_outstream\.low_word)"),
        "far": group("port", r"^inv_tdata\[\d+\]$"),
    },
    "multiplier operands": {
        "chain": [group("register", r"^u_(engine|factor)\."),
                  group("register", r"^u_mularray\.operand_[ab]\b")],
        "width": 1,
        "near": group("register", r"^u_(engine|factor)\."),
        "far": group("register", r"^u_mularray\.operand_[ab]\b"),
    },
    "configuration snapshot": {
        "chain": [group("register", r"^u_cdc\.cfg_hold\b"),
                  group("register", r"^u_cdc\.cfg_(coeff|diag|extents)\b")],
        "width": 1,
        "near": group("register", r"^u_cdc\.cfg_hold\b"),
        "far": group("register", r"^u_cdc\.cfg_(coeff|diag|extents)\b"),
    },
    "status snapshot": {
        "chain": [group("register", r"^u_cdc\.status_hold\b"),
                  group("register", r"^u_cdc\.status_fabric\b")],
        "width": 1,
        "near": group("register", r"^u_cdc\.status_hold\b"),
        "far": group("register", r"^u_cdc\.status_fabric\b"),
    },
}
for number in (0, 1):
    BUSES[f"loader write, bank {number}"] = {
        "row": "loader write, each bank",
        "chain": [group("register", r"^u_loader\.wr_(data|addr|macro_en|macro_hi)\b"),
                  group("register", rf"^u_bank{number}\.macro_(wdata|addr|ce|we)\b"),
                  group("macro", bank_macro(number, "wd_in|addr_in|ce_in|we_in"))],
        "width": 0,
        "near": group("register", r"^u_loader\.wr_data\b"),
        "far": group("macro", bank_macro(number, "wd_in")),
    }
    BUSES[f"link read, bank {number}"] = {
        "row": "link read, each bank",
        "chain": [group("macro", bank_macro(number, "rd_out")),
                  group("register", rf"^u_bank{number}\.rd_data\b"),
                  group("register", r"^u_link_sel\.link_data\b"),
                  group("register", r"^u_engine\.link_matrix\b")],
        "width": 1,
        "near": group("macro", bank_macro(number, "rd_out")),
        "far": group("register", r"^u_engine\.link_matrix\b"),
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
    header = [cell.lower() for cell in rows[0]]
    expected = ["bus", "width", "from, to", "stations", "east-west", "north-south"]
    if header != expected:
        raise SystemExit(f"{path}: the bus plan table's columns are {header}, not {expected}")
    plan = {}
    for row in rows[1:]:
        if len(row) != len(expected):
            raise SystemExit(f"{path}: bus plan row {row} does not have {len(expected)} cells")
        name, width, _, stations, east_west, north_south = row
        plan[name] = {"width": parse_width(width, num_mult), "at_least": "and more" in width,
                      "stations": int(re.match(r"\d+", stations).group(0)),
                      "layers": {"east-west": parse_layers(east_west), "north-south": parse_layers(north_south)}}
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
    layers = set()
    for low, high in re.findall(r"M(\d+) to M(\d+)", text):
        layers.update(f"M{number}" for number in range(int(low), int(high) + 1))
    layers.update(re.findall(r"M\d+", text))
    if not layers:
        raise SystemExit(f"no layers in '{text}'")
    return layers


class Routed:
    def __init__(self, path, masters):
        self.masters = masters
        self.components = {}
        self.port_direction = {}
        self.net_pins = {}
        self.pin_net = {}
        self.pins_of = defaultdict(list)
        self.wire = {}
        self.def_name = {}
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

    def read_net(self, text):
        raw = text.split()[1]
        name = unescape(raw)
        self.def_name[name] = raw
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
                        lengths[(layer, "east-west")] += abs(x1 - x0)
                        lengths[(layer, "north-south")] += abs(y1 - y0)
                    x0, y0 = x1, y1
        self.wire[name] = lengths

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.port_direction.get(pin) == "INPUT" else "INPUT"
        return self.masters.get(self.components[inst], {}).get("pins", {}).get(pin)

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.components[inst]
        if master in MACROS:
            return "macro"
        if REGISTER.match(master):
            return "register"
        return "gate"

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def outputs(self, inst, pin):
        """Nets driven by a group member: a port's or SRAM pin's net, or a register's outputs."""
        if self.kind(inst) == "register":
            return [self.pin_net[other] for other in self.pins_of[inst]
                    if self.direction(*other) == "OUTPUT" and other in self.pin_net]
        return [self.pin_net[(inst, pin)]] if (inst, pin) in self.pin_net else []


def member_key(routed, inst, pin):
    kind = routed.kind(inst)
    if kind == "port":
        return ("port", pin)
    if kind == "macro":
        return ("macro", f"{inst}/{pin}")
    return ("register", re.sub(r"\$.*$", "", inst))


def members(routed, chain_group):
    """Group members by name, each with the pin that receives the bus: D, an SRAM input or a port."""
    found = {}
    kind = chain_group["kind"]
    pattern = chain_group["pattern"]
    if kind in ("port", "any"):
        for (inst, pin) in routed.pin_net:
            if inst == "PIN" and pattern.search(pin):
                found[pin] = ("PIN", pin)
    if kind in ("macro", "any"):
        for (inst, pin) in routed.pin_net:
            if inst != "PIN" and routed.components.get(inst) in MACROS and pattern.search(f"{inst}/{pin}"):
                found[f"{inst}/{pin}"] = (inst, pin)
    if kind in ("register", "any"):
        for inst, master in routed.components.items():
            if REGISTER.match(master) and pattern.search(inst):
                found[re.sub(r"\$.*$", "", inst)] = (inst, "D")
    return found


def input_cone(routed, start, cache=None):
    """Registers, ports and SRAM outputs that reach the pin through gates alone, with the nets passed."""
    if cache is not None and start in cache:
        return cache[start]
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
        if routed.kind(inst) == "gate":
            for other in routed.pins_of[inst]:
                if routed.direction(*other) == "INPUT":
                    frontier.append(routed.pin_net.get(other))
        else:
            sources.add(member_key(routed, inst, pin))
    if cache is not None:
        cache[start] = (sources, nets)
    return sources, nets


def output_cone(routed, nets):
    """Nets reached from the given nets through gates alone."""
    reached = set()
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in routed.net_pins.get(net, []):
            if inst == "PIN" or routed.kind(inst) != "gate" or routed.direction(inst, pin) != "INPUT":
                continue
            for other in routed.pins_of[inst]:
                if routed.direction(*other) == "OUTPUT" and other in routed.pin_net:
                    frontier.append(routed.pin_net[other])
    return reached


def count_stations(routed, bus, cache):
    """For each far-end data bit, the fewest registers between it and a near-end member."""
    near = members(routed, bus["near"])
    far = members(routed, bus["far"])
    near_keys = {member_key(routed, *pin) for pin in near.values()}
    far_names = {key for key, pin in far.items() if pin[1] == "D"}
    registers = {}
    for inst in routed.components:
        if routed.kind(inst) == "register":
            registers.setdefault(re.sub(r"\$.*$", "", inst), (inst, "D"))
    counts = {}
    for key, pin in far.items():
        depth = None
        level = {pin}
        seen = set()
        for stations in range(MAX_STATIONS + 1):
            following = set()
            for start in level:
                sources, _ = input_cone(routed, start, cache)
                if sources & near_keys:
                    depth = stations
                    break
                for kind, name in sources:
                    if kind == "register" and name not in far_names and name not in seen:
                        seen.add(name)
                        following.add(registers[name])
            if depth is not None or not following:
                break
            level = following
        counts[key] = depth
    return counts


def check_bus(name, bus, plan_row, routed, report, cache):
    failures = []
    chain = bus["chain"]
    groups = [members(routed, chain_group) for chain_group in chain]
    for chain_group, found in zip(chain, groups):
        if not found:
            failures.append(f"{name}: no {chain_group['kind']} matches {chain_group['pattern'].pattern}")
    for end in ("near", "far"):
        if not members(routed, bus[end]):
            failures.append(f"{name}: no {bus[end]['kind']} matches {bus[end]['pattern'].pattern}")
    if failures:
        return failures, set()

    wire_nets = set()
    for index in range(1, len(chain)):
        previous = {(chain[index - 1]["kind"], key) for key in groups[index - 1]}
        reached = set()
        missing = []
        cone_nets = set()
        for key, pin in groups[index].items():
            sources, nets = input_cone(routed, pin, cache)
            hits = sources & previous
            if hits:
                reached.update(hits)
                cone_nets.update(nets)
            else:
                missing.append(key)
        if missing:
            failures.append(f"{name}: {len(missing)} bits of group {index} are not fed by group {index - 1} through gates"
                            f" alone (a station the plan lacks, or a broken bus), such as {sorted(missing)[:3]}")
        if index == 1:
            groups[0] = {key: value for key, value in groups[0].items() if (chain[0]["kind"], key) in reached}
        start_nets = set()
        for inst, pin in groups[index - 1].values():
            start_nets.update(routed.outputs(inst, pin))
        wire_nets.update(cone_nets & output_cone(routed, start_nets))

    width = len(groups[bus["width"]])
    counts = count_stations(routed, bus, cache)
    found = sorted({count for count in counts.values() if count is not None})
    unreached = sorted(key for key, count in counts.items() if count is None)
    report.append(f"{name}: width {width}, stations {', '.join(map(str, found)) or 'none'} over {len(counts)} data bits,"
                  f" {len(wire_nets)} nets")
    expected = plan_row["width"]
    if (plan_row["at_least"] and width < expected) or (not plan_row["at_least"] and width != expected):
        failures.append(f"{name}: width {width}, the plan gives {expected}{' or more' if plan_row['at_least'] else ''}")
    if unreached:
        failures.append(f"{name}: {len(unreached)} data bits reach the near end through no more than {MAX_STATIONS}"
                        f" registers, such as {unreached[:3]}")
    wrong = sorted(key for key, count in counts.items() if count is not None and count != plan_row["stations"])
    if wrong:
        failures.append(f"{name}: {len(wrong)} data bits pass {sorted({counts[key] for key in wrong})} stations,"
                        f" the plan gives {plan_row['stations']}, such as {wrong[:3]}")

    lengths = defaultdict(float)
    for net in wire_nets:
        for key, length in routed.wire.get(net, {}).items():
            lengths[key] += length
    for direction in ("east-west", "north-south"):
        allowed = plan_row["layers"][direction]
        layers = sorted({layer for layer, way in lengths if way == direction and lengths[(layer, way)] > 0})
        summary = " ".join(f"{layer} {lengths[(layer, direction)] / 1000:.0f}" for layer in layers)
        counted = [layer for layer in layers if layer not in PIN_ACCESS or layer in allowed]
        total = sum(lengths[(layer, direction)] for layer in counted)
        planned = sum(lengths[(layer, direction)] for layer in counted if layer in allowed)
        if total == 0:
            report.append(f"  {direction}: no wire beyond the pin access ({summary or 'none'} um)")
            continue
        share = planned / total
        report.append(f"  {direction}: {share:.1%} of {total / 1000:.0f} um on {sorted(allowed)}; um by layer: {summary}")
        if share < LAYER_SHARE:
            failures.append(f"{name}: {share:.1%} of the {direction} wire on the plan's layers {sorted(allowed)},"
                            f" under {LAYER_SHARE:.0%}")
    return failures, wire_nets


def layer_range(plan_row):
    """The layers that the router may give a bus: from the pin access to the highest planned layer."""
    numbers = [int(layer[1:]) for layers in plan_row["layers"].values() for layer in layers]
    return f"M{min(numbers + [2])}-M{max(numbers)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="the specification with the bus plan table")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--num-mult", type=int, default=2)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", help="writes each bus's nets with its layer range, one net a line")
    arguments = parser.parse_args()

    platform = read_settings(arguments.settings)["platform"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in MACROS]
    masters = read_lef(lefs)
    plan = read_plan(arguments.plan, arguments.num_mult)
    routed = Routed(arguments.def_file, masters)

    failures = []
    report = []
    rows_seen = set()
    cache = {}
    net_ranges = {}
    for name, bus in BUSES.items():
        row = bus.get("row", name)
        if row not in plan:
            failures.append(f"{name}: the plan has no row '{row}'")
            continue
        rows_seen.add(row)
        bus_failures, nets = check_bus(name, bus, plan[row], routed, report, cache)
        failures += bus_failures
        for net in nets:
            net_ranges.setdefault(net, layer_range(plan[row]))
    for row in plan:
        if row not in rows_seen:
            failures.append(f"the plan's bus '{row}' has no description in this check")

    report += [f"FAIL {failure}" for failure in failures]
    report.append(f"bus plan check: {len(failures)} failures" if failures else "bus plan check: the layout matches the plan")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            for net in sorted(net_ranges):
                if routed.driver(net) is not None:
                    handle.write(f"{net_ranges[net]} {routed.def_name[net]}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
