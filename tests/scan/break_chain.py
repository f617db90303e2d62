#!/usr/bin/env python3
"""Copy a netlist with one scan fault in it, as a bad input for the scan shift check."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, port_directions
from trace_chains import CLOCK_GATE, Tracer


def written_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def tie_pin_low(text, instance, pin):
    start = re.search(r"^\s*\w+\s+" + re.escape(written_name(instance)) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"break_chain: instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"break_chain: {instance} has {count} connections of pin {pin}")
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=int, metavar="CHAIN", help="tie the SI pin of the middle register of CHAIN low")
    fault.add_argument("--gate-off", action="store_true", help="tie the SE pin of the first clock gate low")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    directions = {}
    for model in args.models:
        directions.update(port_directions(model.read_text()))
    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, directions)
    text = args.netlist.read_text()

    if args.cut is not None:
        chain = tracer.trace(args.cut)
        if chain is None or not chain["flops"]:
            sys.exit(f"break_chain: chain {args.cut} does not trace: {'; '.join(tracer.errors)}")
        victim = chain["flops"][len(chain["flops"]) // 2]
        text = tie_pin_low(text, victim, "SI")
        print(f"break_chain: SI of {victim}, register {len(chain['flops']) // 2} of chain {args.cut}, tied low")
    else:
        gates = sorted(name for name, kind in tracer.kind.items() if CLOCK_GATE.match(kind))
        if not gates:
            sys.exit("break_chain: the netlist has no clock gate")
        text = tie_pin_low(text, gates[0], "SE")
        print(f"break_chain: SE of clock gate {gates[0]} tied low")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
