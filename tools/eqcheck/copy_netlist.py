#!/usr/bin/env python3
"""Copies a flat netlist of rqc for the equivalence check.

Output ports named by --remove-port become plain wires, because the RTL ties
them low while the layout drives them. With --flip-gate the first inverter of
the netlist becomes a buffer, which must make the check fail.
"""

import argparse
import re
import sys


def remove_port(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("copy_netlist: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"copy_netlist: {port} is not in the port list")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
    if count != 1:
        sys.exit(f"copy_netlist: found {count} output declarations of {port}, expected one")

    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
    declarations = wire.findall(text)
    if len(declarations) > 1:
        text = wire.sub("", text, count=len(declarations) - 1)
    return text


def flip_gate(text):
    instance = re.compile(r"^(\s*)INVx(\d+)_ASAP7_75t_(R|L|SL)(\s+)(\S+)", re.M)
    match = instance.search(text)
    if match is None:
        sys.exit("copy_netlist: no inverter to flip")
    buffer = f"{match.group(1)}BUFx2_ASAP7_75t_{match.group(3)}{match.group(4)}{match.group(5)}"
    print(f"copy_netlist: {match.group(5)} changed from INVx{match.group(2)} to BUFx2", file=sys.stderr)
    return text[: match.start()] + buffer + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--flip-gate", action="store_true")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    for port in options.remove_port:
        text = remove_port(text, port)
    if options.flip_gate:
        text = flip_gate(text)
    with open(options.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
