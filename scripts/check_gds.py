#!/usr/bin/env python3
"""Read-back of a hand-off GDS: top cell, outline, seal ring and fill."""

import argparse
import sys

import klayout.db as db

FILL_LAYERS = {'Activ': (1, 22), 'GatPoly': (5, 22), 'Metal1': (8, 22), 'Metal2': (10, 22),
               'Metal3': (30, 22), 'Metal4': (50, 22)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('--top', required=True)
    parser.add_argument('--die', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        errors.append(f'top cells {tops}, expected [{args.top}]')
        top = None
    else:
        top = layout.top_cells()[0]
    if top is not None:
        box = top.dbbox()
        print(f'top cell {top.name}, bounding box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um')
        if (box.left, box.bottom, box.right, box.top) != (0, 0, args.die[0], args.die[1]):
            errors.append(f'bounding box differs from the die 0 0 {args.die[0]:g} {args.die[1]:g}')
        seals = sorted({layout.cell(index).name for index in top.called_cells()
                        if 'sealring' in layout.cell(index).name.lower()})
        print(f'seal ring cells: {", ".join(seals) if seals else "none"}')
        if not seals:
            errors.append('no seal ring cell under the top cell')
        for name, (layer, datatype) in FILL_LAYERS.items():
            index = layout.find_layer(layer, datatype)
            count = 0 if index is None else top.shapes(index).size()
            print(f'{name} fill shapes in the top cell: {count}')
            if count == 0:
                errors.append(f'no {name} fill ({layer}/{datatype}) in the top cell')
    for error in errors:
        print(f'error: {error}')
    if errors:
        print('gds read-back FAILED')
        return 1
    print('gds read-back passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
