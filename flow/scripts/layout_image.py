#!/usr/bin/env python3
"""Placed layout picture, cells coloured by unit."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7b4173, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a]
SPARE_COLOUR = 0xff00ff


def unit_name(name):
    """The legend's name of a unit. The clock tree's buffers carry the escaped
    name of the net they drive, such as clkbuf_4_0__f_u_ebuf\\/..., and are
    drawn as one unit."""
    name = name.rstrip("\\")
    return "clock tree" if name.startswith(("clkbuf_", "clkload")) else name


def main():
    def_file, units_file, lef_files, image = sys.argv[1], sys.argv[2], sys.argv[3:-1], sys.argv[-1]

    # read the die, pins and power straps from the DEF
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.produce_cell_outlines = False
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    # Hide the standard cells' own frames, since their LEF views are drawn as
    # ghost cells that blacken the whole core.
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(def_file, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Find the spare cells in a second read, by instance name. The view's LEF
    # cells are empty ghosts, so this read takes the macros' outlines from LEF.
    names = db.LoadLayoutOptions()
    config = names.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    config.instance_property_name = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (97/0)"
    design = db.Layout()
    design.read(def_file, names)
    cell_outline = design.layer(db.LayerInfo(97, 0))
    spares = db.Region()
    for instance in design.top_cell().each_inst():
        if str(instance.property(1)).startswith("spare_"):
            spares.insert(instance.bbox_per_layer(cell_outline))
    print(f"spare cells: {spares.count()}")

    # draw each cell as a box on its unit's layer
    dbu = layout.dbu
    layers = {}
    with open(units_file) as handle:
        for line in handle:
            unit, x0, y0, x1, y1 = line.split()
            if unit.startswith("spare_"):
                continue
            unit = unit_name(unit)
            if unit not in layers:
                layers[unit] = layout.layer(db.LayerInfo(100 + len(layers), 0, unit))
            box = db.Box(int(float(x0) / dbu), int(float(y0) / dbu),
                         int(float(x1) / dbu), int(float(y1) / dbu))
            top.shapes(layers[unit]).insert(box)

    # Draw the spare cells and frame each cluster of them. The frames are
    # clipped to the layout, so that they never widen the die's box below.
    legend = {unit: layers[unit] for unit in sorted(layers)}
    if not spares.is_empty():
        legend["spare cells"] = layout.layer(db.LayerInfo(97, 0, "spare cells"))
        top.shapes(legend["spare cells"]).insert(spares)
        frame = layout.layer(db.LayerInfo(96, 0, "spare frames"))
        top.shapes(frame).insert(spares.sized(int(1.0 / dbu)).merged() & db.Region(top.bbox()))

    # outline the die and add a legend under it: a swatch in the unit's colour
    # and its name in black, placed by the width of each name and wrapped at
    # the die's width, so that no two labels overlap
    die = top.bbox()
    outline = layout.layer(db.LayerInfo(99, 0, "die"))
    top.shapes(outline).insert(db.Box(die))
    text_layer = layout.layer(db.LayerInfo(98, 0, "legend"))
    size = die.height() // 20
    generator = db.TextGenerator.default_generator()
    x, row = die.left, 0
    for unit, layer in legend.items():
        label = generator.text(unit, dbu, size * dbu)
        width = 3 * size // 2 + label.bbox().width()
        if x > die.left and x + width > die.right:
            x, row = die.left, row + 1
        y = die.bottom - (2 + 2 * row) * size
        top.shapes(layer).insert(db.Box(x, y, x + size, y + size))
        top.shapes(text_layer).insert(label.moved(x + 3 * size // 2, y))
        x += width + 2 * size

    # show units, M5 and M6 straps and the pins only
    view.clear_layers()
    for number, (unit, layer) in enumerate(sorted(layers.items())):
        properties = lay.LayerProperties()
        properties.source = f"{100 + list(layers).index(unit)}/0@1"
        properties.name = unit
        properties.fill_color = COLOURS[number % len(COLOURS)]
        properties.frame_color = COLOURS[number % len(COLOURS)]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern in (("99/0", 0x000000, 1), ("98/0", 0x000000, 0), ("22/0", 0xb0b0b0, 1),
                                    ("20/0", 0xd0d0d0, 1), ("20/2", 0x000000, 0)):
        properties = lay.LayerProperties()
        properties.source = source + "@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    if not spares.is_empty():
        for source, pattern in (("97/0", 0), ("96/0", 1)):
            properties = lay.LayerProperties()
            properties.source = source + "@1"
            properties.fill_color = SPARE_COLOUR
            properties.frame_color = SPARE_COLOUR
            properties.dither_pattern = pattern
            properties.width = 2
            view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 900, 520)
    print(f"image: {image}, units: {' '.join(sorted(layers))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
