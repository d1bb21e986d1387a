"""Compares the written netlists with the signed-off one, instance by instance and pin by pin."""

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, one expected")
    name, port_list, body = modules[0]
    ports = [port.strip() for port in port_list.split(",")]
    declarations = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(\[\d+:\d+\])?\s*(\S+)", statement)
            if not match:
                raise SystemExit(f"{path}: unread declaration: {statement[:80]}")
            declarations[match.group(3)] = (match.group(1), match.group(2) or "")
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise SystemExit(f"{path}: unread statement: {statement[:80]}")
        cell, instance, connections = match.groups()
        if instance in instances:
            raise SystemExit(f"{path}: instance {instance} twice")
        instances[instance] = (cell, read_connections(path, instance, connections))
    return name, ports, declarations, instances


def split_statements(body):
    statements = []
    depth = 0
    start = 0
    escaped = False
    for index, char in enumerate(body):
        if escaped:
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(" ".join(body[start:index].split()))
            start = index + 1
    if body[start:].strip():
        raise SystemExit(f"text after the last statement: {body[start:start + 80]}")
    return statements


def read_connections(path, instance, text):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", text):
        if pin in pins:
            raise SystemExit(f"{path}: {instance} connects {pin} twice")
        pins[pin] = "".join(net.split())
    return pins


def compare(label, expected, found, lines):
    failures = 0
    for key in sorted(set(expected) - set(found)):
        lines.append(f"FAIL {label}: {key} is missing")
        failures += 1
    for key in sorted(set(found) - set(expected)):
        lines.append(f"FAIL {label}: {key} is extra")
        failures += 1
    for key in sorted(set(expected) & set(found)):
        if expected[key] != found[key]:
            lines.append(f"FAIL {label}: {key} differs: {expected[key]} against {found[key]}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signed", required=True, help="netlist that sign-off read")
    parser.add_argument("--netlist", required=True, help="written netlist")
    parser.add_argument("--power", required=True, help="written netlist with supply connections")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    signed = read_netlist(args.signed)
    written = read_netlist(args.netlist)
    power = read_netlist(args.power)

    # the routed netlist against the signed-off one
    if signed[0] != written[0] or signed[1] != written[1]:
        lines.append(f"FAIL netlist: module {written[0]} or its port order differs from {signed[0]}")
        failures += 1
    failures += compare("netlist declaration", signed[2], written[2], lines)
    failures += compare("netlist instance", signed[3], written[3], lines)
    cells = {cell for cell, _ in written[3].values()}
    lines.append(f"netlist: {len(written[3])} instances of {len(cells)} cells, {len(written[1])} ports, "
                 f"{len(written[2])} declarations, as signed off")

    # the copy with supplies: as signed off once they are taken out, and every instance on both
    supplied = {}
    unsupplied = []
    for instance, (cell, pins) in power[3].items():
        if any(pins.get(net) != net for net in SUPPLIES):
            unsupplied.append(instance)
        supplied[instance] = (cell, {pin: net for pin, net in pins.items() if pin not in SUPPLIES})
    for instance in unsupplied[:10]:
        lines.append(f"FAIL power netlist: {instance} lacks .VDD(VDD) or .VSS(VSS)")
    failures += len(unsupplied)
    ports = [port for port in power[1] if port not in SUPPLIES]
    declarations = {name: kind for name, kind in power[2].items() if name not in SUPPLIES}
    if power[0] != signed[0] or ports != signed[1]:
        lines.append("FAIL power netlist: module or port order differs once the supplies are taken out")
        failures += 1
    if any(power[2].get(net) != ("inout", "") for net in SUPPLIES):
        lines.append("FAIL power netlist: VDD and VSS are not inout ports")
        failures += 1
    failures += compare("power netlist declaration", signed[2], declarations, lines)
    failures += compare("power netlist instance", signed[3], supplied, lines)
    lines.append(f"power netlist: {len(power[3]) - len(unsupplied)} of {len(power[3])} instances on VDD and VSS, "
                 "as signed off otherwise")

    if failures:
        lines.append(f"NETLIST FAIL: {failures} differences")
    else:
        lines.append("NETLIST PASS")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-20:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
