#!/usr/bin/env python3
"""Terms of a functional patch, found by function in a final netlist."""

import argparse
import gzip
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

        self.functions_gates = set(self.gates)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--columns", default="0,1,2,3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(liberty_files(pathlib.Path(args.liberty_dir)))
    progress(f"{len(cells)} Liberty cells read")
    instances, ports = read_netlist(args.netlist)
    netlist = Netlist(instances, ports, cells, args.seed)
    lines = []
    rng = random.Random(args.seed)

    for column in [int(text) for text in args.columns.split(",")]:
        prefix = re.escape(f"g_col[{column}].")
        registers = {}
        for bit in range(3):
            registers[f"state{bit}"] = register_net(instances, prefix + re.escape(f"u_seq/state[{bit}]") + r"\$.*")
        for bit in range(8):
            registers[f"addr{bit}"] = register_net(instances, prefix + re.escape(f"u_cfg/read_addr_q[{bit}]") + r"\$.*")
        registers["clear"] = register_net(instances, prefix + re.escape("u_cfg/cfg_clear") + r"\$.*")
        reset = register_net(instances, re.escape("d4_rst_n") + r"\$.*")

        # Give every register bit its own random value. read_addr_q holds
        # STATUS in about half the patterns, and the ring's cmd_addr selects
        # this column in every one.
        select = rng.getrandbits(WIDTH)
        registers["ring_addr8"] = register_net(instances, re.escape("u_ring/cmd_addr[8]") + r"\$.*")
        registers["ring_addr9"] = register_net(instances, re.escape("u_ring/cmd_addr[9]") + r"\$.*")
        fixed = {}
        value = {}
        for key, (name, net, inverted) in list(registers.items()) + [("reset", reset)]:
            pattern = rng.getrandbits(WIDTH)
            if key == "addr0":
                pattern |= select
            elif key.startswith("addr"):
                pattern &= ~select & netlist.mask
            elif key.startswith("ring_addr"):
                pattern = netlist.mask if (column >> (int(key[-1]) - 8)) & 1 else 0
            value[key] = pattern
            fixed[net] = pattern ^ netlist.mask if inverted else pattern
            progress(f"column {column}: {key} is {name} (net {net}{', inverted' if inverted else ''})")
        lnk_run = f"lnk_run[{column}]"
        value["run_pin"] = rng.getrandbits(WIDTH)
        fixed[lnk_run] = value["run_pin"]
        values = netlist.evaluate(fixed)

        mask = netlist.mask
        is_run = value["state2"] & value["state1"] & ~value["state0"] & mask
        status = mask
        for bit in range(8):
            status &= value[f"addr{bit}"] if bit == 0 else (~value[f"addr{bit}"] & mask)
        targets = {
            "run": is_run,
            "not_run": ~is_run & mask,
            "drop": is_run & ~value["run_pin"] & mask,
            "not_drop": ~(is_run & ~value["run_pin"]) & mask,
            "not_lnk_run": ~value["run_pin"] & mask,
            "clear": value["clear"],
            "not_clear": ~value["clear"] & mask,
            "reset_n": value["reset"],
            "reset": ~value["reset"] & mask,
            "status_select": status,
        }
        found = {key: [] for key in targets}
        for net, net_value in values.items():
            for key, target in targets.items():
                if net_value == target:
                    found[key].append(net)
        for key in targets:
            nets = sorted(found[key])
            shown = ", ".join(nets)
            line = f"column {column} {key}: {len(nets)} nets: {shown or 'none'}"
            lines.append(line)
            progress(line)
            if key in ("not_clear", "clear", "reset_n") and not nets:
                fail(f"column {column}: no net computes {key}")

        # find the STATUS bit 10 input of the read path
        # The sequencer's constant STATUS bits stand on tie cells in the final
        # netlist. The right one changes bit 10 of the ring's read data to 1
        # exactly where read_addr_q is STATUS and the tie is 1.
        ack = {bit: f"cmd_rdata[{bit}]" for bit in range(16)}
        for net in ack.values():
            if net not in values:
                raise SystemExit(f"eco_terms: no net {net}")
        ties = []
        for name, (master, pins) in instances.items():
            if name.startswith(f"g_col[{column}].u_seq/") and master.startswith("TIELO"):
                net = pins.get("L")
                loads = [(other, pin) for other, (_, other_pins) in instances.items()
                         for pin, other_net in other_pins.items() if other_net == net and other != name]
                if any(other.startswith(f"g_col[{column}].u_cfg/") for other, _ in loads):
                    ties.append((name, net, loads))
        read_points = []
        for name, net, loads in ties:
            probe = rng.getrandbits(WIDTH)
            changed = netlist.evaluate({**fixed, net: probe})
            other_bits = [bit for bit in ack if bit != 10 and changed[ack[bit]] != values[ack[bit]]]
            difference = changed[ack[10]] ^ values[ack[10]]
            inside = difference == probe & status and values[ack[10]] & status == 0
            line = (f"column {column} tie {name} (net {net}, loads {', '.join(f'{o}/{p}' for o, p in loads)}): "
                    f"bit 10 changes in {bin(difference).count('1')} of {WIDTH} patterns, "
                    f"{'exactly' if inside else 'not exactly'} where STATUS is read and the tie is 1, "
                    f"other bits changed: {other_bits or 'none'}")
            lines.append(line)
            progress(line)
            if difference and inside and not other_bits:
                read_points.append((name, net, loads))
        if len(read_points) != 1:
            fail(f"column {column}: {len(read_points)} tie nets act as STATUS bit 10, expected 1")
        else:
            name, net, loads = read_points[0]
            line = f"column {column} read point: {', '.join(f'{o}/{p}' for o, p in loads)} on {net} from {name}"
            lines.append(line)
            progress(line)

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    if failures:
        progress(f"FAIL ({len(failures)} errors)")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
