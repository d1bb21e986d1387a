#!/usr/bin/env python3
"""Counts the synthesized cells and registers of each RTL unit against the requirements' estimates."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef, read_settings
from unit_map import MACRO_MASTERS, PARENT, REGISTER_MASTERS, UNIT_ORDER, UNITS, attribute, unit_of

CLOCK_GATE_MASTERS = re.compile(r"^ICG")

# the requirements' groups and estimates, in cells
GROUPS = [
    ("engine", ("u_engine", "u_mularray"), 24000),
    ("factorization", ("u_factor",), 9000),
    ("assembler", ("u_assembler",), 6000),
    ("loader and bank addressing", ("u_loader", "u_bank0", "u_bank1", "u_link_sel"), 4000),
    ("output and register block", ("u_outstream", "u_regs"), 3000),
    ("control and crossings", ("u_ctrl", "u_cdc", "reset sync"), 4000),
    ("buffer wrappers", ("u_field_buf", "u_block_buf", "u_out_buf"), None),
    ("top level", ("top level",), None),
]
STEMS_SHOWN = 5
FEEDS_SHOWN = 6


def parse_verilog(path):
    """Modules of a structural netlist: ports with directions and widths, and instances with connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]*);", re.M)
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        rest = instance.sub("", declaration.sub("", body)).strip()
        if rest:
            raise SystemExit(f"{path}: module {name} has text this script does not read: {rest[:80]}")
        widths = {}
        directions = {}
        for kind, low_high, names in declaration.findall(body):
            bits = None
            if low_high:
                first, last = (int(value) for value in re.findall(r"-?\d+", low_high))
                bits = list(range(first, last - 1, -1)) if first >= last else list(range(first, last + 1))
            for signal in names.split(","):
                signal = signal.strip()
                if not signal:
                    continue
                widths[signal] = bits
                if kind != "wire":
                    directions[signal] = kind.upper()
        instances = []
        for inst in instance.finditer(declaration.sub("", body)):
            master, inst_name, connections = inst.groups()
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                pins[pin] = expr
            instances.append((master, inst_name.lstrip("\\"), pins))
        modules[name] = {"widths": widths, "directions": directions, "instances": instances}
    if not modules:
        raise SystemExit(f"{path}: no module")
    return modules


def split_expr(expr):
    """Net names of a connection, most significant first."""
    expr = expr.strip()
    if expr.startswith("{"):
        items = re.findall(r"\\\S+|[^\s,{}]+", expr[1:-1])
    else:
        items = [expr] if expr else []
    for item in items:
        if re.match(r"^\d+'", item):
            raise SystemExit(f"constant {item} in a connection, which this script does not follow")
    return [item.lstrip("\\").strip() for item in items]


def flatten(modules, top, masters):
    """Leaf cells and nets of the top module, with kept sub-modules expanded as 'instance/cell'."""
    cells = {}
    nets = defaultdict(list)

    def expand(module_name, prefix, port_map):
        module = modules[module_name]

        def net_of(name):
            base = re.sub(r"\[\d+\]$", "", name)
            if name in port_map:
                return port_map[name]
            if base in port_map and name == base:
                return port_map[base]
            return prefix + name

        for master, name, pins in module["instances"]:
            full = prefix + name
            if master in modules:
                sub = modules[master]
                mapping = {}
                for pin, expr in pins.items():
                    items = [net_of(item) for item in split_expr(expr)]
                    bits = sub["widths"].get(pin)
                    if bits is None:
                        mapping[pin] = items[0] if items else None
                    else:
                        if len(items) != len(bits):
                            raise SystemExit(f"{full}: {pin} has {len(items)} nets for {len(bits)} bits")
                        for bit, item in zip(bits, items):
                            mapping[f"{pin}[{bit}]"] = item
                expand(master, full + "/", mapping)
                continue
            if master not in masters:
                raise SystemExit(f"no LEF for {master} ({full})")
            cells[full] = master
            lef_pins = masters[master]["pins"]
            for pin, expr in pins.items():
                items = [net_of(item) for item in split_expr(expr)]
                if len(items) == 1 and pin in lef_pins:
                    nets[items[0]].append((full, pin))
                    continue
                bus = sorted((int(p[len(pin) + 1:-1]) for p in lef_pins if p.startswith(pin + "[")), reverse=True)
                if len(bus) != len(items):
                    raise SystemExit(f"{full}: {pin} has {len(items)} nets for {len(bus)} pins")
                for bit, item in zip(bus, items):
                    nets[item].append((full, f"{pin}[{bit}]"))

    expand(top, "", {})
    return cells, nets


def stem(name, key):
    """Name below the unit without bit indices: u_engine.link_matrix[3][317] gives link_matrix[][]."""
    prefix = "u_cdc." if key == "reset sync" else key + "."
    rest = name[len(prefix):] if name.startswith(prefix) else name
    rest = rest.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", rest).replace("/", ".")


def feed_group(name):
    """Label of a named cell: its unit, then its sub-instance below the unit, or its own register group."""
    key = unit_of(name)
    if key is None:
        return None
    parts = stem(name.split("/", 1)[0], key).split(".")
    return f"{key}:{'.'.join(parts[:-1]) if len(parts) > 1 else parts[0]}"


def feed_order(label):
    key, _, group = label.partition(":")
    return (UNIT_ORDER[key], group)


def unit_label(key):
    children = [child for child, parent in PARENT.items() if parent == key]
    label = f"``{key}``" if key.startswith("u_") else key
    return label + "".join(f" (without ``{child.rsplit('.', 1)[-1]}``)" for child in children)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="flow settings, for the platform and top")
    parser.add_argument("--table", required=True, help="reStructuredText tables to write")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = settings["platform"]
    top = settings["top"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{master}.lef" for master in MACRO_MASTERS]
    masters = read_lef(lefs)
    modules = parse_verilog(arguments.netlist)
    if top not in modules:
        raise SystemExit(f"{arguments.netlist}: no module {top}")
    cells, nets = flatten(modules, top, masters)
    label, rule, kind = attribute(cells, nets, masters, feed_group, feed_order)
    unit = {name: value.split(":", 1)[0] for name, value in label.items()}
    # synthesis's own tie cells count as logic
    for name, found in kind.items():
        if found != "tie cells":
            raise SystemExit(f"{name} is of a kind that the layout tools add ({found})")
        unit.setdefault(name, "top level")
        label.setdefault(name, "top level")
        rule[name] = "tie"

    counts = defaultdict(Counter)
    stems = defaultdict(Counter)
    feeds = defaultdict(Counter)
    macros = 0
    for name, master in cells.items():
        if master in MACRO_MASTERS:
            macros += 1
            continue
        feeds[unit[name]][label[name].partition(":")[2] or "-"] += 1
        keys = [unit[name]] + ([PARENT[unit[name]]] if unit[name] in PARENT else [])
        for key in keys:
            counts[key]["cells"] += 1
            if REGISTER_MASTERS.match(master):
                counts[key]["registers"] += 1
                if key == unit[name]:
                    stems[key][stem(name, key)] += 1
            elif CLOCK_GATE_MASTERS.match(master):
                counts[key]["clock gates"] += 1
            else:
                counts[key]["logic"] += 1
    total = Counter()
    for key, counter in counts.items():
        if key not in PARENT:
            total.update(counter)

    def row(label, counter, estimate=None, group=False):
        ratio = f"{counter['cells'] / estimate:.2f}" if estimate else "-"
        given = f"{estimate:,}" if estimate else "none given" if group else "-"
        return [f"   * - {label}", f"     - {counter['cells']:,}", f"     - {counter['registers']:,}",
                f"     - {counter['clock gates']:,}", f"     - {counter['logic']:,}", f"     - {given}", f"     - {ratio}"]

    lines = [f".. generated by scripts/unit_sizes.py from {arguments.netlist}; do not edit", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Group and unit", "     - Cells", "     - Registers", "     - Clock gates", "     - Other cells",
              "     - Estimate", "     - Cells / estimate"]
    estimated = Counter()
    estimate_total = 0
    for group, keys, estimate in GROUPS:
        present = [key for key in keys if key in counts]
        if not present:
            continue
        group_counter = Counter()
        for key in present:
            group_counter.update(counts[key])
        if estimate:
            estimated.update(group_counter)
            estimate_total += estimate
        lines += row(f"**{group}**", group_counter, estimate, True)
        for key in present:
            children = [child.rsplit(".", 1)[-1] for child, parent in PARENT.items() if parent == key]
            label = (f"``{key}``" if key.startswith("u_") else key) + "".join(f" (with ``{c}``)" for c in children)
            lines += row(label, counts[key])
            for child, parent in PARENT.items():
                if parent == key and child in counts:
                    lines += row(f"``{child}`` (within ``{key}``)", counts[child])
    lines += row("**groups with an estimate**", estimated, estimate_total, True)
    lines += row("**all cells**", total, None, True)
    lines.append("")

    rules = Counter(rule[name] for name in cells if cells[name] not in MACRO_MASTERS)
    lines += [
        f"The netlist holds {total['cells']:,} standard cells, all counted here, and {macros} SRAM macros, which are not."
        " Registers are the cells whose type starts with DFF, SDF, DHL or DLL (flip-flops and latches); clock"
        " gates are the ICG cells, counted apart. Cells named with a unit prefix"
        f" ({rules['name']:,}) belong to that unit. An inverter or buffer fed straight by such a register takes"
        f" the register's unit ({rules['register output']:,}). Every other cell, which synthesis names without a"
        " prefix, takes the unit and group (third table) of the nearest prefixed cells that its output feeds,"
        " counted in cells passed, the group with most such loads, and a tie by a hash of the cell's name"
        f" ({rules['fan-out']:,}); a cell that feeds none takes those of the nearest prefixed cells driving it"
        f" ({rules['fan-in']:,}), and {rules['none']:,} reach no prefixed"
        " cell (top level). Clock, scan-in and scan-enable pins are not followed. The reset synchronizers are"
        " counted with the control group, and the three buffer wrappers, which the estimates do not name, apart.",
        "",
    ]

    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Unit", "     - Registers", f"     - Largest register groups (bits), top {STEMS_SHOWN}",
              "     - Share of the unit's registers"]
    for key, _, _ in UNITS:
        if key not in stems:
            continue
        top_stems = stems[key].most_common(STEMS_SHOWN)
        shown = sum(count for _, count in top_stems)
        own = sum(stems[key].values())
        listed = ", ".join(f"``{name}`` {count:,}" for name, count in top_stems)
        lines += [f"   * - {unit_label(key)}", f"     - {own:,}", f"     - {listed}", f"     - {shown / own:.0%}"]
    lines += ["", "A register group is the register's name below the unit with its bit indices dropped, so that"
              " ``link_matrix[3][317]`` counts in ``link_matrix[][]``. Groups of ``u_recip`` are counted with it"
              " and not again under ``u_factor``.", ""]

    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Unit", "     - Cells", f"     - Largest groups by cells, top {FEEDS_SHOWN}",
              "     - Share of the unit's cells"]
    for key, _, _ in UNITS:
        if key not in feeds:
            continue
        own = sum(feeds[key].values())
        top_feeds = feeds[key].most_common(FEEDS_SHOWN)
        listed = ", ".join(f"``{name}`` {count:,}" for name, count in top_feeds)
        lines += [f"   * - {unit_label(key)}", f"     - {own:,}", f"     - {listed}",
                  f"     - {sum(count for _, count in top_feeds) / own:.0%}"]
    lines += ["", "Here a group is a sub-instance of the unit (an FP adder or multiplier, the reciprocal, a"
              " generate block) or, for the unit's own registers, a register group as above. A group's cells are"
              " its registers and the cells attributed to it by the rules of the first table, so that the logic"
              " computing a register's next value counts with that register.", ""]

    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{total['cells']} cells, {total['registers']} registers, {total['clock gates']} clock gates, {macros} macros")
    for group, keys, estimate in GROUPS:
        cells_in = sum(counts[key]["cells"] for key in keys if key in counts)
        print(f"{group}: {cells_in}" + (f" against {estimate}" if estimate else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
