#!/usr/bin/env python3
"""Routed layout picture of lrx_top."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# groups in drawing order, with their colours, the spare cells last
GROUPS = [
    ("partitions", 0xc6dbef),
    ("SRAMs", 0x8c8c8c),
    ("column 0", 0x2ca02c),
    ("column 1", 0xff7f0e),
    ("column 2", 0x9467bd),
    ("column 3", 0x1f77b4),
    ("top logic", 0x8c564b),
    ("port buffers", 0x393b79),
    ("clock tree", 0xbcbd22),
    ("west end", 0x17becf),
    ("clock dividers", 0xd62728),
    ("spare cells", 0xff00ff),
]
# small units also framed, so that they show at this scale
FRAMED = ("west end", "clock dividers", "spare cells")
LINK_MASTER = "lrx_link"
SRAM_MASTER = "fakeregfile_64x64"
WEST_UNITS = ("u_reset",)
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|ctrunk_|eco_|lclk_|sw\d+_clk_buffer)")
WIDTH = 1400
LIMIT = 200_000


def group_name(name, master):
    # Match the prefixed names first, because the tree's buffers carry the name
    # of the net they drive, such as clkbuf_0_g_col[0].u_cfg/lane_clk.
    if name.startswith("spare_"):
        return "spare cells"
    if master == LINK_MASTER:
        return "partitions"
    if master.startswith(SRAM_MASTER):
        return "SRAMs"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if name.startswith("port_buffer"):
        return "port buffers"
    column = re.match(r"g_col\[(\d+)\]\.(\w+)", name)
    if column:
        return "clock dividers" if column.group(2) == "u_clkgen" else f"column {column.group(1)}"
    if name.split("/")[0] in WEST_UNITS:
        return "west end"
    return "top logic"


def main():
    def_file, lef_files, picture = sys.argv[1], sys.argv[2:-1], sys.argv[-1]

    # read the placed instances and their outlines from the DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    config.instance_property_name = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (97/0)"
    design = db.Layout()
    design.read(def_file, options)
    outline = design.layer(db.LayerInfo(97, 0))

    # Draw on a fresh layout that holds only the boxes, so that the cells' own
    # frames never reach the picture and blacken the core.
    layout = db.Layout()
    layout.dbu = design.dbu
    top = layout.create_cell(design.top_cell().name)
    layers = {name: layout.layer(db.LayerInfo(100 + number, 0, name)) for number, (name, _) in enumerate(GROUPS)}
    counts = dict.fromkeys(layers, 0)
    partitions = []
    framed = {group: db.Region() for group in FRAMED}
    for instance in design.top_cell().each_inst():
        name = instance.property(1)
        master = instance.cell.name
        if name is None or PHYSICAL.match(master):
            continue
        group = group_name(name, master)
        box = instance.bbox_per_layer(outline)
        top.shapes(layers[group]).insert(box)
        counts[group] += 1
        if group == "partitions":
            partitions.append((name, box))
        if group in FRAMED:
            framed[group].insert(box)
    for group, count in counts.items():
        print(f"layout picture: {group} {count}")

    # label each partition with its instance name
    die = design.top_cell().bbox_per_layer(outline)
    top.shapes(layout.layer(db.LayerInfo(99, 0, "die"))).insert(die)
    text_layer = layout.layer(db.LayerInfo(98, 0, "text"))
    generator = db.TextGenerator.default_generator()
    for name, box in partitions:
        label = generator.text(name, layout.dbu, box.height() // 6 * layout.dbu)
        top.shapes(text_layer).insert(label.moved(box.center() - label.bbox().center()))

    # frame each cluster of the small units' cells
    margin = int(2.0 / layout.dbu)
    for number, (group, _) in enumerate(GROUPS):
        if group in FRAMED:
            frame = layout.layer(db.LayerInfo(200 + number, 0, group))
            top.shapes(frame).insert(framed[group].sized(margin).merged())

    # add a legend under the die for the groups that have instances, each name
    # placed by its width and wrapped at the die's width
    letter = die.width() // 100
    x, row = die.left, 0
    for group in layers:
        if counts[group] == 0:
            continue
        label = generator.text(group, layout.dbu, letter * layout.dbu)
        width = 3 * letter // 2 + label.bbox().width()
        if x > die.left and x + width > die.right:
            x, row = die.left, row + 1
        y = die.bottom - (2 + 2 * row) * letter
        top.shapes(layers[group]).insert(db.Box(x, y, x + letter, y + letter))
        top.shapes(text_layer).insert(label.moved(x + 3 * letter // 2, y))
        x += width + 2 * letter

    # show the groups, frames, outline and text, and the spare cells on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    shown = []
    for number, (_, colour) in enumerate(GROUPS[:-1]):
        shown.append((f"{100 + number}/0", colour, 0, 1))
    for number, (group, colour) in enumerate(GROUPS[:-1]):
        if group in FRAMED:
            shown.append((f"{200 + number}/0", colour, 1, 2))
    shown += [("99/0", 0x000000, 1, 1), ("98/0", 0x000000, 0, 1)]
    spare = len(GROUPS) - 1
    shown += [(f"{100 + spare}/0", GROUPS[spare][1], 0, 1), (f"{200 + spare}/0", GROUPS[spare][1], 1, 2)]
    for source, colour, pattern, line_width in shown:
        properties = lay.LayerProperties()
        properties.source = source + "@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    # shrink the picture until it fits the size limit
    box = top.dbbox().enlarged(die.width() * layout.dbu / 200)
    width = WIDTH
    while True:
        height = max(1, int(width * box.height() / box.width()))
        view.resize(width, height)
        view.zoom_box(box)
        view.save_image(picture, width, height)
        size = os.path.getsize(picture)
        print(f"layout picture: {width} x {height} px, {size} bytes")
        if size <= LIMIT or width < 400:
            break
        width = int(width * 0.8)
    if size > LIMIT:
        sys.exit(f"layout picture is {size} bytes, over {LIMIT}")


if __name__ == "__main__":
    main()
