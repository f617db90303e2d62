#!/usr/bin/env python3
"""Build the revision B0 source tree: a copy of the sources with the B0 patches applied.

A speed grade's tree is built the same way, with its own patches after B0's and its core
clock period in the design description (--patch, --clock-period-ns)."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ["rtl", "tb", "tests", "design.json"]
PATCHES = ["eco/b0/rtl.patch", "eco/b0/tb.patch"]


def fail(message):
    print(f"b0_tree: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/b0/src",
                        help="where the tree goes, relative to the project root (default: build/b0/src)")
    parser.add_argument("--patch", action="append", default=None,
                        help="a patch to apply, in order; repeat for each (default: the B0 patches)")
    parser.add_argument("--clock-period-ns", type=float, default=None,
                        help="the core clock's period in the design description (default: as in design.json)")
    args = parser.parse_args()
    patches = args.patch if args.patch is not None else PATCHES

    os.chdir(ROOT)

    # Paths stay as given, without resolving links, because build/ is a link and the
    # design description must name the tree through it
    folder = os.path.normpath(args.folder)
    relative = os.path.relpath(os.path.abspath(folder), ROOT)
    if relative == "." or not os.path.relpath(ROOT, os.path.abspath(folder)).startswith(".."):
        fail(f"refusing to build into {folder}, which holds the project")

    # The tree is built beside the folder and swapped in at the end, so that a run reading
    # the old tree never sees it half written
    final = folder
    folder = final + ".new"
    if os.path.lexists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(folder, name), symlinks=True)
        else:
            shutil.copy2(name, os.path.join(folder, name))

    # Every hunk must apply exactly, so a change in the A0 sources stops the build
    for patch_file in patches:
        if not os.path.isfile(patch_file):
            fail(f"{patch_file} is missing")
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
             "-d", folder, "-i", os.path.join(ROOT, patch_file)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch_file} did not apply (patch exit {result.returncode})")
        print(f"b0_tree: applied {patch_file}")

    with open("design.json") as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(relative, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])
    if args.clock_period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            fail("the design description has no single clock on port clk")
        clocks[0]["period_ns"] = args.clock_period_ns
        clocks[0]["target_ns"] = args.clock_period_ns

    # The bench opens its case files from the project root, so the data stays where it is
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(os.path.join(folder, os.path.relpath(path, relative))):
            fail(f"{path} is named in the design description but missing")

    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    old = final + ".old"
    if os.path.lexists(old):
        shutil.rmtree(old)
    if os.path.lexists(final):
        os.rename(final, old)
    os.rename(folder, final)
    if os.path.lexists(old):
        shutil.rmtree(old)
    print(f"b0_tree: wrote {os.path.join(final, 'design.json')}")


if __name__ == "__main__":
    main()
