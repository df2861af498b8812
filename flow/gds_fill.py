import os
import re

import pya

# klayout -b -r flow/gds_fill.py -rd gds=FILE [-rd top=CELL] [-rd threads=N]
# Activ, GatPoly and Metal1 to Metal4 fill, drawn as plain shapes in the top
# cell inside the seal ring
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top) if "top" in globals() else layout.top_cell()
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = int(threads) if "threads" in globals() else 4


def um(value):
    return int(round(value / dbu))


def grid_fill(free, side, pitch):
    # squares on a grid fixed to the die origin, wherever one fits in free
    corners = free.sized(-side // 2).moved(-side // 2, -side // 2)
    squares = pya.Region()
    for polygon in corners.each_merged():
        for box in polygon.decompose_trapezoids():
            box = box.bbox()
            x0 = -(-box.left // pitch) * pitch
            y0 = -(-box.bottom // pitch) * pitch
            for y in range(y0, box.top + 1, pitch):
                for x in range(x0, box.right + 1, pitch):
                    squares.insert(pya.Box(x, y, x + side, y + side))
    # pieces that share an edge give some squares twice
    squares.merge()
    return squares


def blocked_by(distance, *layers):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top_cell.begin_shapes_rec(index), store).sized(distance).flatten()
    return region


# fill area: inside the seal ring, or 70 um inside the die without one
die = top_cell.bbox()
centre = die.center()
seal_layer = layout.find_layer(39, 0)
seal_cells = set()
inside = pya.Region(die.enlarged(-um(70), -um(70)))
for instance in top_cell.each_inst():
    cell = layout.cell(instance.cell_index)
    if seal_layer is None or cell.bbox_per_layer(seal_layer).empty():
        continue
    seal_cells.add(instance.cell_index)
    seal = pya.Region(cell.begin_shapes_rec(seal_layer)).transformed(instance.cplx_trans)
    holes = [hole for hole in seal.merged().holes().each() if hole.inside(centre)]
    inside = pya.Region(min(holes, key=lambda hole: hole.area())).sized(-um(1.5))

# Activ and GatPoly keep-out: every cell of the design, 1.5 um around its
# outline, which covers the fill's spacing to Activ, GatPoly, Cont, NWell,
# TRANS and the PWell block edges; vias and the metal fill are no cells of
# the design
outlines = pya.Region()
tall = pya.Region()
for instance in top_cell.each_inst():
    name = layout.cell(instance.cell_index).name
    if instance.cell_index in seal_cells or name.startswith("VIA_") or name.endswith("_DEF_FILL"):
        continue
    outlines.insert(instance.bbox())
    if instance.bbox().height() > um(10):
        tall.insert(instance.bbox())
free = inside - outlines.sized(um(1.5))

# Activ squares of 3.4 um on a 5.0 um grid, each under a GatPoly square
# 0.2 um larger on every side: the GatPoly density rule asks for more than
# the cells hold, and the fill layers may overlap with that end cap
activ_fill = grid_fill(free, um(3.4), um(5.0))
gatpoly_fill = activ_fill.sized(um(0.2))

# Metal1 squares of 1.0 um on a 1.42 um grid, 0.42 um from all Metal1 and
# 1.0 um from TRANS, over filler cells between the rails and around the
# core; cells taller than a row (macros and pads) get none
blocked = blocked_by(um(0.42), (8, 0), (8, 2), (8, 22))
blocked += blocked_by(um(1.0), (26, 0))
blocked += tall.sized(um(0.42))
metal1_fill = grid_fill(inside - blocked, um(1.0), um(1.42))

# metal keep-out: every pad and bond pad whole, and each macro's own
# obstructions
pad_outlines = pya.Region()
macro_lefs = []
for instance in top_cell.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pad_outlines.insert(instance.bbox())
        continue
    lef = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", name + ".lef")
    if os.path.exists(lef):
        macro_lefs.append((instance.trans, lef))


def obstructions(layer_name):
    region = pya.Region()
    for trans, lef in macro_lefs:
        text = open(lef).read()
        for block in re.findall(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S):
            current = None
            for line in block.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    current = words[1]
                elif words[:1] == ["RECT"] and current == layer_name:
                    x0, y0, x1, y1 = (um(float(word)) for word in words[1:5])
                    region.insert(pya.Box(x0, y0, x1, y1).transformed(trans))
    return region


# Metal2 to Metal4 fill in every gap that takes a 1.0 um piece, 0.42 um from
# all metal. Pieces are cut by a grid of slots on a 6.0 um pitch, so none
# exceeds 5 um. Metal2 gets slots of 1.0 um (69% in open areas) and a second
# grid, offset by half a pitch, for the narrow gaps that the first one cut
# below 1.0 um. Metal3 and Metal4 already hold about 40% of wire, so their
# slots are 3.0 um wide to stay under the 60% global limit. Tiles end on
# slot centres, so no piece crosses a tile.
pitch = um(6.0)
span = max(die.width(), die.height()) + 2 * pitch
outside = pya.Region(die.enlarged(2 * span, 2 * span)) - inside + pad_outlines
metal_fill = {}
for layer, layer_name, slot, offsets in [(10, "Metal2", um(1.0), (0, pitch // 2)),
                                          (30, "Metal3", um(3.0), (0,)),
                                          (50, "Metal4", um(3.0), (0,))]:
    metal = blocked_by(0, (layer, 0), (layer, 2), (layer, 22))
    keepout = outside + obstructions(layer_name)
    placed = pya.Region()
    for offset in offsets:
        slots = pya.Region()
        for step in range(-1, span // pitch + 1):
            line = offset + step * pitch
            slots.insert(pya.Box(line - slot // 2, die.bottom - pitch, line + slot // 2, die.top + pitch))
            slots.insert(pya.Box(die.left - pitch, line - slot // 2, die.right + pitch, line + slot // 2))
        processor = pya.TilingProcessor()
        processor.dbu = dbu
        processor.frame = die.to_dtype(dbu)
        processor.threads = store.threads
        processor.tile_size(20 * pitch * dbu, 20 * pitch * dbu)
        processor.tile_origin((offset - pitch) * dbu, (offset - pitch) * dbu)
        processor.tile_border(2.0, 2.0)
        processor.input("metal", metal)
        processor.input("keepout", keepout)
        processor.input("placed", placed)
        processor.input("slots", slots)
        pieces = pya.Region()
        processor.output("pieces", pieces)
        processor.queue("""
            var free = (_tile - (metal + placed + keepout).sized(420) - slots);
            var fill = (free.sized(-500).sized(500));
            var bad = (fill.space_check(420).polygons(1) + fill.width_check(1000).polygons(1));
            _output(pieces, fill.not_interacting(bad));
        """)
        processor.execute("%s fill" % layer_name)
        placed += pieces
    metal_fill[layer_name] = placed

top_cell.shapes(layout.layer(1, 22)).insert(activ_fill)
top_cell.shapes(layout.layer(5, 22)).insert(gatpoly_fill)
top_cell.shapes(layout.layer(8, 22)).insert(metal1_fill)

for (layer_name, fill), layer in zip(metal_fill.items(), (10, 30, 50)):
    top_cell.shapes(layout.layer(layer, 22)).insert(fill)

area = die.area() * dbu * dbu
for name, fill in [("Activ", activ_fill), ("GatPoly", gatpoly_fill), ("Metal1", metal1_fill)] + list(metal_fill.items()):
    print("%s fill: %d shapes, %.3f mm2, %.1f%% of the die"
          % (name, fill.count(), fill.area() * dbu * dbu * 1e-6, 100 * fill.area() * dbu * dbu / area), flush=True)
layout.write(gds)
