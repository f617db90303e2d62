#!/usr/bin/env python3
"""Copy RTL files with the reset of one register taken out, as a bad input for the reset check."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--register", required=True, help="register whose constant reset assignment is dropped")
    parser.add_argument("--output", required=True, type=Path, help="folder for the copies")
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    reset_line = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*(\d*'[bdh]\w+|'0|\d+)\s*;\s*\n", re.M)
    args.output.mkdir(parents=True, exist_ok=True)
    dropped = []
    for source in args.sources:
        text = source.read_text()
        for match in reset_line.finditer(text):
            dropped.append(f"{source.name}:{text.count(chr(10), 0, match.start()) + 1}: {match.group(0).strip()}")
        (args.output / source.name).write_text(reset_line.sub("", text))
    if len(dropped) != 1:
        sys.exit(f"drop_reset: expected one reset of {args.register}, found {len(dropped)}")
    print(f"drop_reset: removed {dropped[0]}")


if __name__ == "__main__":
    main()
