#!/usr/bin/env python3
"""Repeaters and loads of the buffer tree below a pad, in a gate netlist.

The tree runs from the pad's core pin through buffers, delay cells and
inverters. Prints the repeaters by cell, the nets and the loads (pins that
are not repeater inputs) by cell and pin. Exit status 1 when the pad is not
in the netlist, 2 when the netlist cannot be read.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="+", help="LABEL=FILE")
    parser.add_argument("--pad", required=True)
    args = parser.parse_args()
    status = 0
    for item in args.netlist:
        label, path = item.split("=", 1)
        try:
            text = open(path).read()
        except OSError as error:
            print(error, file=sys.stderr)
            return 2
        cells = {}
        loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin not in ("X", "Y", "p2c", "Q", "GCLK", "L_HI", "L_LO"):
                    loads[net].append((name, pin))
        if args.pad not in cells:
            print(f"{label}: no pad {args.pad}", file=sys.stderr)
            status = 1
            continue
        queue = [cells[args.pad][1]["p2c"]]
        nets = 0
        repeaters = collections.Counter()
        ends = collections.Counter()
        fanout = 0
        while queue:
            net = queue.pop()
            nets += 1
            fanout = max(fanout, len(loads[net]))
            for name, pin in loads[net]:
                cell, pins = cells[name]
                if REPEATER.match(cell) and pin == "A":
                    repeaters[cell.replace("sg13g2_", "")] += 1
                    queue.append(pins.get("X", pins.get("Y")))
                else:
                    ends[f"{cell.replace('sg13g2_', '')}/{pin}"] += 1
        print(f"{label}: {args.pad} tree: {nets} nets, {sum(repeaters.values())} repeaters "
              f"({', '.join(f'{n} {c}' for c, n in sorted(repeaters.items()))}), "
              f"{sum(ends.values())} loads ({', '.join(f'{n} {c}' for c, n in sorted(ends.items()))}), "
              f"largest fanout {fanout}")
    return status


if __name__ == "__main__":
    sys.exit(main())
