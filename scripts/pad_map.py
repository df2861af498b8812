#!/usr/bin/env python3
"""Bond pad map of the pad ring from a placed or routed DEF, as a reStructuredText table."""

import argparse
import re
import sys

PAD = re.compile(r"^\s*- (u_pad_\w+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
BOND = re.compile(r"^\s*- IO_BOND_(u_pad_\w+) (\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
PORT_PLACEMENT = re.compile(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")

# counter-clockwise from the north end of the west edge
SIDE_ORDER = ["west", "south", "east", "north"]


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
    if not match:
        fail(f"no size of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--bond-lef", required=True, help="LEF of the bond pad cell")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = section(text, "COMPONENTS")
    pins = section(text, "PINS")

    pads = {name: cell for name, cell, *_ in PAD.findall(components)}
    bonds = {}
    for name, cell, x, y, _ in BOND.findall(components):
        width, height = read_lef_size(args.bond_lef, cell)
        bonds[name] = (float(x) / units + width / 2, float(y) / units + height / 2)
    if not pads:
        fail("no pad cells")
    if set(pads) != set(bonds):
        fail(f"pads without a bond pad: {sorted(set(pads) ^ set(bonds))}")

    # the port whose shape lies at each bond pad centre
    ports = {}
    for entry in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        port = entry.split()[0]
        for x0, y0, x1, y1, x, y in PORT_PLACEMENT.findall(entry):
            centre = ((float(x) + (float(x0) + float(x1)) / 2) / units,
                      (float(y) + (float(y0) + float(y1)) / 2) / units)
            ports[(round(centre[0], 3), round(centre[1], 3))] = port

    rows = {side: [] for side in SIDE_ORDER}
    for name, (x, y) in bonds.items():
        key = (round(x, 3), round(y, 3))
        if key not in ports:
            fail(f"no port on the bond pad of {name} at {key}")
        port = ports[key]
        distances = {"west": x, "east": die[2] - x, "south": y, "north": die[3] - y}
        side = min(distances, key=distances.get)
        along = {"west": -y, "south": x, "east": y, "north": -x}[side]
        rows[side].append((along, name, port, pads[name], x, y))

    table = [["pad", "side", "instance", "port", "cell", "x (um)", "y (um)"]]
    for side in SIDE_ORDER:
        for _, name, port, cell, x, y in sorted(rows[side]):
            table.append([str(len(table)), side, name, port, cell, f"{x:.1f}", f"{y:.1f}"])
    number = len(table) - 1

    widths = [max(len(row[k]) for row in table) for k in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{field:<{width}}" for field, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(f"{field:<{width}}" for field, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print(f"\n{number} bond pads", file=sys.stderr)


if __name__ == "__main__":
    main()
