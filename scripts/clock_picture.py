#!/usr/bin/env python3
"""Picture of the clk_core tree: routed clock wires and tree cells by level.

Reads the routed DEF and the net list that scripts/clock_tree.tcl writes
beside its report, and writes an SVG with the die, the macros, each clock
net's routed wire in the colour of its driver's level, and the tree cells.
"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
COLOURS = ["#000000", "#7f0000", "#d7301f", "#f46d43", "#fdae61", "#e6c229", "#a6d96a",
           "#1a9850", "#35978f", "#2171b5", "#6a51a3", "#c51b7d", "#8c510a", "#525252"]


class PictureError(Exception):
    pass


def read_nets(path):
    nets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise PictureError(f"{path}:{number}: cannot parse '{line}'")
        nets[fields[0].replace("\\", "")] = int(fields[2])
    return nets


def read_def(path, nets):
    units = None
    die = None
    components = {}
    wires = {}
    section = None
    statement = []
    for line in path.open():
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", stripped)]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        elif stripped.startswith("NETS "):
            section = "nets"
            continue
        elif stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            continue
        name = text.split()[1].replace("\\", "")
        if section == "components":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                components[name] = (text.split()[2], int(match.group(1)), int(match.group(2)))
        elif name in nets:
            segments = []
            for wire in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                points = []
                previous = None
                for x, y in POINT.findall(wire.split(";")[0].split("+")[0]):
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) \
                        if previous else (int(x), int(y))
                    points.append(point)
                    previous = point
                segments.extend(zip(points, points[1:]))
            wires[name] = segments
    if units is None or die is None:
        raise PictureError(f"{path}: no units or die area")
    missing = set(nets) - set(wires)
    if missing:
        raise PictureError(f"{len(missing)} clock nets are not in {path}, such as {sorted(missing)[0]}")
    return units, die, components, wires


def draw(units, die, components, wires, nets, cells, width):
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def x(value):
        return (value - die[0]) * scale

    def y(value):
        return height - (value - die[1]) * scale

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height + 60}" font-family="DejaVu Sans">',
             f'<rect width="{width}" height="{height + 60}" fill="white"/>',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="none" stroke="black"/>']
    for name, (master, cx, cy) in components.items():
        if master.startswith("RM_IHPSG13_"):
            parts.append(f'<text x="{x(cx):.1f}" y="{y(cy) - 2:.1f}" font-size="9" fill="#808080">'
                         f'{name.split(".")[-2]}</text>')
    levels = sorted(set(nets.values()))
    # deepest levels first, so that the trunk and upper levels lie on top
    for level in reversed(levels):
        colour = COLOURS[min(level, len(COLOURS) - 1)]
        stroke = 2.4 if level <= 4 else 1.0
        for name, segments in wires.items():
            if nets[name] != level:
                continue
            for (x0, y0), (x1, y1) in segments:
                if (x0, y0) == (x1, y1):
                    continue
                # routed wires run in x or y, drawn as filled bars
                left, right = sorted((x(x0), x(x1)))
                top, bottom = sorted((y(y0), y(y1)))
                parts.append(f'<rect x="{left - stroke / 2:.1f}" y="{top - stroke / 2:.1f}" '
                             f'width="{right - left + stroke:.1f}" height="{bottom - top + stroke:.1f}" '
                             f'fill="{colour}"/>')
    for name, level in sorted(cells.items(), key=lambda item: -item[1]):
        if name in components:
            _, cx, cy = components[name]
            radius = 3.0 if level <= 4 else 1.2
            parts.append(f'<circle cx="{x(cx):.1f}" cy="{y(cy):.1f}" r="{radius}" '
                         f'fill="{COLOURS[min(level, len(COLOURS) - 1)]}"/>')
    for index, level in enumerate(levels):
        colour = COLOURS[min(level, len(COLOURS) - 1)]
        parts.append(f'<rect x="{10 + index * 60}" y="{height + 20}" width="14" height="14" fill="{colour}"/>')
        parts.append(f'<text x="{28 + index * 60}" y="{height + 32}" font-size="12">L{level}</text>')
    parts.append(f'<text x="10" y="{height + 52}" font-size="11">clk_core: wires and cells in the colour of '
                 f'their driver\'s level below the pad (L0 the pad net)</text>')
    parts.append("</svg>")
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("nets", type=Path, help="net list of scripts/clock_tree.tcl")
    parser.add_argument("cells", type=Path, help="cell list of scripts/clock_tree.tcl")
    parser.add_argument("--out", type=Path, required=True, help="SVG to write")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    try:
        nets = read_nets(arguments.nets)
        cells = {}
        for line in arguments.cells.read_text().splitlines():
            fields = line.split()
            cells[fields[0].replace("\\", "")] = int(fields[3])
        units, die, components, wires = read_def(arguments.def_file, nets)
        arguments.out.write_text(draw(units, die, components, wires, nets, cells, arguments.width))
    except (OSError, ValueError, IndexError, PictureError) as error:
        print(f"clock picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
