#!/usr/bin/env python3
"""Metal-only ECO of the routed top"""

import argparse
import collections
import json
import os
import pathlib
import re
import sys
import traceback

# odb and Design come with OpenROAD's Python (openroad -python)
import odb
from openroad import Design, Tech

SPARE_NAME = re.compile(r"^(?P<group>spare_.+)_(?P<type>[a-z0-9]+)_(?P<index>\d+)$")
SUPPLY = ("POWER", "GROUND")
REASONS_SHOWN = 5
CORNER_KEEPOUT_UM = 0.002
ROUTE_PASSES = 20
DRC_MARGIN_UM = 1.0
MEND_OVERLAP_UM = 0.002
MARKER_LINE = re.compile(r"^(?P<type>[^:]+): (?P<nets>.+) at \(\s*(?P<x0>[-\d.]+),\s*(?P<y0>[-\d.]+)\s*\)\s*-\s*"
                         r"\(\s*(?P<x1>[-\d.]+),\s*(?P<y1>[-\d.]+)\s*\)\s*on Layer (?P<layer>\S+)$")
Decoder = odb.dbWireDecoder


class Failure(Exception):
    """One or more reasons that stop the stage."""

    def __init__(self, reasons):
        self.reasons = [reasons] if isinstance(reasons, str) else list(reasons)
        super().__init__("; ".join(self.reasons))


def progress(text):
    print(f"eco_metal: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_database(path):
    if not pathlib.Path(path).is_file():
        raise Failure(f"database {path} not found")
    progress(f"reading {path}")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"database {path} holds no block")
    return db


def portable(path):
    """A path from the checkout's root where it lies inside it."""
    root = os.path.abspath(os.environ.get("PROJECT_ROOT", os.getcwd()))
    absolute = os.path.normpath(os.path.abspath(path))
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else str(path)


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


# Patch file

def read_patch(path):
    """Return the patch's statements as (line, kind, arguments)."""
    if not pathlib.Path(path).is_file():
        raise Failure(f"patch {path} not found")
    arity = {"net": 1, "spare": 3, "move": 4}
    statements = []
    errors = []
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        kind, arguments = words[0], words[1:]
        if kind not in arity:
            errors.append(f"line {number}: unknown statement '{kind}'")
        elif len(arguments) != arity[kind]:
            errors.append(f"line {number}: '{kind}' takes {arity[kind]} names, found {len(arguments)}")
        else:
            statements.append((number, kind, arguments))
    if errors:
        raise Failure(errors)
    if not statements:
        raise Failure(f"patch {path} holds no statement")
    return statements


class Names:
    """Instances and nets of a block by their names without escapes."""

    def __init__(self, block):
        self.block = block
        self.insts = collections.defaultdict(list)
        for inst in block.getInsts():
            self.insts[plain(inst.getName())].append(inst)
        self.nets = collections.defaultdict(list)
        for net in block.getNets():
            self.nets[plain(net.getName())].append(net)

    def find(self, table, name, what, line):
        found = table.get(name, [])
        if len(found) > 1:
            raise Failure(f"line {line}: {what} {name} matches {len(found)} names in the database")
        return found[0] if found else None

    def inst(self, name, line):
        return self.find(self.insts, name, "instance", line)

    def net(self, name, line):
        return self.find(self.nets, name, "net", line)


def spare_group(block, inst):
    """Return (group, tie net) of a spare instance, or None for any other cell."""
    match = SPARE_NAME.match(inst.getName())
    if match is None:
        return None
    group = match["group"]
    tie_net = block.findNet(f"{group}_tie_lo")
    if block.findInst(f"{group}_tie") is None or tie_net is None:
        return None
    return group, tie_net


def check_patch(block, statements):
    """Check every statement against the start, and return the edits as
    (line, instance, pin, old net or None, new net name) and the declared nets."""
    names = Names(block)
    errors = []
    declared = {}
    edits = []
    pins_named = {}
    spares_named = {}

    # declared nets first, so that a statement may use one before its line
    for line, kind, arguments in statements:
        if kind != "net":
            continue
        name = arguments[0]
        if name in declared:
            errors.append(f"line {line}: net {name} is declared twice (line {declared[name]})")
        elif names.net(name, line) is not None:
            errors.append(f"line {line}: declared net {name} exists already")
        else:
            declared[name] = line

    def target(name, line):
        if name in declared:
            return name
        net = names.net(name, line)
        if net is None:
            errors.append(f"line {line}: net {name} does not exist and is not declared")
        elif net.getSigType() in SUPPLY or net.isSpecial():
            errors.append(f"line {line}: net {name} is a supply net")
        else:
            return name
        return None

    for line, kind, arguments in statements:
        if kind == "net":
            continue
        inst_name, pin = arguments[0], arguments[1]
        inst = names.inst(inst_name, line)
        if inst is None:
            errors.append(f"line {line}: no instance {inst_name}")
            continue
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getMTerm().getSigType() in SUPPLY:
            errors.append(f"line {line}: {inst_name} has no signal pin {pin}")
            continue
        if (inst_name, pin) in pins_named:
            errors.append(f"line {line}: {inst_name}/{pin} is named twice (line {pins_named[inst_name, pin]})")
            continue
        pins_named[inst_name, pin] = line
        group = spare_group(block, inst)
        current = iterm.getNet()

        if kind == "spare":
            if group is None:
                errors.append(f"line {line}: {inst_name} is not a spare cell")
                continue
            spares_named.setdefault(inst_name, (inst, group[1], line))
            new = target(arguments[2], line)
            if new is not None:
                edits.append((line, inst, iterm, current, new))
        else:
            if group is not None:
                errors.append(f"line {line}: {inst_name} is a spare cell, which takes 'spare', not 'move'")
                continue
            if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                errors.append(f"line {line}: {inst_name} is not placed")
                continue
            if iterm.getIoType() != "INPUT":
                errors.append(f"line {line}: {inst_name}/{pin} is not an input")
                continue
            source = arguments[2]
            if current is None or plain(current.getName()) != source:
                on = plain(current.getName()) if current is not None else "no net"
                errors.append(f"line {line}: {inst_name}/{pin} is on {on}, not on {source}")
                continue
            new = target(arguments[3], line)
            if new is not None:
                edits.append((line, inst, iterm, current, new))

    # Every spare named must be unused in the start, with every input on its
    # group's tie net and every output open.
    for inst_name, (inst, tie_net, line) in spares_named.items():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT" and (net is None or net.getId() != tie_net.getId()):
                on = plain(net.getName()) if net is not None else "no net"
                errors.append(f"line {line}: spare {pin_name(iterm)} is already off its tie net (on {on})")
            elif iterm.getIoType() != "INPUT" and net is not None:
                errors.append(f"line {line}: spare output {pin_name(iterm)} is already on {plain(net.getName())}")

    # every declared net is used
    used = {new for _, _, _, _, new in edits}
    for name, line in declared.items():
        if name not in used:
            errors.append(f"line {line}: declared net {name} is used by no statement")
    if errors:
        raise Failure(errors)
    return edits, declared


def apply_edits(block, edits, declared):
    """Connect the pins and return the patch's nets and the edit records."""
    names = Names(block)
    # name new nets as the database names the others, with escaped brackets,
    # so that the netlist and SPEF writers and readers agree on them
    created = {name: odb.dbNet_create(block, name.replace("[", "\\[").replace("]", "\\]")) for name in declared}
    patch_nets = {}
    records = []

    # odb refuses to rewire a dont_touch cell or net: lift the flag for the
    # edit and set it back after it
    held = []
    for _, inst, iterm, current, new in edits:
        net = created.get(new) or names.net(new, 0)
        for item in (inst, current, net):
            if item is not None and item.isDoNotTouch():
                item.setDoNotTouch(False)
                held.append(item)
        if current is not None:
            iterm.disconnect()
            patch_nets[current.getName()] = current
        iterm.connect(net)
        patch_nets[net.getName()] = net
        records.append({"inst": inst.getName(), "pin": iterm.getMTerm().getName(),
                        "from": current.getName() if current is not None else None, "to": net.getName()})
    for item in held:
        item.setDoNotTouch(True)

    # no patch net may end with two drivers, or with loads and no driver
    errors = []
    for net in patch_nets.values():
        drivers = [pin_name(iterm) for iterm in net.getITerms() if iterm.getIoType() != "INPUT"]
        drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() != "OUTPUT"]
        if len(drivers) > 1:
            errors.append(f"net {plain(net.getName())} would be driven by {', '.join(drivers)}")
        elif not drivers and net.getITermCount() + net.getBTermCount() > 0:
            errors.append(f"net {plain(net.getName())} would have loads and no driver")
    if errors:
        raise Failure(errors)
    return patch_nets, records


def run_apply(arguments):
    statements = read_patch(arguments.patch)
    progress(f"{len(statements)} statements in {arguments.patch}")
    db = read_database(arguments.start)
    block = db.getChip().getBlock()

    # check the whole patch before anything changes
    edits, declared = check_patch(block, statements)
    progress(f"patch checked: {len(edits)} pins to connect, {len(declared)} new nets")

    patch_nets, records = apply_edits(block, edits, declared)
    for record in records:
        progress(f"  {plain(record['inst'])}/{record['pin']}: {plain(record['from'] or '(open)')} -> {plain(record['to'])}")
    tie_nets = sorted(name for name in patch_nets if name.startswith("spare_") and name.endswith("_tie_lo"))
    progress(f"{len(patch_nets)} patch nets, {len(tie_nets)} of them tie nets")

    # destroy the patch nets' old wires, which the scratch routing replaces
    destroyed = 0
    for net in patch_nets.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            destroyed += 1
        net.clearGuides()
    progress(f"old wires of {destroyed} nets destroyed")

    plan = {"start": portable(arguments.start), "patch": portable(arguments.patch),
            "nets": sorted(patch_nets), "declared": sorted(net.getName() for net in patch_nets.values()
                                                           if plain(net.getName()) in declared),
            "edits": records}
    odb.write_db(db, str(arguments.odb))
    odb.write_def(block, str(arguments.def_file))
    pathlib.Path(arguments.plan).write_text(json.dumps(plan, indent=1) + "\n")
    progress(f"wrote {arguments.odb}, {arguments.def_file} and {arguments.plan}")


# Wire geometry

def decode_wire(wire):
    """Return a wire's opcodes as lists of names and numbers, in order."""
    ops = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return ops
        if op == Decoder.PATH:
            ops.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif op == Decoder.JUNCTION:
            ops.append(["junction", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif op == Decoder.SHORT:
            ops.append(["short", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif op == Decoder.VWIRE:
            ops.append(["vwire", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif op == Decoder.POINT:
            ops.append(["point", *decoder.getPoint(), decoder.getJunctionId()])
        elif op == Decoder.POINT_EXT:
            ops.append(["point_ext", *decoder.getPoint_ext(), decoder.getJunctionId()])
        elif op == Decoder.TECH_VIA:
            ops.append(["tech_via", decoder.getTechVia().getName(), decoder.getJunctionId()])
        elif op == Decoder.VIA:
            ops.append(["via", decoder.getVia().getName(), decoder.getJunctionId()])
        elif op == Decoder.RECT:
            # The Python binding can't return getRect's deltas, so read
            # them from the four words at the opcode's index.
            index = decoder.getJunctionId()
            ops.append(["rect", *[wire.getData(index + offset) for offset in range(4)]])
        elif op == Decoder.ITERM:
            ops.append(["iterm", decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName()])
        elif op == Decoder.BTERM:
            ops.append(["bterm", decoder.getBTerm().getName()])
        elif op == Decoder.RULE:
            raise Failure(f"net {wire.getNet().getName()} is wired with a non-default rule, which the stage can't copy")
        else:
            raise Failure(f"net {wire.getNet().getName()}: unknown wire opcode {op}")
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE) and decoder.getColor():
            raise Failure(f"net {wire.getNet().getName()} has coloured wires, which the stage can't copy")


def find_via(tech, block, kind, name):
    via = tech.findVia(name) if kind == "tech_via" else block.findVia(name)
    if via is None:
        raise Failure(f"no via {name}")
    return via


def wire_pieces(tech, block, ops):
    """Return a wire's pieces: ("box", layer, box) for segments and patches,
    ("via", via, x, y, boxes) for vias. Segments take the layer's width and
    a half-width extension unless a point gives its own."""
    pieces = []
    layer = None
    last = None
    points = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            layer, last = tech.findLayer(op[1]), None
        elif kind in ("junction", "short", "vwire"):
            layer = tech.findLayer(op[2])
            x, y = points[op[1]]
            last = (x, y, layer.getWidth() // 2)
        elif kind in ("point", "point_ext"):
            half = layer.getWidth() // 2
            point = (op[1], op[2], op[3] if kind == "point_ext" else half)
            if last is not None:
                (x0, y0, e0), (x1, y1, e1) = sorted([last, point])
                if y0 == y1:
                    box = (x0 - e0, y0 - half, x1 + e1, y1 + half)
                else:
                    box = (x0 - half, y0 - e0, x1 + half, y1 + e1)
                pieces.append(("box", layer, box))
            last = point
            points[op[-1]] = point[:2]
        elif kind in ("via", "tech_via"):
            via = find_via(tech, block, kind, op[1])
            x, y = last[0], last[1]
            boxes = [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                     for box in via.getBoxes()]
            pieces.append(("via", via, x, y, boxes))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            last = (x, y, layer.getWidth() // 2)
            points[op[-1]] = (x, y)
        elif kind == "rect":
            x, y = last[0], last[1]
            pieces.append(("box", layer, (x + op[1], y + op[2], x + op[3], y + op[4])))
    return pieces


def term_shapes(net):
    """Return every pin shape of a net's terms as (term, layer name, box)."""
    shapes = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            shapes.append((pin_name(iterm), layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    shapes.append((f"port {bterm.getName()}", box.getTechLayer().getName(),
                                   (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def open_terms(tech, block, net):
    """Return the terms of a net that its wire leaves apart from the largest
    connected group, or every term when it has none."""
    pins = term_shapes(net)
    terms = sorted({term for term, _, _ in pins})
    if len(terms) < 2:
        return []
    if net.getWire() is None:
        return terms

    # nodes: each wire piece and each term, with their boxes by layer
    boxes = collections.defaultdict(list)
    pieces = wire_pieces(tech, block, decode_wire(net.getWire()))
    for node, piece in enumerate(pieces):
        if piece[0] == "box":
            boxes[piece[1].getName()].append((node, piece[2]))
        else:
            for layer, box in piece[4]:
                boxes[layer.getName()].append((node, box))
    term_node = {term: len(pieces) + position for position, term in enumerate(terms)}
    for term, layer_name, box in pins:
        boxes[layer_name].append((term_node[term], box))
    parent = list(range(len(pieces) + len(terms)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    # join nodes whose boxes touch on one layer
    for members in boxes.values():
        members.sort(key=lambda member: member[1][0])
        for position, (a, (ax0, ay0, ax1, ay1)) in enumerate(members):
            for b, (bx0, by0, bx1, by1) in members[position + 1:]:
                if bx0 > ax1:
                    break
                if ay0 <= by1 and by0 <= ay1:
                    parent[find(a)] = find(b)

    roots = collections.Counter(find(term_node[term]) for term in terms)
    main = roots.most_common(1)[0][0]
    return [term for term in terms if find(term_node[term]) != main]


# Scratch routing

def run_route(arguments):
    plan = json.loads(pathlib.Path(arguments.plan).read_text())
    patch = set(plan["nets"])
    # Start from the DEF. Sign-off's closing notes report a crash when the
    # same is done on a database read from the .odb. Keep the Tech object
    # alive, since the Design refers to it.
    tech_views = Tech()
    design = Design(tech_views)
    for lef in arguments.lef:
        design.evalTclString(f"read_lef {{{lef}}}")
    design.evalTclString(f"read_def {{{arguments.def_file}}}")
    block = design.getBlock()
    tech = tech_views.getDB().getTech()

    # Hold every other net as it is: make it special, with its shapes as
    # special wires. The routers then take them for fixed obstacles.
    held = 0
    boxes = 0
    missing = [name for name in patch if block.findNet(name) is None]
    if missing:
        raise Failure(f"the DEF lacks patch nets {', '.join(sorted(missing))}")
    for net in block.getNets():
        if net.isSpecial() or net.getName() in patch:
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            for piece in wire_pieces(tech, block, decode_wire(wire)):
                if piece[0] == "box":
                    odb.dbSBox_create(swire, piece[1], *piece[2], "NONE")
                else:
                    odb.dbSBox_create(swire, piece[1], piece[2], piece[3], "NONE")
                boxes += 1
            odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    progress(f"{held} nets held as special wiring, {boxes} shapes")
    for name in sorted(patch):
        if block.findNet(name).getWire() is not None:
            raise Failure(f"patch net {name} still has its old wire")

    # The detailed router checks no corner spacing against special wiring
    # (M2 and M3 want 20 nm between convex corners where the plain spacing is
    # 18 nm), so the rule check of the spliced result finds what it leaves.
    # At each such marker of an earlier round, a 2 nm square of the held net
    # stands out from its shape's corner, and the router's plain spacing to
    # it keeps the patch wire's corner far enough away.
    if arguments.avoid and pathlib.Path(arguments.avoid).is_file():
        size = int(round(CORNER_KEEPOUT_UM * block.getDbUnitsPerMicron()))
        plain_patch = {plain(name) for name in patch}
        squares = 0
        blocked = 0
        for line in pathlib.Path(arguments.avoid).read_text().split("\n"):
            if not line.strip():
                continue
            name, x0, y0, x1, y1, *nets = line.split()
            layer = tech.findLayer(name)
            if layer is None:
                raise Failure(f"{arguments.avoid}: no layer {name}")

            # A marker between shapes of patch nets alone has no held corner.
            # Block its place on its layer, half a wire width around it, so
            # that the router takes another way there.
            if all(net_name in plain_patch for net_name in nets):
                grow = layer.getWidth() // 2
                odb.dbObstruction_create(block, layer, int(x0) - grow, int(y0) - grow, int(x1) + grow, int(y1) + grow)
                blocked += 1
                continue
            corners = [(int(x), int(y)) for x in (x0, x1) for y in (y0, y1)]
            found = 0
            for net_name in nets:
                if net_name in plain_patch:
                    continue
                net = block.findNet(escaped(net_name))
                if net is None or not net.isSpecial():
                    continue
                for swire in net.getSWires():
                    shapes = []
                    for box in swire.getWires():
                        if not box.isVia():
                            if box.getTechLayer().getName() == name:
                                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                            continue
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        for part in via.getBoxes():
                            if part.getTechLayer() is not None and part.getTechLayer().getName() == name:
                                shapes.append((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
                    for bx0, by0, bx1, by1 in shapes:
                        for cx, cy in corners:
                            if cx in (bx0, bx1) and cy in (by0, by1):
                                dx = 1 if cx == bx1 else -1
                                dy = 1 if cy == by1 else -1
                                odb.dbSBox_create(swire, layer, min(cx, cx + dx * size), min(cy, cy + dy * size),
                                                  max(cx, cx + dx * size), max(cy, cy + dy * size), "NONE")
                                found += 1
            if not found:
                raise Failure(f"{arguments.avoid}: no held shape has a corner at the marker {line.strip()}")
            squares += found
        progress(f"{squares} corner squares added at the markers of earlier rounds, "
                 f"{blocked} places of markers on patch nets alone blocked")

    # route the patch nets alone
    design.evalTclString(f"source {{{arguments.settings}}}")
    design.evalTclString("set_routing_layers -signal $signal_layers -clock $clock_layers")
    design.evalTclString("set_global_routing_layer_adjustment $signal_layers $routing_adjustment")
    design.evalTclString(f"global_route -verbose -congestion_report_file {{{arguments.drc}.congestion.rpt}}")
    design.evalTclString(f"detailed_route -output_drc {{{arguments.drc}}} -droute_end_iter {ROUTE_PASSES} -verbose 1")

    # count the router's markers
    report = pathlib.Path(arguments.drc)
    if not report.is_file():
        raise Failure(f"the router wrote no report {report}")
    markers = len(re.findall(r"^\s*violation type:", report.read_text(), re.M))
    progress(f"router DRC: {markers} markers")

    # check antennas: the patch nets are the only signal wiring here
    antennas = int(design.evalTclString(f"check_antennas -report_file {{{arguments.antennas}}}"))
    progress(f"antenna check: {antennas} violations")

    wires = {}
    for name in sorted(patch):
        wire = block.findNet(name).getWire()
        wires[name] = decode_wire(wire) if wire is not None else []
    vias = {}
    for via in block.getVias():
        vias[via.getName()] = [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                               for box in via.getBoxes()]
    routed = {"markers": markers, "antennas": antennas, "wires": wires, "vias": vias}
    pathlib.Path(arguments.wires).write_text(json.dumps(routed) + "\n")
    progress(f"wrote {arguments.wires}")
    # The router's own markers count shapes that the scratch session alone
    # holds (the corner squares), so the rule check of the spliced result,
    # as sign-off runs it, judges the wiring instead.
    if antennas:
        raise Failure(f"{antennas} antenna violations, see {report.parent}")


# Splice into the patched database

def normalized(ops):
    """Opcodes without the junction ids, which differ from one encoding to another."""
    return [op[:-1] if op[0] in ("point", "point_ext", "via", "tech_via") else
            op[:1] + op[2:] if op[0] in ("junction", "short", "vwire") else op for op in ops]


def encode_wire(tech, block, net, ops, vias):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(op[1]), op[2])
        elif kind == "junction":
            encoder.newPath(ids[op[1]], op[3])
        elif kind == "short":
            encoder.newPathShort(ids[op[1]], tech.findLayer(op[2]), op[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(ids[op[1]], tech.findLayer(op[2]), op[3])
        elif kind == "point":
            ids[op[3]] = encoder.addPoint(op[1], op[2])
        elif kind == "point_ext":
            ids[op[4]] = encoder.addPoint(op[1], op[2], op[3])
        elif kind == "tech_via":
            ids[op[2]] = encoder.addTechVia(find_via(tech, block, kind, op[1]))
        elif kind == "via":
            ids[op[2]] = encoder.addVia(block_via(tech, block, op[1], vias))
        elif kind == "rect":
            encoder.addRect(*op[1:5])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(op[1]).findITerm(op[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(op[1]))
    encoder.end()
    if normalized(decode_wire(wire)) != normalized(ops):
        raise Failure(f"net {plain(net.getName())}: the spliced wire differs from the routed one")


def block_via(tech, block, name, vias):
    """Find a block via, or make it from the scratch session's boxes."""
    boxes = vias.get(name)
    if boxes is None:
        raise Failure(f"the routed wires use via {name}, which they don't define")
    via = block.findVia(name)
    if via is None:
        via = odb.dbVia_create(block, name)
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbBox_create(via, tech.findLayer(layer), x0, y0, x1, y1)
        progress(f"via {name} added")
    elif [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
          for box in via.getBoxes()] != boxes:
        raise Failure(f"via {name} differs between the scratch session and the database")
    return via


def run_splice(arguments):
    routed = json.loads(pathlib.Path(arguments.wires).read_text())
    db = read_database(arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    shapes = 0
    for name, ops in sorted(routed["wires"].items()):
        net = block.findNet(name)
        if net is None:
            raise Failure(f"routed net {plain(name)} is not in {arguments.odb}")
        if net.getWire() is not None:
            raise Failure(f"net {plain(name)} has a wire in {arguments.odb} already")
        if ops:
            encode_wire(tech, block, net, ops, routed["vias"])
            shapes += len(ops)
    odb.write_db(db, str(arguments.out))
    progress(f"{len(routed['wires'])} routed nets spliced ({shapes} opcodes), wrote {arguments.out}")


# Compare the result with the start

def raw_wire(wire):
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def special_wiring(net):
    wiring = []
    for swire in net.getSWires():
        boxes = []
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(("via", via.getName(), *box.getViaXY(), box.getWireShapeType()))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType(), box.getDirection()))
        wiring.append((swire.getWireType(), boxes))
    return wiring


def connections(net):
    return ({(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()},
            {bterm.getName() for bterm in net.getBTerms()})


def compare_instances(start, result):
    errors = []
    before = {inst.getName(): inst for inst in start.getInsts()}
    after = {inst.getName(): inst for inst in result.getInsts()}
    errors += [f"instance {plain(name)} was removed" for name in sorted(set(before) - set(after))]
    errors += [f"instance {plain(name)} was added" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        for what, value in (("master", lambda inst: inst.getMaster().getName()),
                            ("location", lambda inst: tuple(inst.getLocation())),
                            ("orientation", lambda inst: inst.getOrient()),
                            ("placement status", lambda inst: inst.getPlacementStatus())):
            if value(old) != value(new):
                errors.append(f"instance {plain(name)}: {what} {value(old)} became {value(new)}")
    return errors, len(before)


def compare_nets(start, result, plan):
    errors = []
    patch = set(plan["nets"]) if plan else set()
    declared = set(plan["declared"]) if plan else set()
    before = {net.getName(): net for net in start.getNets()}
    after = {net.getName(): net for net in result.getNets()}
    errors += [f"net {plain(name)} was removed" for name in sorted(set(before) - set(after))]
    errors += [f"net {plain(name)} was added" for name in sorted(set(after) - set(before) - declared)]
    errors += [f"declared net {plain(name)} is missing" for name in sorted(declared - set(after))]

    # the connections the patch asks for
    expected = {name: connections(net) for name, net in before.items()}
    for name in declared:
        expected[name] = (set(), set())
    for edit in plan["edits"] if plan else []:
        pin = (edit["inst"], edit["pin"])
        if edit["from"] is not None:
            expected[edit["from"]][0].discard(pin)
        expected[edit["to"]][0].add(pin)

    held = 0
    for name in sorted(set(after) & set(expected)):
        net = after[name]
        if connections(net) != expected[name]:
            iterms, bterms = connections(net)
            extra = sorted(f"{plain(inst)}/{pin}" for inst, pin in iterms - expected[name][0])
            lost = sorted(f"{plain(inst)}/{pin}" for inst, pin in expected[name][0] - iterms)
            extra += sorted(f"port {port}" for port in bterms - expected[name][1])
            lost += sorted(f"port {port}" for port in expected[name][1] - bterms)
            errors.append(f"net {plain(name)}: connections differ (gained {', '.join(extra) or 'none'};"
                          f" lost {', '.join(lost) or 'none'})")
        if name in patch or name not in before:
            continue
        old = before[name]
        if raw_wire(old.getWire()) != raw_wire(net.getWire()):
            errors.append(f"net {plain(name)} is not a patch net and its wiring changed")
        if old.isSpecial() != net.isSpecial() or old.getSigType() != net.getSigType():
            errors.append(f"net {plain(name)}: special flag or signal type changed")
        if old.isSpecial() and special_wiring(old) != special_wiring(net):
            errors.append(f"net {plain(name)}: special wiring changed")
        held += 1
    return errors, held


def run_drc(arguments):
    """Check the result's rules around the patch nets as sign-off does."""
    plan = json.loads(pathlib.Path(arguments.plan).read_text())
    patch = {plain(name) for name in plan["nets"]}
    tech_views = Tech()
    design = Design(tech_views)
    design.readDb(arguments.odb)
    block = design.getBlock()
    if block.getGCellGrid() is None:
        raise Failure(f"{arguments.odb} has no gcell grid for the rule check")

    # one window around each patch net's pins and wires
    margin = int(DRC_MARGIN_UM * block.getDbUnitsPerMicron())
    windows = []
    for net in block.getNets():
        if plain(net.getName()) not in patch:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
        wire = net.getWire()
        if wire is not None:
            for point in [op for op in decode_wire(wire) if op[0] in ("point", "point_ext")]:
                xs.append(point[1])
                ys.append(point[2])
        if xs:
            windows.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    if not windows:
        raise Failure("no patch net found in the result")

    # check each window, and keep the markers that touch a patch net
    markers = 0
    lines = []
    places = []
    for number, (x0, y0, x1, y1) in enumerate(sorted(windows)):
        report = pathlib.Path(f"{arguments.report}.{number}")
        design.evalTclString(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {{{report}}} -marker_name eco_{number}")
        if not report.is_file():
            raise Failure(f"the rule check wrote no report {report}")
        text = report.read_text()
        for marker in re.finditer(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text):
            sources = {plain(name[4:]) for name in marker.group(2).split() if name.startswith("net:")}
            if sources & patch:
                markers += 1
                lines.append(f"{marker.group(1)}: {' '.join(sorted(sources))} at {marker.group(3)}")
                place = re.match(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer (\S+)",
                                 marker.group(3).strip())
                if place is None:
                    raise Failure(f"cannot read the marker place {marker.group(3)}")
                unit = block.getDbUnitsPerMicron()
                places.append(" ".join([place.group(5)] + [str(int(round(float(value) * unit))) for value in place.groups()[:4]]
                                       + sorted(sources)))
        report.unlink()
    lines = sorted(set(lines))
    pathlib.Path(arguments.report).write_text("".join(line + "\n" for line in lines))
    if arguments.places:
        with open(arguments.places, "a") as handle:
            handle.write("".join(place + "\n" for place in sorted(set(places))))
    progress(f"rule check of {len(windows)} windows: {len(lines)} markers on patch nets")
    for line in lines[:20]:
        progress(f"  {line}")
    if lines:
        raise Failure(f"{len(lines)} rule markers on patch nets, see {arguments.report}")


# Mend corner spacing by extending a patch wire's line end

def run_mend(arguments):
    """Extend the patch wire at each corner-spacing marker along its track
    until it runs beside the other shape's end.

    M2 and M3 want 20 nm between convex corners that face each other
    diagonally, where the plain spacing is 18 nm, and the detailed router
    checks no corner spacing against the held nets' special wiring. Two line
    ends on neighbouring tracks that miss each other by a few nanometres
    break that rule. Where the patch wire's end is pushed past the other
    end by MEND_OVERLAP_UM, the two shapes run side by side at the plain
    18 nm spacing and no corners face each other. Only the patch net's wire
    grows; the rule check of the result decides whether the mend holds."""
    for path in (arguments.report, arguments.wires, arguments.plan):
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path} not found")
    routed = json.loads(pathlib.Path(arguments.wires).read_text())
    plan = json.loads(pathlib.Path(arguments.plan).read_text())
    patch = {plain(name): name for name in plan["nets"]}
    db = read_database(arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()
    overlap = int(round(MEND_OVERLAP_UM * unit))
    lines = [line for line in pathlib.Path(arguments.report).read_text().split("\n") if line.strip()]
    if not lines:
        raise Failure(f"{arguments.report} lists no marker to mend")
    errors = []
    mended = 0
    for line in lines:
        found = MARKER_LINE.match(line.strip())
        if found is None:
            raise Failure(f"{arguments.report}: cannot read the line {line.strip()}")
        if found.group("type") != "Corner Spacing":
            errors.append(f"marker {line.strip()} is no corner spacing, which the stage can't mend")
            continue
        layer = tech.findLayer(found.group("layer"))
        if layer is None:
            raise Failure(f"{arguments.report}: no layer {found.group('layer')}")
        x0, y0, x1, y1 = (int(round(float(found.group(key)) * unit)) for key in ("x0", "y0", "x1", "y1"))
        horizontal = layer.getDirection() == "HORIZONTAL"
        # along the track the marker spans the ends' gap, across it the spacing
        across = (y1 - y0) if horizontal else (x1 - x0)
        if across < layer.getSpacing():
            errors.append(f"marker {line.strip()}: the shapes are not on neighbouring tracks")
            continue
        corners = [(x, y) for x in (x0, x1) for y in (y0, y1)]
        candidates = []
        for name in found.group("nets").split():
            if name not in patch:
                continue
            ops = routed["wires"].get(patch[name], [])
            for piece in wire_pieces(tech, block, ops):
                if piece[0] == "box" and piece[1].getName() == layer.getName():
                    boxes = [piece[2]]
                elif piece[0] == "via":
                    boxes = [box for part_layer, box in piece[4] if part_layer.getName() == layer.getName()]
                else:
                    boxes = []
                for bx0, by0, bx1, by1 in boxes:
                    for cx, cy in corners:
                        if cx in (bx0, bx1) and cy in (by0, by1):
                            candidates.append((patch[name], (bx0, by0, bx1, by1), (cx, cy)))
        if not candidates:
            errors.append(f"marker {line.strip()}: no patch wire has a corner at it")
            continue
        net, (bx0, by0, bx1, by1), (cx, cy) = candidates[0]
        half = layer.getWidth() // 2
        if horizontal:
            if by1 - by0 != layer.getWidth():
                errors.append(f"marker {line.strip()}: the patch shape of {plain(net)} is not a track wide")
                continue
            other = x0 if cx == x1 else x1
            start, end = (other - overlap, bx0) if cx == bx0 else (bx1, other + overlap)
            track = (by0 + by1) // 2
            points = [(start + half, track), (end - half, track)] if end - start >= 2 * half else None
        else:
            if bx1 - bx0 != layer.getWidth():
                errors.append(f"marker {line.strip()}: the patch shape of {plain(net)} is not a track wide")
                continue
            other = y0 if cy == y1 else y1
            start, end = (other - overlap, by0) if cy == by0 else (by1, other + overlap)
            track = (bx0 + bx1) // 2
            points = [(track, start + half), (track, end - half)] if end - start >= 2 * half else None
        if points is None:
            # a stub shorter than a wire's width: run it from inside the shape
            if horizontal:
                points = [(start + half, track), (start + half + 1, track)] if start < bx0 else \
                         [(end - half - 1, track), (end - half, track)]
            else:
                points = [(track, start + half), (track, start + half + 1)] if start < by0 else \
                         [(track, end - half - 1), (track, end - half)]
        ops = routed["wires"][net]
        ops.append(["path", layer.getName(), "ROUTED"])
        for number, (px, py) in enumerate(points):
            ops.append(["point", px, py, f"mend{mended}_{number}"])
        progress(f"mended {plain(net)} on {layer.getName()}: shape {bx0} {by0} {bx1} {by1} runs on to "
                 f"{start if start < (bx0 if horizontal else by0) else end}")
        mended += 1
    if errors:
        raise Failure(errors)
    routed["mended"] = routed.get("mended", 0) + mended
    pathlib.Path(arguments.out).write_text(json.dumps(routed) + "\n")
    progress(f"{mended} patch wires extended, wrote {arguments.out}")


def run_check(arguments):
    plan = json.loads(pathlib.Path(arguments.plan).read_text()) if arguments.plan else None
    start_db = read_database(arguments.start)
    result_db = read_database(arguments.result)
    start = start_db.getChip().getBlock()
    result = result_db.getChip().getBlock()
    errors = []
    if start.getName() != result.getName():
        raise Failure(f"start holds {start.getName()}, result {result.getName()}")
    for what in ("getDieArea", "getCoreArea"):
        old, new = getattr(start, what)(), getattr(result, what)()
        if (old.xMin(), old.yMin(), old.xMax(), old.yMax()) != (new.xMin(), new.yMin(), new.xMax(), new.yMax()):
            errors.append(f"{what[3:-4].lower()} area changed")

    # cells: master, place, orientation and status
    found, count = compare_instances(start, result)
    progress(f"{count} instances compared, {len(found)} differences")
    errors += found

    # nets: connections, and the wiring of every net outside the patch
    found, held = compare_nets(start, result, plan)
    progress(f"{held} nets outside the patch compared, {len(found)} differences")
    errors += found

    # every patch net fully routed
    lines = [f"{count} instances and {held} nets outside the patch compared with {portable(arguments.start)}"]
    if plan:
        tech = result_db.getTech()
        dbu = result.getDbUnitsPerMicron()
        rows = []
        for name in plan["nets"]:
            old, new = start.findNet(name), result.findNet(name)
            if new is None:
                continue
            opens = open_terms(tech, result, new)
            if opens:
                errors.append(f"patch net {plain(name)} leaves {len(opens)} terms open: {', '.join(opens[:4])}")
            length_before = old.getWire().getLength() / dbu if old is not None and old.getWire() else 0.0
            length_after = new.getWire().getLength() / dbu if new.getWire() else 0.0
            rows.append((plain(name), new.getITermCount() + new.getBTermCount(),
                         length_before, length_after, "open" if opens else "routed"))
        width = max([len("net")] + [len(row[0]) for row in rows])
        lines.append(f"Patch nets of {plan['patch']} on {plan['start']}")
        lines.append(f"{'net':{width}s} {'pins':>5s} {'before_um':>10s} {'after_um':>10s} {'added_um':>10s} state")
        for name, pins, length_before, length_after, state in rows:
            lines.append(f"{name:{width}s} {pins:5d} {length_before:10.2f} {length_after:10.2f} "
                         f"{length_after - length_before:10.2f} {state}")
        total_before = sum(row[2] for row in rows)
        total_after = sum(row[3] for row in rows)
        lines.append(f"{'total':{width}s} {'':5s} {total_before:10.2f} {total_after:10.2f} "
                     f"{total_after - total_before:10.2f}")
        lines.append(f"{len(rows)} patch nets rerouted")

    # the router's markers
    if arguments.drc:
        report = pathlib.Path(arguments.drc)
        if not report.is_file():
            errors.append(f"router report {report} not found")
        else:
            markers = len(re.findall(r"^\s*violation type:", report.read_text(), re.M))
            lines.append(f"router DRC markers: {markers}")
            if markers:
                errors.append(f"{markers} router DRC markers in {report}")

    if arguments.routed:
        antennas = json.loads(pathlib.Path(arguments.routed).read_text()).get("antennas")
        lines.append(f"antenna violations on the patch nets: {antennas}")
        lines.append(f"patch line ends run on at corner-spacing markers: "
                     f"{json.loads(pathlib.Path(arguments.routed).read_text()).get('mended', 0)}")
        if antennas != 0:
            errors.append(f"antenna check of the patch nets gave {antennas}")

    for line in lines:
        print(line, flush=True)
    if arguments.report:
        text = "\n".join(lines + [f"error: {error}" for error in errors]) + "\n"
        pathlib.Path(arguments.report).write_text(text)
        progress(f"wrote {arguments.report}")
    if errors:
        raise Failure(errors)


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO of the routed top")
    commands = parser.add_subparsers(dest="command", required=True)
    apply = commands.add_parser("apply", help="check the patch and apply it to the start")
    apply.add_argument("--start", required=True)
    apply.add_argument("--patch", required=True)
    apply.add_argument("--odb", required=True, help="patched database")
    apply.add_argument("--def", dest="def_file", required=True, help="patched DEF for the scratch session")
    apply.add_argument("--plan", required=True, help="patch nets and edits (JSON)")
    route = commands.add_parser("route", help="route the patch nets in a scratch session from the DEF")
    route.add_argument("--def", dest="def_file", required=True)
    route.add_argument("--lef", action="append", required=True)
    route.add_argument("--settings", required=True, help="back-end settings with the routing layers")
    route.add_argument("--plan", required=True)
    route.add_argument("--wires", required=True, help="routed wires (JSON)")
    route.add_argument("--drc", required=True, help="router DRC report")
    route.add_argument("--antennas", required=True, help="antenna report")
    route.add_argument("--avoid", help="marker places to block (layer and box in database units)")
    splice = commands.add_parser("splice", help="copy the routed wires into the patched database")
    splice.add_argument("--odb", required=True)
    splice.add_argument("--wires", required=True)
    splice.add_argument("--out", required=True)
    drc = commands.add_parser("drc", help="check the rules around the patch nets in a result")
    drc.add_argument("--odb", required=True)
    drc.add_argument("--plan", required=True)
    drc.add_argument("--report", required=True)
    drc.add_argument("--places", help="file to which the markers' layers and boxes are added")
    mend = commands.add_parser("mend", help="extend patch wires at corner-spacing markers")
    mend.add_argument("--odb", required=True, help="spliced result, for the tech and its vias")
    mend.add_argument("--plan", required=True)
    mend.add_argument("--wires", required=True, help="routed wires (JSON)")
    mend.add_argument("--report", required=True, help="markers of the rule check")
    mend.add_argument("--out", required=True, help="mended wires (JSON)")
    check = commands.add_parser("check", help="compare a result with its start")
    check.add_argument("--start", required=True)
    check.add_argument("--result", required=True)
    check.add_argument("--plan", help="the patch's nets and edits; without it every net must be equal")
    check.add_argument("--drc", help="router DRC report")
    check.add_argument("--routed", help="the scratch session's wires and antenna count (JSON)")
    check.add_argument("--report")
    arguments = parser.parse_args()

    # remove the outputs first, so that a failed run leaves none behind
    outputs = {"apply": ["odb", "def_file", "plan"], "route": ["wires"], "splice": ["out"], "drc": ["report"], "mend": ["out"],
               "check": ["report"]}
    for key in outputs[arguments.command]:
        path = getattr(arguments, key)
        if path and pathlib.Path(path).exists():
            pathlib.Path(path).unlink()

    runner = {"apply": run_apply, "route": run_route, "splice": run_splice, "drc": run_drc, "mend": run_mend, "check": run_check}
    reasons = []
    try:
        runner[arguments.command](arguments)
    except Failure as failure:
        reasons = failure.reasons
    except Exception:
        traceback.print_exc()
        reasons = ["crashed, see the traceback above"]
    if not reasons:
        progress(f"{arguments.command} PASS")
        return 0
    for reason in reasons:
        progress(f"error: {reason}")
    shown = "; ".join(reasons[:REASONS_SHOWN])
    more = len(reasons) - REASONS_SHOWN
    progress(f"{arguments.command} FAIL ({shown}{f'; {more} more' if more > 0 else ''})")
    return 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # leave OpenROAD's Python without a traceback, keeping the exit code
    os._exit(code)
