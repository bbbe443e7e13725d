#!/usr/bin/env python3
"""Port budgets and pin order of a final layout, for the hand-off.

Run under OpenROAD's Python:

    openroad -exit -no_init -no_splash -python scripts/port_budgets.py \
      --level lrx_link --odb build/lrx_link/final/6_final.odb \
      --spef build/signoff/lrx_link/parasitics/SS.spef \
      --sdc flow/constraints/lrx_link.func.sdc --out lrx_link.ports.csv

The session reads the slow corner's cell views (and, at the top, the SRAM's
and the partition's), the database, its parasitics and the mode's SDC as
sign-off reads it, with the clock tree taken as built. The port delays and
exceptions are then read back from the session with write_sdc, not retyped,
and joined with each pin's place on the outline. One row per block pin, supply
pins included; a pin without a budget or a clock is listed as such.
"""

import argparse
import csv
import os
import pathlib
import sys
import tempfile

# Design and Tech come with OpenROAD's Python (openroad -python)
from openroad import Design, Tech

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = "scripts/port_budgets.py"
COLUMNS = ["side", "order", "pin", "direction", "layer", "x_um", "y_um", "clock", "reference_pin",
           "input_max_ps", "input_min_ps", "output_max_ps", "output_min_ps", "note"]
SIDE_ORDER = {"N": 0, "E": 1, "S": 2, "W": 3, "inside": 4, "grid": 5, "none": 6}
# options of SDC commands that take a value
VALUED = {"-clock", "-reference_pin", "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to",
          "-fall_to", "-rise_through", "-fall_through", "-name", "-period", "-source", "-divide_by",
          "-multiply_by", "-master_clock", "-waveform", "-edges", "-edge_shift", "-duty_cycle", "-comment"}


def progress(text):
    print(f"port_budgets: {text}", flush=True)


def die(text):
    progress(f"FAIL {text}")
    sys.exit(1)


class Session:
    """An OpenROAD session whose Tcl errors stop the script."""

    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.evalTclString(
            "proc ::port_budgets_eval {script} {\n"
            "  if {[catch {uplevel #0 $script} message]} { return \"ERROR $message\" }\n"
            "  return \"OK $message\"\n"
            "}")

    def tcl(self, script):
        result = self.design.evalTclString("port_budgets_eval {" + script + "}")
        status, _, message = result.partition(" ")
        if status != "OK":
            die(f"Tcl: {script.strip()}: {message}")
        return message


# ---- reading write_sdc's output back ----

def skip_braced(text, i):
    depth = 0
    while i < len(text):
        if text[i] == "\\":
            i += 2
            continue
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ValueError(f"unbalanced braces in {text!r}")


def skip_bracketed(text, i):
    depth = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            i += 2
            continue
        if char == "{":
            i = skip_braced(text, i)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ValueError(f"unbalanced brackets in {text!r}")


def tcl_words(text):
    """Split one Tcl command into words; braced words lose their braces."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            end = skip_braced(text, i)
            words.append(text[i + 1:end - 1])
        elif text[i] == "[":
            end = skip_bracketed(text, i)
            words.append(text[i:end])
        else:
            end = i
            while end < len(text) and not text[end].isspace():
                end = skip_bracketed(text, end) if text[end] == "[" else end + 1
            words.append(text[i:end])
        i = end
    return words


def objects(word):
    """[(kind, name)] named by a word such as [get_ports {a b}] or [list [get_pins {x}] ...]."""
    if not word.startswith("["):
        return [("name", name) for name in word.split()]
    inner = tcl_words(word[1:-1])
    if not inner:
        return []
    command, args = inner[0], inner[1:]
    if command == "list":
        return [found for arg in args for found in objects(arg)]
    kind = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
            "get_nets": "net", "get_lib_cells": "lib_cell"}.get(command, command)
    names = [name for arg in args if not arg.startswith("-") for name in arg.split()]
    return [(kind, name) for name in names]


def parse_command(words):
    """Options (name: value or True) and positional words of one SDC command."""
    options, positional = {}, []
    i = 1
    while i < len(words):
        word = words[i]
        if word.startswith("-") and not word[1:2].isdigit():
            if word in VALUED and i + 1 < len(words):
                options.setdefault(word, []).append(words[i + 1])
                i += 2
                continue
            options[word] = True
        else:
            positional.append(word)
        i += 1
    return options, positional


def sdc_commands(path):
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            words = tcl_words(line)
            if words:
                yield words


def number(text):
    return f"{float(text):g}"


def read_back(path, ports):
    """Per port: delays, clocks defined on it, and the exceptions and constants that name it."""
    info = {name: {"in": {}, "out": {}, "clocks": [], "notes": []} for name in ports}
    unknown = set()

    def port_entry(name):
        if name not in info:
            unknown.add(name)
            return None
        return info[name]

    for words in sdc_commands(path):
        command = words[0]
        options, positional = parse_command(words)
        if command in ("set_input_delay", "set_output_delay"):
            value = number(positional[0])
            clock = ""
            if "-clock" in options:
                clock = ",".join(name for _, name in objects(options["-clock"][0]))
                if "-clock_fall" in options:
                    clock += " (fall)"
            reference = ",".join(name for _, name in objects(options["-reference_pin"][0])) \
                if "-reference_pin" in options else ""
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in options] or ["rise", "fall"]
            for kind, name in objects(positional[-1]):
                entry = port_entry(name) if kind == "port" else None
                if entry is None:
                    continue
                delays = entry["in" if command == "set_input_delay" else "out"]
                for side in sides:
                    for edge in edges:
                        delays.setdefault((clock, reference), {}).setdefault(side, {})[edge] = value
        elif command in ("create_clock", "create_generated_clock"):
            name = options.get("-name", [""])[0]
            text = f"{'generated ' if command == 'create_generated_clock' else ''}clock {name}"
            if "-period" in options:
                text += f", period {number(options['-period'][0])} ps"
            if "-master_clock" in options:
                text += f", from {','.join(name for _, name in objects(options['-master_clock'][0]))}"
            for factor in ("-divide_by", "-multiply_by"):
                if factor in options:
                    text += f", {factor[1:].replace('_', ' ')} {options[factor][0]}"
            targets = objects(positional[-1]) if positional else []
            for kind, port in targets:
                if kind == "port" and port_entry(port) is not None:
                    info[port]["clocks"].append(name)
                    info[port]["notes"].append(f"{text} defined on this pin")
            for source in options.get("-source", []):
                for kind, port in objects(source):
                    if kind == "port" and port_entry(port) is not None:
                        info[port]["notes"].append(f"source of generated clock {name}")
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            value = number(positional[-1]) if positional and command != "set_false_path" else ""
            flags = " ".join(flag for flag in ("-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency")
                             if flag in options)
            for where in ("-from", "-to", "-through"):
                for word in options.get(where, []):
                    for kind, port in objects(word):
                        if kind == "port" and port_entry(port) is not None:
                            text = " ".join(part for part in (command, flags, value) if part)
                            info[port]["notes"].append(f"{text} {where} this pin")
        elif command == "set_case_analysis":
            for kind, port in objects(positional[-1]):
                if kind == "port" and port_entry(port) is not None:
                    info[port]["notes"].append(f"set_case_analysis {positional[0]}")
        elif command in ("set_disable_timing",):
            for kind, port in objects(positional[-1]):
                if kind == "port" and port_entry(port) is not None:
                    info[port]["notes"].append("set_disable_timing")
    return info, unknown


def budget_text(delays, side):
    values = sorted({value for key in delays for value in delays[key].get(side, {}).values()}, key=float)
    return "/".join(values)


# ---- pins of the layout ----

def pin_geometry(block, bterm):
    dbu = block.getDbUnitsPerMicron()
    die_area = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return {"side": "none", "layer": "", "x": None, "y": None, "shapes": 0}
    layers = sorted({box.getTechLayer().getName() for box in boxes if box.getTechLayer()})
    x0 = min(box.xMin() for box in boxes)
    y0 = min(box.yMin() for box in boxes)
    x1 = max(box.xMax() for box in boxes)
    y1 = max(box.yMax() for box in boxes)
    if len(bterm.getBPins()) > 1 or len(boxes) > 1:
        side = "grid"
    else:
        touches = [name for name, hit in (("W", x0 <= die_area.xMin()), ("E", x1 >= die_area.xMax()),
                                          ("S", y0 <= die_area.yMin()), ("N", y1 >= die_area.yMax())) if hit]
        side = touches[0] if len(touches) == 1 else ("inside" if not touches else "/".join(touches))
    return {"side": side, "layer": "/".join(layers), "x": (x0 + x1) / 2 / dbu, "y": (y0 + y1) / 2 / dbu,
            "shapes": len(boxes)}


def main():
    parser = argparse.ArgumentParser(description="Port budgets and pin order of a final layout")
    parser.add_argument("--level", required=True, choices=["lrx_link", "lrx_top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the level's committed func SDC")
    parser.add_argument("--link-views", default=str(ROOT / "build" / "lrx_link" / "views"),
                        help="the partition's LEF and Liberty views, for the top")
    parser.add_argument("--out", required=True, help="CSV file")
    args = parser.parse_args()

    for path in (args.odb, args.spef, args.sdc):
        if not os.path.isfile(path):
            die(f"{path} not found")
    level = args.level
    session = Session()
    env = {"DESIGN_NAME": level, "DESIGN_SETTINGS": str(ROOT / "flow" / level / "settings.tcl"),
           "BUILD_DIR": str(ROOT / "build" / level), "PROJECT_ROOT": str(ROOT)}
    if level == "lrx_top":
        env["LINK_LEF"] = os.path.join(args.link_views, "lrx_link.lef")
        env["LINK_LIB_SLOW"] = os.path.join(args.link_views, "lrx_link_slow.lib")
        for key in ("LINK_LEF", "LINK_LIB_SLOW"):
            if not os.path.isfile(env[key]):
                die(f"{env[key]} not found")
    for key, value in env.items():
        session.tcl(f"set ::env({key}) {{{value}}}")
    scripts = ROOT / "flow" / "scripts"
    session.tcl(f"source {{{scripts / ('top_common.tcl' if level == 'lrx_top' else 'common.tcl')}}}")
    session.tcl("read_libraries {slow}")
    if level == "lrx_top":
        session.tcl("read_macro_libraries {slow}")
    session.tcl(f"read_db {{{os.path.abspath(args.odb)}}}")
    session.tcl(f"read_spef {{{os.path.abspath(args.spef)}}}")
    session.tcl("set ::clock_tree_built 1")
    # read_constraints stops on any name that matches nothing
    session.tcl(f"read_constraints {{{os.path.abspath(args.sdc)}}}")
    progress(f"read {args.sdc} on {args.odb}, clocks: {session.tcl('lmap c [all_clocks] {get_name $c}')}")

    block = session.design.getBlock()
    if block.getName() != level:
        die(f"{args.odb} holds {block.getName()}, not {level}")
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}

    with tempfile.TemporaryDirectory() as folder:
        written = os.path.join(folder, "read_back.sdc")
        session.tcl(f"write_sdc -no_timestamp {{{written}}}")
        info, unknown = read_back(written, bterms)
    if unknown:
        die(f"the SDC names ports the layout lacks: {sorted(unknown)[:10]}")

    rows = []
    unbudgeted = []
    for name, bterm in bterms.items():
        place = pin_geometry(block, bterm)
        entry = info[name]
        direction = bterm.getIoType().lower()
        signal = bterm.getSigType()
        delays = entry["in"] if direction == "input" else entry["out"]
        other = entry["out"] if direction == "input" else entry["in"]
        clocks = sorted({clock for clock, _ in list(delays) + list(other) if clock})
        references = sorted({ref for _, ref in list(delays) + list(other) if ref})
        notes = list(dict.fromkeys(entry["notes"]))
        if signal in ("POWER", "GROUND"):
            notes.insert(0, f"supply ({signal.lower()}), {place['shapes']} shapes")
        clock_column = ",".join(clocks) if clocks else ",".join(entry["clocks"])
        if entry["clocks"] and not clocks:
            notes.insert(0, "clock pin, no budget")
        has_budget = bool(entry["in"] or entry["out"])
        if not has_budget and not entry["clocks"] and signal not in ("POWER", "GROUND"):
            notes.insert(0, "no budget and no clock in the func SDC")
            unbudgeted.append(name)
        rows.append({
            "side": place["side"], "pin": name, "direction": direction, "layer": place["layer"],
            "x_um": "" if place["x"] is None else f"{place['x']:.3f}",
            "y_um": "" if place["y"] is None else f"{place['y']:.3f}",
            "clock": clock_column or "none", "reference_pin": ",".join(references),
            "input_max_ps": budget_text(entry["in"], "max"), "input_min_ps": budget_text(entry["in"], "min"),
            "output_max_ps": budget_text(entry["out"], "max"), "output_min_ps": budget_text(entry["out"], "min"),
            "note": "; ".join(notes),
            "_key": (SIDE_ORDER.get(place["side"], 4),
                     (place["x"] if place["side"] in ("N", "S") else place["y"]) if place["x"] is not None else 0.0,
                     name),
        })

    # pin order: along each side, west to east on N and S, south to north on E and W
    rows.sort(key=lambda row: row["_key"])
    counts = {}
    for row in rows:
        counts[row["side"]] = counts.get(row["side"], 0) + 1
        row["order"] = counts[row["side"]] if row["side"] in ("N", "E", "S", "W") else ""
        del row["_key"]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        handle.write(f"# generated by {SCRIPT} (make handoff), do not edit: {level} pins of "
                     f"{os.path.relpath(args.odb, ROOT)} with the budgets of {os.path.relpath(args.sdc, ROOT)} "
                     f"read back from an openroad session (slow corner, clock tree built); times in ps, "
                     f"positions in um from the die origin at the pin's centre; order runs west to east on N and "
                     f"S, south to north on E and W\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    budgeted = sum(1 for row in rows if row["input_max_ps"] or row["output_max_ps"])
    progress(f"wrote {out}: {len(rows)} pins, {budgeted} with a budget, sides "
             f"{', '.join(f'{side} {count}' for side, count in sorted(counts.items()))}")
    if unbudgeted:
        progress(f"{len(unbudgeted)} pins have neither a budget nor a clock: {', '.join(unbudgeted[:20])}")


if __name__ == "__main__":
    main()
