#!/usr/bin/env python3
"""Terms of a functional patch, found by function in a final netlist."""

import argparse
import collections
import gzip
import os
import pathlib
import random
import re
import sys

WIDTH = 4096
VTS = ("R", "L", "SL")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

failures = []


def progress(text):
    print(f"eco_terms: {text}", flush=True)


def fail(text):
    failures.append(text)
    progress(f"error: {text}")


def liberty_files(lib_dir):
    files = []
    for vt in VTS:
        vt_name = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
        for group in LIB_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt_name}_TT_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"eco_terms: no {group} {vt_name} TT Liberty in {lib_dir}")
            files.append(found[0])
    return files


def read_liberty(paths):
    """Return {cell: {"outputs": {pin: function}, "inputs": set, "sequential": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            end = start
            while depth and end < len(text):
                char = text[end]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                end += 1
            body = text[start:end]
            cell = {"outputs": {}, "inputs": set(),
                    "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].add(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing", 1)[0])
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def python_expression(function):
    """Liberty's function syntax as a Python expression over a dict of ints."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(?<![\w])([A-Za-z_]\w*)(?![\w])", r"v['\1']", text)
    # juxtaposed terms (A B) mean AND in Liberty
    text = re.sub(r"\)\s+(?=v\[|\(|~)", ") & ", text)
    text = re.sub(r"(\])\s+(?=v\[|\(|~)", r"\1 & ", text)
    return compile(text.strip(), function, "eval")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Return (instances {name: (master, {pin: net})}, ports set)."""
    text = pathlib.Path(path).read_text()
    instances = {}
    ports = set()
    for port in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        for name in port.group(2).split(","):
            ports.add(unescape(name))
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if pin.group(2).strip():
                pins[pin.group(1)] = unescape(pin.group(2))
        instances[unescape(name)] = (master, pins)
    return instances, ports


class Netlist:
    def __init__(self, instances, ports, cells, seed):
        self.instances = instances
        self.cells = cells
        self.rng = random.Random(seed + 7919)
        self.mask = (1 << WIDTH) - 1
        self.driver = {}
        self.sources = {}
        self.gates = []
        unknown = set()
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
            if not cell["sequential"] and cell["outputs"]:
                self.gates.append(name)
        self.functions_gates = set(self.gates)
        self.users = collections.defaultdict(set)
        for name, (_, pins) in instances.items():
            for net in pins.values():
                self.users[net].add(name)
        self.nets = set(self.users) | ports
        progress(f"{len(instances)} instances, {len(self.gates)} combinational gates, "
                 f"masters without Liberty (taken as sources): {', '.join(sorted(unknown)) or 'none'}")
        self.functions = {}
        for name in self.gates:
            master = instances[name][0]
            for pin, function in cells[master]["outputs"].items():
                if function is None:
                    continue
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = python_expression(function)

    def evaluate(self, fixed):
        """Values of every net, with the nets in fixed set and the other sources random."""
        values = dict(fixed)
        order = []
        state = {}

        def visit(gate):
            stack = [(gate, False)]
            while stack:
                item, done = stack.pop()
                if done:
                    state[item] = 2
                    order.append(item)
                    continue
                if state.get(item):
                    continue
                state[item] = 1
                stack.append((item, True))
                master, pins = self.instances[item]
                for pin, net in pins.items():
                    if pin in self.cells[master]["inputs"] and net not in values:
                        source = self.driver.get(net)
                        if source and source[0] in self.functions_gates and not state.get(source[0]):
                            stack.append((source[0], False))

        for gate in self.gates:
            if not state.get(gate):
                visit(gate)
        for gate in order:
            master, pins = self.instances[gate]
            inputs = {}
            for pin in self.cells[master]["inputs"]:
                net = pins.get(pin)
                if net is None:
                    inputs[pin] = 0
                    continue
                if net not in values:
                    values[net] = self.source_value(net)
                inputs[pin] = values[net]
            for pin, function in self.cells[master]["outputs"].items():
                net = pins.get(pin)
                if net is None or (master, pin) not in self.functions:
                    continue
                if net in fixed:
                    continue
                values[net] = eval(self.functions[(master, pin)], {}, {"v": inputs}) & self.mask
        return values

    def source_value(self, net):
        # keep each free source's value from one evaluation to the next
        if net not in self.sources:
            self.sources[net] = self.new_source_value(net)
        return self.sources[net]

    def new_source_value(self, net):
        source = self.driver.get(net)
        if source is not None:
            master = self.instances[source[0]][0]
            outputs = self.cells[master]["outputs"]
            function = outputs.get(source[1])
            if function in ("0", "1"):
                return self.mask if function == "1" else 0
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return self.mask
        return self.rng.getrandbits(WIDTH)


def register_net(instances, pattern):
    """The QN net of the one register whose name matches pattern, with its polarity."""
    matches = [name for name in instances if re.fullmatch(pattern, name)]
    if len(matches) != 1:
        raise SystemExit(f"eco_terms: register {pattern} matches {len(matches)} instances")
    master, pins = instances[matches[0]]
    if "QN" in pins:
        return matches[0], pins["QN"], True
    if "Q" in pins:
        return matches[0], pins["Q"], False
    raise SystemExit(f"eco_terms: register {matches[0]} ({master}) has no Q or QN net")


def read_places(path):
    """Lower-left corners of the placed components of a DEF, in um."""
    places = {}
    scale = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale,
                                                               int(match.group(4)) / scale)
    if not places:
        raise SystemExit(f"eco_terms: no placed components in {path}")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Column:
    """Terms of one link column's LINK_DOWN copy."""

    def __init__(self, netlist, instances, column, rng):
        self.netlist = netlist
        self.instances = instances
        self.column = column
        self.rng = rng
        self.lines = []
        prefix = re.escape(f"g_col[{column}].")
        registers = {}
        for bit in range(3):
            registers[f"state{bit}"] = register_net(instances, prefix + re.escape(f"u_seq/state[{bit}]") + r"\$.*")
        for bit in range(8):
            registers[f"addr{bit}"] = register_net(instances, prefix + re.escape(f"u_cfg/read_addr_q[{bit}]") + r"\$.*")
        registers["clear"] = register_net(instances, prefix + re.escape("u_cfg/cfg_clear") + r"\$.*")
        registers["down"] = register_net(instances, prefix + re.escape("u_seq/link_down") + r"\$.*")
        registers["reset"] = register_net(instances, re.escape("d4_rst_n") + r"\$.*")
        registers["ring_addr8"] = register_net(instances, re.escape("u_ring/cmd_addr[8]") + r"\$.*")
        registers["ring_addr9"] = register_net(instances, re.escape("u_ring/cmd_addr[9]") + r"\$.*")
        self.flag = registers["down"][0]
        self.clock = instances[self.flag][1].get("CLK")
        self.say(f"flag {self.flag} on clock {self.clock}")

        # Give every register bit its own random value. read_addr_q holds
        # STATUS in about half the patterns, and the ring's cmd_addr selects
        # this column in every one.
        mask = netlist.mask
        select = rng.getrandbits(WIDTH)
        self.fixed = {}
        self.value = {}
        for key, (name, net, inverted) in registers.items():
            pattern = rng.getrandbits(WIDTH)
            if key == "addr0":
                pattern |= select
            elif key.startswith("addr"):
                pattern &= ~select & mask
            elif key.startswith("ring_addr"):
                pattern = mask if (column >> (int(key[-1]) - 8)) & 1 else 0
            self.value[key] = pattern
            self.fixed[net] = pattern ^ mask if inverted else pattern
            self.say(f"{key} is {name} (net {net}{', inverted' if inverted else ''})")
        self.run_pin = f"lnk_run[{column}]"
        if self.run_pin not in netlist.nets:
            fail(f"column {column}: no net {self.run_pin}")
        self.value["run_pin"] = rng.getrandbits(WIDTH)
        self.fixed[self.run_pin] = self.value["run_pin"]
        self.values = netlist.evaluate(self.fixed)

        status = mask
        for bit in range(8):
            status &= self.value[f"addr{bit}"] if bit == 0 else (~self.value[f"addr{bit}"] & mask)
        self.status = status

    def say(self, text):
        line = f"column {self.column} {text}"
        self.lines.append(line)
        progress(line)

    def find_terms(self):
        """Nets that compute each term, {term: [net]}."""
        mask = self.netlist.mask
        value = self.value
        is_run = value["state2"] & value["state1"] & ~value["state0"] & mask
        drop = is_run & ~value["run_pin"] & mask
        targets = {
            "drop": drop,
            "not_drop": ~drop & mask,
            "run": is_run,
            "not_run": ~is_run & mask,
            "not_clear": ~value["clear"] & mask,
            "reset_n": value["reset"],
            "down": value["down"],
            "not_down": ~value["down"] & mask,
        }
        found = {key: [] for key in targets}
        for net, net_value in self.values.items():
            for key, target in targets.items():
                if net_value == target:
                    found[key].append(net)
        for key in targets:
            nets = sorted(found[key])
            self.say(f"{key}: {len(nets)} nets: {', '.join(nets) or 'none'}")
        for key in ("not_clear", "reset_n"):
            if not found[key]:
                fail(f"column {self.column}: no net computes {key}")
        if not any(found[key] for key in DROP_SOURCES):
            fail(f"column {self.column}: no net computes {', '.join(DROP_SOURCES)}")
        if not self.clock:
            fail(f"column {self.column}: {self.flag} has no clock net")
        return found

    def find_read_point(self, found):
        """The input pin that brings LINK_DOWN into STATUS bit 10 of the read
        data, as (instance, pin, net), or None."""
        # Cut each input pin on the flag's nets in turn and drive it with a
        # probe. The read point sets bit 10 of the ring's read data to the
        # probe exactly where STATUS is read, and changes no other bit.
        mask = self.netlist.mask
        ack = {bit: f"cmd_rdata[{bit}]" for bit in range(16)}
        for net in ack.values():
            if net not in self.values:
                raise SystemExit(f"eco_terms: no net {net}")
        flag_nets = set(found["down"]) | set(found["not_down"])
        candidates = []
        for name, (master, pins) in self.instances.items():
            cell = self.netlist.cells.get(master)
            if cell is None or cell["sequential"] or name not in self.netlist.functions_gates:
                continue
            for pin, net in pins.items():
                if pin in cell["inputs"] and net in flag_nets:
                    candidates.append((name, pin, net))
        status = self.status
        points = []
        for name, pin, net in sorted(candidates):
            probe = self.rng.getrandbits(WIDTH)
            pins = self.instances[name][1]
            pins[pin] = PROBE
            try:
                changed = self.netlist.evaluate({**self.fixed, PROBE: probe})
            finally:
                pins[pin] = net
            other_bits = [bit for bit in ack if bit != 10 and changed[ack[bit]] != self.values[ack[bit]]]
            bit10 = changed[ack[10]]
            outside = (bit10 ^ self.values[ack[10]]) & ~status & mask == 0
            follows = bit10 & status == probe & status
            carries = net in found["down"]
            self.say(f"pin {name}/{pin} on {net} ({'LINK_DOWN' if carries else 'LINK_DOWN inverted'}): "
                     f"bit 10 {'follows' if follows else 'does not follow'} the probe where STATUS is read"
                     f"{'' if outside else ' and changes elsewhere'}, other bits changed: {other_bits or 'none'}")
            if follows and outside and not other_bits and carries:
                points.append((name, pin, net))
        if len(points) != 1:
            fail(f"column {self.column}: {len(points)} pins bring LINK_DOWN itself into STATUS bit 10, expected 1")
            return None
        name, pin, net = points[0]
        self.say(f"read point: {name}/{pin} on {net}")
        return points[0]


PROBE = "eco_terms_probe"
# ways to the drop term, the fewest spares first
DROP_SOURCES = ("drop", "not_drop", "not_run", "run")
GROUP_NAME = re.compile(r"^(spare_\w+?_r\d+c\d+)_([a-z0-9]+)_(\d+)$")


def spare_groups(places):
    """{group: {cell: place}} of the spare groups in a DEF's components."""
    groups = {}
    for name, place in places.items():
        match = GROUP_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {})[name] = place
    return groups


def nearest_net(nets, netlist, places, centre):
    """The net of a list with a pin nearest the centre, and that distance."""
    best = None
    for net in sorted(nets):
        pins = [places[name] for name in netlist.users.get(net, ()) if name in places]
        if not pins:
            continue
        gap = min(distance(place, centre) for place in pins)
        if best is None or gap < best[1]:
            best = (net, gap)
    return best


def column_patch(column, found, read_point, netlist, places, groups, chosen):
    """The patch lines of one column, or None when a term is missing."""
    flag_place = places.get(column.flag)
    if flag_place is None:
        fail(f"column {column.column}: {column.flag} is not placed in the DEF")
        return None
    source = next(key for key in DROP_SOURCES if found[key])
    needed = ["nand2_0", "inv_0", "oai21_0", "dff_0"]
    needed += {"drop": [], "not_drop": ["inv_1"], "not_run": ["nor2_0"], "run": ["inv_1", "nor2_0"]}[source]

    # take the group nearest the flag unless one is named
    if chosen:
        group = chosen
        if group not in groups:
            fail(f"column {column.column}: no spare group {group} in the DEF")
            return None
    else:
        usable = [name for name, cells in groups.items() if all(f"{name}_{cell}" in cells for cell in needed)]
        if not usable:
            fail(f"column {column.column}: no spare group holds {', '.join(needed)}")
            return None
        group = min(usable, key=lambda name: (distance(groups[name][f"{name}_dff_0"], flag_place), name))
    missing = [cell for cell in needed if f"{group}_{cell}" not in groups[group]]
    if missing:
        fail(f"column {column.column}: group {group} lacks {', '.join(missing)}")
        return None
    cells = groups[group].values()
    centre = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
    column.say(f"spare group {group} at ({centre[0]:.2f}, {centre[1]:.2f}) um, "
               f"{distance(centre, flag_place):.1f} um from the flag")

    # take each term's net nearest the group
    terms = {}
    for key in (source, "not_clear", "reset_n"):
        best = nearest_net(found[key], netlist, places, centre)
        if best is None:
            fail(f"column {column.column}: no net of {key} has a placed pin")
            return None
        terms[key] = best[0]
        column.say(f"{key} from {best[0]}, {best[1]:.1f} um from the group")
    prefix = f"g_col[{column.column}].u_seq/trial_"
    inst, pin, old = read_point
    nets = ["down", "keep_n", "keep", "next_n"]
    nets += {"drop": [], "not_drop": ["drop"], "not_run": ["drop"], "run": ["not_run", "drop"]}[source]
    lines = [f"# column {column.column}, spare group {group}, drop from {source} {terms[source]}"]
    lines += [f"net {prefix}{name}" for name in nets]
    drop = terms["drop"] if source == "drop" else f"{prefix}drop"
    if source == "not_drop":
        lines += [f"spare {group}_inv_1 A {terms['not_drop']}", f"spare {group}_inv_1 Y {drop}"]
    if source == "run":
        lines += [f"spare {group}_inv_1 A {terms['run']}", f"spare {group}_inv_1 Y {prefix}not_run"]
    if source in ("not_run", "run"):
        not_run = terms["not_run"] if source == "not_run" else f"{prefix}not_run"
        lines += [f"spare {group}_nor2_0 A {not_run}", f"spare {group}_nor2_0 B {column.run_pin}",
                  f"spare {group}_nor2_0 Y {drop}"]
    lines += [
        f"spare {group}_nand2_0 A {prefix}down",
        f"spare {group}_nand2_0 B {terms['not_clear']}",
        f"spare {group}_nand2_0 Y {prefix}keep_n",
        f"spare {group}_inv_0 A {prefix}keep_n",
        f"spare {group}_inv_0 Y {prefix}keep",
        f"spare {group}_oai21_0 A1 {drop}",
        f"spare {group}_oai21_0 A2 {prefix}keep",
        f"spare {group}_oai21_0 B {terms['reset_n']}",
        f"spare {group}_oai21_0 Y {prefix}next_n",
        f"spare {group}_dff_0 CLK {column.clock}",
        f"spare {group}_dff_0 D {prefix}next_n",
        f"spare {group}_dff_0 QN {prefix}down",
        f"move {inst} {pin} {old} {prefix}down",
    ]
    return lines


PATCH_HEADER = """\
# Trial metal patch on release 1.3's routed top. It is no release and goes
# to no tape-out: it proves the metal-ECO tools on this layout.
# Generated by scripts/eco_terms.py from {netlist}
# and {def_file}; regenerate with
#   make eco-generate ECO_GENERATE_BUILD=<build folder>
#
# Each column below gets a copy of STATUS.LINK_DOWN on one spare group. The
# group's SDFHx1 on the clock leaf of the synthesized flag holds it, and a
# NAND2, an inverter and an OAI21 make its next state,
# reset_n & (drop | (link_down & ~clear)) with drop = RUN & ~lnk_run. The
# drop comes from a net that computes it, or through the group's second
# inverter from one that computes its inverse, or through the NOR2 from
# not RUN and lnk_run, whichever the netlist offers first.
# The copy's QN takes over the read path's STATUS bit 10 input from the
# synthesized flag, which then drives only its own next state and its scan
# chain. From a reset in functional mode the read data are unchanged. The
# copy is on no scan chain, so a scan load no longer sets the bit that
# STATUS reads.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--columns", default="0,1,2,3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="def_file", help="final DEF, for the places of the spares and the terms")
    parser.add_argument("--patch", help="write the trial patch to this file (needs --def)")
    parser.add_argument("--group", action="append", default=[], metavar="COLUMN=GROUP",
                        help="spare group of a column, in place of the one nearest its flag")
    args = parser.parse_args()
    if args.patch and not args.def_file:
        parser.error("--patch needs --def")

    cells = read_liberty(liberty_files(pathlib.Path(args.liberty_dir)))
    progress(f"{len(cells)} Liberty cells read")
    instances, ports = read_netlist(args.netlist)
    netlist = Netlist(instances, ports, cells, args.seed)
    rng = random.Random(args.seed)
    chosen = {}
    for text in args.group:
        column, _, group = text.partition("=")
        if not column.isdigit() or not group:
            parser.error(f"--group {text} is not COLUMN=GROUP")
        chosen[int(column)] = group

    places = groups = None
    if args.def_file:
        places = read_places(args.def_file)
        groups = spare_groups(places)
        progress(f"{len(places)} components and {len(groups)} spare groups in {args.def_file}")

    lines = []
    patch = []
    for number in [int(text) for text in args.columns.split(",")]:
        column = Column(netlist, instances, number, rng)
        found = column.find_terms()
        read_point = column.find_read_point(found)
        if places is not None and read_point is not None and not failures:
            body = column_patch(column, found, read_point, netlist, places, groups, chosen.get(number))
            if body:
                patch += [""] + body
        lines += column.lines

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    progress(f"wrote {args.out}")
    if failures:
        progress(f"FAIL ({len(failures)} errors)")
        return 1
    if args.patch:
        header = PATCH_HEADER.format(netlist=os.path.realpath(args.netlist), def_file=os.path.realpath(args.def_file))
        pathlib.Path(args.patch).write_text(header + "\n".join(patch) + "\n")
        progress(f"wrote {args.patch}")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
