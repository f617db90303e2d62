#!/usr/bin/env python3
"""Write the run-time cell models of a netlist from the kit's RVT Verilog models."""

import argparse
import re
import sys
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
PHYSICAL_FILE = "empty.v"
THRESHOLDS = ["R", "L", "SL"]
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")


def split_modules(text):
    """Split a model file into the text outside modules and a list of (name, body)."""
    outside = []
    modules = []
    position = 0
    pattern = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)
    for match in pattern.finditer(text):
        outside.append(text[position:match.start()])
        modules.append((match.group(1), match.group(0)))
        position = match.end()
    outside.append(text[position:])
    return "".join(outside), modules


def delay_storage_output(name, body, delay):
    # Without specify blocks every cell switches in zero time, and a flop whose clock passes
    # a clock gate or more tree buffers sees its edge a few deltas late. A small clock-to-output
    # delay on the storage cells keeps it from taking the value that its neighbour has just loaded.
    if not STORAGE.match(name):
        return body
    body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({delay}) (\2, ", body, flags=re.M)
    if count != 1:
        sys.exit(f"cell_models: no single output buffer found in {name}")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's stdcell model folder")
    parser.add_argument("--clock-to-q", default="0.01", help="storage cell output delay in ns")
    parser.add_argument("--netlist", type=Path, help="fail if a cell of this netlist has no model")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    primitives = []
    modules = []
    for file_name in MODEL_FILES:
        path = args.kit / file_name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        outside, found = split_modules(path.read_text())
        primitives.append(re.sub(r"^`(timescale|celldefine|endcelldefine).*$", "", outside, flags=re.M))
        modules.extend((name, delay_storage_output(name, body, args.clock_to_q)) for name, body in found)
    physical_path = args.kit / PHYSICAL_FILE
    if not physical_path.is_file():
        sys.exit(f"cell_models: missing {physical_path}")
    modules.extend(split_modules(physical_path.read_text())[1])

    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives)
    names = set()
    for threshold in THRESHOLDS:
        for name, body in modules:
            if not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"cell_models: unexpected model name {name}")
            renamed = name[: -len("R")] + threshold
            names.add(renamed)
            lines.append("`celldefine")
            lines.append(body.replace(name, renamed, 1))
            lines.append("`endcelldefine")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    if args.netlist:
        cell = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)
        missing = sorted(set(cell.findall(args.netlist.read_text())) - names)
        if missing:
            sys.exit(f"cell_models: no model for {', '.join(missing)}")
    print(f"cell_models: {len(names)} cells in {args.output}")


if __name__ == "__main__":
    main()
