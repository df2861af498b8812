#!/usr/bin/env python3
"""Routed wire length of clock nets by layer, read from a DEF.

The nets come from the list that scripts/clock_tree.tcl writes beside its
report (net, role and level per line); lengths are summed by role and layer.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class WireError(Exception):
    pass


def read_nets(path):
    roles = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise WireError(f"{path}:{number}: cannot parse '{line}'")
        roles[fields[0]] = fields[1]
    if not roles:
        raise WireError(f"{path}: no nets")
    return roles


def unescape(name):
    return name.replace("\\", "")


def path_length(text):
    length = 0
    previous = None
    for x, y in POINT.findall(text):
        if previous is None:
            point = (int(x), int(y))
        else:
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
        previous = point
    return length


def measure(def_path, roles):
    wanted = {unescape(name): role for name, role in roles.items()}
    lengths = defaultdict(float)
    found = set()
    units = None
    section = False
    statement = []
    for line in def_path.open():
        stripped = line.strip()
        if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        if stripped.startswith("NETS "):
            section = True
            continue
        if not section:
            continue
        if stripped.startswith("END NETS"):
            break
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            continue
        name = unescape(text.split()[1])
        if name not in wanted:
            continue
        found.add(name)
        for wire in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            fields = wire.split()
            if not fields:
                continue
            layer = fields[0]
            lengths[(wanted[name], layer)] += path_length(wire.split(";")[0].split("+")[0])
    if units is None:
        raise WireError(f"{def_path}: no DEF units")
    missing = set(wanted) - found
    if missing:
        raise WireError(f"{len(missing)} clock nets are not in {def_path}, such as {sorted(missing)[0]}")
    return {key: value / units for key, value in lengths.items()}


def report(lengths):
    layers = sorted({layer for _, layer in lengths})
    roles = sorted({role for role, _ in lengths})
    lines = [f"{'role':8}" + "".join(f"{layer:>10}" for layer in layers) + f"{'all':>10}   (um)"]
    for role in roles + ["all"]:
        row = [sum(value for (r, l), value in lengths.items() if l == layer and role in (r, "all")) for layer in layers]
        lines.append(f"{role:8}" + "".join(f"{value:10.0f}" for value in row) + f"{sum(row):10.0f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("nets", type=Path, help="net list of scripts/clock_tree.tcl")
    arguments = parser.parse_args()
    try:
        print(report(measure(arguments.def_file, read_nets(arguments.nets))))
    except (OSError, ValueError, WireError) as error:
        print(f"clock wires: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
