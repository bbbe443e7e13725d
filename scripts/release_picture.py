#!/usr/bin/env python3
"""Release picture of the routed top"""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
import top_layout_image as picture  # noqa: E402

import klayout.db as db  # noqa: E402

# Gates added in release 1.3, by the partition unit that holds them. The
# partition's older gates (elastic buffer entries, error counters) are left out.
NEW_GATES = {
    "u_deskew": ("new deskew gates", 0xe6ab02),
    "u_gear": ("new gearbox gates", 0x0000ff),
}
TOP_GATES = ("top clock gates", 0x000000)
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7")
ORIENTS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135,
}
ORIENT_NAMES = {trans.rot: name for name, trans in ORIENTS.items()}


def fail(message):
    sys.exit(f"release picture failed: {message}")


def read_def(path):
    # read the header and the placed components, stopping before the pins
    header, components, units, die, count = [], [], None, None, 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                count = int(line.split()[1])
                break
            header.append(line)
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        lines = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            lines.append(line)
    if units is None or die is None or not lines:
        fail(f"{path} has no units, die area or components")

    for statement in "".join(lines).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                break
    return header, lines, count, units, die, components


def macro_sizes(lefs, names):
    sizes, macro = {}, None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro in names:
                    sizes[macro] = (float(words[1]), float(words[3]))
    missing = sorted(set(names) - set(sizes))
    if missing:
        fail(f"no LEF gives the size of {', '.join(missing)}")
    return sizes


def placement(x, y, orient, width, height):
    # DEF places the lower left corner of the turned outline
    turn = ORIENTS[orient]
    corner = (turn * db.Box(0, 0, width, height)).p1
    return db.Trans(db.Vector(x - corner.x, y - corner.y)) * turn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed top DEF")
    parser.add_argument("--link", required=True, help="routed partition DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    for path in [args.top, args.link] + args.lefs:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # sort the partition's clock gates into new and older ones
    print(f"release picture: reading {args.link}")
    _, _, _, link_units, link_die, link_components = read_def(args.link)
    new_gates = []
    older = 0
    for name, master, x, y, orient in link_components:
        if not CLOCK_GATE.match(master):
            continue
        unit = name.split("/")[0]
        if unit in NEW_GATES:
            new_gates.append((name, master, x - link_die.left, y - link_die.bottom, orient, unit))
        else:
            older += 1
    for unit in NEW_GATES:
        found = sum(1 for gate in new_gates if gate[5] == unit)
        print(f"release picture: {found} new clock gates in {unit}")
        if found == 0:
            fail(f"no new clock gate in {unit} of {args.link}")
    print(f"release picture: {older} older clock gates in the partition, not marked")

    # find the placed copies of the partition
    print(f"release picture: reading {args.top}")
    header, lines, count, top_units, _, top_components = read_def(args.top)
    if top_units != link_units:
        fail(f"{args.top} has {top_units} DEF units a micron but {args.link} has {link_units}")
    copies = [(name, x, y, orient) for name, master, x, y, orient in top_components if master == picture.LINK_MASTER]
    if not copies:
        fail(f"{args.top} places no {picture.LINK_MASTER}")

    # check the partition's die against the outline the top was built with
    sizes = macro_sizes(args.lefs, {picture.LINK_MASTER} | {gate[1] for gate in new_gates})
    sizes = {macro: (round(width * top_units), round(height * top_units)) for macro, (width, height) in sizes.items()}
    if sizes[picture.LINK_MASTER] != (link_die.width(), link_die.height()):
        width, height = sizes[picture.LINK_MASTER]
        fail(f"the die of {args.link} is {link_die.width()} x {link_die.height()}, "
             f"but the LEF of {picture.LINK_MASTER} gives {width} x {height}")

    # place every new gate in every copy
    added = {}
    extra = []
    for copy, x, y, orient in copies:
        print(f"release picture: {copy} at ({x / top_units:g}, {y / top_units:g}) {orient}")
        copy_trans = placement(x, y, orient, *sizes[picture.LINK_MASTER])
        for name, master, gate_x, gate_y, gate_orient, unit in new_gates:
            trans = copy_trans * placement(gate_x, gate_y, gate_orient, *sizes[master])
            corner = (trans * db.Box(0, 0, *sizes[master])).p1
            full_name = f"{copy}/{name}"
            added[full_name.replace("\\", "")] = NEW_GATES[unit][0]
            extra.append(f"    - {full_name} {master} + PLACED ( {corner.x} {corner.y} ) {ORIENT_NAMES[trans.rot]} ;\n")

    # mark the gates through the top picture's own groups
    plain_group = picture.group_name

    def group_name(name, master):
        group = added.get(name.replace("\\", ""))
        if group:
            return group
        group = plain_group(name, master)
        if CLOCK_GATE.match(master) and group != "spare cells":
            return TOP_GATES[0]
        return group

    picture.group_name = group_name
    marks = [TOP_GATES] + list(NEW_GATES.values())
    picture.GROUPS[-1:-1] = marks
    picture.FRAMED = picture.FRAMED + tuple(name for name, _ in marks)

    # Draw from a copy of the top's components with the gates added, because
    # the top picture reads a single DEF and draws nothing but its components.
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, suffix=".def", delete=False) as merged:
        merged.writelines(header)
        merged.write(f"COMPONENTS {count + len(extra)} ;\n")
        merged.writelines(lines)
        merged.writelines(extra)
        merged.write("END COMPONENTS\nEND DESIGN\n")
    try:
        # KLayout looks for relative LEF paths in the DEF's folder, so pass them whole.
        sys.argv = [sys.argv[0], merged.name] + [os.path.abspath(lef) for lef in args.lefs] + [args.out]
        picture.main()
    finally:
        os.remove(merged.name)
    print(f"release picture: wrote {args.out}, {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()
