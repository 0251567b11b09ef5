#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import itertools
import os
import re
import subprocess
import sys
import time

import numpy

VT_FLAVOURS = ("R", "L", "SL")
CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(p?\d+(?:p\d+)?)([A-Z]*)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+\S")
DATA_PINS = ("D", "SI")

# ngspice warns of the model cards' parameters that the compiled BSIM-CMG device does not take
# and ignores them; the names are collected for the log. Any other error fails the run.
NGSPICE_FAILURES = re.compile(r"^\s*error|\berror\b:|simulation interrupted|no simulations run|"
                              r"unknown (parameter|device|model|subckt)|could not|cannot open|"
                              r"can't find|fatal|aborted|timestep too small", re.IGNORECASE)
NGSPICE_IGNORED = re.compile(r"unrecognized parameter \((\w+)\) - ignored")


class MarginError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise MarginError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MarginError(f"missing {what} {path}")
    return path


# LIBERTY
def read_liberty(path):
    """Cells of one Liberty file with the few attributes used here, and its nominal conditions."""
    conditions = {}
    cells = {}
    cell = pin = group = None
    depth = 0
    with open_text(path) as liberty:
        for line in liberty:
            text = line.strip()
            if depth == 1:
                found = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if "{" in text:
                    cell = None
                if found:
                    cell = {"name": found.group(1), "area": None, "pins": {}, "kind": None, "clocked_on": None,
                            "next_state": None, "clear": None, "preset": None, "library": path}
                    cells[cell["name"]] = cell
                found = re.match(r"nom_(voltage|temperature)\s*:\s*([-\d.eE+]+)", text)
                if found:
                    conditions[found.group(1)] = float(found.group(2))
            elif depth == 2 and cell:
                found = re.match(r"area\s*:\s*([\d.eE+-]+)", text)
                if found:
                    cell["area"] = float(found.group(1))
                found = re.match(r'(pin|ff|latch|statetable)\s*\(\s*"?([^)"]*)"?\s*\)', text)
                group = found.group(1) if found else None
                if group == "pin":
                    pin = found.group(2)
                elif group:
                    cell["kind"] = cell["kind"] or group
                if "clock_gating_integrated_cell" in text:
                    cell["kind"] = "clock gate"
            elif depth == 3 and cell:
                found = re.match(r'(direction|clocked_on|next_state|clear|preset)\s*:\s*"?([^";]*)"?', text)
                if found and group == "pin" and found.group(1) == "direction":
                    cell["pins"][pin] = found.group(2).strip()
                elif found and group == "ff" and found.group(1) != "direction":
                    cell[found.group(1)] = found.group(2).strip()
            depth += line.count("{") - line.count("}")
    for key in ("voltage", "temperature"):
        if key not in conditions:
            raise MarginError(f"{path} has no nom_{key}")
    return conditions, cells


def read_corner(view, corner):
    listing = need_file(os.path.join(view, f"libs_{corner}.txt"), "Liberty list")
    paths = open(listing).read().split()
    if not paths:
        raise MarginError(f"{listing} names no Liberty file")
    cells = {}
    conditions = {}
    for path in paths:
        conditions[path], library_cells = read_liberty(path)
        cells.update(library_cells)
    return conditions, cells


def physical_cells(view):
    """Cells of the view's LEF files with no pin but power and ground (taps, fillers, decaps)."""
    signals = collections.defaultdict(int)
    folder = os.path.join(view, "lef")
    files = sorted(name for name in os.listdir(folder) if name.endswith(".lef")) if os.path.isdir(folder) else []
    if not files:
        raise MarginError(f"no LEF file in {folder}")
    for name in files:
        macro = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    signals[macro] += 0
                elif words[:1] == ["PIN"] and macro:
                    signals[macro] += 1
                elif words[:1] == ["USE"] and macro and words[1] in ("POWER", "GROUND"):
                    signals[macro] -= 1
    return {macro for macro, count in signals.items() if count == 0}


def corner_conditions(conditions, cells, names):
    """VDD and temperature of a corner, which every library that holds a measured cell must agree on."""
    values = {(conditions[cells[name]["library"]]["voltage"], conditions[cells[name]["library"]]["temperature"])
              for name in names}
    if len(values) != 1:
        raise MarginError(f"the libraries of {', '.join(sorted(names))} disagree on VDD and temperature: {values}")
    return values.pop()


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = either()
            if take() != ")":
                raise MarginError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise MarginError(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() and (peek() in "!(" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, differ())
        return node

    tree = either()
    if position != len(tokens):
        raise MarginError(f"cannot parse function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(branch) for branch in tree[1:]))


def hold_levels(cell, pin):
    """Levels of the other inputs that make the flop's input stage follow PIN alone: the clock at
    the level where the master is transparent (low for a rising-edge flop, high for a falling-edge
    one), and the controls (scan enable) where the next state depends on PIN and on no other data
    pin. The other data pins are held low."""
    clocked_on = parse_function(cell["clocked_on"] or "")
    if clocked_on[0] == "pin":
        clock, active = clocked_on[1], 0
    elif clocked_on[0] == "not" and clocked_on[1][0] == "pin":
        clock, active = clocked_on[1][1], 1
    else:
        raise MarginError(f"{cell['name']}: clock {cell['clocked_on']!r} is not a single pin")
    levels = {clock: active}
    next_state = parse_function(cell["next_state"])
    variables = function_pins(next_state)
    data = [name for name in variables if name in DATA_PINS]
    controls = sorted(variables - set(data))
    others = [name for name in data if name != pin]
    for setting in itertools.product((0, 1), repeat=len(controls)):
        fixed = dict(zip(controls, setting))
        table = {(level, other): evaluate(next_state, dict(fixed, **{pin: level}, **dict(zip(others, other))))
                 for level in (0, 1) for other in itertools.product((0, 1), repeat=len(others))}
        if len({table[0, other] for _, other in table}) == 1 and len({table[1, other] for _, other in table}) == 1 \
                and table[0, (0,) * len(others)] != table[1, (0,) * len(others)]:
            levels.update(fixed)
            levels.update({name: 0 for name in others})
            break
    else:
        raise MarginError(f"{cell['name']}: no setting of {controls} selects {pin} alone in {cell['next_state']!r}")
    if cell["clear"] or cell["preset"]:
        raise MarginError(f"{cell['name']}: asynchronous clear or preset is not handled")
    unknown = [name for name, direction in cell["pins"].items()
               if direction == "input" and name != pin and name not in levels]
    if unknown:
        raise MarginError(f"{cell['name']}: no level known for input {', '.join(unknown)}")
    return levels


# CELL CHOICE
def smallest_cell(family, vt, cells, removed):
    """The approved cell of a family and Vt flavour with the lowest drive, then the smallest area."""
    choices = []
    for name, cell in cells.items():
        found = CELL_NAME.match(name)
        if found and found.group(1) + found.group(3) == family and found.group(4) == vt and name not in removed:
            drive = float(("0" + found.group(2) if found.group(2).startswith("p") else found.group(2)).replace("p", "."))
            choices.append((drive, cell["area"] or 0.0, name))
    if not choices:
        raise MarginError(f"the approved view has no {family} cell of Vt flavour {vt}")
    return min(choices)[2]


def used_flops(netlists, cells, physical):
    counts = collections.Counter()
    for path in netlists:
        with open_text(path) as netlist:
            for line in netlist:
                found = INSTANCE.match(line)
                if found:
                    counts[found.group(1)] += 1
    if not counts:
        raise MarginError(f"no standard cell found in {' '.join(netlists)}")
    flops = collections.Counter()
    others = collections.Counter()
    for name, count in counts.items():
        if name in physical and name not in cells:
            continue
        if name not in cells:
            raise MarginError(f"cell {name} of the netlists is not in the view's Liberty")
        found = CELL_NAME.match(name)
        if cells[name]["kind"] == "ff" and not found:
            raise MarginError(f"flip-flop {name} does not follow the library's naming")
        if cells[name]["kind"] == "ff":
            flops[(found.group(1) + found.group(3), found.group(4))] += count
        elif cells[name]["kind"]:
            others[name] += count
    if not flops:
        raise MarginError(f"no flip-flop found in {' '.join(netlists)}")
    return flops, others


# KIT NETLISTS
def join_lines(lines):
    joined = []
    for line in lines:
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:].strip()
        elif line.strip() and not line.startswith("*"):
            joined.append(line.strip())
    return joined


def read_kit_netlist(path):
    subcircuits = {}
    name = None
    with open_text(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                name = words[1]
                subcircuits[name] = [line.rstrip("\n")]
            elif name:
                subcircuits[name].append(line.rstrip("\n"))
                if words and words[0].lower() == ".ends":
                    name = None
    return subcircuits


class Cell:
    """Transistors and electrical nets of one extracted cell netlist."""

    def __init__(self, name, subcircuits):
        if name not in subcircuits:
            raise MarginError(f"the kit netlist has no subcircuit {name}")
        self.name = name
        lines = join_lines(subcircuits[name])
        self.ports = lines[0].split()[2:]
        self.parent = {}
        self.labels = {}
        self.transistors = []
        for line in lines[1:-1]:
            words = line.split()
            if words[0][0] in "Mm":
                self.transistors.append({"name": words[0], "drain": words[1], "gate": words[2],
                                         "source": words[3], "nodes": words[1:5],
                                         "model": [words[5]] + [word for word in words[6:]
                                                                if re.match(r"(?i)(l|nfin)=", word)]})
                for node in words[1:4]:
                    self.find(node)
            elif words[0].lower().startswith("x_pm_"):
                self.join_parasitic(words, subcircuits)
        for port in self.ports:
            self.find(port)
        if not self.transistors:
            raise MarginError(f"{name} has no transistor in the kit netlist")

    def find(self, node):
        node = node.lower()
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def join_parasitic(self, words, subcircuits):
        # The parasitic network of one net: its ports are joined where its resistors join them.
        definition = subcircuits.get(words[-1])
        if definition is None:
            raise MarginError(f"the kit netlist has no subcircuit {words[-1]}")
        body = join_lines(definition)
        formal = [node.lower() for node in body[0].split()[2:]]
        actual = words[1:-1]
        if len(formal) != len(actual):
            raise MarginError(f"{words[0]} has {len(actual)} nodes, {words[-1]} takes {len(formal)}")
        inside = {node: node for node in formal}

        def root(node):
            inside.setdefault(node, node)
            while inside[node] != node:
                node = inside[node]
            return node

        for line in body[1:-1]:
            parts = line.split()
            if parts[0][0] in "Rr":
                inside[root(parts[1].lower())] = root(parts[2].lower())
        groups = collections.defaultdict(list)
        for index, node in enumerate(formal[1:], start=1):
            groups[root(node)].append(actual[index])
        label = words[-1].split("%", 1)[-1]
        for group in groups.values():
            for node in group:
                self.union(node, group[0])
            self.labels[group[0].lower()] = label

    def net_label(self, net):
        """The net's pin name, or else the name that the kit's extraction gives its network."""
        net = self.find(net)
        for port in self.ports:
            if self.find(port) == net:
                return port
        for node, label in self.labels.items():
            if self.find(node) == net:
                return "%" + label
        return net

    def stage_output(self, pin):
        """The net that the first stage driven by PIN pulls up and down: the first net along the
        stage's channels that drives a gate or a cell pin. Returns the net and the stage's devices."""
        start = self.find(pin)
        rails = {self.find("vdd"), self.find("vss")}
        gates = {self.find(device["gate"]) for device in self.transistors}
        ports = {self.find(port) for port in self.ports}
        inputs = [device for device in self.transistors if self.find(device["gate"]) == start]
        if not inputs:
            raise MarginError(f"{self.name}: pin {pin} drives no transistor gate")
        stage = {device["name"] for device in inputs}
        frontier = [self.find(device[end]) for device in inputs for end in ("drain", "source")]
        seen = set()
        outputs = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net in rails or net == start:
                continue
            seen.add(net)
            if net in gates or net in ports:
                outputs.add(net)
                continue
            for device in self.transistors:
                ends = (self.find(device["drain"]), self.find(device["source"]))
                if net in ends:
                    stage.add(device["name"])
                    frontier.append(ends[1] if ends[0] == net else ends[0])
        if len(outputs) != 1:
            raise MarginError(f"{self.name}: the stage driven by {pin} reaches {len(outputs)} nets "
                              f"({', '.join(sorted(self.net_label(net) for net in outputs))}), expected one")
        return outputs.pop(), sorted(stage, key=lambda name: int(re.sub(r"\D", "", name) or 0))

    def gate_node(self, net):
        """A node of NET at the gate of a transistor that it drives, where the next stage sees it."""
        for device in self.transistors:
            if self.find(device["gate"]) == net:
                return device["gate"], device["name"]
        raise MarginError(f"{self.name}: net {self.net_label(net)} drives no gate")

    def devices_on(self, net, terminal):
        return [device["name"] for device in self.transistors if self.find(device[terminal]) == net]


def write_cell_copy(path, cell, probe, source):
    """Run-time copy of the cell's transistors for ngspice. Device names start with N (the compiled
    model's prefix), W is dropped (the fin count sets the width) and a probed inner node becomes a
    port. Each extracted net is joined into one node: with the extracted resistor networks the
    flops' operating point did not converge at FF, and where both versions converged (every curve
    at SS) the unity-gain points moved by 0.6 mV at most."""
    ports = cell.ports + ([probe] if probe else [])
    names = {cell.find(port): port for port in ports}
    lines = [f"* {cell.name}, run-time copy of {source}", " ".join([".subckt", cell.name] + ports)]
    for device in cell.transistors:
        nodes = [names.get(cell.find(node), "n_" + re.sub(r"\W", "_", cell.find(node))) for node in device["nodes"]]
        lines.append(" ".join(["N" + device["name"]] + nodes + device["model"]))
    lines.append(".ends")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as copy:
        copy.write("\n".join(lines) + "\n")


# SIMULATION
def write_deck(path, title, model, cell_copy, cell, probe_port, pin, levels, vdd, temperature, step):
    nodes = []
    for port in cell.ports:
        if port.upper() == "VSS":
            nodes.append("0")
        elif port.upper() == "VDD":
            nodes.append("supply")
        elif port == pin:
            nodes.append("input")
        elif port == probe_port:
            nodes.append("probe")
        elif port in levels:
            nodes.append("supply" if levels[port] else "0")
        else:
            nodes.append(f"open_{port.lower()}")
    if probe_port is None:
        nodes.append("probe")
    data = os.path.splitext(os.path.basename(path))[0] + ".dat"
    # A small vntol keeps the solver's error well below one step's change of the output. A smaller
    # reltol left some flops without an operating point and rshunt gave a false solution that
    # follows the input, so neither is set, and the slope is checked on every other point instead.
    deck = [title,
            f".include {model}",
            f".include {cell_copy}",
            f".temp {temperature:g}",
            ".option vntol=1e-9",
            f"vsupply supply 0 {vdd:g}",
            "vinput input 0 0",
            f"x1 {' '.join(nodes)} {cell.name}",
            ".control",
            "set wr_singlescale",
            f"dc vinput 0 {vdd:g} {step:g}",
            f"wrdata {data} v(probe)",
            ".endc",
            ".end"]
    with open(path, "w") as file:
        file.write("\n".join(deck) + "\n")
    return os.path.join(os.path.dirname(path), data)


def run_ngspice(deck, data, points, timeout, ignored):
    folder = os.path.dirname(deck)
    if os.path.exists(data):
        os.remove(data)
    log = os.path.splitext(deck)[0] + ".log"
    try:
        run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, capture_output=True,
                             text=True, timeout=timeout)
    except FileNotFoundError:
        raise MarginError("ngspice is not on PATH")
    except subprocess.TimeoutExpired:
        raise MarginError(f"ngspice ran past {timeout} s on {deck}")
    output = run.stdout + run.stderr
    with open(log, "w") as file:
        file.write(output)
    for line in output.splitlines():
        found = NGSPICE_IGNORED.search(line)
        if found:
            ignored.add(found.group(1))
        elif NGSPICE_FAILURES.search(line):
            raise MarginError(f"ngspice failed on {deck}: {line.strip()} (see {log})")
    if run.returncode != 0:
        raise MarginError(f"ngspice exited with {run.returncode} on {deck} (see {log})")
    if not os.path.isfile(data):
        raise MarginError(f"ngspice wrote no sweep for {deck} (see {log})")
    try:
        sweep = numpy.loadtxt(data, ndmin=2)
    except ValueError as fault:
        raise MarginError(f"cannot read the sweep {data}: {fault}")
    if sweep.shape != (points, 2):
        raise MarginError(f"the sweep {data} has {sweep.shape[0]} points, expected {points}")
    return sweep[:, 0], sweep[:, 1]


# UNITY-GAIN POINTS
def crossings(vin, vout):
    """Inputs where the slope of the transfer passes -1, with the direction of the passage."""
    excess = numpy.gradient(vout, vin) + 1.0
    points = []
    for index in numpy.nonzero(numpy.sign(excess[:-1]) != numpy.sign(excess[1:]))[0]:
        fraction = excess[index] / (excess[index] - excess[index + 1])
        points.append((vin[index] + fraction * (vin[index + 1] - vin[index]),
                       "falling" if excess[index] > 0 else "rising"))
    return points


def unity_gain(vin, vout, vdd, step, what):
    if not (vout[0] > 0.9 * vdd and vout[-1] < 0.1 * vdd):
        raise MarginError(f"{what}: transfer is not inverting with full swing (output {vout[0]:.3f} V at "
                          f"input 0 V, {vout[-1]:.3f} V at input {vdd:g} V)")
    fine = crossings(vin, vout)
    kinds = [kind for _, kind in fine]
    if kinds != ["falling", "rising"]:
        listed = ", ".join(f"{point * 1000:.1f} mV" for point, _ in fine) or "none"
        raise MarginError(f"{what}: expected two unity-gain points, found {len(fine)} ({listed})")
    # The same points from every other sample must agree, or the slope is not trustworthy.
    coarse = crossings(vin[::2], vout[::2])
    if len(coarse) != 2 or max(abs(a[0] - b[0]) for a, b in zip(fine, coarse)) > 2 * step:
        raise MarginError(f"{what}: unity-gain points move with the sample spacing "
                          f"({[round(p * 1000, 2) for p, _ in fine]} against {[round(p * 1000, 2) for p, _ in coarse]} mV)")
    return fine[0][0], fine[1][0]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--vt", nargs="+", default=list(VT_FLAVOURS), choices=VT_FLAVOURS)
    parser.add_argument("--step", type=float, default=0.0005)
    parser.add_argument("--inverter", default="INV", help="cell family of the smallest inverter")
    parser.add_argument("--models", help="folder of the model cards (default KIT/models/ngspice)")
    parser.add_argument("--osdi", help="compiled device model (default KIT/models/osdi/bsimcmg.osdi)")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()
    started = time.time()
    if os.path.exists(args.out):
        os.remove(args.out)
    if args.step > 0.001:
        raise MarginError(f"a sweep step of {args.step * 1000:g} mV is coarser than 1 mV")
    models = args.models or os.path.join(args.kit, "models", "ngspice")
    osdi = need_file(args.osdi or os.path.join(args.kit, "models", "osdi", "bsimcmg.osdi"), "compiled device model")
    removed = set(open(need_file(os.path.join(args.view, "removed.txt"), "list of removed cells")).read().split())

    # CORNERS AND CELLS
    corners = {}
    for corner in args.corners:
        corners[corner] = read_corner(args.view, corner)
        need_file(os.path.join(models, f"7nm_{corner}.pm"), "model file")
    first_cells = corners[args.corners[0]][1]
    flops, others = used_flops(args.netlist, first_cells, physical_cells(args.view))
    print("noise_margins: flip-flops in " + " ".join(args.netlist))
    for (family, vt), count in sorted(flops.items()):
        print(f"noise_margins:   {family} {vt}: {count} instances")
    for name, count in sorted(others.items()):
        print(f"noise_margins:   not measured: {name} ({first_cells[name]['kind']}, {count} instances)")
    families = sorted({family for family, _ in flops})

    measures = []
    for vt in args.vt:
        inverter = smallest_cell(args.inverter, vt, first_cells, removed)
        outputs = [name for name, direction in first_cells[inverter]["pins"].items() if direction == "output"]
        inputs = [name for name, direction in first_cells[inverter]["pins"].items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            raise MarginError(f"{inverter} does not have one input and one output")
        measures.append((vt, inverter, inputs[0], outputs[0]))
        for family in families:
            flop = smallest_cell(family, vt, first_cells, removed)
            variables = function_pins(parse_function(first_cells[flop]["next_state"] or ""))
            for pin in DATA_PINS:
                if pin in variables:
                    measures.append((vt, flop, pin, None))

    # NODES
    kit = {}
    plans = []
    for vt, name, pin, output in measures:
        source = need_file(os.path.join(args.kit, "netlist", f"asap7sc7p5t_28_{vt}.sp"), "kit netlist")
        if source not in kit:
            kit[source] = read_kit_netlist(source)
        cell = Cell(name, kit[source])
        net, stage = cell.stage_output(pin)
        if output:
            probe_port, node, reason = output, output, f"output pin {output}"
        else:
            node, _ = cell.gate_node(net)
            probe_port = None
            drivers = "/".join(cell.devices_on(net, "drain") + cell.devices_on(net, "source"))
            loads = "/".join(cell.devices_on(net, "gate"))
            reason = (f"net {cell.net_label(net)} at {node} ({drivers} drive it, gates of {loads}): output of "
                      f"the input stage {'/'.join(stage)}")
        copy = os.path.join(args.work, "cells", f"{name}_{pin}.sp")
        write_cell_copy(copy, cell, None if probe_port else node, source)
        plans.append((vt, name, pin, cell, probe_port, node, reason, copy))

    # SWEEPS
    rows = []
    ignored = set()
    for corner, (conditions, cells) in corners.items():
        vdd, temperature = corner_conditions(conditions, cells, {plan[1] for plan in plans})
        folder = os.path.join(args.work, corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, ".spiceinit"), "w") as init:
            init.write(f"osdi {os.path.abspath(osdi)}\n")
        model = os.path.abspath(os.path.join(models, f"7nm_{corner}.pm"))
        points = int(round(vdd / args.step)) + 1
        for vt, name, pin, cell, probe_port, node, reason, copy in plans:
            levels = {} if probe_port else hold_levels(cells[name], pin)
            held = ", ".join(f"{key}={'VDD' if level else 'VSS'}" for key, level in sorted(levels.items()))
            title = f"* {name} {pin} to {node}, {corner} {vdd:g} V {temperature:g} C" + (f", {held}" if held else "")
            deck = os.path.join(folder, f"{name}_{pin}.sp")
            data = write_deck(deck, title, model, os.path.abspath(copy), cell, probe_port, pin, levels, vdd,
                              temperature, args.step)
            vin, vout = run_ngspice(deck, data, points, args.timeout, ignored)
            what = f"{name} {pin} at {corner}"
            vil, vih = unity_gain(vin, vout, vdd, args.step, what)
            rows.append({"corner": corner, "vt": vt, "cell": name, "pin": pin, "node": node,
                         "vdd": vdd, "temperature": temperature, "vil": vil, "vih": vih,
                         "margin_low": vil, "margin_high": vdd - vih})
            print(f"noise_margins: {corner} {name:22s} {pin:2s} VIL {vil * 1000:6.1f} mV  VIH {vih * 1000:6.1f} mV  "
                  f"low {vil * 1000:6.1f} mV  high {(vdd - vih) * 1000:6.1f} mV")
            if corner == args.corners[0]:
                print(f"noise_margins:   read {reason}" + (f", held {held}" if held else ""))

    # MINIMUM PER CORNER
    for corner in corners:
        own = [row for row in rows if row["corner"] == corner]
        low = min(own, key=lambda row: row["margin_low"])
        high = min(own, key=lambda row: row["margin_high"])
        rows.append({"corner": corner, "vt": "all", "cell": "minimum", "pin": "all",
                     "node": f"low {low['cell']}/{low['pin']}; high {high['cell']}/{high['pin']}",
                     "vdd": low["vdd"], "temperature": low["temperature"], "vil": low["vil"], "vih": high["vih"],
                     "margin_low": low["margin_low"], "margin_high": high["margin_high"]})
        print(f"noise_margins: {corner} minimum low {low['margin_low'] * 1000:.1f} mV ({low['cell']} {low['pin']}), "
              f"high {high['margin_high'] * 1000:.1f} mV ({high['cell']} {high['pin']})")

    # TABLE
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    columns = ["corner", "vt", "cell", "pin", "vdd", "temperature", "vil", "vih", "margin_low", "margin_high", "node"]
    with open(args.out + ".new", "w", newline="") as file:
        writer = csv.DictWriter(file, columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:g}" if key == "temperature" else f"{value:.4f}" if isinstance(value, float)
                             else value for key, value in row.items()})
    os.replace(args.out + ".new", args.out)
    if ignored:
        print("noise_margins: model parameters that the compiled device ignores: " + ", ".join(sorted(ignored)))
    print(f"noise_margins: PASS {len(rows) - len(corners)} transfer curves, step {args.step * 1000:g} mV, "
          f"{time.time() - started:.0f} s, wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except MarginError as fault:
        print(f"noise_margins: FAIL {fault}")
        sys.exit(1)
