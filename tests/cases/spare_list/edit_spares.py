#!/usr/bin/env python3
"""Broken and patched copies of a database with spares."""

import argparse
import os
import re
import sys

# odb, Design and Tech come with OpenROAD's Python (openroad -python)
import odb
from openroad import Design, Tech

EDITS = ("input_moved", "output_connected", "clock_pin", "tie_open", "spare_missing", "not_firm", "patch")


def say(text):
    print(f"edit_spares: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def apply_patch(block, path):
    """Connect the pins as a metal patch says, without routing."""
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    nets = {plain(net.getName()): net for net in block.getNets()}
    for number, text in enumerate(open(path).read().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        kind, names = words[0], words[1:]
        if kind == "net" and len(names) == 1:
            nets[names[0]] = odb.dbNet_create(block, names[0])
            say(f"net {names[0]} created")
            continue
        if kind not in ("spare", "move") or len(names) != {"spare": 3, "move": 4}[kind]:
            raise SystemExit(f"edit_spares: {path} line {number} cannot be read")
        inst = insts.get(names[0])
        net = nets.get(names[-1])
        if inst is None or net is None or inst.findITerm(names[1]) is None:
            raise SystemExit(f"edit_spares: {path} line {number} names a pin or net that the database lacks")
        iterm = inst.findITerm(names[1])
        old = iterm.getNet()

        # Lift dont_touch for the edit, because odb refuses to rewire a
        # dont_touch cell or net.
        held = [item for item in (inst, net, old) if item is not None and item.isDoNotTouch()]
        for item in held:
            item.setDoNotTouch(False)
        iterm.connect(net)
        for item in held:
            item.setDoNotTouch(True)
        say(f"{names[0]}/{names[1]} moved from {plain(old.getName()) if old else '(open)'} to {names[-1]}")


def edit(block, kind, patch=None):
    if kind == "patch":
        if patch is None:
            raise SystemExit("edit_spares: the patch edit needs --patch")
        apply_patch(block, patch)
        return

    # pick the first two groups by their tie cells
    groups = sorted(inst.getName()[:-len("_tie")] for inst in block.getInsts()
                    if re.match(r"spare_.*_tie$", inst.getName()))
    if len(groups) < 2:
        raise SystemExit("edit_spares: fewer than two spare groups")
    group, neighbour = groups[:2]
    nand = block.findInst(f"{group}_nand2_0")
    inv = block.findInst(f"{group}_inv_0")
    dff = block.findInst(f"{group}_dff_0")
    tie = block.findInst(f"{group}_tie")
    if None in (nand, inv, dff, tie):
        raise SystemExit(f"edit_spares: {group} lacks nand2_0, inv_0, dff_0 or its tie cell")

    # Lift dont_touch off the group, because odb refuses to rewire a
    # dont_touch cell or net, and set it back afterwards.
    nets = [block.findNet(f"{name}_tie_lo") for name in (group, neighbour)]
    held = [item for item in [nand, inv, dff, tie] + nets if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)

    if kind == "input_moved":
        # move an input to the neighbouring group's tie net
        net = block.findNet(f"{neighbour}_tie_lo")
        nand.findITerm("B").connect(net)
        say(f"{nand.getName()}/B moved to {net.getName()}")
    elif kind == "output_connected":
        # load an output with a new net
        net = odb.dbNet_create(block, "spare_test_load")
        inv.findITerm("Y").connect(net)
        say(f"{inv.getName()}/Y connected to {net.getName()}")
    elif kind == "clock_pin":
        # put the flop's clock on a clock net of the design
        clocks = sorted(net.getName() for net in block.getNets() if net.getSigType() == "CLOCK")
        if not clocks:
            raise SystemExit("edit_spares: no clock net")
        dff.findITerm("CLK").connect(block.findNet(clocks[0]))
        say(f"{dff.getName()}/CLK moved to {clocks[0]}")
    elif kind == "tie_open":
        tie.findITerm("L").disconnect()
        say(f"{tie.getName()}/L disconnected")
    elif kind == "spare_missing":
        held = [item for item in held if item is not inv]
        odb.dbInst_destroy(inv)
        say(f"{group}_inv_0 removed")
    elif kind == "not_firm":
        nand.setPlacementStatus("PLACED")
        say(f"{nand.getName()} set PLACED")

    for item in held:
        item.setDoNotTouch(True)


def main():
    parser = argparse.ArgumentParser(description="Broken and patched copies of a database with spares")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--edit", required=True, choices=EDITS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="metal patch for the patch edit")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    edit(design.getBlock(), arguments.edit, arguments.patch)
    design.evalTclString(f"write_db {{{arguments.out}}}")
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
