#!/usr/bin/env python3
"""Cell mix of the control units in a synthesized netlist.

Every combinational cell is given to the unit of the first register that its
output reaches (forward, through other combinational cells), so that the
logic in front of a unit's registers counts for that unit. The report lists,
for each named unit, the cells by kind, the share of each kind among the
unit's logic cells, and the same for the named units together; the spare
cell plan (doc/plan.rst, section "Spare cells") takes its mix from it.

Exit status 1 when a named unit has no register in the netlist, or the
netlist holds no cell at all; 2 on a line that cannot be read.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
REGISTER = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)")
NOT_LOGIC = re.compile(r"^sg13g2_(tie|fill|decap|antenna|IOPad|Filler)|^RM_")


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = CELL.match(line)
            if match:
                current = match.group(2).lstrip("\\")
                cells[current] = {"kind": match.group(1), "pins": {}}
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                net = match.group(2).strip()
                if net:
                    cells[current]["pins"][match.group(1)] = net.lstrip("\\").strip()
                continue
            if line.strip() == ");":
                current = None
            elif line.strip():
                print(f"{path}:{number}: cannot read: {line.rstrip()}", file=sys.stderr)
                sys.exit(2)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--unit", action="append", required=True,
                        help="NAME=PREFIX, for example 'register port=u_core.u_spi.'")
    args = parser.parse_args()
    units = [tuple(item.split("=", 1)) for item in args.unit]

    cells = read_netlist(args.netlist)
    if not cells:
        print("no cell in the netlist", file=sys.stderr)
        return 1
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    def unit_of(name):
        for unit, prefix in units:
            if name.startswith(prefix):
                return unit
        return None

    # forward search from each logic cell to the first registers
    owner = {}
    for name, cell in cells.items():
        if REGISTER.match(cell["kind"]) or NOT_LOGIC.match(cell["kind"]):
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        depth = 0
        while frontier and not found and depth < 64:
            depth += 1
            following = []
            for current in frontier:
                for pin, net in cells[current]["pins"].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        kind = cells[load]["kind"]
                        if REGISTER.match(kind):
                            found[unit_of(load)] += 1
                        elif not NOT_LOGIC.match(kind):
                            following.append(load)
            frontier = following
        if found:
            owner[name] = found.most_common(1)[0][0]

    status = 0
    table = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = re.sub(r"^sg13g2_", "", cell["kind"])
        if REGISTER.match(cell["kind"]):
            unit = unit_of(name)
        elif name in owner:
            unit = owner[name]
        else:
            continue
        if unit is not None:
            table[unit][kind] += 1
    for unit, prefix in units:
        registers = sum(n for kind, n in table[unit].items() if REGISTER.match("sg13g2_" + kind))
        if registers == 0:
            print(f"unit {unit}: no register matches {prefix}", file=sys.stderr)
            status = 1
    together = collections.Counter()
    for unit, _ in units:
        together.update(table[unit])
    for unit, counts in [(u, table[u]) for u, _ in units] + [("control units together", together)]:
        total = sum(counts.values())
        print(f"{unit}: {total} cells")
        for kind, number in counts.most_common():
            print(f"  {kind:16s} {number:6d}  {100.0 * number / total:5.1f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
