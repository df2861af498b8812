#!/usr/bin/env python3
"""Mask comparison of two GDS files, layer by layer over the flattened die."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ('Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
                'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2')
PLACEMENT_LIMIT = 64
LAYER_PROPERTIES = '$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'


class CannotCompare(Exception):
    pass


class KitLayers:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.numbers = {}
        try:
            root = ElementTree.parse(os.path.expandvars(path)).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CannotCompare(f'layer properties {path} not readable: {error}')
        for entry in root.iter('properties'):
            name = (entry.findtext('name') or '').strip()
            source = re.search(r'\b(\d+)/(\d+)\b', entry.findtext('source') or '')
            if name and source:
                key = (int(source[1]), int(source[2]))
                self.names.setdefault(key, name)
                self.numbers.setdefault(key[0], name.split('.')[0])
        if 'Metal1' not in self.numbers.values():
            raise CannotCompare(f'layer properties {path} name no Metal1 layer')

    def name(self, key):
        if key in self.names:
            return self.names[key]
        if key[0] in self.numbers:
            return f'{self.numbers[key[0]]}.{key[1]}'
        return 'unnamed'

    def is_metal(self, key):
        return self.numbers.get(key[0]) in METAL_LAYERS

    def label(self, key):
        return f'{self.name(key)} {key[0]}/{key[1]}'


class Side:
    def __init__(self, path, top_name):
        self.path = path
        if not os.path.isfile(path):
            raise CannotCompare(f'{path}: no such file')
        with open(path, 'rb') as stream:
            start = stream.read(4)
        if start != b'\x00\x06\x00\x02' and start[:2] != b'\x1f\x8b':
            raise CannotCompare(f'{path}: no GDS header')
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotCompare(f'{path}: not readable as GDS ({str(error).splitlines()[0]})')
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise CannotCompare(f'{path}: no cell {top_name}')
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                names = ', '.join(cell.name for cell in tops) or 'none'
                raise CannotCompare(f'{path}: {len(tops)} top cells ({names}), --top must name one')
            self.top = tops[0]
        if self.top.bbox().empty():
            raise CannotCompare(f'{path}: top cell {self.top.name} is empty')
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.count_placements()

    def count_placements(self):
        # flat placements of every cell under the top cell, and their
        # transformations while they are few
        top = self.top.cell_index()
        self.placements = {top: 1}
        self.transforms = {top: [db.ICplxTrans()]}
        for index in self.layout.each_cell_top_down():
            count = self.placements.get(index)
            if not count:
                continue
            parents = self.transforms.get(index)
            for instance in self.layout.cell(index).each_inst():
                child = instance.cell_index
                total = self.placements.get(child, 0) + count * instance.size()
                self.placements[child] = total
                if parents is None or total > PLACEMENT_LIMIT:
                    self.transforms[child] = None
                elif self.transforms.get(child, []) is not None:
                    self.transforms.setdefault(child, []).extend(
                        parent * element for parent in parents for element in instance.cell_inst.each_cplx_trans())

    def shape_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0, 0
        shapes = 0
        texts = 0
        for cell_index, count in self.placements.items():
            cell_shapes = self.layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty():
                continue
            shapes += count * cell_shapes.size()
            texts += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        return shapes, texts

    def shapes(self, key, window):
        index = self.layers.get(key)
        if index is None:
            return None
        if window is None:
            return self.top.begin_shapes_rec(index)
        return db.RecursiveShapeIterator(self.layout, self.top, index, window, False)

    def region(self, key, window, store):
        shapes = self.shapes(key, window)
        return db.Region() if shapes is None else db.Region(shapes, store)

    def text_digest(self, key, window):
        # order-free sum of hashed texts, so that neither side needs a sorted copy
        shapes = self.shapes(key, window)
        if shapes is None:
            return 0, 0
        digest = 0
        count = 0
        for text in db.Texts(shapes).each():
            digest += hash((text.string, text.x, text.y, text.trans.rot))
            count += 1
        return count, digest & 0xffffffffffffffff


def layers_in_cell(side, cell_index, cache):
    if cell_index not in cache:
        cell = side.layout.cell(cell_index)
        cache[cell_index] = [(key, index) for key, index in side.layers.items() if not cell.bbox(index).empty()]
    return cache[cell_index]


class Changes:
    def __init__(self):
        self.windows = {}
        self.anywhere = set()

    def add(self, key, box=None, transforms=None):
        if box is None or transforms is None:
            self.anywhere.add(key)
            return
        window = self.windows.setdefault(key, db.Region())
        for transform in transforms:
            window.insert(box.transformed(transform).enlarged(1, 1))

    def layers(self):
        return self.anywhere | set(self.windows)

    def window(self, key):
        if key in self.anywhere:
            return None
        return self.windows[key].merged()


def structural_changes(first, second):
    # Cells, shapes and placements are compared by name and value. A layer
    # with no difference is equal after flattening. A layer that differs only
    # in cells placed a few times can differ only inside the placed boxes of
    # those differences, so the boolean pass reads no more than these windows.
    changes = Changes()
    current = {}
    cache = {id(first): {}, id(second): {}}

    def begin_cell(cell_a, cell_b):
        current[id(first)] = first.transforms.get(cell_a.cell_index()) if cell_a else None
        current[id(second)] = second.transforms.get(cell_b.cell_index()) if cell_b else None

    def begin_layer(info, index_a, index_b):
        current['key'] = (info.layer, info.datatype)

    def shape_of(side):
        def shape(item, property_id):
            changes.add(current['key'], item.bbox(), current[id(side)])
        return shape

    def layer_only(info):
        changes.add((info.layer, info.datatype))

    def instance_of(side):
        def instance(array, property_id):
            for key, index in layers_in_cell(side, array.cell_index, cache[id(side)]):
                changes.add(key, array.bbox(side.layout, index), current[id(side)])
        return instance

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ('polygon', 'box', 'path', 'edge', 'text'):
        setattr(diff, f'on_{kind}_in_a_only', shape_of(first))
        setattr(diff, f'on_{kind}_in_b_only', shape_of(second))
    diff.on_layer_in_a_only = layer_only
    diff.on_layer_in_b_only = layer_only
    diff.on_instance_in_a_only = instance_of(first)
    diff.on_instance_in_b_only = instance_of(second)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties \
        | db.LayoutDiff.FlattenArrayInsts
    diff.compare(first.top, second.top, flags)
    return changes


def plural(count, noun):
    return f'{count} {noun}' if count == 1 else f'{count} {noun}s'


def microns(box, dbu):
    return f'{box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f}'


def compare(args, kit, lines):
    lines.append(f'first:  {args.first}')
    lines.append(f'second: {args.second}')
    started = time.monotonic()
    first = Side(args.first, args.top)
    second = Side(args.second, args.top)
    read_time = time.monotonic() - started
    dbu = first.layout.dbu

    # same die and grid
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        raise CannotCompare(f'database units differ ({first.layout.dbu:g} and {second.layout.dbu:g} um)')
    if first.top.bbox() != second.top.bbox():
        raise CannotCompare(f'die outlines differ ({microns(first.top.bbox(), dbu)} and '
                            f'{microns(second.top.bbox(), dbu)} um)')
    die = first.top.dbbox()
    lines.append(f'top cell {first.top.name}, die {die.width():g} x {die.height():g} um, '
                 f'layer names from {kit.path}')

    # layers that may differ
    keys = sorted(set(first.layers) | set(second.layers))
    if args.full:
        changes = Changes()
        for key in keys:
            changes.add(key)
    else:
        changes = structural_changes(first, second)
    candidates = changes.layers() & set(keys)
    structure_time = time.monotonic() - started - read_time

    # boolean pass over the flattened die
    store = db.DeepShapeStore()
    store.threads = args.threads
    results = {}
    for key in keys:
        counts = (first.shape_count(key), second.shape_count(key))
        area = 0.0
        where = None
        texts_differ = False
        if key in candidates:
            window = changes.window(key)
            difference = first.region(key, window, store) ^ second.region(key, window, store)
            if not difference.is_empty():
                area = difference.area() * dbu * dbu
                where = difference.bbox()
            if counts[0][1] != counts[1][1]:
                texts_differ = True
            elif counts[0][1]:
                texts_differ = first.text_digest(key, window) != second.text_digest(key, window)
        results[key] = (counts, area, where, texts_differ)
    xor_time = time.monotonic() - started - read_time - structure_time

    # report
    changed = [key for key in keys if results[key][2] is not None or results[key][3]]
    equal = [key for key in keys if key not in changed]
    base_changed = [key for key in changed if not kit.is_metal(key)]
    lines.append('')
    if changed:
        lines.append(f'{len(changed)} layers differ:' if len(changed) > 1 else '1 layer differs:')
        header = ('layer', 'GDS', 'class', 'XOR area um2', 'shapes first', 'shapes second', 'differences within um')
        rows = [header]
        for key in changed:
            counts, area, where, texts_differ = results[key]
            extent = microns(where, dbu) if where is not None else 'texts only'
            if texts_differ and where is not None:
                extent += ', texts too'
            rows.append((kit.name(key), f'{key[0]}/{key[1]}', 'metal/via' if kit.is_metal(key) else 'base',
                         f'{area:.4f}', str(counts[0][0]), str(counts[1][0]), extent))
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        for row in rows:
            lines.append('  ' + '  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    else:
        lines.append('no layer differs')
    equal_base = [kit.label(key) for key in equal if not kit.is_metal(key)]
    equal_metal = [kit.label(key) for key in equal if kit.is_metal(key)]
    lines.append(f'equal in both, {len(equal)} layers: base {", ".join(equal_base) or "none"}; '
                 f'metal and via {", ".join(equal_metal) or "none"}')
    lines.append('')
    if base_changed:
        lines.append('verdict: FAIL, base layers differ (' + ', '.join(kit.label(key) for key in base_changed)
                     + '), so this is no metal-only change')
    elif changed:
        lines.append(f'verdict: PASS, metal-only change ({plural(len(changed), "metal or via layer")} changed, '
                     f'{plural(len(equal_base), "base layer")} equal)')
    else:
        lines.append(f'verdict: PASS, identical masks ({plural(len(equal_base), "base layer")} equal)')
    anywhere = len(changes.anywhere & candidates)
    lines.append(f'run time {time.monotonic() - started:.1f} s on {args.threads} threads (reading {read_time:.1f} s, '
                 f'cell by cell {structure_time:.1f} s, XOR of {len(candidates)} layers {xor_time:.1f} s, '
                 f'{anywhere} of them over the whole die)')
    return 1 if base_changed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first', help='GDS of the released layout')
    parser.add_argument('second', help='GDS to compare with it')
    parser.add_argument('--top', help='top cell, by default the only top cell of each file')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--report', help='also write the report to this file')
    parser.add_argument('--layer-properties', default=LAYER_PROPERTIES,
                        help='KLayout layer properties of the kit (default %(default)s)')
    parser.add_argument('--full', action='store_true',
                        help='XOR every layer, also those equal cell by cell')
    args = parser.parse_args()

    lines = []
    try:
        kit = KitLayers(args.layer_properties)
        status = compare(args, kit, lines)
    except CannotCompare as error:
        lines.append(f'error: {error}')
        lines.append('verdict: NOT COMPARED')
        status = 2
    except Exception as error:
        # a crash must never read as a base-layer difference, which is also exit 1
        lines.append(f'error: comparison stopped: {type(error).__name__}: {error}')
        lines.append('verdict: NOT COMPARED')
        status = 2
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, 'w') as report:
            report.write(text)
    return status


if __name__ == '__main__':
    sys.exit(main())
