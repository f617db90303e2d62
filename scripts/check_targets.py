#!/usr/bin/env python3
"""Holds the layout to the specification's targets that the sign-off command does not measure."""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 0.5
SLVT_MAX_PCT = 32.0
SPARE_REACH_MAX_UM = 25.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_figures(path):
    """The block of figures at the head of a report, one 'name value...' a line, up to the first blank line."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            break
        words = line.split()
        if len(words) < 2:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = words[1:]
    return figures


def number(figures, key, path):
    if key not in figures:
        raise SystemExit(f"{path}: no figure {key}")
    try:
        return float(figures[key][0])
    except ValueError:
        raise SystemExit(f"{path}: figure {key} is not a number: {figures[key][0]}")


def count_thresholds(netlist):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(")
    for line in netlist.read_text().splitlines():
        found = cell.match(line)
        if found and not PHYSICAL_CELLS.match(found.group(1)):
            counts[found.group(2)] += 1
    if sum(counts.values()) == 0:
        raise SystemExit(f"{netlist}: no standard cell found")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--clock-report", default=None,
                        help="the final clock report, if not REPORTS/6_final_clock.rpt (B0 keeps A0's "
                             "floorplan and placement reports and has a clock report of its own)")
    arguments = parser.parse_args()
    reports = Path(arguments.reports)
    netlist = Path(arguments.netlist)
    clock_report = Path(arguments.clock_report) if arguments.clock_report else reports / "6_final_clock.rpt"
    for path in (reports / "1_floorplan.rpt", reports / "3_place.rpt", clock_report, netlist):
        if not path.is_file():
            raise SystemExit(f"missing {path}")

    failures = []

    # Utilization at the floorplan, spares and taps included
    floorplan = read_figures(reports / "1_floorplan.rpt")
    utilization = number(floorplan, "utilization_pct", reports / "1_floorplan.rpt")
    print(f"utilization at the floorplan: {utilization:.2f}% (target {UTILIZATION_PCT}%)")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"utilization {utilization:.2f}% is not {UTILIZATION_PCT}%")

    # Spare groups within reach of every instance
    place = read_figures(reports / "3_place.rpt")
    reach = number(place, "spare_reach_um", reports / "3_place.rpt")
    print(f"farthest instance from a spare group: {reach:.1f} um (limit {SPARE_REACH_MAX_UM} um)")
    if reach > SPARE_REACH_MAX_UM:
        failures.append(f"an instance lies {reach:.1f} um from the nearest spare group")

    # SLVT share of the final cells
    counts = count_thresholds(netlist)
    cells = sum(counts.values())
    slvt = 100.0 * counts["SL"] / cells
    print(f"SLVT share: {slvt:.1f}% of {cells} cells (limit {SLVT_MAX_PCT}%)")
    if slvt > SLVT_MAX_PCT:
        failures.append(f"SLVT share {slvt:.1f}% is over {SLVT_MAX_PCT}%")

    # Skew and insertion delay, reported only; sign-off judges the port registers
    clock = read_figures(clock_report)
    for key in ("clk_func_slow_latency_ps", "clk_func_slow_skew_ps", "clk_func_fast_latency_ps", "clk_func_fast_skew_ps"):
        if key not in clock:
            failures.append(f"{clock_report}: no figure {key}")
        else:
            print(f"{key}: {' '.join(clock[key])}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("targets: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
