#!/usr/bin/env python3
"""Spare cell groups: target points (plan) and a check of a placed layout (check).

A register counts as covered only by a complete group, measured to the
group's centre; a cell named with --used belongs to an ECO and leaves its
group incomplete. Exit status 1 when a check fails, 2 when an input cannot
be read.
"""
import argparse
import math
import re
import sys

MIX = [
    # kind, count per group: the plan's mix (doc/plan.rst, "Spare cells")
    ("sdfrbpq_1", 2), ("a22oi_1", 2), ("inv_1", 3), ("nand2_1", 2),
    ("o21ai_1", 2), ("nor2_1", 2), ("a21oi_1", 1), ("xnor2_1", 1),
    ("xor2_1", 1), ("a221oi_1", 1), ("nand2b_1", 1), ("nor2b_1", 1),
    ("nand3_1", 1), ("nor3_1", 1), ("nand4_1", 1), ("nor4_1", 1),
    ("and2_1", 1), ("or2_1", 1), ("a21o_1", 1), ("mux2_1", 1), ("buf_2", 1),
]
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}


def fail_read(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def core_area(config):
    with open(config) as handle:
        for line in handle:
            match = re.match(r"^export CORE_AREA = ([\d. ]+)$", line.strip())
            if match:
                values = [float(v) for v in match.group(1).split()]
                if len(values) == 4:
                    return values
    fail_read(f"{config}: no CORE_AREA line")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


class Def:
    """Components (name, master, x, y in um, orientation) and nets of a DEF."""

    def __init__(self, path, with_nets=False):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        section = None
        text = open(path).read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            fail_read(f"{path}: no UNITS line")
        self.units = float(match.group(1))
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            fail_read(f"{path}: no COMPONENTS section")
        for entry in text[start:end].split(";")[1:]:
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if place:
                x, y = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                self.components[name] = (words[2], x, y, place.group(1))
            else:
                self.components[name] = (words[2], None, None, "UNPLACED")
        if with_nets:
            start = text.find("\nNETS ")
            end = text.find("\nEND NETS")
            if start < 0 or end < 0:
                fail_read(f"{path}: no NETS section")
            for entry in text[start:end].split(";")[1:]:
                head = entry.split("+", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]


def macro_boxes(layout, sizes, halo):
    boxes = []
    for name, (master, x, y, _status) in layout.components.items():
        if master.startswith("RM_IHPSG13") and x is not None:
            width, height = sizes[master]
            boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    if not boxes:
        fail_read(f"{layout.path}: no placed macro")
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def free_point(point, boxes, core, margin):
    """The point, or the nearest one outside every box and inside the core."""
    x0, y0, x1, y1 = core[0] + margin, core[1] + margin, core[2] - margin, core[3] - margin
    x = min(max(point[0], x0), x1)
    y = min(max(point[1], y0), y1)
    if not any(inside((x, y), b) for b in boxes):
        return (x, y)
    best = None
    for box in boxes:
        if not inside((x, y), box):
            continue
        for candidate in ((box[0] - margin, y), (box[2] + margin, y), (x, box[1] - margin), (x, box[3] + margin)):
            cx, cy = candidate
            if not (x0 <= cx <= x1 and y0 <= cy <= y1):
                continue
            if any(inside(candidate, b) for b in boxes):
                continue
            distance = abs(cx - x) + abs(cy - y)
            if best is None or distance < best[0]:
                best = (distance, candidate)
    if best is None:
        fail_read(f"no free point near ({point[0]:.1f}, {point[1]:.1f})")
    return best[1]


def kmeans(points, k):
    points = sorted(points)
    centres = [points[(2 * i + 1) * len(points) // (2 * k)] for i in range(k)]
    for _ in range(50):
        clusters = [[] for _ in centres]
        for p in points:
            index = min(range(k), key=lambda i: abs(p[0] - centres[i][0]) + abs(p[1] - centres[i][1]))
            clusters[index].append(p)
        centres = [(sum(p[0] for p in c) / len(c), sum(p[1] for p in c) / len(c)) if c else centres[i]
                   for i, c in enumerate(clusters)]
    return centres


def is_register(master):
    return re.match(r"sg13g2_(s?df|dll)", master) is not None


def plan(args):
    core = core_area(args.config)
    layout = Def(args.placed)
    boxes = macro_boxes(layout, lef_sizes(args.lef), args.halo)
    margin = 30.0
    groups = []
    for unit in args.control:
        name, rest = unit.split("=", 1)
        prefix, count = rest.rsplit(":", 1)
        points = [(x, y) for inst, (master, x, y, _s) in layout.components.items()
                  if inst.startswith(prefix) and is_register(master) and x is not None]
        if not points:
            print(f"control unit {name}: no register matches {prefix}", file=sys.stderr)
            return 1
        for centre in kmeans(points, int(count)):
            groups.append((centre, name))
    # farthest-point cover of the free core: each new group goes to the legal
    # point (a group's margin from the core's edge and from every macro halo)
    # nearest to the free sample point that is farthest from every group so
    # far, until no free point is farther than the cover distance
    samples = []
    legal = []
    half_w, half_h = args.block[0] / 2, args.block[1] / 2
    step = 10.0
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            if not any(inside((x, y), b) for b in boxes):
                samples.append((x, y))
            x += step
        y += step
    # legal centres, on a finer grid in y so that the strips between a macro
    # halo and the core's edge hold some
    y = core[1] + half_h
    while y <= core[3] - half_h:
        x = core[0] + half_w
        while x <= core[2] - half_w:
            if not any(x - half_w < b[2] and b[0] < x + half_w and y - half_h < b[3] and b[1] < y + half_h
                       for b in boxes):
                legal.append((x, y))
            x += step
        y += 1.0

    def nearest_legal(point):
        return min(legal, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))
    groups = [(nearest_legal(point), name) for point, name in groups]

    def nearest(point):
        return min((abs(point[0] - p[0]) + abs(point[1] - p[1]) for p, _ in groups), default=math.inf)
    distances = [nearest(p) for p in samples]
    strips = []
    while True:
        index = max(range(len(samples)), key=lambda i: distances[i])
        if distances[index] <= args.cover:
            break
        target = samples[index]
        point = nearest_legal(target)
        reach = abs(point[0] - target[0]) + abs(point[1] - target[1])
        if reach > args.cover or any(point == p for p, _ in groups):
            # a strip between a macro halo and the core's edge, too narrow
            # for a group, that no legal point can bring nearer
            strips.append((distances[index], target))
            distances[index] = -1.0
            continue
        groups.append((point, "cover"))
        distances = [d if d < 0 else min(d, abs(p[0] - point[0]) + abs(p[1] - point[1]))
                     for d, p in zip(distances, samples)]
        if distances[index] > args.cover:
            strips.append((distances[index], target))
            distances[index] = -1.0
    worst_free = max(distances)
    groups.sort(key=lambda g: (round(g[0][1]), g[0][0]))
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/spare_plan.py plan; do not edit. Target point (um, die\n")
        out.write("# coordinates) and reason of each spare cell group: groups at the centres of the\n")
        out.write(f"# control units' registers in {args.source}, then groups\n")
        out.write(f"# that cover the free core (off the macros and their halos) to {args.cover:g} um.\n")
        out.write("set spare_groups {\n")
        for index, ((x, y), reason) in enumerate(groups, 1):
            out.write(f"  {{g{index:02d} {x:.1f} {y:.1f} {{{reason}}}}}\n")
        out.write("}\n")
    print(f"{len(groups)} groups written to {args.out}: "
          f"{sum(1 for g in groups if g[1] == 'cover')} to cover the free core, "
          f"{sum(1 for g in groups if g[1] != 'cover')} at control units; "
          f"free core within {worst_free:.1f} um of a group, but for {len(strips)} points in narrow strips"
          + (f" (farthest {max(strips)[0]:.0f} um, at ({max(strips)[1][0]:.0f}, {max(strips)[1][1]:.0f}))"
             if strips else ""))
    return 0


def check(args):
    layout = Def(args.layout, with_nets=True)
    used = set(args.used or [])
    status = 0
    spares = {name: c for name, c in layout.components.items() if name.startswith("spare_")}
    groups = {}
    for name, (master, x, y, placed) in spares.items():
        match = re.match(r"spare_(g\d+)_", name)
        if not match:
            print(f"spare cell {name}: name without a group")
            status = 1
            continue
        groups.setdefault(match.group(1), []).append(name)
        if x is None:
            print(f"spare cell {name}: not placed")
            status = 1
    if not groups:
        print("no spare cell in the layout")
        return 1
    if args.groups:
        planned = set(re.findall(r"^\s*\{(g\d+) ", open(args.groups).read(), re.M))
        if not planned:
            print(f"{args.groups}: no group")
            return 2
        for group in sorted(planned - set(groups)):
            print(f"group {group}: planned, not in the layout")
            status = 1
        for group in sorted(set(groups) - planned):
            print(f"group {group}: in the layout, not planned")
            status = 1
    expected = {kind: count for kind, count in MIX}
    pins_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pins_of.setdefault(inst, []).append((pin, net))
    net_pins = layout.nets
    complete = []
    cells_total = 0
    area_total = 0.0
    sizes = lef_sizes(args.lef) if args.lef else {}
    for group, names in sorted(groups.items()):
        kinds = {}
        ties = {n for n in names if spares[n][0] in ("sg13g2_tielo", "sg13g2_tiehi")}
        for n in names:
            master = spares[n][0]
            kind = master.replace("sg13g2_", "")
            if n not in ties:
                kinds[kind] = kinds.get(kind, 0) + 1
            cells_total += 1
            if master in sizes:
                area_total += sizes[master][0] * sizes[master][1]
        if kinds != expected:
            print(f"group {group}: mix {sorted(kinds.items())} differs from the plan's")
            status = 1
        free = True
        for n in sorted(names):
            if n in ties:
                continue
            if n in used:
                free = False
                continue
            connected = {pin for pin, _net in pins_of.get(n, [])}
            if spares[n][0].startswith("sg13g2_sdf"):
                for pin in ("D", "SCD", "SCE", "CLK", "RESET_B"):
                    if pin not in connected:
                        print(f"spare flop {n}: pin {pin} on no net")
                        status = 1
            for pin, net in pins_of.get(n, []):
                others = [p for p in net_pins[net] if p[0] != n]
                if pin in OUTPUTS:
                    if others:
                        print(f"spare {n}: output {pin} drives {len(others)} loads on {net}")
                        status = 1
                    continue
                drivers = [p for p in others if p[0] in ties]
                strangers = [p for p in others if p[0] not in ties and p[1] in OUTPUTS | {"PIN"}]
                strangers += [p for p in others if not p[0].startswith(f"spare_{group}_")]
                if len(drivers) != 1 or strangers:
                    print(f"spare {n}: input {pin} on {net}, not on one tie cell of its group alone")
                    status = 1
        for tie in sorted(ties):
            for pin, net in pins_of.get(tie, []):
                loads = len(net_pins[net]) - 1
                if loads > args.tie_loads:
                    print(f"tie {tie}: {loads} loads, above {args.tie_loads}")
                    status = 1
        xs = [spares[n][1] for n in names if spares[n][1] is not None]
        ys = [spares[n][2] for n in names if spares[n][2] is not None]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if free:
            complete.append((group, centre))
    worst = (0.0, None)
    registers = 0
    for name, (master, x, y, _s) in layout.components.items():
        if name.startswith("spare_") or not is_register(master) or x is None:
            continue
        registers += 1
        if not complete:
            break
        distance = min(abs(x - c[0]) + abs(y - c[1]) for _, c in complete)
        if distance > worst[0]:
            worst = (distance, name)
    if args.table:
        reasons = {}
        if args.groups:
            for line in open(args.groups):
                match = re.match(r"\s*\{(g\d+) ([\d.]+) ([\d.]+) \{([^}]*)\}\}", line)
                if match:
                    reasons[match.group(1)] = match.group(4)
        with open(args.table, "w") as out:
            out.write(f".. generated by scripts/spare_plan.py check --table from {args.source}; do not edit\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n   :widths: 12 22 22 14 30\n\n")
            out.write("   * - group\n     - lower left (um)\n     - upper right (um)\n     - cells\n"
                      "     - placed for\n")
            for group, names in sorted(groups.items()):
                xs = [spares[n][1] for n in names]
                ys = [spares[n][2] for n in names]
                right = max(spares[n][1] + sizes.get(spares[n][0], (0, 0))[0] for n in names)
                top = max(spares[n][2] + sizes.get(spares[n][0], (0, 0))[1] for n in names)
                used_here = sorted(n for n in names if n in used)
                out.write(f"   * - {group}\n     - {min(xs):.2f}, {min(ys):.2f}\n     - {right:.2f}, {top:.2f}\n"
                          f"     - {len(names)}\n     - {reasons.get(group, '')}"
                          + (f" (used: {', '.join(used_here)})" if used_here else "") + "\n")
    if args.instances:
        with open(args.instances, "w") as out:
            out.write(f"# generated by scripts/spare_plan.py check --instances from {args.source}; do not edit\n")
            out.write("instance,cell,x_um,y_um,status\n")
            for name in sorted(spares):
                master, x, y, placed = spares[name]
                state = "used" if name in used else ("tie" if master in ("sg13g2_tielo", "sg13g2_tiehi") else "free")
                out.write(f"{name},{master},{x:.2f},{y:.2f},{state}\n")
    print(f"spare groups: {len(groups)}, complete {len(complete)}; spare cells {cells_total}"
          + (f", {area_total:.0f} um2" if sizes else ""))
    if used:
        # after an ECO the groups it used are no longer complete; the
        # distance is the base layout's rule and is reported only
        print(f"registers: {registers}; farthest from a complete group: {worst[0]:.1f} um ({worst[1]}), "
              f"not judged after an ECO ({len(used)} spares used)")
    else:
        print(f"registers: {registers}; farthest from a complete group: {worst[0]:.1f} um ({worst[1]}), "
              f"limit {args.distance:g} um")
    if not complete or (worst[0] > args.distance and not used):
        status = 1
    print("verdict:", "PASS" if status == 0 else "FAIL")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("plan")
    p.add_argument("--config", required=True)
    p.add_argument("--placed", required=True)
    p.add_argument("--lef", nargs="+", required=True)
    p.add_argument("--halo", type=float, default=10.0, help="keep-out round each macro, um")
    p.add_argument("--cover", type=float, default=250.0,
                   help="add farthest-point groups until every free point lies this close (Manhattan, um)")
    p.add_argument("--block", type=float, nargs=2, default=(28.8, 18.9), help="a group's width and height, um")
    p.add_argument("--control", action="append", default=[],
                   help="NAME=PREFIX:K, K groups at the k-means centres of the unit's registers")
    p.add_argument("--source", required=True, help="words naming the placed layout, for the header")
    p.add_argument("--out", required=True)
    c = sub.add_parser("check")
    c.add_argument("layout")
    c.add_argument("--lef", nargs="*")
    c.add_argument("--distance", type=float, default=300.0,
                   help="farthest a register may lie from a complete group (Manhattan, um)")
    c.add_argument("--tie-loads", type=int, default=8, help="most inputs on one tie cell")
    c.add_argument("--used", nargs="*", help="spare cells that an ECO connected")
    c.add_argument("--table", help="write the groups' places as a reStructuredText table")
    c.add_argument("--instances", help="write every spare instance with its cell and place as CSV")
    c.add_argument("--groups", help="flow/spare_groups.tcl, for the reason of each group in the table")
    c.add_argument("--source", default="the layout", help="words naming the layout, for the table's header")
    args = parser.parse_args()
    return plan(args) if args.command == "plan" else check(args)


if __name__ == "__main__":
    sys.exit(main())
