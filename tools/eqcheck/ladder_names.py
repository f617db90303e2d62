#!/usr/bin/env python3
"""Renames the kept registers of a gatesyn ladder (stages/ladder.txt) to the netlist's
instances where only the cell-kind suffix differs.

A metal-only revision keeps the flip-flops of the earlier synthesis, while its own synthesis
may map a register onto another kind ($_SDFF_PP0_ for d <= a & b, where the earlier one had
$_DFF_P_ for d <= 0). The ladder then names instances that the routed netlist lacks, and
eqcheck finds no relation between the registers. The ladder is a hint only: the proof rests
on the netlist and the reference, which this leaves alone.

Usage: ladder_names.py LADDER NETLIST   (rewrites LADDER in place)
Exit 1 if a kept instance of the ladder has no netlist instance of the same name, or more
than one, whatever its suffix.
"""

import re
import sys

SUFFIX = re.compile(r"\$_\w+_$")


def main():
    ladder, netlist = sys.argv[1:3]
    names = set()
    with open(netlist) as handle:
        for match in re.finditer(r"^\s*\w+\s+(\\\S+|[\w$\[\].]+)\s*\(", handle.read(), re.M):
            names.add(match.group(1).lstrip("\\"))
    by_base = {}
    for name in names:
        by_base.setdefault(SUFFIX.sub("", name), []).append(name)

    lines = []
    renamed = []
    missing = []
    with open(ladder) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith(("#", "stage")) or len(fields) < 3 or fields[1] != "kept" or fields[2] in names:
                lines.append(line)
                continue
            others = by_base.get(SUFFIX.sub("", fields[2]), [])
            if len(others) != 1:
                missing.append(f"{fields[2]}: {len(others)} instances of that name in the netlist")
                lines.append(line)
                continue
            renamed.append(f"{fields[2]} -> {others[0]}")
            fields[2] = others[0]
            lines.append("\t".join(fields) + "\n")

    for entry in renamed:
        print(f"renamed {entry}")
    for entry in missing:
        print(f"FAIL: {entry}")
    if missing:
        print(f"ladder_names: {len(missing)} kept registers without a unique instance; ladder left as it was")
        return 1
    with open(ladder, "w") as handle:
        handle.writelines(lines)
    print(f"ladder_names: {len(renamed)} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
