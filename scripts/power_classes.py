#!/usr/bin/env python3
"""Sums the sign-off's power per instance of a routed layout by class of cell, with the clock gates' loads."""

import argparse
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from check_floorplan import read_lef
from unit_map import UNIT_ORDER, attribute, read_def, unescape

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVORS = ("R", "L", "SL")
PASS_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_MASTERS = re.compile(r"^ICG")
TAP_MASTERS = re.compile(r"^TAPCELL")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
TIE_MASTERS = re.compile(r"^TIE(HI|LO)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clkinv)")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|split|wire|max_\w*?|fanout|input|output)\d+$|^\w+_port_buffer\d*$")
REMAP_NAMES = re.compile(r"^remap\d+")
SPARE_PREFIX = "spare_"
CLOCK_PIN = "CLK"
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")

CLASSES = [
    ("macros", "SRAM macros", "master defined in an SRAM LEF"),
    ("clock buffers", "clock tree: buffers and inverters",
     "named ``clkbuf*``, ``clkload*`` or ``clkinv*``, or a buffer or inverter on a net traced from a clock root"),
    ("clock gates", "clock tree: clock gates", "master ``ICG*``"),
    ("flops", "flops", "master with a ``CLK`` input that is not ``ICG*`` (``DFF*``, ``SDF*``, latches)"),
    ("hold buffers", "hold buffers", "named ``hold<n>``"),
    ("repair buffers", "repair buffers",
     "named ``rebuffer``, ``load_slew``, ``split``, ``wire``, ``max_*``, ``fanout``, ``input`` or ``output`` with a"
     " number, or ``*_port_buffer``"),
    ("remapped cells", "remapped cells", "named ``remap<n>``"),
    ("logic", "combinational logic", "every other standard cell"),
    ("spare cells", "spare cells", "named ``spare_*``"),
    ("taps", "taps and row-end cells", "master ``TAPCELL*``"),
    ("fill", "fill", "master ``FILLER*`` or ``DECAP*``"),
    ("tie cells", "tie cells", "master ``TIEHI*`` or ``TIELO*``, not a spare"),
]
PHYSICAL = ("taps", "fill")


def fail(message):
    raise SystemExit(f"FAIL power_classes: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: header is {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: line not read: {line.strip()[:100]}")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()[:100]}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total:"
                     f" {line.strip()[:100]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    """Toggle rate and duty by pin or port name, with '/' read as '.'."""
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = entry.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: line not read: {line.strip()[:100]}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity that is not a number: {line.strip()[:100]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def component_names(path):
    names = set()
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return names
            elif inside and words[0] == "-":
                names.add(unescape(words[1]))
    fail(f"{path} has no complete COMPONENTS section")


def read_macro_power(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{path} states no power.macro_mw")
    return stated


def base_name(name):
    return name.rsplit("/", 1)[-1].rsplit(".", 1)[-1]


def flavor_of(master):
    match = FLAVOR.search(master)
    return match.group(1) if match else None


def mw(value):
    return f"{value * 1e3:,.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    lines.append("")
    return lines


class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, area, power):
        self.count += 1
        self.area += area
        for index in range(4):
            self.power[index] += power[index]

    def merge(self, other):
        self.count += other.count
        self.area += other.area
        for index in range(4):
            self.power[index] += other.power[index]

    def cells(self):
        return [f"{self.count:,}", f"{self.area:,.1f}"] + [mw(value) for value in self.power]


def total_of(sums):
    result = Sum()
    for item in sums:
        result.merge(item)
    return result


def unit_label(key):
    return f"``{key}``" if key.startswith("u_") else key


def unit_sort(keys):
    return sorted(keys, key=lambda key: (UNIT_ORDER.get(key, len(UNIT_ORDER)), key))


class Clocks:
    """Clock nets of the layout, traced back from every clock pin through buffers, inverters and gates."""

    def __init__(self, cells, nets, masters):
        self.cells = cells
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for net, terminals in nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.ports[net] = pin
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = inst
                else:
                    self.loads[net].append((inst, pin))
        self.upstream = {}
        self.passes = {}

    def direction(self, inst, pin):
        return self.masters[self.cells[inst]]["pins"].get(pin)

    def is_pass(self, inst):
        master = self.cells[inst]
        if master not in self.passes:
            pins = self.masters[master]["pins"]
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            self.passes[master] = bool(PASS_MASTERS.match(master)) and len(inputs) == 1 and len(outputs) == 1
        return self.passes[master]

    def input_of(self, inst):
        pins = self.masters[self.cells[inst]]["pins"]
        return next(pin for pin, direction in pins.items() if direction == "INPUT")

    def output_of(self, inst):
        pins = self.masters[self.cells[inst]]["pins"]
        return next(pin for pin, direction in pins.items() if direction == "OUTPUT")

    def trace(self, net):
        """Root of a clock net (a port, or the cell that drives it) and the nearest clock gate upstream."""
        if net in self.upstream:
            return self.upstream[net]
        inst = self.driver.get(net)
        if inst is None:
            result = (f"port {self.ports[net]}" if net in self.ports else "undriven", None, net)
        elif self.is_pass(inst):
            upper = self.net_of.get((inst, self.input_of(inst)))
            result = self.trace(upper) if upper else (f"{inst} (input unconnected)", None, net)
        elif GATE_MASTERS.match(self.cells[inst]):
            upper = self.net_of.get((inst, CLOCK_PIN))
            root, _, root_net = self.trace(upper) if upper else (f"{inst} (clock unconnected)", None, net)
            result = (root, inst, root_net)
        else:
            result = (f"{inst} ({self.cells[inst]})", None, net)
        self.upstream[net] = result
        return result

    def tree(self, root_nets):
        """Buffers, inverters and gates reached from the root nets, and the pins they feed that are not clock pins."""
        members = set()
        stray = []
        pending = list(root_nets)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for inst, pin in self.loads.get(net, ()):
                following = None
                if self.is_pass(inst):
                    following = self.output_of(inst)
                elif GATE_MASTERS.match(self.cells[inst]) and pin == CLOCK_PIN:
                    following = self.output_of(inst)
                elif pin.upper() != CLOCK_PIN:
                    stray.append((inst, pin))
                if following is None:
                    continue
                members.add(inst)
                lower = self.net_of.get((inst, following))
                if lower is not None and lower not in seen:
                    seen.add(lower)
                    pending.append(lower)
        return members, stray


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off's power per instance (instances.tsv)")
    parser.add_argument("--activity", required=True, help="the sign-off's activity (activity.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of a stage that adds hold buffers, in flow order")
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="SRAM LEF")
    parser.add_argument("--limits", help="limits whose power.macro_mw the sign-off adds for each SRAM")
    parser.add_argument("--output", help="reStructuredText to write, instead of stdout")
    arguments = parser.parse_args()
    if not arguments.lef or not arguments.macro_lef:
        parser.error("give --lef and --macro-lef")
    stages = []
    for item in arguments.stage:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"--stage {item} is not NAME=DEF")
        stages.append((name, need(path)))

    # inputs
    masters = read_lef([need(path) for path in arguments.lef])
    macro_masters = read_lef([need(path) for path in arguments.macro_lef])
    masters.update(macro_masters)
    power = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    design = read_def(need(arguments.def_file))
    cells = {name: master for name, (master, _) in design["cells"].items()}
    missing = sorted({master for master in cells.values() if master not in masters})
    if missing:
        fail(f"no LEF for {', '.join(missing[:5])}")
    unsized = sorted({master for master in cells.values() if masters[master]["size"] is None})
    if unsized:
        fail(f"no SIZE for {', '.join(unsized[:5])} in the LEFs")
    stage_names = [(name, component_names(path)) for name, path in stages]
    stated = read_macro_power(arguments.limits) if arguments.limits else None

    # the DEF against the power file
    for name, master in cells.items():
        if name in power and power[name][0] != master:
            fail(f"{name} is {master} in the DEF but {power[name][0]} in {arguments.instances}")
    extra = [name for name in power if name not in cells]
    if extra:
        fail(f"{len(extra)} instances of {arguments.instances} are not in {arguments.def_file}, such as {extra[0]}")
    absent = [name for name in cells if name not in power]
    absent_physical = [name for name in absent if TAP_MASTERS.match(cells[name]) or FILL_MASTERS.match(cells[name])]
    absent_other = [name for name in absent if not (TAP_MASTERS.match(cells[name]) or FILL_MASTERS.match(cells[name]))]
    if absent_other:
        fail(f"{len(absent_other)} instances of {arguments.def_file} are not in {arguments.instances},"
             f" such as {absent_other[0]} ({cells[absent_other[0]]})")
    if absent_physical:
        drawing = [name for name, (master, values) in power.items()
                   if (TAP_MASTERS.match(master) or FILL_MASTERS.match(master)) and any(values)]
        if drawing:
            fail(f"{len(absent_physical)} fill and tap instances are not in {arguments.instances}, and the ones"
                 f" listed there draw power ({drawing[0]}), so the absent ones cannot be taken as zero")

    # units, clock roots and clock tree
    unit, _, _ = attribute(cells, design["nets"], masters)
    clocks = Clocks(cells, design["nets"], masters)
    is_macro = {name: cells[name] in macro_masters for name in cells}
    sequential = {master for master, data in masters.items()
                  if data["pins"].get(CLOCK_PIN) == "INPUT" and not GATE_MASTERS.match(master)}
    sinks = {}
    for name, master in cells.items():
        if master in sequential or GATE_MASTERS.match(master):
            pin = CLOCK_PIN
        elif is_macro[name]:
            pin = next((p for p, d in masters[master]["pins"].items() if d == "INPUT" and p.upper() == CLOCK_PIN), None)
            if pin is None:
                fail(f"macro master {master} has no clock pin")
        else:
            continue
        net = clocks.net_of.get((name, pin))
        if net is None:
            fail(f"clock pin {name}/{pin} is not connected")
        sinks[name] = clocks.trace(net)
    root_nets = {root_net for _, _, root_net in sinks.values()}
    traced, stray = clocks.tree(root_nets)

    # classes
    def class_of(name, master):
        base = base_name(name)
        if is_macro[name]:
            return "macros"
        if name.startswith(SPARE_PREFIX):
            return "spare cells"
        if TAP_MASTERS.match(master):
            return "taps"
        if FILL_MASTERS.match(master):
            return "fill"
        if TIE_MASTERS.match(master):
            return "tie cells"
        if GATE_MASTERS.match(master):
            return "clock gates"
        if CLOCK_NAMES.match(base) or name in traced:
            return "clock buffers"
        if master in sequential:
            return "flops"
        if HOLD_NAMES.match(base):
            return "hold buffers"
        if REPAIR_NAMES.match(base):
            return "repair buffers"
        if REMAP_NAMES.match(base):
            return "remapped cells"
        return "logic"

    klass = {}
    sums = defaultdict(Sum)
    area_of = {name: masters[master]["size"][0] * masters[master]["size"][1] for name, master in cells.items()}
    values_of = {name: power[name][1] if name in power else (0.0, 0.0, 0.0, 0.0) for name in cells}
    for name, master in cells.items():
        klass[name] = class_of(name, master)
        sums[klass[name]].add(area_of[name], values_of[name])
    if sums["macros"].count == 0:
        fail("no SRAM macro in the DEF")

    def power_of(members):
        return sum(values_of[name][3] for name in members)

    def group(key_of, members):
        table = defaultdict(Sum)
        for name in members:
            table[key_of(name)].add(area_of[name], values_of[name])
        return table

    # totals against the file
    file_total = [0.0, 0.0, 0.0, 0.0]
    for _, values in power.values():
        for index in range(4):
            file_total[index] += values[index]
    every = total_of(sums.values())
    standard = total_of(value for key, value in sums.items() if key != "macros")
    for index, column in enumerate(HEADER[2:]):
        difference = every.power[index] - file_total[index]
        if abs(difference) > 1e-12 + 1e-9 * abs(file_total[index]):
            fail(f"the classes sum to {every.power[index]:.9e} W of {column}, the file to {file_total[index]:.9e} W")
    if every.count != len(cells) or every.count - len(absent_physical) != len(power):
        fail(f"{every.count} instances in the classes, {len(cells)} in the DEF, {len(power)} in the file")

    out = [f".. generated by scripts/power_classes.py from {arguments.instances} and {arguments.def_file};"
           " do not edit", ""]
    out.append(f"Power is the sign-off's Liberty power of each instance at the typical corner on the workload"
               f" ({len(power):,} instances in its file), summed by class of cell. Area is the LEF size of each"
               " master. Every instance falls into exactly one class. Macros, spare cells, taps, fill and tie cells"
               " are recognized first, then the other classes in the order of the table, so that a buffer on a clock"
               " net is part of the clock tree whatever its name. The macros are not standard cells.")
    out.append("")

    # class table
    header = ["Class", "Recognized by", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
              "Total (mW)", "Share of standard cells"]
    rows = []
    for key, label, rule in CLASSES:
        item = sums.get(key, Sum())
        share = "" if key == "macros" else f"{100.0 * item.power[3] / standard.power[3]:.1f}%"
        rows.append([label, rule] + item.cells() + [share])
    rows.append(["standard cells", "every class but the macros"] + standard.cells() + ["100.0%"])
    rows.append(["all instances", "every class"] + every.cells() + [""])
    rows.append([f"``{os.path.basename(arguments.instances)}``", "sum of its rows"] +
                [f"{len(power):,}", ""] + [mw(value) for value in file_total] + [""])
    out += list_table("Power, cells and area by class", header, rows)
    difference = max(abs(every.power[index] - file_total[index]) for index in range(4))
    out.append(f"Check: the {every.count:,} instances of the classes sum to {mw(every.power[3])} mW, the file's"
               f" {len(power):,} rows to {mw(file_total[3])} mW (largest difference over the four columns"
               f" {difference * 1e9:.6f} nW). {len(absent_physical):,} fill and tap instances of the DEF are not in the"
               f" file and are counted at zero power.")
    out.append("")
    out.append(f"The standard-cell total, {mw(standard.power[3])} mW ({mw(standard.power[0])} mW internal,"
               f" {mw(standard.power[1])} mW switching, {mw(standard.power[2])} mW leakage), leaves out the"
               f" {sums['macros'].count} SRAM macros, whose Liberty power is {mw(sums['macros'].power[3])} mW."
               " A flop's internal power includes the power of its clock pin.")
    if stated is not None:
        by_master = Counter(cells[name] for name in cells if is_macro[name])
        added = 0.0
        parts = []
        for master, count in sorted(by_master.items()):
            if master not in stated:
                fail(f"{arguments.limits} states no power.macro_mw for {master}")
            added += count * stated[master] * 1e-3
            parts.append(f"{count} x {stated[master]:.3f} mW ({master})")
        out.append("")
        out.append(f"The sign-off's total adds the power that {arguments.limits} states for each SRAM,"
                   f" {' + '.join(parts)} = {mw(added)} mW, to the Liberty power of all instances above, for"
                   f" {mw(file_total[3] + added)} mW.")
    out.append("")

    # clock tree recognition
    named = [name for name in cells if klass[name] == "clock buffers" and CLOCK_NAMES.match(base_name(name))]
    by_trace = [name for name in cells if klass[name] == "clock buffers" and not CLOCK_NAMES.match(base_name(name))]
    untraced = [name for name in named if name not in traced]
    other_names = Counter(re.sub(r"\d+$", "", base_name(name)) for name in by_trace)
    roots = Counter(root for root, _, _ in sinks.values())
    out.append(f"Clock tree: {len(named):,} buffers and inverters are named as clock buffers, {len(untraced):,} of"
               f" them not on a traced clock net, and {len(by_trace):,} more sit on a traced clock net under another"
               f" name ({', '.join(f'{count} ``{key}*``' for key, count in other_names.most_common()) or 'none'})."
               f" Clock nets are traced back from the clock pin of every flop, clock gate and SRAM through buffers,"
               f" inverters and gates to their roots, which are: "
               + ", ".join(f"{root} ({count:,} clock pins)" for root, count in sorted(roots.items())) + ".")
    if stray:
        kinds = Counter(f"{cells[inst]} {pin}" for inst, pin in stray)
        out[-1] += (f" Clock nets also reach {len(stray)} pins that are not clock pins: "
                    + ", ".join(f"{key} ({count})" for key, count in kinds.most_common(8)) + ".")
    out.append("")

    # threshold flavors
    rows = []
    flavored = defaultdict(Sum)
    physical = Sum()
    for name, master in cells.items():
        if is_macro[name]:
            continue
        if klass[name] in PHYSICAL:
            physical.add(area_of[name], values_of[name])
            continue
        flavor = flavor_of(master)
        if flavor is None:
            fail(f"no threshold flavor in {master} of {name}")
        flavored[flavor].add(area_of[name], values_of[name])
    logic_cells = total_of(flavored.values())
    for flavor in FLAVORS:
        item = flavored.get(flavor, Sum())
        rows.append([f"``_{flavor}``", f"{item.count:,}", f"{100.0 * item.count / logic_cells.count:.1f}%",
                     f"{item.area:,.1f}", mw(item.power[2]), f"{100.0 * item.power[2] / standard.power[2]:.1f}%",
                     mw(item.power[3])])
    rows.append(["taps and fill", f"{physical.count:,}", "", f"{physical.area:,.1f}", mw(physical.power[2]), "",
                 mw(physical.power[3])])
    rows.append(["standard cells", f"{standard.count:,}", "", f"{standard.area:,.1f}", mw(standard.power[2]), "100.0%",
                 mw(standard.power[3])])
    rows.append(["SRAM macros", f"{sums['macros'].count:,}", "", f"{sums['macros'].area:,.1f}",
                 mw(sums["macros"].power[2]), "", mw(sums["macros"].power[3])])
    out += list_table("Standard cells by threshold flavor",
                      ["Flavor", "Cells", "Share of cells", "Area (um2)", "Leakage (mW)", "Share of leakage",
                       "Total (mW)"], rows)
    out.append("The flavor is the suffix of the master. Shares of cells leave out taps and fill.")
    out.append("")

    # hold buffers by stage and master
    holds = [name for name in cells if klass[name] == "hold buffers"]
    if stage_names:
        def stage_of(name):
            return next((stage for stage, names in stage_names if name in names), "after the last stage")
        table = group(stage_of, holds)
        rows = [[stage] + table[stage].cells() for stage, _ in stage_names + [("after the last stage", None)]
                if stage in table or stage != "after the last stage"]
        rows.append(["all"] + total_of(table.values()).cells())
        out += list_table("Hold buffers by the stage that added them",
                          ["Stage", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                           "Total (mW)"], rows)
        dropped = []
        for stage, names in stage_names:
            gone = sum(1 for name in names if HOLD_NAMES.match(base_name(name)) and name not in cells)
            if gone:
                dropped.append(f"{gone:,} in the {stage} DEF")
        out.append("A hold buffer belongs to the first stage whose DEF holds its name."
                   + (f" Hold buffers seen in a stage's DEF but not in the final DEF: {', '.join(dropped)}."
                      if dropped else " Every hold buffer of the stage DEFs is still in the final DEF."))
        out.append("")
    table = group(lambda name: cells[name], holds)
    rows = [[f"``{master}``"] + item.cells() for master, item in
            sorted(table.items(), key=lambda pair: (-pair[1].count, pair[0]))]
    out += list_table("Hold buffers by master", ["Master", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)",
                                                 "Leakage (mW)", "Total (mW)"], rows)

    # repair buffers
    repairs = [name for name in cells if klass[name] == "repair buffers"]

    def prefix_of(name):
        base = base_name(name)
        return "*_port_buffer" if re.search(r"_port_buffer\d*$", base) else re.sub(r"\d+$", "", base)

    table = group(prefix_of, repairs)
    rows = [[f"``{prefix}``"] + item.cells() for prefix, item in
            sorted(table.items(), key=lambda pair: (-pair[1].count, pair[0]))]
    rows.append(["all"] + total_of(table.values()).cells())
    out += list_table("Repair buffers by name prefix", ["Prefix", "Cells", "Area (um2)", "Internal (mW)",
                                                        "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows)
    table = group(lambda name: cells[name], repairs)
    ranked = sorted(table.items(), key=lambda pair: (-pair[1].count, pair[0]))
    rows = [[f"``{master}``"] + item.cells() for master, item in ranked[:10]]
    if len(ranked) > 10:
        rows.append([f"{len(ranked) - 10} other masters"] + total_of(item for _, item in ranked[10:]).cells())
    out += list_table("Repair buffers by master, the ten most used",
                      ["Master", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                       "Total (mW)"], rows)

    # remapped cells and logic by unit
    for key, title in (("remapped cells", "Remapped cells by unit"), ("logic", "Combinational logic by unit")):
        members = [name for name in cells if klass[name] == key]
        table = group(lambda name: unit.get(name, "top level"), members)
        rows = [[unit_label(name)] + table[name].cells() for name in unit_sort(table)]
        rows.append(["all"] + total_of(table.values()).cells())
        out += list_table(title, ["Unit", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                  "Total (mW)"], rows)
    out.append("A cell's unit is that of its name prefix, ``u_factor.u_recip`` apart from ``u_factor``. A cell named"
               " without a prefix takes the unit of the nearest prefixed cells that its output feeds, or else of those"
               " that drive it, as in the unit map (``scripts/unit_map.py``); one that reaches none is top level.")
    out.append("")

    # clock gates
    gates = sorted(name for name in cells if klass[name] == "clock gates")
    below = defaultdict(lambda: defaultdict(list))
    for name, (root, nearest, _) in sinks.items():
        if name in gates:
            continue
        kind = "macros" if is_macro[name] else "spare flops" if klass[name] == "spare cells" else "flops"
        below[nearest][kind].append(name)
    buffers_below = defaultdict(list)
    for name in cells:
        if klass[name] == "clock buffers" and name in traced:
            pin = clocks.output_of(name)
            net = clocks.net_of.get((name, pin))
            if net is not None:
                buffers_below[clocks.trace(net)[1]].append(name)
    rows = []
    for gate in gates:
        duty = {}
        for pin in GATE_PINS:
            key = f"{gate.replace('/', '.')}.{pin}"
            if key not in activity:
                fail(f"no activity for {key} (pin {pin} of clock gate {gate}) in {arguments.activity}")
            duty[pin] = activity[key][1]
        flops = below[gate]["flops"]
        flop_power = power_of(flops)
        tree_power = power_of([gate] + buffers_below[gate])
        ratio = duty["GCLK"] / duty["CLK"] if duty["CLK"] else 0.0
        # the scan enable opens the gate too, and its overlap with ENA is unknown, so the gated clock decides then
        open_share = f"{duty['ENA']:.4f}" if duty["SE"] == 0.0 else f"{ratio:.4f} (GCLK)"
        rows.append((len(flops), gate, [f"``{gate}``", unit_label(unit.get(gate, "top level")), open_share,
                                         f"{duty['SE']:.4f}", f"{ratio:.4f}", f"{len(flops):,}",
                                         f"{len(below[gate]['macros'])}", f"{len(below[gate]['spare flops'])}",
                                         f"{len(buffers_below[gate])}", mw(tree_power), mw(flop_power)]))
    rows.sort(key=lambda row: (-row[0], row[1]))
    ungated = below[None]
    ungated_flops = ungated["flops"]
    tree_power = power_of(buffers_below[None])
    rows = [row for _, _, row in rows]
    rows.append(["no gate", "", "1.0000", "", "", f"{len(ungated_flops):,}", f"{len(ungated['macros'])}",
                 f"{len(ungated['spare flops'])}", f"{len(buffers_below[None])}", mw(tree_power),
                 mw(power_of(ungated_flops))])
    out += list_table("Clock gates by the flops they clock",
                      ["Clock gate", "Unit", "Open share", "SE duty", "GCLK duty / CLK duty", "Flops", "SRAMs",
                       "Spare flops", "Clock buffers below", "Gate and buffers (mW)", "Flops' power (mW)"], rows)
    out.append("A gate is open for the share of the workload in which its enable pin (ENA) is high, from the"
               " sign-off's activity, as long as its scan enable (SE) stays low. Where SE is high for part of the"
               " workload, the open share is the ratio of the gated clock's duty to the clock's, which otherwise"
               " checks the ENA duty."
               " A flop, SRAM or buffer counts under the nearest gate that its clock passes, through buffers and"
               " inverters alone, so the row without a gate holds the trunk of the tree, which feeds the gates too."
               " The powers are totals of internal, switching and leakage power.")
    out.append("")
    table = group(lambda name: unit.get(name, "top level"), ungated_flops)
    rows = [[unit_label(name)] + table[name].cells() for name in unit_sort(table)]
    rows.append(["all"] + total_of(table.values()).cells())
    out += list_table("Flops that no clock gate covers, by unit",
                      ["Unit", "Flops", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
                      rows)
    roots_ungated = Counter(sinks[name][0] for name in ungated_flops)
    gated_count = sum(len(below[gate]["flops"]) for gate in gates)
    spare_flops = [name for name in cells if klass[name] == "spare cells" and cells[name] in sequential]
    out.append(f"{len(ungated_flops):,} of the {sums['flops'].count:,} flops"
               f" ({100.0 * len(ungated_flops) / sums['flops'].count:.1f}%) take their clock from "
               + ", ".join(f"{root} ({count:,})" for root, count in sorted(roots_ungated.items()))
               + f" through buffers and inverters alone, and draw {mw(power_of(ungated_flops))} mW;"
               f" {gated_count:,} sit behind a clock gate. The {len(spare_flops)} spare flops, counted with the spare"
               f" cells, draw {mw(power_of(spare_flops))} mW, because their clock pins are on the clock tree.")
    if gated_count + len(ungated_flops) != sums["flops"].count:
        fail(f"{gated_count + len(ungated_flops)} flops found on the clock nets, {sums['flops'].count} in the class")
    out.append("")

    text = "\n".join(out).rstrip("\n") + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"power_classes: {every.count:,} instances, standard cells {mw(standard.power[3])} mW,"
              f" macros {mw(sums['macros'].power[3])} mW; {arguments.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
