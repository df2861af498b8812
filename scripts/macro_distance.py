#!/usr/bin/env python3
"""Manhattan distance from the centroid of a group of registers to the
nearest point of each macro's signal pins, in one or more placed DEFs.

Each --group NAME=PATTERN takes the registers whose instance names match the
regular expression. Exit status 1 when a group matches no register or the
layout has no placed macro, 2 when a file cannot be read.
"""
import argparse
import re
import sys


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                macros[name]["pins"].append((x0, y0, x1, y1))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def place(rect, size, x, y, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orient in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orient in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orient in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise ValueError(f"orientation {orient}")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LABEL=FILE")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", action="append", required=True, help="NAME=REGEX")
    args = parser.parse_args()
    macros = read_lef(args.lef)
    groups = [tuple(g.split("=", 1)) for g in args.group]
    status = 0
    print(f"{'layout':<14} {'group':<16} {'registers':>9}  distance to each macro's pins (um)")
    for item in args.defs:
        label, path = item.split("=", 1)
        try:
            text = open(path).read()
        except OSError as error:
            print(error, file=sys.stderr)
            return 2
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            print(f"{path}: no COMPONENTS section", file=sys.stderr)
            return 2
        placed = []
        for entry in text[start:end].split(";")[1:]:
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if match:
                placed.append((match.group(1).replace("\\", ""), match.group(2),
                               int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
        pins = {}
        for name, master, x, y, orient in placed:
            if master in macros and macros[master]["pins"] and master.startswith("RM_"):
                boxes = [place(r, macros[master]["size"], x, y, orient) for r in macros[master]["pins"]]
                pins[name] = boxes
        if not pins:
            print(f"{path}: no placed macro", file=sys.stderr)
            status = 1
            continue
        for group, pattern in groups:
            members = [(x, y) for name, master, x, y, _ in placed
                       if re.search(pattern, name) and re.match(r"sg13g2_s?df", master)]
            if not members:
                print(f"{label}: group {group} matches no register", file=sys.stderr)
                status = 1
                continue
            centre = (sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
            parts = []
            for name in sorted(pins):
                nearest = min(distance(centre, box) for box in pins[name])
                parts.append(f"{name.replace('u_core.', '').replace('.u_macro', '')} {nearest:.0f}")
            print(f"{label:<14} {group:<16} {len(members):>9}  " + ", ".join(parts))
    return status


if __name__ == "__main__":
    sys.exit(main())
