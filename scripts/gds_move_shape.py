#!/usr/bin/env python3
"""A bad input for the layout digest check: copies a GDS with one shape of one layer moved.

    gds_move_shape.py IN OUT LAYER/DATATYPE

The first shape on the layer, in the top cell's own shapes (or the first cell that has one, by name),
moves 4 database units east. Prints which shape moved.
"""
import sys

import klayout.db as kdb


def main(source, target, layer_spec):
    layer, datatype = (int(part) for part in layer_spec.split("/"))
    layout = kdb.Layout()
    layout.read(source)
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"{source} has no layer {layer_spec}")
    cells = [layout.top_cell()] + sorted(layout.each_cell(), key=lambda cell: cell.name)
    for cell in cells:
        shapes = list(cell.shapes(index).each())
        if shapes:
            shape = shapes[0]
            before = str(shape)
            shape.transform(kdb.Trans(kdb.Vector(4, 0)))
            layout.write(target)
            print(f"moved in {cell.name} on {layer_spec}: {before} -> {shape}")
            return 0
    raise SystemExit(f"{source}: no shape on {layer_spec}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    sys.exit(main(*sys.argv[1:]))
