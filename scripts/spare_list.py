#!/usr/bin/env python3
"""Spare cell list of a layout."""

import argparse
import collections
import csv
import os
import pathlib
import re
import sys
import traceback

# Design and Tech come with OpenROAD's Python (openroad -python)
from openroad import Design, Tech

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = "scripts/spare_list.py"
LEVELS = ("lrx_link", "lrx_top")
COLUMNS = ["group", "instance", "type", "master", "x_um", "y_um", "orient", "tie_net"]
PATCH_COLUMNS = ["use", "connections"]
PATCH_FIELDS = {"net": 1, "spare": 3, "move": 4}
SPARE_NAME = re.compile(r"^(?P<group>spare_.+)_(?P<type>[a-z0-9]+)_(?P<index>\d+)$")
MIX_ENTRY = re.compile(r"(\w+)\s+\{\s*(\S+)\s+(\d+)\s*\}")
SUPPLY = ("POWER", "GROUND")
TIE_PIN = "L"
REASONS_SHOWN = 3

failures = []


class Stop(Exception):
    """A failure after which nothing more can be checked."""


def progress(text):
    print(f"spare_list: {text}", flush=True)


def fail(reason):
    failures.append(reason)
    progress(f"error: {reason}")


def read_mix(settings):
    """Return the spare_mix dict as {type: (master, count)} and the tie master."""
    if not settings.is_file():
        raise Stop(f"settings {settings} not found")
    text = settings.read_text()

    # find the braced body of spare_mix
    start = re.search(r"^\s*set\s+spare_mix\s+\{", text, re.M)
    if start is None:
        raise Stop(f"no spare_mix in {settings}")
    depth = 1
    end = start.end()
    while end < len(text) and depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        raise Stop(f"spare_mix in {settings} is not closed")
    body = text[start.end():end - 1]

    # read its entries, type {master count}
    entries = MIX_ENTRY.findall(body)
    leftover = MIX_ENTRY.sub("", body).strip()
    if not entries or leftover:
        raise Stop(f"cannot parse spare_mix in {settings} near '{leftover[:40] or body.strip()[:40]}'")
    mix = {}
    for kind, master, count in entries:
        if kind in mix:
            raise Stop(f"spare_mix in {settings} names {kind} twice")
        if int(count) < 1:
            raise Stop(f"spare_mix in {settings} asks for {count} {kind}")
        mix[kind] = (master, int(count))

    tie = re.search(r"^\s*set\s+spare_tie\s+(\S+)\s*$", text, re.M)
    if tie is None:
        raise Stop(f"no spare_tie in {settings}")
    return mix, tie.group(1)


def is_clock(net, cache):
    """A net is a clock net if it is marked so or reaches a clock pin outside the spares."""
    name = net.getName()
    if name not in cache:
        clock = net.getSigType() == "CLOCK"
        for iterm in net.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and not iterm.getInst().getName().startswith("spare_"):
                clock = True
        cache[name] = clock
    return cache[name]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    """A database name without its Verilog escapes, as a patch writes it."""
    return name.replace("\\", "")


def read_patch(path):
    """Return the statements of a metal patch as (line, kind, names)."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Stop(f"patch {path} not found")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Stop(f"cannot read patch {path}: {error}")
    statements = []
    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        kind, names = words[0], words[1:]
        if kind not in PATCH_FIELDS or len(names) != PATCH_FIELDS[kind]:
            fail(f"patch line {number} cannot be read: '{text.strip()[:60]}'")
            continue
        statements.append((number, kind, names))
    if failures:
        raise Stop(f"patch {path} cannot be read in full")
    if not statements:
        raise Stop(f"patch {path} holds no statement")
    return statements


def patch_uses(block, statements, ties):
    """Check the patch's names against the layout and return the spares it
    uses as {instance: {pin: (net, line)}}."""
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    nets = {plain(net.getName()) for net in block.getNets()}
    used = collections.defaultdict(dict)
    declared = {}
    for line, kind, names in statements:
        if kind == "net":
            if names[0] in declared:
                fail(f"patch line {line} declares net {names[0]} again (line {declared[names[0]]})")
            elif names[0] not in nets:
                fail(f"patch line {line} declares net {names[0]}, which the layout does not hold")
            declared[names[0]] = line
            continue
        name, pin = names[0], names[1]
        match = SPARE_NAME.match(name)
        spare = match is not None and match["group"] in ties
        inst = insts.get(name)
        if kind == "move":
            if spare:
                fail(f"patch line {line} moves a pin of spare {name}, which takes 'spare', not 'move'")
            elif inst is None:
                fail(f"patch line {line} moves a pin of {name}, which the layout does not hold")
            continue
        if not spare:
            fail(f"patch line {line} names {name}, which is not a spare cell")
            continue
        if inst is None:
            fail(f"patch line {line} names spare {name}, which the layout does not hold")
            continue
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getMTerm().getSigType() in SUPPLY:
            fail(f"patch line {line} names {name}/{pin}, which is no signal pin of {inst.getMaster().getName()}")
            continue
        if pin in used[name]:
            fail(f"patch line {line} names {name}/{pin} again (line {used[name][pin][1]})")
            continue
        used[name][pin] = (names[2], line)
    return used


def check_tie(block, group, tie, tie_master):
    """Check a group's tie cell and return the name of its net."""
    net_name = f"{group}_tie_lo"
    if tie.getMaster().getName() != tie_master:
        fail(f"{tie.getName()} is {tie.getMaster().getName()}, not {tie_master}")
    if tie.getPlacementStatus() != "FIRM":
        fail(f"{tie.getName()} is {tie.getPlacementStatus()}, not FIRM")
    net = block.findNet(net_name)
    if net is None:
        fail(f"{group} has no tie net {net_name}")
        return net_name

    # the tie cell's output alone drives the net
    drivers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
               for iterm in net.getITerms() if iterm.getMTerm().getIoType() != "INPUT"]
    drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
    if drivers != [f"{tie.getName()}/{TIE_PIN}"]:
        fail(f"{net_name} is driven by {', '.join(drivers) or 'nothing'}, not {tie.getName()}/{TIE_PIN}")
    return net_name


def check_spare(inst, kind, mix, net_name, clocks, named=None, patch=False):
    """Check a spare, whose pins the patch connects as named {pin: (net, line)}."""
    name = inst.getName()
    master = inst.getMaster().getName()
    if kind in mix and master != mix[kind][0]:
        fail(f"{name} is {master}, spare_mix has {mix[kind][0]} for {kind}")
    if inst.getPlacementStatus() != "FIRM":
        fail(f"{name} is {inst.getPlacementStatus()}, not FIRM")
    unnamed = ", and the patch does not name the spare" if patch and not named else ""

    # named pins on the patch's nets
    named = named or {}
    for pin_name, (wanted, line) in named.items():
        net = inst.findITerm(pin_name).getNet()
        if net is None or plain(net.getName()) != wanted:
            on = f"on {plain(net.getName())}" if net is not None else "open"
            fail(f"{name}/{pin_name} is {on}, not on {wanted} as patch line {line} says")

    # other inputs on the tie net, other outputs open, no clock
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in SUPPLY or mterm.getName() in named:
            continue
        pin = f"{name}/{mterm.getName()}"
        net = iterm.getNet()
        if mterm.getIoType() == "INPUT":
            if net is None:
                fail(f"input {pin} is open, not on {net_name}{unnamed}")
            elif net.getName() != net_name:
                fail(f"input {pin} is on {net.getName()}, not on {net_name}{unnamed}")
        elif net is not None:
            fail(f"output {pin} is connected to {net.getName()}{unnamed}")
        if net is not None and is_clock(net, clocks):
            fail(f"{pin} is on clock net {net.getName()}")


def list_spares(arguments):
    level = arguments.level
    if level not in LEVELS:
        raise Stop(f"unknown level {level}, expected {' or '.join(LEVELS)}")
    settings = pathlib.Path(arguments.settings or ROOT / "flow" / level / "settings.tcl")
    odb_path = pathlib.Path(arguments.odb)

    # read the mix, and the patch before the database
    mix, tie_master = read_mix(settings)
    progress(f"spare_mix of {settings}: " + ", ".join(f"{count} {kind}" for kind, (_, count) in mix.items()))
    statements = None
    if arguments.patch:
        statements = read_patch(arguments.patch)
        kinds = collections.Counter(kind for _, kind, _ in statements)
        progress(f"patch {arguments.patch}: " + ", ".join(f"{kinds[kind]} {kind}" for kind in PATCH_FIELDS))

    # read the database
    if not odb_path.is_file():
        raise Stop(f"database {odb_path} not found")
    progress(f"reading {odb_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    if block is None:
        raise Stop(f"database {odb_path} holds no block")
    if block.getName() != level:
        raise Stop(f"database holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()

    # sort the spare instances into groups
    ties = {}
    members = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        if name.endswith("_tie"):
            ties[name[:-len("_tie")]] = inst
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            fail(f"{name} is named like neither a spare nor a tie cell")
            continue
        members[match["group"]].append((match["type"], int(match["index"]), inst))
    for group in sorted(set(members) - set(ties)):
        fail(f"{len(members[group])} spares of {group} have no tie cell {group}_tie")
    if not ties:
        raise Stop(f"no spare groups in {odb_path}")
    used = {}
    if statements is not None:
        used = patch_uses(block, statements, ties)
        progress(f"the patch uses {len(used)} spares: {', '.join(sorted(used, key=natural)) or 'none'}")
    progress(f"checking {len(ties)} groups")

    # check every group against the mix
    rows = []
    totals = collections.Counter()
    clocks = {}
    order = {kind: position for position, kind in enumerate(mix)}
    for group in sorted(ties, key=natural):
        net_name = check_tie(block, group, ties[group], tie_master)
        counts = collections.Counter(kind for kind, _, _ in members[group])
        for kind in sorted(set(counts) | set(mix)):
            wanted = mix[kind][1] if kind in mix else 0
            if counts[kind] != wanted:
                fail(f"{group} holds {counts[kind]} {kind}, spare_mix asks for {wanted}")
        totals.update(counts)
        spares = sorted(members[group], key=lambda member: (order.get(member[0], len(order)), member[0], member[1]))
        for kind, _, inst in spares:
            named = used.get(inst.getName())
            check_spare(inst, kind, mix, net_name, clocks, named, statements is not None)
            box = inst.getBBox()
            row = [group, inst.getName(), kind, inst.getMaster().getName(),
                   f"{box.xMin() / dbu:.3f}", f"{box.yMin() / dbu:.3f}", inst.getOrient(), net_name]
            if statements is not None:
                pins = [mterm.getName() for mterm in inst.getMaster().getMTerms() if mterm.getName() in (named or {})]
                row += ["used" if named else "free", " ".join(f"{pin}={named[pin][0]}" for pin in pins)]
            rows.append(row)

    # summary
    progress(f"{len(ties)} groups, {len(rows)} spares, {len(ties)} tie cells")
    if statements is not None:
        progress(f"{len(used)} spares used by the patch, {len(rows) - len(used)} free")
    for kind in list(mix) + sorted(set(totals) - set(mix)):
        progress(f"  {kind:6s} {mix.get(kind, ('-',))[0]:22s} {totals[kind]:5d}")

    # write the list only when every check passed
    if failures:
        return
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        patch = f" and the patch {arguments.patch}" if statements is not None else ""
        stream.write(f"# spare cells of {level}, generated by {SCRIPT} from {odb_path}{patch}\n")
        writer = csv.writer(stream)
        writer.writerow(COLUMNS + (PATCH_COLUMNS if statements is not None else []))
        writer.writerows(rows)
    progress(f"wrote {out}, {len(rows)} spares in {len(ties)} groups")


def main():
    parser = argparse.ArgumentParser(description="Spare cell list of a layout")
    parser.add_argument("--level", required=True, help=" or ".join(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="CSV file")
    parser.add_argument("--settings", help="settings holding spare_mix, flow/<level>/settings.tcl unless given")
    parser.add_argument("--patch", help="metal patch whose spare statements use spares")
    arguments = parser.parse_args()

    # Remove the last list first, so that a failed run leaves none behind.
    out = pathlib.Path(arguments.out)
    if out.exists():
        out.unlink()
    try:
        list_spares(arguments)
    except Stop as stop:
        fail(str(stop))
    except Exception:
        traceback.print_exc()
        fail("crashed, see the traceback above")

    if not failures:
        print("spare_list: PASS", flush=True)
        return 0
    shown = "; ".join(failures[:REASONS_SHOWN])
    more = len(failures) - REASONS_SHOWN
    print(f"spare_list: FAIL ({shown}{f'; {more} more' if more > 0 else ''})", flush=True)
    return 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # leave OpenROAD's Python without a traceback, keeping the exit code
    os._exit(code)
