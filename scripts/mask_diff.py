#!/usr/bin/env python3
"""Layers that differ between two GDS files of one design."""

import argparse
import collections
import pathlib
import sys

import klayout.db as db


def progress(text):
    print(f"mask_diff: {text}", flush=True)


def read(path):
    if not pathlib.Path(path).is_file():
        raise SystemExit(f"mask_diff: FAIL, {path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise SystemExit(f"mask_diff: FAIL, {path} cannot be read as GDS: {error}")
    return layout


def shape_key(shape):
    if shape.is_box():
        return ("box", str(shape.box))
    if shape.is_polygon():
        return ("polygon", str(shape.polygon))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", str(shape.text))
    return ("other", str(shape))


def cell_shapes(layout, cell):
    """{(layer, datatype): Counter of shapes} of one cell, not flattened."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
        if counter:
            shapes[(info.layer, info.datatype)] = counter
    return shapes


def area_um2(layout, keys):
    region = db.Region()
    for kind, text in keys:
        if kind == "box":
            region.insert(db.Box.from_s(text))
        elif kind == "polygon":
            region.insert(db.Polygon.from_s(text))
        elif kind == "path":
            region.insert(db.Path.from_s(text).polygon())
    return region.merged().area() * layout.dbu * layout.dbu


def via_cell_layers(layout, cell_name, names):
    """The cut layers of a via cell, or None for a cell that is not a via."""
    cell = layout.cell(cell_name)
    if cell is None or cell.child_cells() > 0:
        return None
    layers = []
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if not name or name[0] not in "MV" or "." in name:
            return None
        if name[0] == "V":
            layers.append((info.layer, info.datatype))
    return layers or None


def instance_keys(cell):
    return collections.Counter(
        (instance.cell.name, str(instance.trans), instance.is_regular_array(),
         instance.na, instance.nb) for instance in cell.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layer-names", help="LAYER/DATATYPE=NAME,... for the report")
    parser.add_argument("--allow", default="", help="names of the layers that may differ; any other fails")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    if args.layer_names:
        for entry in args.layer_names.split(","):
            number, name = entry.split("=")
            layer, datatype = number.split("/")
            names[(int(layer), int(datatype))] = name
    allowed = set(filter(None, args.allow.split(",")))

    before = read(args.before)
    after = read(args.after)
    progress(f"{args.before}: {before.cells()} cells, {args.after}: {after.cells()} cells")
    if before.dbu != after.dbu:
        raise SystemExit(f"mask_diff: FAIL, database units differ ({before.dbu} and {after.dbu})")

    # compare cell by cell, each cell's own shapes and its instances
    lines = []
    failures = []
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(cells_before) ^ set(cells_after)):
        failures.append(f"cell {name} is in only one of the files")
    changed_layers = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in sorted(set(cells_before) & set(cells_after)):
        old = cells_before[name]
        new = cells_after[name]
        # Vias come as instances of via cells, so a change of a via layer is
        # a change of these instances. Any other instance must stay.
        old_instances = instance_keys(old)
        new_instances = instance_keys(new)
        for key, count in list((old_instances - new_instances).items()) + \
                [(key, -count) for key, count in (new_instances - old_instances).items()]:
            via_layers = via_cell_layers(before if count > 0 else after, key[0], names)
            if via_layers is None:
                failures.append(f"cell {name}: instances of {key[0]} differ")
                continue
            for layer in via_layers:
                entry = changed_layers[(name, layer)]
                entry[0 if count > 0 else 1] += abs(count)
        old_shapes = cell_shapes(before, old)
        new_shapes = cell_shapes(after, new)
        for layer in sorted(set(old_shapes) | set(new_shapes)):
            removed = old_shapes.get(layer, collections.Counter()) - new_shapes.get(layer, collections.Counter())
            added = new_shapes.get(layer, collections.Counter()) - old_shapes.get(layer, collections.Counter())
            if not removed and not added:
                continue
            entry = changed_layers[(name, layer)]
            entry[0] += sum(removed.values())
            entry[1] += sum(added.values())
            entry[2] += area_um2(before, removed.elements())
            entry[3] += area_um2(after, added.elements())

    # report each layer that changed
    lines.append(f"{'cell':<12} {'layer':<8} {'name':<8} {'removed':>8} {'added':>8} {'removed_um2':>12} {'added_um2':>12}")
    lines.append("(vias are counted as via cell instances, without their area)")
    for (cell, layer), (removed, added, removed_area, added_area) in sorted(changed_layers.items()):
        name = names.get(layer, "")
        lines.append(f"{cell:<12} {layer[0]:>3}/{layer[1]:<4} {name:<8} {removed:>8} {added:>8} "
                     f"{removed_area:>12.4f} {added_area:>12.4f}")
        if allowed and name not in allowed:
            failures.append(f"layer {name or layer} of cell {cell} differs")
    unchanged = sorted({layer for layout in (before, after) for layer in
                        ((layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes())}
                       - {layer for (_, layer) in changed_layers})
    lines.append("layers with no difference: " + ", ".join(
        f"{names.get(layer, '')}({layer[0]}/{layer[1]})" for layer in unchanged))
    for line in lines:
        progress(line)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    if failures:
        for failure in failures:
            progress(f"error: {failure}")
        progress(f"FAIL ({len(failures)} errors)")
        return 1
    progress(f"PASS ({len(changed_layers)} cell layers differ)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
