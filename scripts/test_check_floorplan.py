#!/usr/bin/env python3
"""Runs the floorplan check on the placed design and on copies with one fault each, made here."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(text):
    pattern = re.compile(r"(- u_bank0\.g_macro\\\[3\\\]\S* fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )(\w+)")
    match = pattern.search(text)
    if not match:
        raise SystemExit("no bank 0 column 3 macro in the placed DEF")
    turned = "N" if match.group(2) != "N" else "S"
    return text[:match.start(2)] + turned + text[match.end(2):], "bank 0 column 3"


def move_pin(text):
    pattern = re.compile(r"(- link_tvalid \+ NET link_tvalid .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("no link_tvalid pin in the placed DEF")
    return text[:match.start(2)] + "20000 0" + text[match.end(3):], "pin link_tvalid"


def swap_pins(text):
    places = {}
    for bit in (0, 1):
        pattern = re.compile(r"(- link_tdata\[%d\] \+ NET link_tdata\[%d\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) \w+)" % (bit, bit), re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"no link_tdata[{bit}] pin in the placed DEF")
        places[bit] = match
    first, second = sorted(places.values(), key=lambda match: match.start(2))
    swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
               + text[second.end(2):])
    return swapped, "pin link_tdata[0]"


def move_spare(text):
    pattern = re.compile(r"(- spare_r\d+c\d+_nand2x1_0 \S+ \+ )FIXED \( (-?\d+) (-?\d+) \)")
    match = pattern.search(text)
    if not match:
        raise SystemExit("no fixed spare NAND2 in the placed DEF")
    moved = f"{match.group(1)}PLACED ( {int(match.group(2)) + 540} {match.group(3)} )"
    return text[:match.start()] + moved + text[match.end():], "is not fixed"


def untie_spare(text):
    pattern = re.compile(r"\( (spare_r\d+c\d+_invx2_0) A \)")
    match = pattern.search(text[text.index("\nNETS "):])
    if not match:
        raise SystemExit("no tied spare inverter in the placed DEF")
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):], f"spare {match.group(1)} pin A is on None"


def break_chain(text):
    pattern = re.compile(r"\( (\S+) SI \)")
    match = pattern.search(text[text.index("\nNETS "):])
    if not match:
        raise SystemExit("no scan input in the placed DEF")
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):], "on no chain"


def run(arguments, placed):
    command = [sys.executable, CHECK, "--floorplan", arguments.floorplan, "--placed", placed,
               "--netlist", arguments.netlist, "--settings", arguments.settings,
               "--pins", arguments.pins, "--level", arguments.level]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    text = open(arguments.placed).read()
    passed = 0
    failed = 0

    code, output = run(arguments, arguments.placed)
    if code == 0:
        passed += 1
        print("pass: the placed design meets the targets")
    else:
        failed += 1
        print(f"FAIL: the placed design fails the check\n{output}")

    for fault in (turn_macro, move_pin, swap_pins, move_spare, untie_spare, break_chain):
        faulty, expected = fault(text)
        path = os.path.join(arguments.work, f"{fault.__name__}.def")
        with open(path, "w") as handle:
            handle.write(faulty)
        code, output = run(arguments, path)
        if code != 0 and expected in output:
            passed += 1
            print(f"pass: {fault.__name__} is caught")
        else:
            failed += 1
            print(f"FAIL: {fault.__name__} is not caught (exit {code})\n{output}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
