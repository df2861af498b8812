#!/usr/bin/env python3
"""Release targets of the clk_core tree, from the clock report of the routed layout.

Reads the report of scripts/clock_report.tcl (extracted parasitics) and,
where given, the routed DEF for the hold buffer count and the table of
scripts/clock_tree_power.py for the workload power of the clk_core network
(tree cells, gates, clock wires and the tree cells' own pins, the register
clock pins apart).
"""

import argparse
import re
import sys
from pathlib import Path

CLOCK_LINE = re.compile(r"^clk_core\s+(slow|fast)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
SRAM_LINE = re.compile(r"^(\S+)\s+slow\s+(\S+)\s+(\S+)\s+(\S+)$")
HOLD_NAME = re.compile(r"^- hold\d+ sg13g2_")
POWER_LINE = re.compile(r"^all\s+(\d+)(?:\s+\S+){4}\s+(\S+)$")


class TargetError(Exception):
    pass


def read_clock_report(path):
    text = path.read_text().splitlines()
    if not text or not text[0].startswith("parasitics extracted"):
        raise TargetError(f"{path}: not a report on extracted parasitics")
    corners = {}
    advances = {}
    section = None
    for line in text:
        if line.startswith("clock "):
            section = "clocks"
        elif line.startswith("sram "):
            section = "sram"
        elif line.startswith("port registers"):
            section = None
        elif section == "clocks" and (match := CLOCK_LINE.match(line)):
            corner, count, low, mean, high, skew = match.groups()
            corners[corner] = {"registers": int(count), "mean": float(mean), "skew": float(skew)}
        elif section == "sram" and (match := SRAM_LINE.match(line)):
            advances[match.group(1)] = float(match.group(4))
    if set(corners) != {"slow", "fast"} or min(entry["registers"] for entry in corners.values()) == 0:
        raise TargetError(f"{path}: no clk_core figures at both corners")
    if len(advances) != 8:
        raise TargetError(f"{path}: {len(advances)} sram advances, expected 8")
    return corners, advances


def count_hold_buffers(path):
    count = 0
    with path.open() as lines:
        for line in lines:
            if HOLD_NAME.match(line.strip()):
                count += 1
    if count == 0:
        raise TargetError(f"{path}: no hold buffers found")
    return count


def read_clock_power(path):
    for line in path.read_text().splitlines():
        if match := POWER_LINE.match(line.strip()):
            return float(match.group(2))
    raise TargetError(f"{path}: no 'all' line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", type=Path, help="clock report of the routed layout")
    parser.add_argument("--skew-slow", type=float, required=True, help="largest skew at the slow corner (ns)")
    parser.add_argument("--skew-fast", type=float, required=True, help="largest skew at the fast corner (ns)")
    parser.add_argument("--latency", type=float, required=True, help="largest mean latency at the slow corner (ns)")
    parser.add_argument("--advance", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="window of every sram's advance at the slow corner (ns)")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF, for the hold buffer count")
    parser.add_argument("--hold-buffers", type=int, help="most hold buffers")
    parser.add_argument("--power", type=Path, help="table of scripts/clock_tree_power.py")
    parser.add_argument("--clock-power", type=float, help="most workload power of the clk_core network (mW)")
    arguments = parser.parse_args()
    if (arguments.def_file is None) != (arguments.hold_buffers is None) or \
            (arguments.power is None) != (arguments.clock_power is None):
        parser.error("--def goes with --hold-buffers, --power with --clock-power")

    try:
        corners, advances = read_clock_report(arguments.report)
        rows = [
            ("clk_core skew, slow (ns)", corners["slow"]["skew"], "<=", arguments.skew_slow),
            ("clk_core skew, fast (ns)", corners["fast"]["skew"], "<=", arguments.skew_fast),
            ("clk_core mean latency, slow (ns)", corners["slow"]["mean"], "<=", arguments.latency),
            ("lowest sram advance, slow (ns)", min(advances.values()), ">=", arguments.advance[0]),
            ("highest sram advance, slow (ns)", max(advances.values()), "<=", arguments.advance[1]),
        ]
        if arguments.def_file:
            rows.append(("hold buffers", count_hold_buffers(arguments.def_file), "<=", arguments.hold_buffers))
        if arguments.power:
            rows.append(("clk_core network, workload (mW)", read_clock_power(arguments.power), "<=",
                         arguments.clock_power))
    except (OSError, ValueError, TargetError) as error:
        print(f"clock targets: {error}", file=sys.stderr)
        return 1

    failed = 0
    for label, value, relation, bound in rows:
        met = value <= bound if relation == "<=" else value >= bound
        failed += not met
        print(f"{'met ' if met else 'MISS'} {label:36} {value:10.3f} {relation} {bound}")
    print(f"clock targets: {len(rows) - failed} of {len(rows)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
