#!/usr/bin/env python3
"""Prepare the final netlists, their SDF and the kit's cell models for Icarus.

Icarus joins an SDF path at its divider and splits it again at every '.', so
an instance whose escaped name holds '.', '/' or '[' (g_col[0].u_rxbuf/_1_)
cannot be found. Such names are renamed the same way in the netlist copies
and the SDF: e_ followed by the name with every other character made '_'.

Subcommands:
  cells    the kit's RVT cell models as RVT, LVT and SLVT, at 1 ps precision
  netlist  a netlist copy with escaped instance names renamed
  sdf      an SDF copy with those names renamed, COND arcs and timing checks
           dropped and the cells of the given types left out
"""

import argparse
import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


def rename(name):
    """The name that Icarus can find through an SDF path."""
    if PLAIN.match(name):
        return name
    return "e_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def cells(args):
    """Write the kit's RVT models once for each threshold voltage."""
    text = ""
    for path in args.models:
        with open(path) as model:
            text += model.read() + "\n"
    # 10 ps precision would round every annotated delay
    text = re.sub(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
    # Icarus takes no ifnone on an edge path (only the unused DFFASRHQNx1 has
    # one); as a plain path it matches the same SDF arc
    text = re.sub(r"ifnone\s+\((posedge|negedge)", r"(\1", text)
    if "_ASAP7_75t_R" not in text:
        sys.exit("netlist_prep: no RVT cells in the models")
    with open(args.out, "w") as out:
        out.write(text)
        for suffix in ("L", "SL"):
            # The UDPs are defined once, in the RVT copy
            body = re.sub(r"(?ms)^primitive\b.*?^endprimitive\b", "", text)
            out.write(body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
                      .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
    print(f"netlist_prep: cell models for R, L and SL in {args.out}")


def netlist(args):
    """Copy a netlist with its escaped instance names renamed."""
    instance = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+\\(\S+)(\s+\()")
    seen = {}
    plain = set()
    count = 0
    with open(args.netlist) as source, open(args.out, "w") as out:
        for line in source:
            match = instance.match(line)
            if match:
                old = match.group(3)
                new = rename(old)
                if new in seen and seen[new] != old:
                    sys.exit(f"netlist_prep: {old} and {seen[new]} both become {new}")
                seen[new] = old
                line = f"{match.group(1)}{match.group(2)} {new}{match.group(4)}" + line[match.end():]
                count += 1
            else:
                plain_match = re.match(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+([A-Za-z_][A-Za-z0-9_]*)\s+\(", line)
                if plain_match:
                    plain.add(plain_match.group(1))
            out.write(line)
    clash = plain & set(seen)
    if clash:
        sys.exit(f"netlist_prep: renamed instances clash with {sorted(clash)[:3]}")
    print(f"netlist_prep: {args.netlist}: renamed {count} escaped instance names")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_path(token):
    """Rename the instance parts of an SDF path (divider '.')."""
    parts = re.split(r"(?<!\\)\.", token)
    names = [unescape(part) for part in parts]
    # The last part is a pin when the path names a pin, which the caller says
    return names


def merge_values(values):
    """One (min::max) from several, the smallest min and the largest max."""
    lows = []
    highs = []
    for value in values:
        match = re.match(r"\(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)$", value)
        if match:
            if match.group(1):
                lows.append(float(match.group(1)))
            if match.group(2):
                highs.append(float(match.group(2)))
    if not lows and not highs:
        return "()"
    low = min(lows) if lows else max(highs)
    high = max(highs) if highs else min(lows)
    return f"({low:.4f}::{high:.4f})"


IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(\([^()]*\))\s*(\([^()]*\))?")


def take_cond(text, cond_arcs):
    """Note the delays of one COND arc under its source and destination."""
    match = IOPATH.search(text)
    if match:
        key = (re.sub(r"\((?:posedge|negedge)\s+(\S+)\)", r"\1", match.group(1)), match.group(2))
        rise, fall = match.group(3), match.group(4) or match.group(3)
        cond_arcs.setdefault(key, ([], []))
        cond_arcs[key][0].append(rise)
        cond_arcs[key][1].append(fall)


def drop_bus_fanout(cell, stats):
    """Leave out the wires from one bit of a bus port of the design to more
    than one load: vvp cannot insert a second delay on such a bit ("Could not
    insert intermodpath"). They are counted as not annotated."""
    source = re.compile(r"\s*\(INTERCONNECT\s+([A-Za-z_][A-Za-z0-9_]*\[\d+\])\s")
    fanout = {}
    for line in cell:
        match = source.match(line)
        if match:
            fanout[match.group(1)] = fanout.get(match.group(1), 0) + 1
    kept = []
    for line in cell:
        match = source.match(line)
        if match and fanout[match.group(1)] > 1:
            stats["bus_fanout"] += 1
            stats["interconnect"] -= 1
            continue
        kept.append(line)
    return kept


def sdf(args):
    """Copy an SDF in a form that Icarus annotates."""
    drop_types = set(args.drop_type or [])
    stats = {"cells": 0, "dropped_cells": 0, "cond": 0, "merged": 0, "checks": 0,
             "interconnect": 0, "iopath": 0, "bus_fanout": 0}
    with open(args.sdf) as source, open(args.out, "w") as out:
        cell = []
        cell_type = None
        instance = ""
        in_cell = False
        skip_depth = 0
        skip_text = ""
        skip_kind = ""
        plain_arcs = set()
        cond_arcs = {}
        for line in source:
            stripped = line.strip()
            # Take a COND arc or a TIMINGCHECK block whole, to its closing bracket
            if skip_depth > 0:
                skip_depth += line.count("(") - line.count(")")
                skip_text += line
                if skip_depth <= 0 and skip_kind == "cond":
                    take_cond(skip_text, cond_arcs)
                continue
            if stripped.startswith("(COND") or stripped.startswith("(TIMINGCHECK"):
                skip_kind = "cond" if stripped.startswith("(COND") else "checks"
                stats[skip_kind] += 1
                skip_depth = line.count("(") - line.count(")")
                skip_text = line
                if skip_depth <= 0 and skip_kind == "cond":
                    take_cond(skip_text, cond_arcs)
                continue
            if stripped == "(CELL":
                in_cell = True
                cell = [line]
                cell_type = None
                instance = ""
                plain_arcs = set()
                cond_arcs = {}
                continue
            if in_cell:
                match = re.match(r'\(CELLTYPE "([^"]+)"\)', stripped)
                if match:
                    cell_type = match.group(1)
                match = re.match(r"(\s*)\(INSTANCE\s*(\S*?)\)\s*$", line)
                if match and match.group(2):
                    instance = match.group(2)
                    names = sdf_path(match.group(2))
                    line = f"{match.group(1)}(INSTANCE {'.'.join(rename(n) for n in names)})\n"
                match = re.match(r"(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$", line)
                if match:
                    ends = []
                    for token in (match.group(2), match.group(3)):
                        names = sdf_path(token)
                        ends.append(".".join([rename(n) for n in names[:-1]] + [names[-1]]))
                    line = f"{match.group(1)}(INTERCONNECT {ends[0]} {ends[1]} {match.group(4)}\n"
                    stats["interconnect"] += 1
                match = IOPATH.search(stripped)
                if match:
                    plain_arcs.add((re.sub(r"\((?:posedge|negedge)\s+(\S+)\)", r"\1", match.group(1)), match.group(2)))
                    stats["iopath"] += 1
                # The end of the cell's DELAY: add each arc that had only COND
                # entries as one plain arc over all of its conditions
                if stripped == ")" and line.startswith("   )") and cond_arcs:
                    for (src, dst), (rises, falls) in sorted(cond_arcs.items()):
                        if (src, dst) not in plain_arcs:
                            cell.append(f"    (IOPATH {src} {dst} {merge_values(rises)} {merge_values(falls)})\n")
                            stats["merged"] += 1
                            stats["iopath"] += 1
                    cond_arcs = {}
                cell.append(line)
                if stripped == ")" and line.startswith(" )"):
                    in_cell = False
                    stats["cells"] += 1
                    if not instance:
                        cell = drop_bus_fanout(cell, stats)
                    # The design's own cell (no instance) holds the interconnect
                    if cell_type in drop_types and instance:
                        stats["dropped_cells"] += 1
                        stats["iopath"] -= sum(1 for c in cell if c.strip().startswith("(IOPATH"))
                        stats["interconnect"] -= sum(1 for c in cell if c.strip().startswith("(INTERCONNECT"))
                    else:
                        out.writelines(cell)
                continue
            out.write(line)
    print(f"netlist_prep: {args.sdf}: {stats['cells']} cells, {stats['dropped_cells']} left out "
          f"({', '.join(sorted(drop_types)) or 'none'}), {stats['iopath']} IOPATH and "
          f"{stats['interconnect']} INTERCONNECT kept, {stats['cond']} COND arcs dropped "
          f"({stats['merged']} of them arcs without a plain entry, kept as one plain arc), "
          f"{stats['checks']} timing-check blocks dropped, "
          f"{stats['bus_fanout']} wires from a bus port bit to several loads left out")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("cells")
    p.add_argument("--out", required=True)
    p.add_argument("models", nargs="+")
    p = sub.add_parser("netlist")
    p.add_argument("--netlist", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("sdf")
    p.add_argument("--sdf", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--drop-type", action="append")
    args = parser.parse_args()
    {"cells": cells, "netlist": netlist, "sdf": sdf}[args.command](args)


if __name__ == "__main__":
    main()
