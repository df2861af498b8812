#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys
import traceback

import klayout.db as db
import klayout.lay as lay

# buffer trees, each below the core-side output of its pad
TREES = [("scan_en", "u_pad_scan_en", "#d62728"), ("test_mode", "u_pad_test_mode", "#1f77b4")]
OTHER_TREE = ("other", None, "#8c8c00")
ROOT_PIN = "p2c"

REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
GATE_TEST_PIN = "SCE"
# marker of a cell with a pin that changed nets, by the kind of pin
PIN_KINDS = [("repeater", "moved repeater input on a tree"), ("gate", "moved gate test input"),
             ("cell", "cell with a pin on another net")]
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
LISTED_COMPONENTS = 20


class CannotRun(Exception):
    pass


def read_lef(patterns):
    sizes = {}
    directions = collections.defaultdict(dict)
    sites = {}
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise CannotRun(f"no LEF file matches {pattern}")
        paths.extend(found)
    for path in paths:
        macro = None
        kind = None
        pin = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "SITE" and macro is None and len(words) > 1:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    kind = None
                    pin = None
                elif macro and words[0] == "CLASS" and pin is None:
                    kind = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]), kind)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions, sites


def section(path, content, name):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", content, re.S | re.M)
    if not match:
        raise CannotRun(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as text:
                content = text.read()
        except OSError as error:
            raise CannotRun(str(error))

        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
        die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M)
        if not units or not die:
            raise CannotRun(f"{path}: no UNITS or DIEAREA line")
        self.scale = 1.0 / int(units.group(1))
        self.die = db.DBox(*[int(value) * self.scale for value in die.groups()])
        self.rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)),
                      int(match.group(5)))
                     for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", content, re.M)]

        count, body = section(path, content, "COMPONENTS")
        entry = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
        placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        self.components = {}
        read = 0
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = entry.match(statement)
            if not match:
                raise CannotRun(f"{path}: unparsed component: {statement[:80]}")
            read += 1
            name, master, rest = match.groups()
            where = placement.search(rest)
            if where:
                place = (int(where.group(2)), int(where.group(3)), where.group(4))
            else:
                place = (None, None, None)
            self.components[unescape(name)] = (master,) + place
        if read != count:
            raise CannotRun(f"{path}: COMPONENTS announces {count} entries, {read} read")

        # connections first, then the options, of which the wiring is kept as text
        count, body = section(path, content, "NETS")
        head = re.compile(r"-\s+(\S+)")
        connection = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
        option = re.compile(r"\+\s+([A-Z]+)")
        self.nets = {}
        self.routes = {}
        read = 0
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = head.match(statement)
            if not match:
                raise CannotRun(f"{path}: unparsed net: {statement[:80]}")
            read += 1
            name = unescape(match.group(1))
            position = match.end()
            pins = []
            while True:
                match = connection.match(statement, position)
                if not match:
                    break
                pins.append((unescape(match.group(1)), match.group(2)))
                position = match.end()
            rest = statement[position:].strip()
            if rest and not rest.startswith("+"):
                raise CannotRun(f"{path}: unparsed connection in net {name}: {rest[:80]}")
            routes = [part.strip() for part in re.split(r"(?:^|\s)(?=\+\s+[A-Z])", rest)
                      if option.match(part.strip()) and option.match(part.strip()).group(1) in ROUTE_KEYWORDS]
            self.nets[name] = frozenset(pins)
            self.routes[name] = "\n".join(routes)
        if read != count:
            raise CannotRun(f"{path}: NETS announces {count} entries, {read} read")

        self.net_of = {}
        for name, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = name

    def core(self, sites):
        box = db.DBox()
        for site, x, y, columns, lines in self.rows:
            if site not in sites:
                raise CannotRun(f"{self.path}: site {site} is in no LEF")
            width, height = sites[site]
            left, bottom = x * self.scale, y * self.scale
            box += db.DBox(left, bottom, left + columns * width, bottom + lines * height)
        return box

    def segments(self, net):
        return wire_segments(self.routes[net], self.scale, f"{self.path}: net {net}")

    def outputs(self, instance, directions):
        master = self.components[instance][0]
        return [self.net_of[(instance, pin)] for pin, direction in directions[master].items()
                if direction == "OUTPUT" and (instance, pin) in self.net_of]

    def tree(self, pad, directions):
        if (pad, ROOT_PIN) not in self.net_of:
            raise CannotRun(f"{self.path}: {pad}/{ROOT_PIN} is on no net")
        root = self.net_of[(pad, ROOT_PIN)]
        seen = {root}
        queue = [root]
        while queue:
            net = queue.pop()
            for instance, pin in self.nets[net]:
                if self.is_repeater_input(instance, pin, directions):
                    for following in self.outputs(instance, directions):
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
        return seen

    def is_repeater_input(self, instance, pin, directions):
        if instance not in self.components:
            return False
        master = self.components[instance][0]
        return bool(REPEATER.match(master)) and directions[master].get(pin) == "INPUT"

    def is_gate_test(self, instance, pin):
        return instance in self.components and bool(CLOCK_GATE.match(self.components[instance][0])) \
            and pin == GATE_TEST_PIN

    def gates_below(self, instance, pin, directions):
        if self.is_gate_test(instance, pin):
            return {instance}
        gates = set()
        if not self.is_repeater_input(instance, pin, directions):
            return gates
        queue = list(self.outputs(instance, directions))
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, load_pin in self.nets[net]:
                if self.is_gate_test(load, load_pin):
                    gates.add(load)
                elif self.is_repeater_input(load, load_pin, directions):
                    for following in self.outputs(load, directions):
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
        return gates


def wire_segments(text, scale, where):
    segments = []
    for path in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                if len(values) not in (2, 3):
                    raise CannotRun(f"{where}: unparsed point {' '.join(values)}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    segments.append((previous[0] * scale, previous[1] * scale, x * scale, y * scale))
                previous = (x, y)
                index = closing + 1
            elif token in ("RECT", "VIRTUAL"):
                # a patch or a jump lays no wire from the last point
                closing = tokens.index(")", index)
                if token == "VIRTUAL":
                    values = tokens[index + 2:closing]
                    previous = (previous[0] if values[0] == "*" else int(values[0]),
                                previous[1] if values[1] == "*" else int(values[1]))
                index = closing + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                index += 1
    return segments


def length(segments):
    return sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in segments)


def unit_of(gate):
    parts = gate.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "outside u_core"


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def describe_units(gates):
    counts = collections.Counter(unit_of(gate) for gate in gates)
    if not counts:
        return "no gate"
    return ", ".join(f"{unit} {counts[unit]}" for unit in sorted(counts))


def text_region(string, height, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 0.001, height / generator.dheight())
    return region.moved(int(round(x * 1000)), int(round(y * 1000)))


def cell_box(component, sizes, scale):
    master, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)


def draw(path, width, final, sizes, sites, tree_nets, moved):
    die = final.die
    core = final.core(sites)

    # legend height is fixed first, so that the wire width can be set in pixels
    legend_text = die.width() / 60.0
    row_pitch = legend_text * 1.8
    # the legend names only what the picture shows
    trees_shown = [title for title, _ in tree_nets if title != OTHER_TREE[0]]
    entries = []
    for title, colour in tree_nets:
        if title != OTHER_TREE[0]:
            entries.append((f"{title} pad and changed nets", colour, "wire"))
        elif trees_shown:
            entries.append((f"changed nets outside the {' and '.join(trees_shown)} trees", colour, "wire"))
        else:
            entries.append(("changed nets", colour, "wire"))
    kinds_shown = set(moved.values())
    for kind, title in PIN_KINDS:
        if kind in kinds_shown:
            entries.append((title, "#000000", kind))
    entries.append(("macro", "#d2d2d2", "macro"))
    columns = 2
    rows = (len(entries) + columns - 1) // columns
    legend_top = die.bottom - legend_text * 0.8
    legend_bottom = legend_top - rows * row_pitch - legend_text * 0.4
    margin = die.width() * 0.01
    target = db.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
    pixel = target.width() / width
    wire_width = 3.0 * pixel
    marker = 6.0 * pixel

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rewired")
    die_layer = layout.layer(1, 0)
    core_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)
    filled_layer = layout.layer(5, 0)
    open_layer = layout.layer(6, 0)
    top.shapes(die_layer).insert(die.to_itype(0.001))
    top.shapes(core_layer).insert(core.to_itype(0.001))

    # macros, and the two pads as the roots of the trees
    for name, component in final.components.items():
        master = component[0]
        if component[1] is not None and sizes[master][2] == "BLOCK":
            top.shapes(macro_layer).insert(cell_box(component, sizes, final.scale).to_itype(0.001))

    # wires of each tree as merged paths, with its pad
    wire_layers = []
    pads = dict((title, pad) for title, pad, _ in TREES)
    for position, (title, colour) in enumerate(tree_nets):
        region = db.Region()
        if title in pads:
            region.insert(cell_box(final.components[pads[title]], sizes, final.scale).to_itype(0.001))
        for net in tree_nets[(title, colour)]:
            for x1, y1, x2, y2 in final.segments(net):
                wire = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], wire_width, wire_width / 2, wire_width / 2)
                region.insert(wire.to_itype(0.001))
        layer = layout.layer(10 + position, 0)
        top.shapes(layer).insert(region.merged())
        wire_layers.append((layer, colour))

    # pin markers at the cell of each moved pin
    for (instance, pin), kind in moved.items():
        centre = cell_box(final.components[instance], sizes, final.scale).center()
        box = db.DBox(centre.x - marker / 2, centre.y - marker / 2, centre.x + marker / 2, centre.y + marker / 2)
        top.shapes(open_layer if kind == "gate" else filled_layer).insert(box.to_itype(0.001))

    # legend below the die
    column_pitch = die.width() / columns
    swatches = []
    for position, (title, colour, style) in enumerate(entries):
        column, row = divmod(position, rows)
        x = die.left + column * column_pitch
        y = legend_top - (row + 1) * row_pitch
        swatch = layout.layer(100 + position, 0)
        if style == "wire":
            shape = db.DBox(x, y + legend_text * 0.45, x + 2 * legend_text, y + legend_text * 0.75)
        elif style in ("repeater", "gate", "cell"):
            shape = db.DBox(x + 0.6 * legend_text, y + 0.2 * legend_text, x + 1.4 * legend_text,
                            y + legend_text)
        else:
            shape = db.DBox(x, y, x + 2 * legend_text, y + legend_text * 1.2)
        top.shapes(swatch).insert(shape.to_itype(0.001))
        swatches.append((swatch, colour, style))
        top.shapes(text_layer).insert(text_region(title, legend_text, x + 2.6 * legend_text, y + 0.1 * legend_text))

    # rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, fill, frame, line_width):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.width = line_width
        if fill:
            properties.fill_color = int(fill.lstrip("#"), 16)
            properties.dither_pattern = 0
        else:
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)

    add_layer(die_layer, None, "#606060", 1)
    add_layer(core_layer, None, "#a0a0a0", 1)
    add_layer(macro_layer, "#d2d2d2", "#969696", 1)
    for layer, colour in wire_layers:
        add_layer(layer, colour, colour, 0)
    add_layer(open_layer, "#ffffff", "#000000", 2)
    add_layer(filled_layer, "#000000", "#000000", 1)
    for swatch, colour, style in swatches:
        if style == "gate":
            add_layer(swatch, "#ffffff", "#000000", 2)
        elif style == "macro":
            add_layer(swatch, colour, "#969696", 1)
        else:
            add_layer(swatch, colour, colour, 0 if style == "wire" else 1)
    add_layer(text_layer, "#000000", "#000000", 0)

    height = int(round(width * target.height() / target.width()))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if os.path.exists(path):
        os.remove(path)
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
    if not os.path.isfile(path):
        raise CannotRun(f"no image written to {path}")
    return height


def compare(args):
    sizes, directions, sites = read_lef(args.lef)
    start = Design(args.start)
    final = Design(args.final)
    for design in (start, final):
        for name, component in design.components.items():
            if component[0] not in sizes:
                raise CannotRun(f"{design.path}: {name}: master {component[0]} is in no LEF")

    # components
    changed_components = []
    for name in sorted(set(start.components) | set(final.components)):
        before = start.components.get(name)
        after = final.components.get(name)
        if before != after:
            changed_components.append((name, before, after))

    # nets
    only_start = sorted(set(start.nets) - set(final.nets))
    only_final = sorted(set(final.nets) - set(start.nets))
    rewired = []
    rerouted = []
    for name in sorted(set(start.nets) & set(final.nets)):
        if start.nets[name] != final.nets[name]:
            rewired.append(name)
        elif start.routes[name] != final.routes[name] and \
                start.routes[name].split() != final.routes[name].split():
            rerouted.append(name)

    # trees of the final layout
    tree_of = {}
    for title, pad, _ in TREES:
        for net in final.tree(pad, directions):
            tree_of.setdefault(net, title)
    gate_inputs = {}
    for label, design in (("start", start), ("final", final)):
        scan_nets = design.tree(TREES[0][1], directions)
        gates = [name for name, component in design.components.items() if CLOCK_GATE.match(component[0])]
        on_scan = sum(1 for gate in gates if design.net_of.get((gate, GATE_TEST_PIN)) in scan_nets)
        gate_inputs[label] = (on_scan, len(gates))

    # moved pins and the gates below them
    moved = {}
    lines = []
    for name in rewired:
        gained = sorted(final.nets[name] - start.nets[name])
        lost = sorted(start.nets[name] - final.nets[name])
        for pin in gained + lost:
            if pin not in moved:
                moved[pin] = final.gates_below(pin[0], pin[1], directions)
        before = length(start.segments(name))
        after = length(final.segments(name))
        lines.append((name, tree_of.get(name, OTHER_TREE[0]), len(start.nets[name]), len(final.nets[name]),
                      gained, lost, before, after))

    unit_gates = collections.defaultdict(set)
    unit_pins = collections.defaultdict(set)
    for pin, gates in moved.items():
        for gate in gates:
            unit_gates[unit_of(gate)].add(gate)
            unit_pins[unit_of(gate)].add(pin)
        if not gates:
            unit_pins["no gate"].add(pin)

    # report
    report = []
    wire_before = sum(line[6] for line in lines)
    wire_after = sum(line[7] for line in lines)
    report.append(f"start: {args.start}")
    report.append(f"final: {args.final}")
    report.append(f"nets with changed connections: {len(rewired)}")
    report.append(f"nets rerouted without a connection change: {len(rerouted)}")
    report.append(f"nets only in the start layout: {len(only_start)}")
    report.append(f"nets only in the final layout: {len(only_final)}")
    report.append(f"components changed: {len(changed_components)}")
    report.append(f"moved pins: {len(moved)}, reaching {len(set().union(*moved.values()) if moved else set())} "
                  f"clock gates")
    report.append(f"clock gate test inputs on the scan_en tree: {gate_inputs['start'][0]} of "
                  f"{gate_inputs['start'][1]} before, {gate_inputs['final'][0]} of {gate_inputs['final'][1]} after")
    report.append(f"wire of the nets with changed connections: {wire_before:.1f} um before, "
                  f"{wire_after:.1f} um after ({wire_after - wire_before:+.1f} um)")
    if rerouted:
        before = sum(length(start.segments(name)) for name in rerouted)
        after = sum(length(final.segments(name)) for name in rerouted)
        report.append(f"wire of the rerouted nets: {before:.1f} um before, {after:.1f} um after")
    for title, _, _ in TREES + [OTHER_TREE]:
        members = [line for line in lines if line[1] == title]
        if members:
            report.append(f"changed nets on the {title} tree: {len(members)}, wire "
                          f"{sum(line[6] for line in members):.1f} um before, "
                          f"{sum(line[7] for line in members):.1f} um after")

    report.append("")
    report.append(f"{'unit':<16} {'gates':>6} {'pins moved':>11}")
    for unit in sorted(set(unit_gates) | set(unit_pins)):
        report.append(f"{unit:<16} {len(unit_gates[unit]):>6} {len(unit_pins[unit]):>11}")
    report.append(f"{'total':<16} {len(set().union(*unit_gates.values()) if unit_gates else set()):>6} "
                  f"{len(moved):>11}")
    report.append("A repeater whose branch reaches gates of several units counts once in each of them.")

    report.append("")
    report.append(f"{'':<27} {'pins':>13} {'wire um':>17}")
    report.append(f"{'net':<16} {'tree':<10} {'before':>6} {'after':>6} {'before':>8} {'after':>8}  "
                  f"pins gained (+) and lost (-), with the gates below each")
    for name, tree, count_before, count_after, gained, lost, before, after in lines:
        changes = [f"+{pin_name(pin)} ({describe_units(moved[pin])})" for pin in gained] + \
            [f"-{pin_name(pin)} ({describe_units(moved[pin])})" for pin in lost]
        report.append(f"{name:<16} {tree:<10} {count_before:>6} {count_after:>6} {before:>8.1f} {after:>8.1f}  "
                      + "  ".join(changes))
    for name in rerouted:
        report.append(f"{name:<16} rerouted, {length(start.segments(name)):.1f} um before, "
                      f"{length(final.segments(name)):.1f} um after")
    for name in only_start:
        report.append(f"{name:<16} only in the start layout")
    for name in only_final:
        report.append(f"{name:<16} only in the final layout")

    def place(component):
        if component is None:
            return "absent"
        master, x, y, orient = component
        if x is None:
            return f"{master} unplaced"
        return f"{master} ({x * start.scale:.2f}, {y * start.scale:.2f}) {orient}"

    for name, before, after in changed_components[:LISTED_COMPONENTS]:
        report.append(f"component {name}: {place(before)} -> {place(after)}")
    if len(changed_components) > LISTED_COMPONENTS:
        report.append(f"and {len(changed_components) - LISTED_COMPONENTS} more components changed")

    report.append("")
    if changed_components:
        status = 1
        report.append(f"verdict: FAIL, components differ ({len(changed_components)}), "
                      f"so the change is not metal-only")
    elif not (rewired or rerouted or only_start or only_final):
        status = 1
        report.append("verdict: FAIL, no net differs")
    else:
        status = 0
        report.append(f"verdict: PASS, {len(rewired)} nets rewired and {len(rerouted)} rerouted, "
                      f"no component changed")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as output:
            output.write(text)

    # picture of the final routing
    if args.picture:
        tree_nets = {}
        for title, _, colour in TREES + [OTHER_TREE]:
            nets = [line[0] for line in lines if line[1] == title]
            if nets:
                tree_nets[(title, colour)] = nets
        # a repeater counts as one only on a tree, before or after the change
        start_trees = set().union(*(start.tree(pad, directions) for _, pad, _ in TREES))

        def kind(pin):
            if final.is_gate_test(*pin):
                return "gate"
            on_tree = final.net_of.get(pin) in tree_of or start.net_of.get(pin) in start_trees
            return "repeater" if on_tree and final.is_repeater_input(pin[0], pin[1], directions) else "cell"

        kinds = {pin: kind(pin) for pin in moved}
        height = draw(args.picture, args.width, final, sizes, sites, tree_nets, kinds)
        print(f"wrote {args.picture} ({args.width} x {height})")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--picture")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # a check that cannot run must not look like a failed comparison
    try:
        status = compare(args)
    except CannotRun as error:
        print(f"rewired_nets: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
    sys.exit(status)


if __name__ == "__main__":
    main()
