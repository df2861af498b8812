#!/usr/bin/env python3
"""Cell and macro area over the core of placed or routed layouts, and the share of hold buffers."""

import argparse
import glob
import os
import re
import sys

# hold buffers must stay under this share of the standard cell area, and the
# placed design must fill release 1.2's core as the floorplan planned
HOLD_LIMIT_PCT = 8.0
PLACED_TARGET_PCT = 72.8
PLACED_TOLERANCE_PCT = 1.0
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")
HOLD_NAME = re.compile(r"^hold\d+$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"class": None, "size": (0.0, 0.0)}
                elif macro and words[0] == "CLASS":
                    sizes[macro]["class"] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    core = None
    components = []
    with open(path) as text:
        content = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if match:
        units = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    return components, units


def measure(path, sizes, core_area):
    components, _ = read_def(path)
    figures = {"cells": 0, "cell_area": 0.0, "macro_area": 0.0, "hold_cells": 0,
               "hold_area": 0.0, "filler_area": 0.0}
    for name, master in components:
        kind = sizes.get(master, {}).get("class")
        width, height = sizes.get(master, {}).get("size", (0.0, 0.0))
        area = width * height
        if kind == "BLOCK":
            figures["macro_area"] += area
        elif kind == "CORE" and PHYSICAL_ONLY.match(master):
            figures["filler_area"] += area
        elif kind == "CORE":
            figures["cells"] += 1
            figures["cell_area"] += area
            if HOLD_NAME.match(name):
                figures["hold_cells"] += 1
                figures["hold_area"] += area
    figures["utilization_pct"] = 100.0 * (figures["cell_area"] + figures["macro_area"]) / core_area
    figures["hold_pct"] = 100.0 * figures["hold_area"] / figures["cell_area"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings with CORE_AREA")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--placed", required=True, help="DEF after global placement, held to the planned utilization")
    parser.add_argument("defs", nargs="*", help="further placed or routed DEF files")
    args = parser.parse_args()

    with open(args.config) as config:
        core = re.search(r"^export CORE_AREA = (.*)$", config.read(), re.M).group(1).split()
    x0, y0, x1, y1 = (float(v) for v in core)
    core_area = (x1 - x0) * (y1 - y0)
    lefs = [p for pattern in args.lef for p in glob.glob(os.path.expandvars(pattern))]
    sizes = read_lef_sizes(lefs)

    failed = False
    print(f"core {core_area:.0f} um2")
    print(f"{'layout':<20} {'cells':>7} {'cell um2':>10} {'macro um2':>10} {'util %':>7} "
          f"{'hold':>6} {'hold um2':>9} {'hold %':>7}")
    for path in [args.placed] + args.defs:
        if not os.path.exists(path):
            print(f"{os.path.basename(path):<20} missing")
            failed = True
            continue
        f = measure(path, sizes, core_area)
        print(f"{os.path.basename(path):<20} {f['cells']:>7} {f['cell_area']:>10.0f} "
              f"{f['macro_area']:>10.0f} {f['utilization_pct']:>7.2f} {f['hold_cells']:>6} "
              f"{f['hold_area']:>9.0f} {f['hold_pct']:>7.2f}")
        if path == args.placed and abs(f["utilization_pct"] - PLACED_TARGET_PCT) > PLACED_TOLERANCE_PCT:
            print(f"placed utilization {f['utilization_pct']:.2f}%, planned {PLACED_TARGET_PCT} +/- {PLACED_TOLERANCE_PCT}%")
            failed = True
        if f["hold_pct"] >= HOLD_LIMIT_PCT:
            print(f"hold buffers take {f['hold_pct']:.2f}% of the cell area, limit {HOLD_LIMIT_PCT}%")
            failed = True
    if not failed:
        print(f"utilization: placed within {PLACED_TOLERANCE_PCT} point of {PLACED_TARGET_PCT}%, "
              f"hold buffers under {HOLD_LIMIT_PCT}% of the cell area")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
