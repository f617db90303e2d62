#!/usr/bin/env python3
"""Merges the clock gate copies of a routed netlist back into their original gates.

The clock tree stage (flow/cts.tcl) gives a clock gate whose registers spread over the core
one copy for each cluster of them, named after the original with _copy<N>. Each copy takes
the same enable (ENA) and test enable (SE) nets as the original, and its clock (CLK) from the
same clock root through the clock tree's buffers, so the copy and the original give the same
gated clock at every clock edge; they differ only in delay. The equivalence checker pairs the
registers under a copy with none of the RTL, so the logic proof reads a netlist in which every
copy is merged into its original: the copy is removed and its gated clock net joined to the
original's.

The merge holds only where the copy is a true copy, which this script checks and fails on
otherwise (exit 1):
  - the original instance exists, and both cells are integrated clock gates of the Liberty
    files given, with the same clock_gating_integrated_cell kind and the same pins;
  - each input pin of the copy (clock, enable, test enable) traces back to the same net as
    the original's, with the same polarity, through buffers and inverters only (cells of one
    input whose output function is that input or its complement), since the repair stages
    buffer the enable nets and the tree builder the clock; the clock through no inversion.

Usage: merge_gate_copies.py NETLIST OUTPUT --lib LIBERTY [--lib LIBERTY ...]
Prints one line per copy and a summary line; exit 0 when every copy was merged.
"""

import argparse
import gzip
import re
import sys

COPY_NAME = re.compile(r"^(.*)_copy(\d+)$")


def read_liberty(paths, wanted):
    """Cell name -> {'icg': kind or None, 'pins': {name: (direction, function)}}, for the
    cells named in wanted."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = _block(text, match.end() - 1)
            icg = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = _block(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).strip() if function else None)
            cells[name] = {"icg": icg.group(1) if icg else None, "pins": pins}
    return cells


def _block(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in a Liberty file")


def unary_kind(cell):
    """'buffer' or 'inverter' for a cell of one input pin and one output pin whose function is
    that input or its complement, else None."""
    if cell is None:
        return None
    inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [function for _, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] is None:
        return None
    function = outputs[0].replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout|assign|module|endmodule)\b")


def split_statements(text):
    """Statements of a flat netlist, each with its ';' (the last may be 'endmodule')."""
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        current.append(char)
        if char == ";":
            statements.append("".join(current))
            current = []
        index += 1
    statements.append("".join(current))
    return statements


def parse_instance(statement):
    if DECLARATION.match(statement.lstrip("\n")) or "(" not in statement:
        return None
    body = statement.rstrip().rstrip(";")
    match = INSTANCE.match(body.strip("\n"))
    if not match:
        return None
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
    return match.group(1), match.group(2), pins


def bare(name):
    """An instance or net name without its escape and trailing blank."""
    return name[1:].strip() if name.startswith("\\") else name.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    statements = split_statements(text)
    parsed_statements = [parse_instance(statement) for statement in statements]
    cells = read_liberty(args.lib, {parsed[0] for parsed in parsed_statements if parsed})

    instances = {}
    driver = {}
    for number, parsed in enumerate(parsed_statements):
        if parsed is None:
            continue
        master, name, pins = parsed
        instances[bare(name)] = (number, master, pins)
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            direction = cell["pins"].get(pin, (None, None))[0]
            if direction == "output" and net:
                driver[bare(net)] = bare(name)

    def source_root(net):
        """The net that drives net through buffers and inverters, and whether an odd number
        of inverters lies between them."""
        seen = set()
        net = bare(net)
        inverted = False
        while net in driver and net not in seen:
            seen.add(net)
            _, master, pins = instances[driver[net]]
            kind = unary_kind(cells.get(master))
            if kind is None:
                break
            inverted ^= kind == "inverter"
            source = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "input"][0]
            net = bare(pins.get(source, ""))
        return (net, inverted) if net else None

    faults = []
    merges = []
    for name, (number, master, pins) in sorted(instances.items()):
        copy = COPY_NAME.match(name)
        cell = cells.get(master)
        if not copy or cell is None or cell["icg"] is None:
            continue
        original = copy.group(1)
        if original not in instances:
            faults.append(f"{name}: no original instance {original}")
            continue
        _, original_master, original_pins = instances[original]
        original_cell = cells.get(original_master)
        if original_cell is None or original_cell["icg"] != cell["icg"] \
                or set(original_cell["pins"]) != set(cell["pins"]):
            faults.append(f"{name}: cell {master} is not the same kind of clock gate as {original_master}")
            continue
        outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
        inputs = {pin: info for pin, info in cell["pins"].items() if info[0] == "input"}
        clocks = [pin for pin in inputs if re.fullmatch(r"CLK|CK|GCLK_IN|CP", pin)]
        if len(outputs) != 1 or len(clocks) != 1:
            faults.append(f"{name}: cell {master} has no single clock input and gated output")
            continue
        clock = clocks[0]
        different = [pin for pin in inputs if pin != clock
                     and source_root(pins.get(pin, "")) != source_root(original_pins.get(pin, ""))]
        if different:
            faults.append(f"{name}: {', '.join(sorted(different))} differs from {original}")
            continue
        copy_root = source_root(pins.get(clock, ""))
        original_root = source_root(original_pins.get(clock, ""))
        if not copy_root or copy_root != original_root or copy_root[1]:
            faults.append(f"{name}: clock from {copy_root or 'nothing'}, {original} from {original_root or 'nothing'}")
            continue
        gated = bare(pins.get(outputs[0], ""))
        original_gated = bare(original_pins.get(outputs[0], ""))
        if not gated or not original_gated:
            faults.append(f"{name}: gated clock unconnected")
            continue
        merges.append((name, number, gated, original_gated, copy_root))

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"merge_gate_copies: {len(faults)} copies are not true copies; nothing written")
        return 1

    renamed = {gated: original for _, _, gated, original, _ in merges}
    removed = {number for _, number, _, _, _ in merges}

    def rename_net(match):
        net = match.group(2)
        new = renamed.get(bare(net))
        if new is None:
            return match.group(0)
        escaped = ("\\" + new + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", new) else new
        return f".{match.group(1)}({escaped})"

    out = []
    dropped_wires = 0
    for number, statement in enumerate(statements):
        if number in removed:
            continue
        wire = re.match(r"^\s*wire\s+(\\\S+\s|\S+)\s*;\s*$", statement)
        if wire and bare(wire.group(1)) in renamed:
            dropped_wires += 1
            continue
        if re.match(r"^\s*assign\b", statement) and any(
                re.search(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", statement) for net in renamed):
            print(f"FAIL: a copy's gated clock is used in an assignment: {statement.strip()}")
            return 1
        if parsed_statements[number] is not None:
            statement = CONNECTION.sub(rename_net, statement)
        out.append(statement)
    with open(args.output, "w") as handle:
        handle.write("".join(out))

    for name, _, gated, original, root in merges:
        print(f"merged {name}: {gated} joined to {original} (clock root {root[0]})")
    print(f"merge_gate_copies: {len(merges)} copies merged, {dropped_wires} nets joined, 0 faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
