# Hand-off GDS: merge the partition's own GDS under the top's.
#
# Run by KLayout as the flow runs def2stream.py:
#   klayout -zz -rd top_gds=... -rd link_gds=... -rd out_file=... -r handoff_gds.py
# Optional: -rd top_name=lrx_top -rd link_name=lrx_link -rd allow_empty=fakeregfile.*
#
# The partition's cell and every cell it shares by name with the top (standard
# cells, vias) are replaced with the partition file's. A shared cell whose
# geometry differs from the top's is a name clash and stops the merge, as does
# an empty cell other than allow_empty, an orphan or a second top cell.

import re
import sys

import pya

top_name = globals().get("top_name", "lrx_top")
link_name = globals().get("link_name", "lrx_link")
allow_empty = re.compile(globals().get("allow_empty", "fakeregfile.*"))
errors = []


def say(text):
    print(f"handoff_gds: {text}", flush=True)


def merged_layers(layout, cell):
    """{(layer, datatype): merged region} of the cell's own shapes."""
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = pya.Region(shapes).merged()
    return found


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    a, b = merged_layers(layout_a, cell_a), merged_layers(layout_b, cell_b)
    if set(a) != set(b):
        return False
    if any(not (a[key] ^ b[key]).is_empty() for key in a):
        return False
    insts_a = sorted((layout_a.cell(i.cell_index).name, str(i.dcplx_trans)) for i in cell_a.each_inst())
    insts_b = sorted((layout_b.cell(i.cell_index).name, str(i.dcplx_trans)) for i in cell_b.each_inst())
    return insts_a == insts_b


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


top = pya.Layout()
top.read(top_gds)  # noqa: F821 - set by klayout -rd
link = pya.Layout()
link.read(link_gds)  # noqa: F821
say(f"top {top_gds}: {len(list(top.each_cell()))} cells; partition {link_gds}: {len(list(link.each_cell()))} cells")

if abs(top.dbu - link.dbu) > 1e-12:
    errors.append(f"database units differ: top {top.dbu}, partition {link.dbu}")
if [cell.name for cell in top.top_cells()] != [top_name]:
    errors.append(f"top file's top cells are {[cell.name for cell in top.top_cells()]}, not [{top_name}]")
if [cell.name for cell in link.top_cells()] != [link_name]:
    errors.append(f"partition file's top cells are {[cell.name for cell in link.top_cells()]}, not [{link_name}]")
if top.cell(link_name) is None:
    errors.append(f"the top file has no cell {link_name}")
if errors:
    for error in errors:
        say(f"ERROR {error}")
    sys.exit(1)

link_uses = sum(1 for inst in top.cell(top_name).each_inst() if inst.cell.name == link_name)
top_own_before = shape_counts(top, top.cell(top_name))
say(f"{link_uses} instances of {link_name} in {top_name}")

# Cells the partition's file shares by name with the top's must carry the same geometry.
shared = sorted(cell.name for cell in link.each_cell() if cell.name != link_name and top.cell(cell.name) is not None)
clashes = [name for name in shared if not same_geometry(top, top.cell(name), link, link.cell(name))]
for name in clashes:
    errors.append(f"cell {name} differs between the top's and the partition's GDS")
old_link = top.cell(link_name)
say(f"{len(shared)} cells shared with the partition, {len(clashes)} differ; "
    f"the top's {link_name} cell held {sum(shape_counts(top, old_link).values())} shapes "
    f"and is {'the same as' if same_geometry(top, old_link, link, link.cell(link_name)) else 'different from'} "
    f"the partition's")

# Read the partition over the top, each shared cell replaced with its version.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
top.read(link_gds, options)  # noqa: F821

# Check the result
merged_link = top.cell(link_name)
if shape_counts(top, merged_link) != shape_counts(link, link.cell(link_name)):
    errors.append(f"merged {link_name} cell does not hold the partition's shapes")
if merged_link.dbbox() != link.cell(link_name).dbbox():
    errors.append(f"merged {link_name} box {merged_link.dbbox()} differs from the partition's {link.cell(link_name).dbbox()}")
for name in shared:
    if shape_counts(top, top.cell(name)) != shape_counts(link, link.cell(name)):
        errors.append(f"merged cell {name} does not hold the partition's shapes")
if shape_counts(top, top.cell(top_name)) != top_own_before:
    errors.append(f"the shapes of {top_name} itself changed in the merge")
if sum(1 for inst in top.cell(top_name).each_inst() if inst.cell.name == link_name) != link_uses:
    errors.append(f"the instances of {link_name} changed in the merge")
if [cell.name for cell in top.top_cells()] != [top_name]:
    errors.append(f"merged top cells are {[cell.name for cell in top.top_cells()]}")
for cell in top.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            say(f"cell {cell.name} is empty, which is allowed (no layout view)")
        else:
            errors.append(f"cell {cell.name} is empty")

if errors:
    for error in errors:
        say(f"ERROR {error}")
    sys.exit(1)
top.write(out_file)  # noqa: F821
say(f"wrote {out_file}: {len(list(top.each_cell()))} cells, {link_name} from {link_gds}")
