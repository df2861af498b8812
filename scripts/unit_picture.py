#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units by instance prefix, each of which must match a cell
UNITS = [
    ("input unit", ["u_core.u_adc."], "#1f77b4"),
    ("phase tracker", ["u_core.u_tracker."], "#d62728"),
    ("phase queue", ["u_core.u_queue."], "#f7a6d8"),
    ("lane 0", ["u_core.u_lane0."], "#2ca02c"),
    ("lane 1", ["u_core.u_lane1."], "#9bd98b"),
    ("accumulator a", ["u_core.u_acc_a."], "#e6550d"),
    ("accumulator b", ["u_core.u_acc_b."], "#fdae6b"),
    ("accumulator c", ["u_core.u_acc_c."], "#a63603"),
    ("accumulator d", ["u_core.u_acc_d."], "#fdd49e"),
    ("position unit", ["u_core.u_position."], "#7b4fc0"),
    ("output link", ["u_core.u_link."], "#c7c21a"),
    ("register port", ["u_core.u_spi."], "#17becf"),
    ("spare cells", ["spare_"], "#000000"),
]
NEUTRAL = "#b4b4b4"
NEUTRAL_LABEL = "buffers, scan, resets"

# flow-inserted cells, drawn in grey whatever logic they serve
INSERTED = re.compile(r"^(rebuffer|clkbuf|clkload|clknet|cts|delaybuf|hold|fanout|load_slew|split|wire|max_cap|"
                      r"max_length|input|output|rsz|repair|scan_)")
PHYSICAL = re.compile(r"^sg13g2_(Filler|fill|decap|antenna)")

# clock, reset and scan pins, and wide nets, carry no unit to their neighbours
SKIPPED_PINS = {"CLK", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE"}
NET_SIZE_LIMIT = 40

# pad groups, named on the side that holds most of their pads
PAD_LABELS = [
    ("u_pad_adc_a_", "ADC A"),
    ("u_pad_adc_b_", "ADC B"),
    ("u_pad_adc_c_", "ADC C"),
    ("u_pad_adc_d_", "ADC D"),
    ("u_pad_adc_ref_", "REF"),
    ("u_pad_out_", "OUT"),
    ("u_pad_spi_", "SPI"),
    ("u_pad_clk_core", "CLK"),
]

# short macro labels
MACRO_LABELS = [
    ("u_core.u_tracker.", "sine"),
    ("u_core.u_lane0.", "coef 0"),
    ("u_core.u_lane1.", "coef 1"),
    ("u_core.u_acc_a.", "bank a"),
    ("u_core.u_acc_b.", "bank b"),
    ("u_core.u_acc_c.", "bank c"),
    ("u_core.u_acc_d.", "bank d"),
    ("u_core.u_position.", "results"),
]


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(patterns):
    sizes = {}
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            fail(f"no LEF file matches {pattern}")
        paths.extend(found)
    for path in paths:
        macro = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    kind = None
                elif macro and words[0] == "CLASS":
                    kind = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]), kind)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def section(content, name):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", content, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        fail(str(error))

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA line in the DEF")
    scale = 1.0 / int(units.group(1))
    die_box = [int(value) * scale for value in die.groups()]

    count, body = section(content, "COMPONENTS")
    entry = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = entry.match(statement.strip())
        if not match:
            fail(f"unparsed component: {statement.strip()[:80]}")
        name, master, rest = match.groups()
        where = placement.search(rest)
        if where:
            x, y = int(where.group(2)) * scale, int(where.group(3)) * scale
            components.append((name.replace("\\", ""), master, x, y, where.group(4)))
        else:
            components.append((name.replace("\\", ""), master, None, None, None))
    if len(components) != count:
        fail(f"COMPONENTS announces {count} entries, {len(components)} read")

    count, body = section(content, "NETS")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = []
    read = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            fail(f"unparsed net: {statement[:80]}")
        read += 1
        nets.append([(instance.replace("\\", ""), pin) for instance, pin in connection.findall(statement)
                     if instance != "PIN"])
    if read != count:
        fail(f"NETS announces {count} entries, {read} read")
    return die_box, components, nets


def classify(components, nets, sizes):
    label = {}
    matched = collections.Counter()
    for index, (name, master, x, y, _) in enumerate(components):
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF")
        for unit, (title, prefixes, _) in enumerate(UNITS):
            for prefix in prefixes:
                if name.startswith(prefix):
                    label[index] = unit
                    matched[prefix] += 1
        if x is None and not PHYSICAL.match(master):
            fail(f"{name} is not placed")
    missing = [prefix for _, prefixes, _ in UNITS for prefix in prefixes if matched[prefix] == 0]
    if missing:
        fail("no cell matches " + ", ".join(missing))

    # registers outside the units (reset synchronizers, core glue) stop the spread
    other = len(UNITS)
    logic = set()
    for index, (name, master, _, _, _) in enumerate(components):
        kind = sizes[master][2]
        if kind == "CORE" and not PHYSICAL.match(master):
            logic.add(index)
            if index not in label and name.startswith("u_core."):
                label[index] = other

    # each unnamed cell takes the unit that most of its neighbours already
    # have, one ring of neighbours at a time, because synthesis named only
    # the registers and macros
    index_of = {name: index for index, (name, *_) in enumerate(components)}
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [index_of[instance] for instance, pin in net
                   if pin not in SKIPPED_PINS and instance in index_of]
        members = [index for index in members if index in logic or index in label]
        if len(members) < 2 or len(members) > NET_SIZE_LIMIT:
            continue
        weight = 1.0 / (len(members) - 1)
        for index in members:
            neighbours[index].append((members, weight))
    pending = {index for index in logic if index not in label}
    while pending:
        decided = {}
        for index in pending:
            votes = collections.Counter()
            for members, weight in neighbours[index]:
                for member in members:
                    if member != index and member in label:
                        votes[label[member]] += weight
            if votes:
                decided[index] = max(sorted(votes), key=lambda unit: votes[unit])
        if not decided:
            break
        label.update(decided)
        pending -= decided.keys()
    return label, logic, pending


def outline(component, sizes):
    _, master, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text_region(string, height, x, y, centred=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 0.001, height / generator.dheight())
    if centred:
        middle = region.bbox().center()
        return region.moved(int(round(x * 1000)) - middle.x, int(round(y * 1000)) - middle.y)
    return region.moved(int(round(x * 1000)), int(round(y * 1000)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--unit", action="append", default=[], metavar="NAME=PREFIX",
                        help="replace a unit's instance prefix, or add a unit")
    args = parser.parse_args()

    for override in args.unit:
        title, _, prefix = override.partition("=")
        for position, (name, _, colour) in enumerate(UNITS):
            if name == title:
                UNITS[position] = (name, [prefix], colour)
                break
        else:
            UNITS.append((title, [prefix], NEUTRAL))

    sizes = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)
    label, logic, pending = classify(components, nets, sizes)

    # unit of every drawn cell, flow-inserted cells and core glue in grey
    neutral = len(UNITS)
    unit_of = {}
    for index in logic:
        unit = label.get(index, neutral)
        unit_of[index] = neutral if INSERTED.match(components[index][0]) else unit

    # per-unit figures
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    for index, unit in unit_of.items():
        name, master, *_ = components[index]
        width, height, _ = sizes[master]
        cells[unit] += 1
        area[unit] += width * height
        if "$_DFF" in name or "$_SDFF" in name:
            registers[unit] += 1
    total_area = sum(area.values())
    print(f"{'unit':<16} {'prefix':<20} {'registers':>9} {'cells':>7} {'area um2':>10} {'share':>6}")
    for unit, (title, prefixes, _) in enumerate(UNITS + [(NEUTRAL_LABEL, ["-"], NEUTRAL)]):
        print(f"{title[:16]:<16} {','.join(prefixes)[:20]:<20} {registers[unit]:>9} {cells[unit]:>7} "
              f"{area[unit]:>10.0f} {100.0 * area[unit] / total_area:>5.1f}%")
    print(f"{'total':<16} {'':<20} {sum(registers.values()):>9} {sum(cells.values()):>7} {total_area:>10.0f}")
    unassigned = [index for index in pending if not INSERTED.match(components[index][0])]
    print(f"cells reached by no unit: {len(pending)}, of them not flow-inserted: {len(unassigned)}")

    # shapes: one layer per unit, then grey, pads, macros, die, text
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    fills = [db.Region() for _ in range(neutral + 1)]
    pads = db.Region()
    pad_places = collections.defaultdict(list)
    macros = []
    for index, component in enumerate(components):
        name, master, x, y, _ = component
        if x is None:
            continue
        box = outline(component, sizes)
        kind = sizes[master][2]
        if kind == "BLOCK":
            macros.append((name, box))
        elif index in unit_of:
            fills[unit_of[index]].insert(box.to_itype(0.001))
        elif kind in ("PAD", "COVER", "ENDCAP"):
            pads.insert(box.to_itype(0.001))
            group = next((text for prefix, text in PAD_LABELS if name.startswith(prefix)), None)
            if group and kind == "PAD":
                pad_places[group].append(box.center())

    layers = [layout.layer(unit + 1, 0) for unit in range(neutral + 1)]
    for unit, region in enumerate(fills):
        top.shapes(layers[unit]).insert(region.merged())
    pad_layer = layout.layer(50, 0)
    top.shapes(pad_layer).insert(pads.merged())
    macro_layer = layout.layer(51, 0)
    text_layer = layout.layer(52, 0)
    die_layer = layout.layer(53, 0)
    die_box = db.DBox(*die)
    top.shapes(die_layer).insert(die_box.to_itype(0.001))

    # macro and pad labels
    label_height = die_box.width() / 60.0
    for name, box in macros:
        top.shapes(macro_layer).insert(box.to_itype(0.001))
        title = next((text for prefix, text in MACRO_LABELS if name.startswith(prefix)), name.split(".")[1])
        top.shapes(text_layer).insert(text_region(title, label_height, box.center().x, box.center().y, True))
    for title, places in pad_places.items():
        sides = collections.defaultdict(list)
        for place in places:
            distances = {"west": place.x - die_box.left, "east": die_box.right - place.x,
                         "south": place.y - die_box.bottom, "north": die_box.top - place.y}
            sides[min(distances, key=distances.get)].append(place)
        chosen = max(sides.values(), key=len)
        x = sum(place.x for place in chosen) / len(chosen)
        y = sum(place.y for place in chosen) / len(chosen)
        top.shapes(text_layer).insert(text_region(title, label_height * 0.8, x, y, True))

    # legend below the die
    entries = [(title, colour) for title, _, colour in UNITS] + [(NEUTRAL_LABEL, NEUTRAL)]
    columns = 3
    rows = (len(entries) + columns - 1) // columns
    legend_text = die_box.width() / 64.0
    row_pitch = legend_text * 1.8
    column_pitch = die_box.width() / columns
    legend_top = die_box.bottom - legend_text * 0.6
    swatches = []
    for position, (title, colour) in enumerate(entries):
        column, row = divmod(position, rows)
        x = die_box.left + column * column_pitch
        y = legend_top - (row + 1) * row_pitch
        swatch = layout.layer(100 + position, 0)
        swatches.append((swatch, colour))
        top.shapes(swatch).insert(db.DBox(x, y, x + 2 * legend_text, y + legend_text * 1.2).to_itype(0.001))
        top.shapes(text_layer).insert(text_region(title, legend_text, x + 2.6 * legend_text, y + 0.1 * legend_text))
    legend_bottom = legend_top - rows * row_pitch - legend_text * 0.4

    # rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, fill, frame, width):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.width = width
        if fill:
            properties.fill_color = int(fill.lstrip("#"), 16)
            properties.dither_pattern = 0
        else:
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)

    add_layer(die_layer, None, "#606060", 1)
    add_layer(pad_layer, "#e4e4e4", "#c0c0c0", 0)
    for unit, layer in enumerate(layers):
        colour = UNITS[unit][2] if unit < neutral else NEUTRAL
        add_layer(layer, colour, colour, 0)
    add_layer(macro_layer, "#ffffff", "#000000", 2)
    for swatch, colour in swatches:
        add_layer(swatch, colour, "#404040", 1)
    add_layer(text_layer, "#000000", "#000000", 0)

    margin = die_box.width() * 0.01
    target = db.DBox(die_box.left - margin, legend_bottom - margin, die_box.right + margin, die_box.top + margin)
    height = int(round(args.width * target.height() / target.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target, False)
    if not os.path.isfile(args.out):
        fail(f"no image written to {args.out}")
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
