#!/usr/bin/env python3
"""Key points of a metal-only change for the equivalence check."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

RANDOM_PATTERNS = 1 << 16


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    """A liberty function as a tree: ('var', name), ('const', 0|1), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # a blank between two operands is an AND, as '*' and '&' are
    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if index != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


LIBERTY_TOKEN = re.compile(
    r"(\{)|(\})|\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)\"?|\bfunction\s*:\s*\"([^\"]*)\""
    r"|\b(ff|latch|statetable)\s*\(\s*\"?([^\"),]*)\"?\s*(?:,\s*\"?([^\"),]*)\"?)?\s*\)|\bnext_state\s*:\s*\"([^\"]*)\"")


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.inputs = set()
        self.state = None
        self.next_state = None

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(paths):
    """Cells with their output functions, and for a flip-flop its state variables and next state."""
    cells = {}
    for path in paths:
        text = read_text(path)
        depth = 0
        cell = None
        cell_depth = None
        pin = None
        pin_depth = None
        direction = None
        function = None
        group_depth = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                depth += 1
            elif match.group(2):
                depth -= 1
                if pin is not None and depth < pin_depth:
                    if direction == "output":
                        cell.outputs[pin] = parse_function(function) if function is not None else None
                    elif direction == "input":
                        cell.inputs.add(pin)
                    pin = None
                if group_depth is not None and depth < group_depth:
                    group_depth = None
                if cell is not None and depth < cell_depth:
                    cells.setdefault(cell.name, cell)
                    cell = None
            elif match.group(3):
                cell = Cell(match.group(3))
                cell_depth = depth + 1
            elif match.group(4) and cell is not None and group_depth is None:
                pin, pin_depth, direction, function = match.group(4), depth + 1, None, None
            elif match.group(5) and pin is not None and depth == pin_depth:
                direction = match.group(5)
            elif match.group(6) is not None and pin is not None and depth == pin_depth:
                function = match.group(6)
            elif match.group(7) and cell is not None:
                cell.state = (match.group(7), match.group(8), match.group(9))
                group_depth = depth + 1
            elif match.group(10) is not None and cell is not None and group_depth is not None:
                cell.next_state = parse_function(match.group(10))
        if depth != 0:
            fail(f"{path}: braces do not balance")
    if not cells:
        fail("no cells in the libraries")
    return cells


# gate-level netlists

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:#=])")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"cannot read the netlist near '{text[position:position + 60].strip()}'")
            return tokens
        token = match.group(1)
        tokens.append(token[1:] if token.startswith("\\") else token)
        position = match.end()
        if position >= length:
            return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    tokens = tokenize(read_text(path))
    modules = {}
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            fail(f"{path}: '{token}' expected, '{tokens[index]}' found")
        index += 1

    def connection(module):
        """The bits of a pin's connection, most significant first."""
        nonlocal index
        if tokens[index] == "{":
            index += 1
            bits = []
            while tokens[index] != "}":
                bits += connection(module)
                if tokens[index] == ",":
                    index += 1
            index += 1
            return bits
        token = tokens[index]
        index += 1
        constant = re.match(r"(\d+)'[bB]([01]+)$", token)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        if tokens[index] == "[":
            bit = tokens[index + 1]
            if tokens[index + 2] != "]":
                fail(f"{path}: part selects are not read ({token})")
            index += 3
            return [f"{token}[{bit}]"]
        return module.bits(token)

    while index < len(tokens):
        if tokens[index] != "module":
            fail(f"{path}: 'module' expected, '{tokens[index]}' found")
        module = Module(tokens[index + 1])
        index += 2
        expect("(")
        while tokens[index] != ")":
            if tokens[index] != ",":
                module.ports.append(tokens[index])
            index += 1
        index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        if span:
                            module.ranges[tokens[index]] = span
                        if keyword != "wire":
                            module.directions[tokens[index]] = keyword
                    index += 1
                index += 1
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not read")
            master, name = tokens[index], tokens[index + 1]
            index += 2
            expect("(")
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                pins[pin] = connection(module) if tokens[index] != ")" else []
                expect(")")
            index += 1
            expect(";")
            module.instances.append((master, name, pins))
        index += 1
        modules[module.name] = module
    return modules


class Design:
    """A flat netlist: instances by name, with the net on each pin bit, and the driver of each net."""

    def __init__(self, path, top, cells):
        modules = read_netlist(path)
        if top not in modules:
            fail(f"{path}: no module {top}")
        self.path = path
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.inputs = set()
        module = modules[top]
        for port in module.ports:
            if module.directions.get(port) == "input":
                self.inputs.update(module.bits(port))
        self.flatten(modules, module, "", {})
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                cell = cells[master]
                if base in cell.outputs or (cell.sequential and base not in cell.inputs) or \
                        (not cell.outputs and base not in cell.inputs):
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def flatten(self, modules, module, prefix, ports):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return ports.get(bit, prefix + bit)

        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if not bits:
                        continue
                    if len(formal) != len(bits):
                        fail(f"{self.path}: {prefix}{name} pin {pin} has {len(bits)} bits for {len(formal)}")
                    mapping.update({inner: net_of(bit) for inner, bit in zip(formal, bits)})
                self.flatten(modules, child, f"{prefix}{name}/", mapping)
                continue
            # taps, fill and end caps have no library cell and no connection
            if master not in self.cells and not any(pins.values()):
                continue
            if master not in self.cells:
                fail(f"{self.path}: no library cell {master} ({prefix}{name})")
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = net_of(bits[0])
                else:
                    for position, bit in enumerate(reversed(bits)):
                        flat[f"{pin}[{position}]"] = net_of(bit)
            self.instances[prefix + name] = (master, flat)

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if self.cells[master].sequential}

    def cone(self, register):
        """The combinational cone of a flip-flop's D pin, down to ports, flip-flops and macros."""
        if register not in self.instances:
            fail(f"{self.path}: no instance {register}")
        master, pins = self.instances[register]
        if not self.cells[master].sequential or "D" not in pins:
            fail(f"{self.path}: {register} ({master}) is not a flip-flop with a D pin")
        gates = {}
        leaves = {}
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net in gates or net in leaves:
                continue
            if net.startswith("1'b"):
                leaves[net] = ("const", int(net[3]))
                continue
            if net in self.inputs:
                leaves[net] = ("var", f"port {net}", False)
                continue
            if net not in self.drivers:
                fail(f"{self.path}: net {net} in the cone of {register} has no driver")
            name, pin = self.drivers[net]
            master, cell_pins = self.instances[name]
            cell = self.cells[master]
            if cell.sequential:
                leaves[net] = self.state_leaf(name, cell, pin)
                continue
            function = cell.outputs.get(pin)
            if function is None:
                leaves[net] = ("var", f"pin {name}/{pin}", False)
                continue
            for input_pin in variables(function):
                if input_pin not in cell_pins:
                    fail(f"{self.path}: {name} ({master}) pin {input_pin} is not connected")
                stack.append(cell_pins[input_pin])
            gates[net] = (function, {pin_name: cell_pins[pin_name] for pin_name in variables(function)})
        return pins["D"], gates, leaves

    def state_leaf(self, name, cell, pin):
        """A flip-flop output as the value that its D pin took, so that Q and QN flops of a register match."""
        kind, first, second = cell.state
        function = cell.outputs.get(pin)
        if kind != "ff" or function is None or function[0] not in ("var", "not") or cell.next_state is None:
            return ("var", f"pin {name}/{pin}", False)
        inverted = function[0] == "not"
        state = function[1][1] if inverted else function[1]
        if state == second:
            inverted = not inverted
        elif state != first:
            return ("var", f"pin {name}/{pin}", False)
        data = {pin_name: 0 for pin_name in variables(cell.next_state)}
        data["D"] = 1
        if evaluate(cell.next_state, data, 1) == 0:
            inverted = not inverted
        return ("var", f"register {name}", inverted)


def cone_function(root, gates, leaves, values, mask):
    results = {}
    for net, leaf in leaves.items():
        if leaf[0] == "const":
            results[net] = mask if leaf[1] else 0
        else:
            results[net] = values[leaf[1]] ^ (mask if leaf[2] else 0)
    order = []
    marks = {}
    stack = [(root, False)]
    while stack:
        net, done = stack.pop()
        if net in results or marks.get(net) == 2:
            continue
        if done:
            marks[net] = 2
            order.append(net)
            continue
        if marks.get(net) == 1:
            fail(f"combinational loop through net {net}")
        marks[net] = 1
        stack.append((net, True))
        stack.extend((child, False) for child in gates[net][1].values() if child not in results)
    for net in order:
        function, inputs = gates[net]
        results[net] = evaluate(function, {pin: results[child] for pin, child in inputs.items()}, mask)
    return results[root]


# the map

def read_used(path):
    used = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            used.append((words[0], words[1].strip() if len(words) > 1 else ""))
    if not used:
        fail(f"{path} lists no spare")
    return used


def read_map(path):
    pairs = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: '<spare> <register>' expected")
        pairs.append((words[0], words[1]))
    if not pairs:
        fail(f"{path} maps no instance")
    for column in (0, 1):
        names = [pair[column] for pair in pairs]
        if len(set(names)) != len(names):
            fail(f"{path}: a name is mapped twice")
    return pairs


def register_base(name):
    return name.split("$")[0]


def derive_map(arguments, cells):
    changed = Design(arguments.netlist, arguments.top, cells)
    synthesized = Design(arguments.synth, arguments.top, cells)
    registers = synthesized.registers()
    new_registers = sorted(registers - set(changed.instances))
    print(f"{len(registers)} registers in {arguments.synth}, of which {len(new_registers)} have no namesake "
          f"in {arguments.netlist}: {' '.join(new_registers) or 'none'}")
    pairs = []
    for spare, function in read_used(arguments.used):
        if spare not in changed.instances:
            fail(f"used spare {spare} is not in {arguments.netlist}")
        if not cells[changed.instances[spare][0]].sequential:
            continue
        named = re.findall(r"\(([\w.]+)\)", function)
        if len(named) != 1:
            fail(f"used spare flop {spare} names no single register in its function '{function}'")
        matches = [name for name in new_registers if register_base(name).split(".")[-1] == named[0]]
        if len(matches) != 1:
            fail(f"register {named[0]} of spare {spare} matches {len(matches)} registers without namesake: "
                 f"{' '.join(matches) or 'none'}")
        pairs.append((spare, matches[0]))
        print(f"{spare} -> {matches[0]} ({named[0]})")
    unmapped = sorted(set(new_registers) - {register for _, register in pairs})
    if unmapped:
        fail(f"registers of the patched synthesis left without a flop: {' '.join(unmapped)}")
    if not pairs:
        fail("no used spare is a flip-flop")
    with open(arguments.output, "w") as handle:
        handle.write(f"# written by scripts/eco_keypoints.py map from {arguments.used} and {arguments.synth}\n")
        for spare, register in pairs:
            handle.write(f"{spare} {register}\n")
    print(f"{len(pairs)} spare flops mapped, {arguments.output}")


def patterns(names, exhaustive):
    """Input values as bit vectors: every assignment for a narrow cone, random ones for a wide cone."""
    if len(names) <= exhaustive:
        size = 1 << len(names)
        mask = (1 << size) - 1
        values = {}
        for position, name in enumerate(names):
            word = ((1 << (1 << position)) - 1) << (1 << position)
            period = 1 << (position + 1)
            while period < size:
                word |= word << period
                period <<= 1
            values[name] = word & mask
        return values, size, "exhaustive"
    size = RANDOM_PATTERNS
    generator = random.Random(1)
    return {name: generator.getrandbits(size) for name in names}, size, "random"


def verilog_expression(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1], inputs)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], inputs)} {operator} {verilog_expression(tree[2], inputs)})"


def cone_module(name, root, gates, leaves, ports):
    wires = {net: f"n{index}" for index, net in enumerate(sorted(set(gates) | set(leaves)))}
    lines = [f"module {name} ({', '.join(ports.values())}, d);"]
    lines += [f"  input {port};" for port in ports.values()]
    lines.append("  output d;")
    lines += [f"  wire {wire};" for wire in wires.values()]
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "const":
            lines.append(f"  assign {wires[net]} = 1'b{leaf[1]};")
        else:
            lines.append(f"  assign {wires[net]} = {'~' if leaf[2] else ''}{ports[leaf[1]]};")
    for net, (function, inputs) in sorted(gates.items()):
        pins = {pin: wires[child] for pin, child in inputs.items()}
        lines.append(f"  assign {wires[net]} = {verilog_expression(function, pins)};")
    lines.append(f"  assign d = {wires[root]};")
    lines.append("endmodule")
    return lines


def prove(work, changed_cone, synthesized_cone, names):
    """SAT proof that the two cones are the same function, on a miter of both."""
    ports = {name: f"i{index}" for index, name in enumerate(names)}
    source = f"{work}.v"
    with open(source, "w") as handle:
        handle.write("\n".join(cone_module("changed_cone", *changed_cone, ports) +
                               cone_module("synthesized_cone", *synthesized_cone, ports)) + "\n")
    script = f"{work}.ys"
    with open(script, "w") as handle:
        handle.write(f"read_verilog {source}\n"
                     "miter -equiv -flatten -make_assert changed_cone synthesized_cone miter\n"
                     "hierarchy -top miter\n"
                     "sat -verify -prove-asserts -show-inputs miter\n")
    try:
        result = subprocess.run(["yosys", "-s", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the SAT proof could not run: {error}")
    with open(f"{work}.log", "w") as handle:
        handle.write(result.stdout)
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in result.stdout:
        return True, f"{work}.log"
    if "SAT proof finished - model found: FAIL!" in result.stdout:
        return False, f"{work}.log"
    fail(f"the SAT proof ended with neither verdict (exit {result.returncode}), see {work}.log")


def check_cones(arguments, cells):
    pairs = read_map(arguments.map)
    changed = Design(arguments.netlist, arguments.top, cells)
    synthesized = Design(arguments.synth, arguments.top, cells)
    renamed = {f"register {spare}": f"register {register}" for spare, register in pairs}
    lines = []
    failed = 0
    for spare, register in pairs:
        if register not in synthesized.instances:
            fail(f"{arguments.synth}: no register {register}")
        root, gates, leaves = changed.cone(spare)
        leaves = {net: (leaf[0], renamed.get(leaf[1], leaf[1]), leaf[2]) if leaf[0] == "var" else leaf
                  for net, leaf in leaves.items()}
        golden_root, golden_gates, golden_leaves = synthesized.cone(register)
        own_names = {leaf[1] for leaf in leaves.values() if leaf[0] == "var"}
        golden_names = {leaf[1] for leaf in golden_leaves.values() if leaf[0] == "var"}
        names = sorted(own_names | golden_names)
        values, size, kind = patterns(names, arguments.exhaustive)
        mask = (1 << size) - 1
        own = cone_function(root, gates, leaves, values, mask)
        golden = cone_function(golden_root, golden_gates, golden_leaves, values, mask)
        lines.append(f"{spare} -> {register}: {len(gates)} gates against {len(golden_gates)}, {len(names)} inputs")
        lines += [f"  input {name}" for name in names]
        lines += [f"  only in the changed cone: {name}" for name in sorted(own_names - golden_names)]
        lines += [f"  only in the synthesized cone: {name}" for name in sorted(golden_names - own_names)]
        differ = own ^ golden
        if differ:
            first = (differ & -differ).bit_length() - 1
            assignment = " ".join(f"{name.split()[-1]}={(values[name] >> first) & 1}" for name in names)
            lines.append(f"  simulation: {bin(differ).count('1')} of {size} {kind} assignments differ, "
                         f"first {assignment}")
        else:
            lines.append(f"  simulation: {size} {kind} assignments agree")
        work = f"{os.path.splitext(arguments.report)[0]}_{spare}"
        proved, log = prove(work, (root, gates, leaves), (golden_root, golden_gates, golden_leaves), names)
        lines.append(f"  proof: {'no' if proved else 'an'} assignment makes them differ ({log})")
        if proved and not differ:
            lines.append(f"PASS cone of {spare} is the next state of {register}")
        else:
            failed += 1
            lines.append(f"FAIL cone of {spare} is not the next state of {register}")
    lines.append(f"CONES {'FAIL' if failed else 'PASS'} {len(pairs) - failed} of {len(pairs)} mapped flops")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


def rename(arguments):
    pairs = read_map(arguments.map)
    text = read_text(arguments.netlist)
    for spare, register in pairs:
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()", re.M)
        found = len(pattern.findall(text))
        if found != 1:
            fail(f"{arguments.netlist}: instance {spare} is declared {found} times")
        if re.search(rf"\\{re.escape(register)}\s", text):
            fail(f"{arguments.netlist} already holds {register}")
        text = pattern.sub(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        print(f"{spare} renamed {register}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("map", help="map the used spare flops to the patched synthesis' registers")
    derive.add_argument("--used", required=True, help="list of used spares, with the register of each flop in parentheses")
    derive.add_argument("--output", required=True)
    cones = commands.add_parser("cones", help="hold each mapped flop's D cone to its register's")
    cones.add_argument("--map", required=True)
    cones.add_argument("--report", required=True)
    cones.add_argument("--exhaustive", type=int, default=20, help="most inputs for which every assignment is tried")
    for command in (derive, cones):
        command.add_argument("--netlist", required=True, help="netlist with the change")
        command.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
        command.add_argument("--lib", action="append", required=True)
        command.add_argument("--top", required=True)
    renaming = commands.add_parser("rename", help="copy of the netlist with the mapped instances renamed")
    renaming.add_argument("--map", required=True)
    renaming.add_argument("--netlist", required=True)
    renaming.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "rename":
        rename(arguments)
        return
    try:
        cells = read_liberty(arguments.lib)
    except ValueError as error:
        fail(str(error))
    if arguments.command == "map":
        derive_map(arguments, cells)
    else:
        check_cones(arguments, cells)


if __name__ == "__main__":
    main()
