#!/usr/bin/env python3
"""Level report of a final layout."""

import argparse
import collections
import hashlib
import json
import math
import os
import pathlib
import re
import sys
import traceback

# Design and Tech come with OpenROAD's Python (openroad -python)
from openroad import Design, Tech

ROOT = pathlib.Path(__file__).resolve().parent.parent

# limits
SLVT_LIMIT = 32.0
IR_LIMITS = {"lrx_link": 1.0, "lrx_top": 2.0}

# planned figures: target, limit
PLANNED_START_UTILIZATION = {"lrx_link": 54.0}
PLANNED_CHANNELS = {
    ("link-link", "x"): (10.0, 12.0),
    ("SRAM-SRAM", "x"): (22.0, None),
    ("link-edge", "x"): (7.0, None),
}
EDGE_REACH = 20.0

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_NAMES = (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "tap"))
PHYSICAL_TYPES = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap", "CORE_ANTENNACELL": "antenna"}
MACRO_KINDS = {"lrx_link": "link", "fakeregfile_64x64": "SRAM"}
IR_FIGURE = re.compile(r"(^|_)ir(_|$)")

failures = []
table = []


def progress(message):
    print(f"level_report: {message}", flush=True)


def row(text=""):
    table.append(text)


def fail(reason):
    failures.append(reason)
    progress(f"FAIL {reason}")


def physical_kind(master):
    name = master.getName()
    for prefix, kind in PHYSICAL_NAMES:
        if name.startswith(prefix):
            return kind
    if master.getType().startswith("ENDCAP"):
        return "endcap"
    return PHYSICAL_TYPES.get(master.getType())


def is_macro(master):
    return master.isBlock() or master.getType().startswith("BLOCK")


def clip(box, core):
    x0, y0 = max(box[0], core[0]), max(box[1], core[1])
    x1, y1 = min(box[2], core[2]), min(box[3], core[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += covered * (right - left)
    return total


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def count_cells(block, dbu):
    counts = collections.Counter()
    areas = collections.Counter()
    physical = collections.Counter()
    physical_area = 0
    unknown = collections.Counter()
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if is_macro(master):
            box = inst.getBBox()
            macros.append({"name": inst.getName().replace("\\", ""),
                           "kind": MACRO_KINDS.get(master.getName(), master.getName()),
                           "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})
            continue
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            physical_area += area
            continue
        match = FLAVOUR.search(master.getName())
        if not match:
            unknown[master.getName()] += 1
            continue
        counts[FLAVOURS[match.group(1)]] += 1
        areas[FLAVOURS[match.group(1)]] += area
    return counts, areas, physical, physical_area, unknown, macros


def report_flavours(counts, areas, physical, unknown, slvt_limit):
    cells = sum(counts.values())
    area = sum(areas.values())
    row("Standard cells by threshold voltage (logic only)")
    row(f"  {'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>11} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT"):
        row(f"  {flavour:<8} {counts[flavour]:>8} {share(counts[flavour], cells):>6.1f}% "
            f"{areas[flavour]:>11.2f} {share(areas[flavour], area):>6.1f}%")
    row(f"  {'total':<8} {cells:>8} {'':>7} {area:>11.2f}")
    left_out = ", ".join(f"{kind} {physical[kind]}" for kind in sorted(physical)) or "none"
    row(f"  left out: {left_out}")

    # judge the SLVT share by count
    if unknown:
        fail(f"{sum(unknown.values())} standard cells of no known flavour ({', '.join(sorted(unknown)[:3])})")
    if cells == 0:
        fail("no standard cells in the database")
        return
    by_count = share(counts["SLVT"], cells)
    by_area = share(areas["SLVT"], area)
    verdict = "ok" if by_count <= slvt_limit else "FAIL"
    row(f"  SLVT share {by_count:.1f}% of cells (limit {slvt_limit:g}%), {by_area:.1f}% of area  {verdict}")
    if verdict != "ok":
        fail(f"SLVT share {by_count:.1f}% over {slvt_limit:g}%")


def report_utilization(level, block, dbu, areas, physical_area, macros, figures):
    box = block.getCoreArea()
    core = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # take out macros and hard blockages, each place once
    hard, soft = [], 0
    for blockage in block.getBlockages():
        shape = blockage.getBBox()
        if blockage.isSoft() or blockage.getMaxDensity() > 0:
            soft += 1
            continue
        hard.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    macro_boxes = [b for b in (clip(m["box"], core) for m in macros) if b]
    blockage_boxes = [b for b in (clip(b, core) for b in hard) if b]
    macro_area = union_area(macro_boxes) / dbu / dbu
    taken = union_area(macro_boxes + blockage_boxes) / dbu / dbu
    free = core_area - taken
    logic = sum(areas.values())

    row("Utilization")
    row(f"  core                      {core_area:>11.2f} um2")
    row(f"  macros                    {macro_area:>11.2f} um2  ({len(macros)})")
    row(f"  placement blockages       {taken - macro_area:>11.2f} um2  ({len(hard)} hard, beyond macros)")
    if soft:
        row(f"  soft or partial blockages left in: {soft}")
    row(f"  free for standard cells   {free:>11.2f} um2")
    if free <= 0:
        fail("no core area is left for standard cells")
        return
    planned = PLANNED_START_UTILIZATION.get(level)
    target = f"  (target {planned:g}% at the start)" if planned else ""
    row(f"  logic cells               {logic:>11.2f} um2  {share(logic, free):5.1f}%{target}")
    row(f"  with fill, decap and taps {logic + physical_area:>11.2f} um2  {share(logic + physical_area, free):5.1f}%")
    if isinstance(figures, dict) and isinstance(figures.get("utilisation_pct"), (int, float)):
        row(f"  sign-off figure                               {figures['utilisation_pct']:5.1f}%")


def facing(macros, axis):
    low, high, other_low, other_high = (0, 2, 1, 3) if axis == "x" else (1, 3, 0, 2)
    gaps = []
    for a in macros:
        for b in macros:
            near, far = a["box"], b["box"]
            if far[low] < near[high]:
                continue
            window = (max(near[other_low], far[other_low]), min(near[other_high], far[other_high]))
            if window[0] >= window[1]:
                continue

            # keep the pair only with nothing between them
            between = [c for c in macros if c is not a and c is not b
                       and c["box"][low] < far[low] and c["box"][high] > near[high]
                       and c["box"][other_low] < window[1] and c["box"][other_high] > window[0]]
            if between:
                continue
            pair = "-".join(sorted((a["kind"], b["kind"]), key=lambda kind: (kind != "link", kind)))
            gaps.append((pair, axis, far[low] - near[high], f"{a['name']} / {b['name']}"))
    return gaps


def to_edges(macros, core, axis):
    low, high, other_low, other_high = (0, 2, 1, 3) if axis == "x" else (1, 3, 0, 2)
    gaps = []
    for macro in macros:
        box = macro["box"]
        for side, gap, start, end in (("low", box[low] - core[low], core[low], box[low]),
                                      ("high", core[high] - box[high], box[high], core[high])):

            # keep the edge only where no other macro stands in front
            between = [c for c in macros if c is not macro
                       and c["box"][low] < end and c["box"][high] > start
                       and c["box"][other_low] < box[other_high] and c["box"][other_high] > box[other_low]]
            if not between:
                name = {"x": ("west", "east"), "y": ("south", "north")}[axis][side == "high"]
                gaps.append((f"{macro['kind']}-edge", axis, gap, f"{macro['name']} {name}"))
    return gaps


def report_channels(block, dbu, macros):
    box = block.getCoreArea()
    core = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # collect facing pairs and near edges
    gaps = facing(macros, "x") + facing(macros, "y")
    gaps += [gap for axis in ("x", "y") for gap in to_edges(macros, core, axis) if gap[2] < EDGE_REACH * dbu]

    row("Channels between facing macros, and to the core edge under 20 um")
    row(f"  {'pair':<11} {'axis':<4} {'gaps':>4} {'min um':>8} {'max um':>8} {'target':>14}  narrowest")

    # give the range of each pair and axis
    groups = collections.defaultdict(list)
    for pair, axis, gap, names in gaps:
        groups[(pair, axis)].append((gap, names))
    for key in sorted(groups, key=lambda key: (key[0].endswith("edge"), -key[0].count("link"), key)):
        values = sorted(groups[key])
        narrowest, widest = values[0][0] / dbu, values[-1][0] / dbu
        planned, limit = PLANNED_CHANNELS.get(key, (None, None))
        target = "" if planned is None else f"{planned:g}" + ("" if limit is None else f" (max {limit:g})")
        row(f"  {key[0]:<11} {key[1]:<4} {len(values):>4} {narrowest:>8.2f} {widest:>8.2f} {target:>14}  {values[0][1]}")
        if limit is not None and widest > limit:
            row(f"  note: {key[0]} channels up to {widest:.2f} um, over the planned {limit:g} um (not judged here)")

    # name planned pairs that are missing, and overlaps
    for key in PLANNED_CHANNELS:
        if key not in groups:
            row(f"  note: no {key[0]} gap in {key[1]} found, planned {PLANNED_CHANNELS[key][0]:g} um")
    overlaps = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
                if clip(a["box"], b["box"])]
    if overlaps:
        row(f"  note: {len(overlaps)} macro pairs overlap, first {overlaps[0][0]} / {overlaps[0][1]}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_report(path):
    if not path.is_file():
        fail(f"sign-off report {path} not found")
        return None
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"sign-off report {path} unreadable: {error}")
        return None
    if not isinstance(report, dict):
        fail(f"sign-off report {path} holds no object")
        return None
    return report


def report_ir(level, report, odb_path):
    limit = IR_LIMITS[level]
    row("IR drop")
    if report is None:
        row("  no sign-off report  FAIL")
        return

    # make sure the report is of this level and this database
    design = report.get("top", report.get("name"))
    if design != level:
        fail(f"sign-off report is of {design}, not {level}")
    row(f"  sign-off report of {design}, verdict {report.get('verdict')} (only the IR check is judged here)")
    inputs = report.get("inputs") if isinstance(report.get("inputs"), dict) else {}
    recorded = [digest for name, digest in inputs.items() if (ROOT / name).resolve() == odb_path.resolve()]
    if recorded:
        if recorded[0] != sha256(odb_path):
            fail(f"sign-off report was made on another {odb_path.name}")
        else:
            row(f"  report made on this {odb_path.name}")
    else:
        row(f"  note: the report does not name {odb_path}, so its IR figure may be of another database")

    # take the worst IR figure in percent
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("sign-off report has no figures")
        return
    found = {key: value for key, value in figures.items() if IR_FIGURE.search(key) and "pct" in key}
    if not found:
        fail("sign-off report has no IR drop figure in percent")
        return
    numbers = {}
    for key, value in found.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"IR figure {key} is not a number: {value!r}")
        else:
            numbers[key] = float(value)
    if len(numbers) != len(found):
        return
    worst = max(numbers, key=numbers.get)

    # take the check that gives the figure, and its verdict
    checks = report.get("checks") if isinstance(report.get("checks"), dict) else {}
    names = [name for name, check in checks.items()
             if isinstance(check, dict) and worst in (check.get("figures") or {})] or \
            [name for name in checks if name == "ir"]
    if not names:
        fail(f"sign-off report has no check that gives {worst}")
    if "ir" in (report.get("not_run") or []):
        fail("sign-off did not run the IR check")
    for name in names:
        check = checks[name]
        status = check.get("status")
        row(f"  check {name}: {status}")
        if status != "pass":
            fail(f"sign-off check {name} is {status}, not pass")
        for item in check.get("items") or []:
            row(f"    {item.get('name')}: {item.get('status')}, {item.get('text')}")
            if item.get("status") != "pass":
                fail(f"sign-off item {name}/{item.get('name')} is {item.get('status')}")

    # judge the worst figure
    for key in sorted(numbers):
        row(f"  {key:<24} {numbers[key]:7.3f}%")
    value = numbers[worst]
    verdict = "ok" if value <= limit else "FAIL"
    row(f"  worst {worst} {value:.3f}% (limit {limit:g}%)  {verdict}")
    if verdict != "ok":
        fail(f"IR drop {value:.3f}% over {limit:g}%")


def finish(out):
    verdict = "level_report: PASS" if not failures else f"level_report: FAIL ({'; '.join(failures)})"
    row(verdict)
    text = "\n".join(table) + "\n"
    print()
    print(text, end="")
    if out is not None:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    return 1 if failures else 0


def measure(arguments):
    level = arguments.level
    odb_path = pathlib.Path(arguments.odb)
    signoff_path = pathlib.Path(arguments.signoff_report)
    row(f"Level report of {level}")
    row(f"  database         {odb_path}")
    row(f"  sign-off report  {signoff_path}")
    row()

    # read the database
    if not odb_path.is_file():
        fail(f"database {odb_path} not found")
        return
    progress(f"reading {odb_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    if block is None:
        fail(f"database {odb_path} holds no block")
        return
    if block.getName() != level:
        fail(f"database holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()

    # count the cells
    progress("counting standard cells by threshold voltage")
    counts, areas, physical, physical_area, unknown, macros = count_cells(block, dbu)
    report_flavours(counts, areas, physical, unknown, arguments.slvt_limit)
    row()

    # measure the utilization
    progress("measuring utilization")
    report = read_report(signoff_path)
    report_utilization(level, block, dbu, areas, physical_area, macros, report and report.get("figures"))
    row()

    # measure the channels of the top
    if level == "lrx_top":
        progress(f"measuring channels between {len(macros)} macros")
        if not macros:
            fail("the top holds no macros")
        report_channels(block, dbu, macros)
        row()

    # read the IR drop
    progress(f"reading the IR drop from {signoff_path}")
    report_ir(level, report, odb_path)


def main():
    parser = argparse.ArgumentParser(description="Level report of a final layout")
    parser.add_argument("--level", required=True, choices=sorted(IR_LIMITS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="percent of the cells")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)

    # Remove the last report first, so that a crash leaves no verdict behind.
    if out.exists():
        out.unlink()
    try:
        measure(arguments)
    except Exception:
        traceback.print_exc()
        fail("crashed, see the traceback above")
    return finish(out)


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # leave OpenROAD's Python without a traceback, keeping the exit code
    os._exit(code)
