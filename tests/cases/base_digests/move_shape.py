#!/usr/bin/env python3
"""Copy of a GDS with one shape moved."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one shape moved")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", type=int, default=4, help="move in database units")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"move_shape: no cell {arguments.cell} in {arguments.gds}")

    # pick the lowest-left box on the lowest layer that has one
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                    layout.get_info(index).datatype)):
        boxes = [shape for shape in cell.shapes(index).each() if shape.is_box()]
        if boxes:
            break
    else:
        sys.exit(f"move_shape: cell {arguments.cell} holds no box")
    shape = min(boxes, key=lambda shape: (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top))
    before = shape.box
    shape.transform(db.Trans(db.Vector(arguments.step, 0)))
    print(f"move_shape: {arguments.cell} layer {layout.get_info(index)} box {before} moved to {shape.box}", flush=True)

    layout.write(arguments.out)
    print(f"move_shape: wrote {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
