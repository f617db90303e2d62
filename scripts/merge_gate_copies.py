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
    Where an enable or test enable comes from another net, because setup repair rebuilt
    the logic that drives it, the two nets must compute the same function: each is
    written as a function of the nets where its combinational cone starts (ports and the
    outputs of registers, clock gates and macros, or a net that both cones hold), and the
    two are compared over every assignment of those nets. Nets that both cones hold carry
    one value, so equal functions of them are equal functions of the real starts; a
    difference over them is taken as a fault, though it may lie only in assignments that
    cannot occur. Cones that start at more than MAX_SUPPORT nets, or that hold a cell whose
    function cannot be read, are not decided, and that fails too.

Usage: merge_gate_copies.py NETLIST OUTPUT --lib LIBERTY [--lib LIBERTY ...] [--max-support N]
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
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            cells[name] = {"icg": icg.group(1) if icg else None, "pins": pins, "sequential": sequential}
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


MAX_SUPPORT = 20
MAX_CONE_CELLS = 200000


class Undecided(Exception):
    """A cone that the exhaustive comparison does not take on."""


def parse_function(text, inputs):
    """A Liberty function of the pins in inputs as a nested tuple: ('var', pin), ('const',
    0 or 1), ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y). Precedence: ! and '
    first, then ^, then * & and juxtaposition, then + |. None if a name is not an input."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError("unbalanced parentheses")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in inputs:
                raise KeyError(token)
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    try:
        tree = disjunction()
    except (KeyError, ValueError, IndexError):
        return None
    return tree if position[0] == len(tokens) else None


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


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
    parser.add_argument("--max-support", type=int, default=MAX_SUPPORT,
                        help=f"most nets that a compared cone may start at (default {MAX_SUPPORT})")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    statements = split_statements(text)
    parsed_statements = [parse_instance(statement) for statement in statements]
    cells = read_liberty(args.lib, {parsed[0] for parsed in parsed_statements if parsed})

    instances = {}
    driver = {}
    driver_pin = {}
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
                driver_pin[bare(net)] = pin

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

    functions = {}

    def cell_function(master, pin):
        """The output pin's function as a tree of the cell's inputs, or None where the cone
        starts: a register, a clock gate, or a cell that no Liberty file given describes (a
        macro). Raises Undecided for a combinational cell whose function cannot be read."""
        key = (master, pin)
        if key not in functions:
            cell = cells.get(master)
            tree = None
            if cell is not None and cell["icg"] is None and not cell["sequential"]:
                direction, text = cell["pins"].get(pin, (None, None))
                inputs = {name for name, (kind, _) in cell["pins"].items() if kind == "input"}
                tree = parse_function(text, inputs) if direction == "output" and text else None
                if tree is None:
                    tree = f"cannot read the function of pin {pin} of {master}"
            functions[key] = tree
        if isinstance(functions[key], str):
            raise Undecided(functions[key])
        return functions[key]

    def cone_starts(net, starts, cells_seen, shared=frozenset(), visited=None):
        """Collects the nets where the combinational cone of net starts, and the nets of the
        cone in visited. A net of shared (other than net itself) is taken as a start."""
        root = bare(net)
        stack = [root]
        visited = set() if visited is None else visited
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            tree = None
            if net in driver and (net == root or net not in shared):
                _, master, pins = instances[driver[net]]
                tree = cell_function(master, driver_pin[net])
            if tree is None:
                starts.add(net)
                continue
            cells_seen.add(driver[net])
            if len(cells_seen) > MAX_CONE_CELLS:
                raise Undecided(f"the cone holds more than {MAX_CONE_CELLS} cells")
            for pin, (kind, _) in cells[instances[driver[net]][1]]["pins"].items():
                if kind == "input":
                    stack.append(bare(instances[driver[net]][2].get(pin, "")))

    def same_function(first, second):
        """True if the two nets compute the same function of their cones' starting nets,
        False if not; raises Undecided where the comparison is not taken on."""
        # The nets that both cones hold carry the same value in both, so the comparison
        # may start there: equal functions of them are equal functions of the cones' real
        # starts. (The reverse does not hold, so a difference found this way is a fault.)
        first_nets = set()
        second_nets = set()
        cone_starts(first, set(), set(), visited=first_nets)
        cone_starts(second, set(), set(), visited=second_nets)
        # A shared net where only one cone starts is one that the other cone computes anew
        # from deeper nets, so the comparison goes on through it, until both cones start at
        # the same nets.
        shared = set(first_nets & second_nets)
        while True:
            first_starts = set()
            second_starts = set()
            cone_starts(first, first_starts, set(), frozenset(shared))
            cone_starts(second, second_starts, set(), frozenset(shared))
            one_sided = {net for net in first_starts ^ second_starts if net in shared and net in driver}
            if not one_sided:
                break
            shared -= one_sided
        starts = first_starts | second_starts
        if len(starts) > args.max_support:
            raise Undecided(f"the cones start at {len(starts)} nets, over {args.max_support}")
        order = sorted(starts)
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for index, net in enumerate(order):
            # Bit k of the pattern is bit index of k: each net takes every value against the others
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            period = block * 2
            word = 0
            for start in range(0, size, period):
                word |= pattern << start
            values[net] = word & mask
        memo = {}

        def value(net):
            net = bare(net)
            if net in values:
                return values[net]
            if net not in memo:
                _, master, pins = instances[driver[net]]
                tree = cell_function(master, driver_pin[net])
                inputs = {pin: value(pins.get(pin, "")) for pin, (kind, _) in cells[master]["pins"].items()
                          if kind == "input"}
                memo[net] = evaluate(tree, inputs, mask)
            return memo[net]

        return value(first) == value(second), len(order)

    faults = []
    merges = []
    proved = []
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
        different = []
        undecided = []
        for pin in sorted(inputs):
            if pin == clock or source_root(pins.get(pin, "")) == source_root(original_pins.get(pin, "")):
                continue
            try:
                same, support = same_function(pins.get(pin, ""), original_pins.get(pin, ""))
            except Undecided as reason:
                undecided.append(f"{pin} ({reason})")
                continue
            if same:
                proved.append(f"{name}: {pin} is the same function as {original}'s over {support} nets")
            else:
                different.append(pin)
        if different:
            faults.append(f"{name}: {', '.join(different)} differs from {original}")
            continue
        if undecided:
            faults.append(f"{name}: not decided whether {', '.join(undecided)} equals {original}'s")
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

    for line in proved:
        print(f"proved {line}")
    for name, _, gated, original, root in merges:
        print(f"merged {name}: {gated} joined to {original} (clock root {root[0]})")
    print(f"merge_gate_copies: {len(merges)} copies merged, {dropped_wires} nets joined, 0 faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
