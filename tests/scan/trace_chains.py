#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in[i] to scan_out[i] and write their lengths."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import Netlist, port_directions

CHAINS = 16
APB_CHAIN = 15

STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers, self.loads = netlist.connectivity(directions)
        self.kind = {name: base_name(master) for name, master in netlist.instances.items()}
        self.errors = []
        self.clock_cache = {}

    def error(self, text):
        self.errors.append(text)

    def output_net(self, instance, pin):
        bits = self.netlist.pins[instance].get(pin, [])
        return self.netlist.resolve(bits[0]) if bits else None

    def scan_targets(self, net):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                kind = self.kind[instance]
                if STORAGE.match(kind) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    out = self.output_net(instance, "Y")
                    if out is not None:
                        step = 1 if INVERTER.match(kind) else 0
                        stack.append((out, inversions + step))
        return found

    def clock_root(self, instance):
        """Clock port behind a register's clock pin, through buffers, inverters and clock gates.

        An inverted clock is given as "~port". The cache holds, for each net passed, its root
        and the number of inversions between them, modulo 2.
        """
        net = self.output_net(instance, "CLK")
        trail = []
        inversions = 0
        while net is not None and net not in self.clock_cache:
            trail.append((net, inversions))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                self.clock_cache[net] = (f"{len(drivers)} drivers on {net}", 0)
                break
            source, pin = drivers[0]
            if source is None:
                self.clock_cache[net] = (pin, 0)
                break
            kind = self.kind[source]
            if CLOCK_GATE.match(kind):
                net = self.output_net(source, "CLK")
            elif BUFFER.match(kind) or INVERTER.match(kind):
                inversions += 1 if INVERTER.match(kind) else 0
                net = self.output_net(source, "A")
            else:
                self.clock_cache[net] = (f"{source} ({self.netlist.instances[source]}, pin {pin})", 0)
                break
        if net is None:
            return "an unconnected pin"
        root, parity = self.clock_cache[net]
        total = inversions + parity
        for visited, depth in trail:
            self.clock_cache[visited] = (root, (total - depth) % 2)
        return ("~" if total % 2 else "") + root

    def trace(self, index):
        start = f"scan_in[{index}]"
        if start not in self.netlist.ports:
            self.error(f"chain {index}: the netlist has no port {start}")
            return None
        net = self.netlist.resolve(start)
        flops = []
        on_path = set()
        path_inverters = 0
        flop_inversions = 0
        where = start
        while True:
            targets = self.scan_targets(net)
            if not targets:
                self.error(f"chain {index}: broken after {where}: net {net} reaches no SI pin and no scan output")
                return None
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                self.error(f"chain {index}: forks after {where} into {len(targets)} loads ({names})")
                return None
            kind, name, inversions = targets[0]
            path_inverters += inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    self.error(f"chain {index}: ends at {name}")
                    return None
                break
            if name in on_path:
                self.error(f"chain {index}: loops back to {name}")
                return None
            on_path.add(name)
            flops.append(name)
            if "QN" in self.netlist.pins[name]:
                flop_inversions += 1
                net = self.output_net(name, "QN")
            else:
                net = self.output_net(name, "Q")
            where = name
            if net is None:
                self.error(f"chain {index}: {name} has no output net")
                return None
        return {
            "flops": flops,
            "flop_inversions": flop_inversions,
            "path_inverters": path_inverters,
        }


def write_header(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str((chain["flop_inversions"] + chain["path_inverters"]) % 2) for chain in chains)
    path.write_text(
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, type=Path, help="Verilog models of the cells and macros")
    parser.add_argument("--header", required=True, type=Path, help="SystemVerilog include written for the testbench")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    directions = {}
    for model in args.models:
        directions.update(port_directions(model.read_text()))
    try:
        netlist = Netlist(args.netlist)
        tracer = Tracer(netlist, directions)
    except (OSError, ValueError) as problem:
        sys.exit(f"trace_chains: cannot read {args.netlist}: {problem}")

    chains = [tracer.trace(index) for index in range(CHAINS)]

    # Every register on exactly one chain
    membership = defaultdict(list)
    for index, chain in enumerate(chains):
        for flop in chain["flops"] if chain else []:
            membership[flop].append(index)
    registers = [name for name, kind in tracer.kind.items() if STORAGE.match(kind)]
    off_chain = [name for name in registers if not membership[name]]
    twice = [name for name in registers if len(membership[name]) > 1]
    if off_chain:
        tracer.error(f"{len(off_chain)} registers on no chain, for example {', '.join(off_chain[:5])}")
    for name in twice[:10]:
        tracer.error(f"{name} is on chains {', '.join(map(str, membership[name]))}")

    # One clock per chain: chain 15 holds the apb_clk registers, the others the clk ones
    domains = []
    for index, chain in enumerate(chains):
        if chain is None:
            domains.append("")
            continue
        clocks = Counter(tracer.clock_root(flop) for flop in chain["flops"])
        expected = "apb_clk" if index == APB_CHAIN else "clk"
        if len(clocks) > 1:
            summary = ", ".join(f"{clock} ({count})" for clock, count in clocks.most_common())
            tracer.error(f"chain {index}: mixes clock domains: {summary}")
        elif chain["flops"] and next(iter(clocks)) != expected:
            tracer.error(f"chain {index}: clocked from {next(iter(clocks))}, expected {expected}")
        if not chain["flops"]:
            tracer.error(f"chain {index}: holds no register")
        domains.append(", ".join(clocks))

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"registers {len(registers)}\n")
        report.write(f"{'chain':>5} {'length':>6} {'flop QN':>7} {'path inv':>8} {'parity':>6}  clock    first / last\n")
        for index, chain in enumerate(chains):
            if chain is None:
                report.write(f"{index:>5}  broken\n")
                continue
            flops = chain["flops"]
            parity = (chain["flop_inversions"] + chain["path_inverters"]) % 2
            ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
            report.write(
                f"{index:>5} {len(flops):>6} {chain['flop_inversions']:>7} {chain['path_inverters']:>8} "
                f"{parity:>6}  {domains[index]:<8} {ends}\n"
            )
        for text in tracer.errors:
            report.write(f"ERROR: {text}\n")

    print(args.report.read_text(), end="")
    if tracer.errors:
        sys.exit(f"trace_chains: {len(tracer.errors)} errors in {args.netlist}")
    write_header(args.header, chains)


if __name__ == "__main__":
    main()
