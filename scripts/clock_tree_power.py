#!/usr/bin/env python3
"""Workload power of the clk_core tree by stage role.

Reads a sign-off run's power table (power/instances.tsv) and the cell list
that scripts/clock_tree.tcl writes beside its report. Each cell's switching
power is split over the capacitance it drives: wire, register clock pins and
other pins (tree cells, gates and macros).
"""

import argparse
import sys
from pathlib import Path

ROLES = ("trunk", "tree", "delay", "leaf", "gate", "branch", "sram")


class SplitError(Exception):
    pass


def read_power(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["instance", "cell", "internal_w", "switching_w"]:
        raise SplitError(f"{path}: not a power table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SplitError(f"{path}:{number}: cannot parse '{line}'")
        power[fields[0]] = (float(fields[2]), float(fields[3]))
    return power


def read_cells(path):
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[2] not in ROLES:
            raise SplitError(f"{path}:{number}: cannot parse '{line}'")
        name, cell, role = fields[:3]
        wire, registers, others = (float(value) for value in fields[4:])
        cells.append((name.replace("\\", ""), cell, role, wire, registers, others))
    if not cells:
        raise SplitError(f"{path}: no cells")
    return cells


def split(power, cells):
    table = {role: [0, 0.0, 0.0, 0.0, 0.0] for role in ROLES}
    missing = [name for name, *_ in cells if name not in power]
    if missing:
        raise SplitError(f"{len(missing)} tree cells are not in the power table, such as {missing[0]}")
    for name, cell, role, wire, registers, others in cells:
        internal, switching = power[name]
        total = wire + registers + others
        row = table[role]
        row[0] += 1
        row[1] += internal
        if total > 0:
            row[2] += switching * wire / total
            row[3] += switching * registers / total
            row[4] += switching * others / total
        else:
            row[4] += switching
    return table


def report(table):
    lines = [f"{'role':8} {'cells':>6} {'internal':>9} {'wires':>8} {'cell pins':>9} {'reg pins':>9} {'network':>8}   (mW)"]
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for role in ROLES:
        count, internal, wires, registers, others = table[role]
        sums = [a + b for a, b in zip(sums, table[role])]
        lines.append(f"{role:8} {count:6d} {internal * 1e3:9.3f} {wires * 1e3:8.3f} {others * 1e3:9.3f} "
                     f"{registers * 1e3:9.3f} {(internal + wires + others) * 1e3:8.3f}")
    count, internal, wires, registers, others = sums
    lines.append(f"{'all':8} {count:6d} {internal * 1e3:9.3f} {wires * 1e3:8.3f} {others * 1e3:9.3f} "
                 f"{registers * 1e3:9.3f} {(internal + wires + others) * 1e3:8.3f}")
    lines.append("network: cells' internal power with the wires and cell pins they switch; "
                 "reg pins: the register clock-pin capacitance they switch")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("cells", type=Path, help="cell list of scripts/clock_tree.tcl")
    arguments = parser.parse_args()
    try:
        print(report(split(read_power(arguments.power), read_cells(arguments.cells))))
    except (OSError, SplitError) as error:
        print(f"clock tree power: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
