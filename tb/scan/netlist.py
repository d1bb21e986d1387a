#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^ (\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CHAIN_LINE = re.compile(r"^scan chain (\d+) on (\w+): (\d+) flops$", re.M)
SPARE_PREFIX = "spare_"

# gates that a mutant may take in place of the driver: same pins, other function
OPPOSITE = {
    "NAND2": "AND2x2",
    "AND2": "NAND2x1",
    "NOR2": "OR2x2",
    "OR2": "NOR2x1",
    "XOR2": "XNOR2x1",
    "XNOR2": "XOR2x1",
    "INV": "BUFx2",
    "BUF": "INVx2",
}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.spans = {}
        self.edits = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name

    def kind(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def source(self, net, passed=None):
        # back over buffers and inverters: the net, its driver and the inversions passed
        inversions = 0
        while True:
            if passed is not None:
                passed.append(net)
            name = self.driver.get(net)
            if name is None:
                return net, None, inversions
            kind = self.kind(name)
            if re.match(r"(BUF|HB)", kind):
                net = self.pins(name)["A"]
            elif re.match(r"(INV|CKINV)", kind):
                net = self.pins(name)["A"]
                inversions += 1
            else:
                return net, name, inversions

    def clock_root(self, net):
        # the clock port behind buffers and clock gates
        while True:
            net, name, inversions = self.source(net)
            if name is None:
                return net if inversions == 0 else "~" + net
            if not self.kind(name).startswith("ICG"):
                return "logic:" + name
            net = self.pins(name)["CLK"]

    def scan_flops(self):
        return [name for name, (cell, pins) in self.cells.items()
                if cell.startswith("SDFH") and not name.startswith(SPARE_PREFIX)]

    def spare_flops(self):
        return [name for name, (cell, pins) in self.cells.items()
                if cell.startswith("SDFH") and name.startswith(SPARE_PREFIX)]

    def body(self, name):
        start, end = self.spans[name]
        return self.edits.get(name, self.text[start:end])

    def replace_pin(self, name, pin, net):
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", self.body(name))
        if count != 1:
            sys.exit(f"no pin {pin} on {name}")
        self.edits[name] = body

    def add_pin(self, name, pin, net):
        if re.search(r"\." + pin + r"\(", self.body(name)):
            sys.exit(f"{name} already has a pin {pin}")
        self.edits[name] = self.body(name)[:-2] + f",\n    .{pin}({net}));"

    def declare(self, name, net):
        # a new wire goes in front of the first of the instances that use it
        self.edits[name] = f" wire {net};\n" + self.body(name)

    def replace_cell(self, name, cell):
        self.edits[name] = self.body(name).replace(self.kind(name), cell, 1)

    def write(self, path):
        parts = []
        position = 0
        for name in sorted(self.edits, key=lambda name: self.spans[name][0]):
            start, end = self.spans[name]
            parts.append(self.text[position:start])
            parts.append(self.edits[name])
            position = end
        parts.append(self.text[position:])
        with open(path, "w") as output:
            output.write("".join(parts))


def trace(netlist, chain):
    # from scan_out back to scan_in; each flop and inverter on the way counts once. A spare flop met on
    # the way is traced through, so that the rest of the chain still counts, and a broken chain keeps
    # what was traced up to the break.
    flops = []
    spares = []
    nets = []
    inversions = 0
    error = None
    net = f"scan_out[{chain}]"
    while True:
        net, name, passed = netlist.source(net, nets)
        inversions += passed
        if name is None:
            if net != f"scan_in[{chain}]":
                error = f"chain {chain} ends at {net}, not at scan_in[{chain}]"
            break
        if not netlist.kind(name).startswith("SDFH"):
            error = f"chain {chain} passes {netlist.kind(name)} {name}"
            break
        if name in flops or name in spares:
            error = f"chain {chain} loops at {name}"
            break
        if name.startswith(SPARE_PREFIX):
            spares.append(name)
        else:
            flops.append(name)
        inversions += 1
        net = netlist.pins(name)["SI"]
    flops.reverse()
    return flops, spares, nets, inversions, error


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    planned = {int(chain): (clock, int(length))
               for chain, clock, length in CHAIN_LINE.findall(open(arguments.log).read())}
    if sorted(planned) != list(range(arguments.count)):
        sys.exit(f"the stitching log names chains {sorted(planned)}, not 0 to {arguments.count - 1}")
    failures = []
    seen = {}
    chain_nets = {}
    table = []
    order = []
    for chain in range(arguments.count):
        clock, length = planned[chain]
        flops, spares, nets, inversions, error = trace(netlist, chain)
        for name in spares:
            failures.append(f"chain {chain} passes spare flop {name}")
        for net in nets:
            chain_nets.setdefault(net, chain)
        for name in flops:
            if name in seen:
                failures.append(f"{name} is on chains {seen[name]} and {chain}")
            seen[name] = chain
        if error:
            failures.append(error)
            continue
        if len(flops) + len(spares) != length:
            failures.append(f"chain {chain}: {len(flops) + len(spares)} flops traced, {length} stitched")
        for name in flops:
            root = netlist.clock_root(netlist.pins(name)["CLK"])
            if root != clock:
                failures.append(f"chain {chain}: {name} is clocked by {root}, not {clock}")
            if netlist.source(netlist.pins(name)["SE"])[0] != "scan_en":
                failures.append(f"chain {chain}: SE of {name} does not come from scan_en")
        table.append(f"{chain} {clock} {len(flops)} {inversions % 2}")
        order.extend(f"{chain} {index} {name}" for index, name in enumerate(flops))
    spare_flops = netlist.spare_flops()
    for name in spare_flops:
        for pin in ("SI", "QN"):
            net = netlist.pins(name).get(pin)
            if net in chain_nets:
                failures.append(f"spare flop {name} pin {pin} is on {net} of chain {chain_nets[net]}")
    missed = set(netlist.scan_flops()) - set(seen)
    if missed:
        failures.append(f"{len(missed)} scan flops on no chain, such as {sorted(missed)[0]}")
    swapped = re.search(r"^swapped (\d+)$", open(arguments.report).read(), re.M)
    if swapped is None or int(swapped.group(1)) != len(seen):
        failures.append(f"{len(seen)} flops on the chains, the scan report swapped "
                        f"{swapped.group(1) if swapped else 'an unknown number'}")
    for failure in failures[:20]:
        print("CHAINS FAIL", failure)
    if failures:
        sys.exit(1)
    with open(arguments.table, "w") as output:
        output.write("\n".join(table) + "\n")
    with open(arguments.order, "w") as output:
        output.write("\n".join(order) + "\n")
    print(f"CHAINS PASS {len(seen)} flops on {arguments.count} chains, {len(spare_flops)} spare flops on none")


def read_order(path):
    chains = {}
    for line in open(path):
        chain, index, name = line.split()
        chains.setdefault(int(chain), []).append(name)
    return chains


def command_swap(arguments):
    # the scan inputs of two flops at one place in two chains trade nets
    netlist = Netlist(arguments.netlist)
    chains = read_order(arguments.order)
    first = chains[arguments.chains[0]][arguments.index]
    second = chains[arguments.chains[1]][arguments.index]
    first_net = netlist.pins(first)["SI"]
    second_net = netlist.pins(second)["SI"]
    netlist.replace_pin(first, "SI", second_net)
    netlist.replace_pin(second, "SI", first_net)
    netlist.write(arguments.output)
    print(f"swapped SI of {first} and {second}")


def command_cut(arguments):
    # the scan input of one flop is tied low, which cuts the chain there
    netlist = Netlist(arguments.netlist)
    chains = read_order(arguments.order)
    flop = chains[arguments.chain][arguments.index]
    tie = next(name for name, (cell, pins) in netlist.cells.items() if cell.startswith("TIELO"))
    netlist.replace_pin(flop, "SI", netlist.pins(tie)["L"])
    netlist.write(arguments.output)
    print(f"tied SI of {flop} low")


def chain_flop(arguments):
    chains = read_order(arguments.order)
    if arguments.chain not in chains or not 0 <= arguments.index < len(chains[arguments.chain]) - 1:
        sys.exit(f"no flop {arguments.index} with a successor on chain {arguments.chain}")
    return chains[arguments.chain][arguments.index], chains[arguments.chain][arguments.index + 1]


def spare_flop(netlist):
    spares = netlist.spare_flops()
    if not spares:
        sys.exit("the netlist has no spare flops")
    return spares[0]


def command_stitch(arguments):
    # a spare flop goes into a chain in front of one of its flops
    netlist = Netlist(arguments.netlist)
    flop, _ = chain_flop(arguments)
    spare = spare_flop(netlist)
    net = f"{spare}_stitched"
    netlist.replace_pin(spare, "SI", netlist.pins(flop)["SI"])
    netlist.add_pin(spare, "QN", net)
    netlist.replace_pin(flop, "SI", net)
    netlist.declare(min(spare, flop, key=lambda name: netlist.spans[name][0]), net)
    netlist.write(arguments.output)
    print(f"stitched {spare} in front of {flop}")


def command_tap(arguments):
    # the scan input of a spare flop joins the scan input net of a chain flop
    netlist = Netlist(arguments.netlist)
    flop, _ = chain_flop(arguments)
    spare = spare_flop(netlist)
    netlist.replace_pin(spare, "SI", netlist.pins(flop)["SI"])
    netlist.write(arguments.output)
    print(f"put SI of {spare} on {netlist.pins(flop)['SI']}, the scan input of {flop}")


def command_bypass(arguments):
    # the next flop takes the scan input of a chain flop, which leaves that flop off the chain
    netlist = Netlist(arguments.netlist)
    flop, successor = chain_flop(arguments)
    netlist.replace_pin(successor, "SI", netlist.pins(flop)["SI"])
    netlist.write(arguments.output)
    print(f"bypassed {flop}: {successor} takes its scan input")


def command_flip(arguments):
    # the gate in front of the output buffer of a port gets the opposite function
    netlist = Netlist(arguments.netlist)
    buffer = netlist.driver.get(arguments.port)
    if buffer is None or not netlist.kind(buffer).startswith("BUF"):
        sys.exit(f"{arguments.port} has no output buffer")
    gate = netlist.driver.get(netlist.pins(buffer)["A"])
    if gate is None:
        sys.exit(f"the buffer of {arguments.port} has no driver")
    match = re.match(r"([A-Z]+[0-9]?)x[0-9p]+[a-z]*_ASAP7_75t_(\w+)$", netlist.kind(gate))
    if match is None or match.group(1) not in OPPOSITE:
        sys.exit(f"no opposite for {netlist.kind(gate)}")
    cell = f"{OPPOSITE[match.group(1)]}_ASAP7_75t_{match.group(2)}"
    print(f"{gate}: {netlist.kind(gate)} becomes {cell}")
    netlist.replace_cell(gate, cell)
    netlist.write(arguments.output)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--log", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--count", type=int, default=9)
    chains.add_argument("--table", required=True)
    chains.add_argument("--order", required=True)
    chains.set_defaults(run=command_chains)

    swap = commands.add_parser("swap")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--order", required=True)
    swap.add_argument("--chains", type=int, nargs=2, default=[0, 1])
    swap.add_argument("--index", type=int, default=100)
    swap.add_argument("--output", required=True)
    swap.set_defaults(run=command_swap)

    cut = commands.add_parser("cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--order", required=True)
    cut.add_argument("--chain", type=int, default=8)
    cut.add_argument("--index", type=int, default=100)
    cut.add_argument("--output", required=True)
    cut.set_defaults(run=command_cut)

    for name, run in (("stitch", command_stitch), ("tap", command_tap), ("bypass", command_bypass)):
        fault = commands.add_parser(name)
        fault.add_argument("--netlist", required=True)
        fault.add_argument("--order", required=True)
        fault.add_argument("--chain", type=int, default=0)
        fault.add_argument("--index", type=int, default=100)
        fault.add_argument("--output", required=True)
        fault.set_defaults(run=run)

    flip = commands.add_parser("flip")
    flip.add_argument("--netlist", required=True)
    flip.add_argument("--port", required=True)
    flip.add_argument("--output", required=True)
    flip.set_defaults(run=command_flip)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
