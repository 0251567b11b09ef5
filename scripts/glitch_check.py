#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import gzip
import json
import math
import os
import re
import sys
import time

LN2 = math.log(2.0)
INFINITE = float("inf")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "R", "RVT": "R", "L": "L", "LVT": "L", "SL": "SL", "SLVT": "SL"}
MINIMUM_CELLS = {"", "*", "min", "minimum", "all"}


class CheckError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def numbers(text):
    return [float(x) for x in re.split(r"[\s,\"\\]+", text) if x]


# LIBERTY
# Only the groups that the check reads are kept; power tables and state tables are passed over.
LIBERTY_KEEP = {"library", "lu_table_template", "cell", "pin", "bus", "bundle", "timing", "cell_rise",
                "cell_fall", "rise_transition", "fall_transition"}
LIBERTY_DELIMITERS = re.compile(r"[{};]")
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_SIMPLE = re.compile(r"^([\w.]+)\s*:\s*(.*?)\s*$", re.S)
LIBERTY_COMPLEX = re.compile(r"^([\w.]+)\s*\((.*)\)\s*$", re.S)
CONSTRAINT_ARCS = ("setup", "hold", "recovery", "removal", "skew", "min_pulse", "minimum_period",
                   "nochange", "non_seq", "max_clock_tree_path", "min_clock_tree_path")


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tree(path):
    with open_text(path) as handle:
        text = handle.read()
    text = LIBERTY_COMMENT.sub(" ", text).replace("\\\r\n", " ").replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    skipping = 0
    position = 0
    for match in LIBERTY_DELIMITERS.finditer(text):
        chunk = text[position:match.start()].strip()
        position = match.end()
        mark = match.group()
        # Statements that the file ends by a newline alone (area in some cells) precede the last one.
        if "\n" in chunk and not skipping:
            statements = liberty_statements(chunk)
            for statement in statements[:-1]:
                liberty_attribute(stack[-1], statement, path)
            chunk = statements[-1] if statements else ""
        if mark == "{":
            if skipping:
                skipping += 1
                continue
            head = LIBERTY_COMPLEX.match(chunk)
            if not head:
                raise CheckError("%s: group header not understood: %.80s" % (path, chunk))
            kind = head.group(1)
            if kind not in LIBERTY_KEEP:
                skipping = 1
                # A register or latch group marks its cell as sequential.
                if kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    stack[-1].attributes["sequential"] = kind
                continue
            group = Group(kind, head.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif mark == "}":
            if skipping:
                skipping -= 1
                continue
            if chunk:
                liberty_attribute(stack[-1], chunk, path)
            if len(stack) == 1:
                raise CheckError("%s: unbalanced braces" % path)
            stack.pop()
        elif chunk and not skipping:
            liberty_attribute(stack[-1], chunk, path)
    if len(stack) != 1 or skipping:
        raise CheckError("%s: file ends inside a group" % path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError("%s: expected one library group, found %d" % (path, len(libraries)))
    return libraries[0]


def liberty_statements(chunk):
    statements = []
    current = ""
    for line in chunk.split("\n"):
        current = (current + " " + line.strip()).strip()
        if current and current.count("(") == current.count(")") and current.count('"') % 2 == 0:
            statements.append(current)
            current = ""
    if current:
        statements.append(current)
    return statements


def liberty_attribute(group, chunk, path):
    simple = LIBERTY_SIMPLE.match(chunk)
    if simple and "(" not in simple.group(1):
        group.attributes[simple.group(1)] = simple.group(2).strip('"')
        return
    complex_ = LIBERTY_COMPLEX.match(chunk)
    if complex_:
        group.attributes[complex_.group(1)] = complex_.group(2)
        return
    raise CheckError("%s: statement not understood: %.80s" % (path, chunk))


def unit_scale(text, units, path, what):
    match = re.match(r"^\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*$", text)
    if not match or match.group(2).lower() not in units:
        raise CheckError("%s: %s %r not understood" % (path, what, text))
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    """One delay or transition table, in ps against fF, cut at the smallest input slew."""

    def __init__(self, loads, values):
        self.loads = loads
        self.values = values

    def at(self, load):
        loads, values = self.loads, self.values
        if len(loads) == 1:
            return values[0]
        for index in range(1, len(loads) - 1):
            if load <= loads[index]:
                break
        else:
            index = len(loads) - 1
        low, high = loads[index - 1], loads[index]
        return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)

    def steepest(self):
        slopes = [(self.values[i + 1] - self.values[i]) / (self.loads[i + 1] - self.loads[i])
                  for i in range(len(self.loads) - 1) if self.loads[i + 1] > self.loads[i]]
        return max(slopes) if slopes else 0.0


def liberty_table(group, templates, time_scale, cap_scale, path):
    template = templates.get(group.args, {})
    variables = [template.get("variable_1"), template.get("variable_2"), template.get("variable_3")]
    indexes = []
    for axis in (1, 2, 3):
        key = "index_%d" % axis
        text = group.attributes.get(key, template.get(key))
        indexes.append(numbers(text) if text else None)
    if "values" not in group.attributes:
        raise CheckError("%s: table %s without values" % (path, group.kind))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', group.attributes["values"])]
    if not rows:
        rows = [numbers(group.attributes["values"])]
    slew_axis = load_axis = None
    for axis, variable in enumerate(variables):
        if variable in ("input_net_transition", "input_transition_time"):
            slew_axis = axis
        elif variable in ("total_output_net_capacitance", "output_net_capacitance"):
            load_axis = axis
        elif variable:
            raise CheckError("%s: table variable %s not handled" % (path, variable))
    if group.args == "scalar" or (slew_axis is None and load_axis is None):
        return Table([0.0], [rows[0][0] * time_scale])
    if load_axis is None:
        # Slew alone: the value at the smallest slew holds for every load.
        return Table([0.0], [rows[0][0] * time_scale])
    loads = [value * cap_scale for value in indexes[load_axis]]
    if slew_axis is None:
        values = rows[0]
    elif slew_axis == 0 and load_axis == 1:
        values = rows[0]
    elif slew_axis == 1 and load_axis == 0:
        values = [row[0] for row in rows]
    else:
        raise CheckError("%s: table %s with three variables not handled" % (path, group.args))
    if len(values) != len(loads):
        raise CheckError("%s: table %s has %d values for %d loads" % (path, group.args, len(values), len(loads)))
    return Table(loads, [value * time_scale for value in values])


class Pin:
    __slots__ = ("name", "direction", "capacitance", "arcs", "function", "clock_gate_clock")

    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.capacitance = 0.0
        self.arcs = []
        self.function = ""
        self.clock_gate_clock = False


class Cell:
    __slots__ = ("name", "pins", "sequential", "clock_gate", "spans", "holding")

    def __init__(self, name, spans):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.spans = spans
        self.holding = {}

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        return self.pins.get(name.split("[")[0])

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def holding_resistance(self, pin_name, edge):
        """Largest holding resistance over the arcs of an output pin, kOhm, and how it was found.

        edge is 'fall' for the pull-down that holds a low net and 'rise' for the pull-up. The slope of
        delay against load at the smallest input slew, over ln 2, is taken on every pair of adjacent
        load points and the steepest pair kept, so the figure bounds the weakest hold.
        """
        key = (pin_name, edge)
        if key in self.holding:
            return self.holding[key]
        pin = self.pin(pin_name)
        delays = [arc[edge] for arc in pin.arcs if edge in arc]
        slope = max((table.steepest() for table in delays), default=0.0)
        if slope > 0:
            result = (slope / LN2, "delay")
        else:
            # The memories' abstract models give a delay that does not grow with load; the transition's
            # slope over ln(upper/lower) gives the resistance of an RC edge instead.
            transitions = [arc[edge + "_transition"] for arc in pin.arcs if edge + "_transition" in arc]
            slope = max((table.steepest() for table in transitions), default=0.0)
            lower, upper = self.spans[edge]
            if slope > 0 and lower > 0:
                result = (slope / math.log(upper / lower), "transition")
            else:
                result = (INFINITE, "none")
        self.holding[key] = result
        return result

    def fastest_edge(self, pin_name, load):
        """Fastest 0-100% edge in ps over the arcs and both directions at a load in fF, or None."""
        pin = self.pin(pin_name)
        best = None
        for arc in pin.arcs:
            for edge in ("rise", "fall"):
                table = arc.get(edge + "_transition")
                if table is None:
                    continue
                lower, upper = self.spans[edge]
                value = table.at(load) / (upper - lower)
                if best is None or value < best:
                    best = value
        return best


def read_liberty(path):
    library = liberty_tree(path)
    attributes = library.attributes
    time_scale = unit_scale(attributes.get("time_unit", "1ns"), {"ps": 1.0, "ns": 1000.0}, path, "time_unit")
    cap_text = attributes.get("capacitive_load_unit", "1,pf").replace(",", " ").replace('"', "")
    cap_parts = cap_text.split()
    cap_scale = unit_scale("%s%s" % (cap_parts[0], cap_parts[1]), {"ff": 1.0, "pf": 1000.0}, path,
                           "capacitive_load_unit")
    spans = {}
    for edge in ("rise", "fall"):
        lower = float(attributes.get("slew_lower_threshold_pct_" + edge, 20.0)) / 100.0
        upper = float(attributes.get("slew_upper_threshold_pct_" + edge, 80.0)) / 100.0
        spans[edge] = (lower, upper)
    voltage = float(attributes["nom_voltage"]) if "nom_voltage" in attributes else None
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args] = template.attributes
    smallest_slew = None
    for name, template in templates.items():
        variables = [template.get("variable_1"), template.get("variable_2")]
        if "total_output_net_capacitance" not in variables or "input_net_transition" not in variables:
            continue
        axis = variables.index("input_net_transition") + 1
        if template.get("index_%d" % axis):
            value = numbers(template["index_%d" % axis])[0] * time_scale
            smallest_slew = value if smallest_slew is None else min(smallest_slew, value)
    cells = {}
    for group in library.children("cell"):
        cell = Cell(group.args, spans)
        cell.sequential = "sequential" in group.attributes
        cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
        for pin_group in group.children("pin") + group.children("bus") + group.children("bundle"):
            direction = pin_group.attributes.get("direction", "")
            members = [pin_group] + pin_group.children("pin")
            for member in members:
                if member is not pin_group and "direction" in member.attributes:
                    direction = member.attributes["direction"]
                pin = Pin(member.args, direction)
                capacitance = pin_group.attributes.get("capacitance", "0")
                capacitance = member.attributes.get("capacitance", capacitance)
                rise = member.attributes.get("rise_capacitance", pin_group.attributes.get("rise_capacitance"))
                fall = member.attributes.get("fall_capacitance", pin_group.attributes.get("fall_capacitance"))
                pin.capacitance = max(float(x) for x in (capacitance, rise or 0, fall or 0)) * cap_scale
                pin.function = member.attributes.get("function", pin_group.attributes.get("function", ""))
                # A block's timing view marks an output tied inside it by same_signal "0" or "1".
                if member.attributes.get("same_signal") in ("0", "1"):
                    pin.function = member.attributes["same_signal"]
                pin.clock_gate_clock = member.attributes.get("clock_gate_clock_pin") == "true"
                timings = pin_group.children("timing")
                if member is not pin_group:
                    timings += member.children("timing")
                for timing in timings:
                    kind = timing.attributes.get("timing_type", "combinational")
                    if kind.startswith(CONSTRAINT_ARCS):
                        continue
                    arc = {"related": timing.attributes.get("related_pin", "")}
                    for table in timing.groups:
                        edge = {"cell_rise": "rise", "cell_fall": "fall", "rise_transition": "rise_transition",
                                "fall_transition": "fall_transition"}[table.kind]
                        arc[edge] = liberty_table(table, templates, time_scale, cap_scale, path)
                    pin.arcs.append(arc)
                cell.pins[member.args] = pin
        cells[cell.name] = cell
    return cells, voltage, smallest_slew


def read_libraries(paths):
    cells = {}
    voltages = set()
    smallest_slew = None
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("Liberty file %s not found" % path)
        found, voltage, slew = read_liberty(path)
        if not found:
            raise CheckError("%s: no cell" % path)
        for name, cell in found.items():
            cells.setdefault(name, cell)
            if VT_SUFFIX.search(name) and voltage is not None:
                voltages.add(round(voltage, 4))
        if slew is not None:
            smallest_slew = slew if smallest_slew is None else min(smallest_slew, slew)
    if len(voltages) != 1:
        raise CheckError("the standard-cell Liberty files give %s as supply, not one voltage" % sorted(voltages))
    return cells, voltages.pop(), smallest_slew


# SDC
# Only the port electrical lines are read. A set of ports that this reader cannot resolve fails
# the run rather than dropping the line.
def sdc_ports(text, inputs, outputs, clocks, path):
    text = text.strip()
    if text == "[all_inputs]":
        return list(inputs)
    if text == "[all_inputs -no_clocks]":
        return [port for port in inputs if port not in clocks]
    if text == "[all_outputs]":
        return list(outputs)
    match = re.match(r"^\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]$", text)
    if not match:
        raise CheckError("%s: port set %s not understood" % (path, text))
    patterns = (match.group(1) or match.group(2)).split()
    found = []
    for pattern in patterns:
        pattern = pattern.replace("\\", "").replace("[", "[[]")
        found.extend(port for port in list(inputs) + list(outputs) if fnmatch.fnmatchcase(port, pattern))
    return found


def read_sdc(paths, inputs, outputs):
    drivers = {}
    loads = {}
    clocks = set()
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("SDC %s not found" % path)
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if line.startswith("set_driving_cell"):
                cell = re.search(r"-lib_cell\s+(\S+)", line)
                pin = re.search(r"-pin\s+(\S+)", line)
                ports = re.search(r"(\[(?:all_inputs|get_ports)[^\]]*\])\s*$", line)
                if not cell or not ports:
                    raise CheckError("%s: set_driving_cell line not understood: %s" % (path, line))
                for port in sdc_ports(ports.group(1), inputs, outputs, clocks, path):
                    drivers[port] = (cell.group(1), pin.group(1) if pin else None)
            elif line.startswith("set_load"):
                match = re.match(r"^set_load\s+(?:-\S+\s+)*([\d.eE+-]+)\s+(\[.*\])\s*$", line)
                if not match:
                    raise CheckError("%s: set_load line not understood: %s" % (path, line))
                for port in sdc_ports(match.group(2), inputs, outputs, clocks, path):
                    loads[port] = float(match.group(1))
            elif line.startswith("create_clock"):
                ports = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]", line)
                if ports:
                    clocks.update((ports.group(1) or ports.group(2)).split())
    return drivers, loads, clocks


# SPEF
class Net:
    __slots__ = ("name", "line", "drivers", "receivers", "ground", "resistance", "couplings", "faults")

    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.drivers = []
        self.receivers = []
        self.ground = 0.0
        self.resistance = 0.0
        self.couplings = {}
        self.faults = []


class Spef:
    def __init__(self):
        self.names = {}
        self.ports = {}
        self.nets = []
        self.by_name = {}
        self.pins = {}
        self.cap_scale = 1.0
        self.res_scale = 1.0
        self.delimiter = ":"
        self.couplings = 0
        self.mirrored = 0
        self.both = 0


SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path):
    """Nets of a SPEF with their pins, ground capacitance, resistance and couplings by neighbour.

    A line inside a net that is not understood marks that net as unreadable; one outside every net
    stops the run.
    """
    spef = Spef()
    if not os.path.exists(path):
        raise CheckError("SPEF %s not found" % path)
    section = "header"
    net = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            try:
                # Capacitors and resistors make up most of the file, so they are tried first.
                if net is not None and head[0] != "*":
                    size = len(words)
                    if section == "*CAP" and size == 4:
                        # A coupling is kept under the other node's net name, or its pin or port name
                        # where the node is not an internal one; names resolve once every net is read.
                        first, second = words[1], words[2]
                        prefix, _, suffix = first.rpartition(delimiter)
                        if (prefix == key and suffix.isdigit()) or first in own or first == key:
                            other = second
                        else:
                            prefix, _, suffix = second.rpartition(delimiter)
                            if (prefix == key and suffix.isdigit()) or second in own or second == key:
                                other = first
                            else:
                                raise ValueError(line)
                        prefix, _, suffix = other.rpartition(delimiter)
                        if prefix and suffix.isdigit():
                            other = prefix
                        raw[other] = raw.get(other, 0.0) + float(words[3]) * cap_scale
                    elif section == "*CAP" and size == 3:
                        net.ground += float(words[2]) * cap_scale
                    elif section == "*RES" and size == 4:
                        net.resistance += float(words[3]) * res_scale
                    elif section == "*INDUC" and size == 4:
                        float(words[3])
                    else:
                        raise ValueError(line)
                elif head == "*D_NET":
                    if net is not None:
                        net.faults.append("line %d: *D_NET before *END" % number)
                    key = words[1]
                    net = Net(key, number)
                    index = len(spef.nets)
                    spef.by_name[key] = index
                    spef.nets.append(net)
                    own = set()
                    raw = {}
                    net.couplings = raw
                    cap_scale = spef.cap_scale
                    res_scale = spef.res_scale
                    delimiter = spef.delimiter
                    section = "net"
                elif head == "*END":
                    if net is None:
                        raise CheckError("%s line %d: *END outside a net" % (path, number))
                    net = None
                    section = "between"
                elif net is not None:
                    if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                        section = head
                    elif section == "*CONN" and head in ("*P", "*I"):
                        direction = words[2]
                        cell = None
                        if "*D" in words:
                            cell = words[words.index("*D") + 1]
                        entry = (head == "*P", words[1], cell, number)
                        if direction not in ("I", "O", "B"):
                            raise ValueError(direction)
                        if head == "*P":
                            # A port's direction is the design's own: an input port drives its net.
                            if direction in ("I", "B"):
                                net.drivers.append(entry)
                            if direction in ("O", "B"):
                                net.receivers.append(entry)
                        else:
                            if direction in ("O", "B"):
                                net.drivers.append(entry)
                            if direction in ("I", "B"):
                                net.receivers.append(entry)
                        spef.pins[words[1]] = index
                        own.add(words[1])
                    else:
                        raise ValueError(line)
                elif section == "header" and head in SPEF_HEADER:
                    if head == "*DELIMITER":
                        spef.delimiter = words[1]
                    elif head == "*C_UNIT":
                        spef.cap_scale = float(words[1]) * SPEF_UNITS[words[2].upper()] * 1e3
                    elif head == "*R_UNIT":
                        spef.res_scale = float(words[1]) * SPEF_UNITS[words[2].upper()]
                elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = head
                elif section == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                    spef.names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    spef.ports[words[0]] = words[1]
                elif section in ("*POWER_NETS", "*GROUND_NETS"):
                    pass
                else:
                    raise CheckError("%s line %d: not understood: %s" % (path, number, line.strip()[:100]))
            except (ValueError, IndexError, KeyError):
                if net is None:
                    raise CheckError("%s line %d: not understood: %s" % (path, number, line.strip()[:100]))
                net.faults.append("SPEF line %d not understood: %s" % (number, line.strip()[:80]))
    if net is not None:
        net.faults.append("no *END before the end of the file")
    if not spef.nets:
        raise CheckError("%s: no *D_NET" % path)

    # COUPLINGS BY NEIGHBOUR
    # The writer may list a pair in both nets or in one; a pair listed once is mirrored into the other net.
    listed = []
    for index, net in enumerate(spef.nets):
        couplings = {}
        for name, value in net.couplings.items():
            other = spef.by_name.get(name)
            if other is None:
                other = spef.pins.get(name)
            if other is None:
                net.faults.append("coupling node %s belongs to no net" % spef.names.get(name, name).replace("\\", ""))
            elif other == index:
                net.ground += value
            else:
                couplings[other] = couplings.get(other, 0.0) + value
        listed.append(couplings)
        spef.couplings += len(couplings)
    for index, couplings in enumerate(listed):
        spef.nets[index].couplings = dict(couplings)
    for index, couplings in enumerate(listed):
        for other, value in couplings.items():
            if index in listed[other]:
                spef.both += 1
            else:
                spef.nets[other].couplings[index] = value
                spef.mirrored += 1
    return spef


# NOISE MARGINS
def read_margins(path, corner):
    """Margins of one corner: rows by (cell, pin, Vt) and the least margin of the table.

    The table is CSV with a header, or JSON holding a list of rows or an object with the list under
    'rows'. A row whose cell is empty, 'min' or 'minimum' gives a minimum of the corner, which is
    taken together with the least margin over the other rows.
    """
    if not os.path.exists(path):
        raise CheckError("noise margin table %s not found" % path)
    text = open(path).read()
    if path.endswith(".json"):
        records = json.loads(text)
        if isinstance(records, dict):
            records = records.get("rows", [])
    else:
        records = list(csv.DictReader(line for line in text.splitlines() if line.strip() and not line.startswith("#")))
    rows = {}
    by_vt = collections.defaultdict(lambda: [INFINITE, INFINITE])
    least = [INFINITE, INFINITE]
    voltages = set()
    for record in records:
        record = {str(key).strip().lower(): (str(value).strip() if value is not None else "")
                  for key, value in record.items()}
        if record.get("corner", "").upper() != corner.upper():
            continue
        try:
            low = float(record["margin_low"])
            high = float(record["margin_high"])
        except (KeyError, ValueError):
            raise CheckError("%s: row without margin_low and margin_high: %s" % (path, record))
        if record.get("vdd"):
            voltages.add(round(float(record["vdd"]), 4))
        cell = record.get("cell", "")
        least = [min(least[0], low), min(least[1], high)]
        if cell.lower() in MINIMUM_CELLS:
            continue
        suffix = VT_SUFFIX.search(cell)
        vt = VT_NAMES.get(record.get("vt", "").upper()) or (suffix.group(1) if suffix else None)
        if vt is None:
            raise CheckError("%s: row for %s without a Vt flavour" % (path, cell))
        base = VT_SUFFIX.sub("", cell)
        rows[(base, record.get("pin", ""), vt)] = (low, high)
        by_vt[vt] = [min(by_vt[vt][0], low), min(by_vt[vt][1], high)]
    if least[0] == INFINITE:
        raise CheckError("%s: no margin for corner %s" % (path, corner))
    if least[0] <= 0 or least[1] <= 0:
        raise CheckError("%s: a margin at corner %s is not positive" % (path, corner))
    return rows, dict(by_vt), least, voltages


# CLASSES
def read_classes(path):
    rules = []
    if path:
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split(None, 1)
            if len(words) != 2:
                raise CheckError("%s line %d: expected CLASS REGEX" % (path, number))
            rules.append((words[0], re.compile(words[1])))
    return rules


def classify(name, rules):
    for label, pattern in rules:
        if pattern.search(name):
            return label
    return "all"


# Classes by what a net connects, where no rule table is given: the clock nets, the nets of the
# block's export, L2 and depth-return ports (the long wires over the slices), the links between the
# top and a slice, the nets inside the slices and the rest of the level's own logic.
PORT_CLASSES = (("export", re.compile(r"^exp[01]_")), ("L2 link", re.compile(r"^l2_")),
                ("depth-return bus", re.compile(r"^dep_")))


def connection_class(level, kind, ports, instances, cell_names):
    if kind == "clock":
        return "clock nets"
    for label, pattern in PORT_CLASSES:
        if any(pattern.search(port) for port in ports):
            return label
    if level == "frc_slice":
        return "slice ports" if ports else "inside the slice"
    inside = [name for name in instances if name.startswith("u_slice") and "/" in name]
    outside = [name for name in instances if not (name.startswith("u_slice") and "/" in name)]
    if inside and not outside and not ports:
        return "inside slices"
    if (inside and (outside or ports)) or "frc_slice" in cell_names:
        return "slice links"
    return "other ports" if ports else "own logic"


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Glitch peaks on quiet nets against the noise margins.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True, help="file listing the corner's Liberty files")
    parser.add_argument("--lib", action="append", default=[], help="another Liberty file (a block's view)")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--port-drivers", help="table of PORT_PATTERN CELL [PIN] for input ports")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--level", default="")
    parser.add_argument("--classes", help="rule table of CLASS REGEX lines, first match wins")
    parser.add_argument("--clock-ports", default="", help="clock ports besides the SDC's")
    parser.add_argument("--reset-names", default=r"(^|[/._])(rst_n|reset_n|presetn)\b")
    parser.add_argument("--scan-enable-names", default=r"(^|[/._])scan_en\b")
    parser.add_argument("--worst", type=int, default=30)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()
    try:
        passed = run(args, start)
    except CheckError as error:
        print("glitch_check: FAIL %s" % error)
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("glitch_check: FAIL %s\n" % error)
        return 1
    return 0 if passed else 1


def run(args, start):
    lib_paths = [line.strip() for line in open(args.libs) if line.strip()] + args.lib
    cells, vdd, smallest_slew = read_libraries(lib_paths)
    rows, by_vt, least, table_voltages = read_margins(args.margins, args.corner)
    for voltage in table_voltages:
        if abs(voltage - vdd) > 0.005:
            raise CheckError("margin table gives VDD %.3f V at %s, the Liberty files %.3f V"
                             % (voltage, args.corner, vdd))
    rules = read_classes(args.classes)
    spef = read_spef(args.spef)
    read_time = time.time() - start

    def name(net):
        return spef.names.get(net.name, net.name).replace("\\", "")

    def resolve(token):
        return spef.names.get(token, token)

    def split_pin(token):
        instance, _, pin = token.rpartition(spef.delimiter)
        return resolve(instance), pin

    port_names = {resolve(port): direction for port, direction in spef.ports.items()}
    inputs = [port.replace("\\", "") for port, direction in port_names.items() if direction in ("I", "B")]
    outputs = [port.replace("\\", "") for port, direction in port_names.items() if direction in ("O", "B")]
    sdc_drivers, sdc_loads, clock_ports = read_sdc(args.sdc, inputs, outputs)
    if args.port_drivers:
        for line in open(args.port_drivers):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (2, 3):
                raise CheckError("%s: expected PORT_PATTERN CELL [PIN]: %s" % (args.port_drivers, line.strip()))
            for port in inputs:
                if fnmatch.fnmatchcase(port, words[0].replace("[", "[[]")):
                    sdc_drivers[port] = (words[1], words[2] if len(words) == 3 else None)
    clock_ports.update(args.clock_ports.split())
    for port, (cell_name, pin_name) in sdc_drivers.items():
        if cell_name not in cells:
            raise CheckError("driving cell %s of port %s is not in the Liberty files" % (cell_name, port))

    def port_driver(port):
        cell_name, pin_name = sdc_drivers[port]
        cell = cells[cell_name]
        if pin_name is None:
            outputs_ = cell.outputs()
            if len(outputs_) != 1:
                raise CheckError("driving cell %s of %s needs -pin" % (cell_name, port))
            pin_name = outputs_[0].name
        return cell, pin_name

    # LOADS AND DRIVERS
    nets = spef.nets
    count = len(nets)
    grounded = [0.0] * count
    total = [0.0] * count
    driver_of = [None] * count
    instances = collections.defaultdict(list)
    for index, net in enumerate(nets):
        pins = 0.0
        for is_port, token, cell_name, number in net.receivers:
            if is_port:
                port = resolve(token).replace("\\", "")
                pins += sdc_loads.get(port, 0.0)
                continue
            instance, pin_name = split_pin(token)
            instances[instance].append((pin_name, index, "in", cell_name))
            if cell_name is None:
                net.faults.append("pin %s has no cell in the SPEF" % token)
                continue
            cell = cells.get(cell_name)
            if cell is None:
                net.faults.append("receiving cell %s is not in the Liberty files" % cell_name)
                continue
            pin = cell.pin(pin_name)
            if pin is None:
                net.faults.append("pin %s of %s is not in the Liberty files" % (pin_name, cell_name))
                continue
            pins += pin.capacitance
        drivers = []
        for is_port, token, cell_name, number in net.drivers:
            if is_port:
                port = resolve(token).replace("\\", "")
                if port in sdc_drivers:
                    cell, pin_name = port_driver(port)
                    drivers.append(("port " + port, cell, pin_name))
                else:
                    drivers.append(("port " + port, None, None))
                continue
            instance, pin_name = split_pin(token)
            instances[instance].append((pin_name, index, "out", cell_name))
            if cell_name is None:
                net.faults.append("driver %s has no cell in the SPEF" % token)
                continue
            cell = cells.get(cell_name)
            if cell is None:
                net.faults.append("driving cell %s is not in the Liberty files" % cell_name)
                continue
            pin = cell.pin(pin_name)
            if pin is None:
                net.faults.append("driving pin %s of %s is not in the Liberty files" % (pin_name, cell_name))
                continue
            # A block's timing view gives its output pins the load of the wire inside.
            if (is_port, token, cell_name, number) not in net.receivers:
                pins += pin.capacitance
            drivers.append((instance.replace("\\", ""), cell, pin_name))
        driver_of[index] = drivers
        grounded[index] = net.ground + pins
        total[index] = grounded[index] + sum(net.couplings.values())

    # AGGRESSOR EDGES
    # A neighbour with no driver, or driven by a constant, is quiet and counts as ground. A neighbour
    # whose driver cannot be read switches as a step, which bounds any edge.
    edge = [None] * count
    quiet = [False] * count
    for index, drivers in enumerate(driver_of):
        if not drivers:
            quiet[index] = not nets[index].drivers
            continue
        best = None
        constant = True
        for label, cell, pin_name in drivers:
            if cell is None:
                value = smallest_slew / 0.8 if smallest_slew else 0.0
                constant = False
            else:
                pin = cell.pin(pin_name)
                if pin.function.strip() in ("0", "1") and not pin.arcs:
                    continue
                constant = False
                value = cell.fastest_edge(pin_name, grounded[index])
                if value is None:
                    value = 0.0
            value = max(value, 0.0)
            best = value if best is None else min(best, value)
        if constant:
            quiet[index] = True
        edge[index] = best if best is not None else 0.0

    # CLOCK, RESET AND SCAN ENABLE NETS
    # Each kind starts from its ports and named nets and follows buffers and inverters; clocks also
    # pass clock gates from their clock pin.
    def propagate(seeds, through_gates):
        found = set(seeds)
        work = list(seeds)
        while work:
            index = work.pop()
            for is_port, token, cell_name, number in nets[index].receivers:
                if is_port:
                    continue
                cell = cells.get(cell_name)
                if cell is None or cell.sequential and not (through_gates and cell.clock_gate):
                    continue
                instance, pin_name = split_pin(token)
                pin = cell.pin(pin_name)
                single = len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and not cell.sequential
                gate = through_gates and cell.clock_gate and pin is not None and pin.clock_gate_clock
                if not (single or gate):
                    continue
                for other_pin, other, role, other_cell in instances[instance]:
                    if role == "out" and other not in found:
                        found.add(other)
                        work.append(other)
        return found

    def seeds_of(pattern, ports):
        regex = re.compile(pattern) if pattern else None
        chosen = []
        for index, net in enumerate(nets):
            label = name(net)
            if label in ports or (regex and regex.search(label)):
                chosen.append(index)
                continue
            if regex:
                for is_port, token, cell_name, number in net.drivers:
                    if not is_port and regex.search(split_pin(token)[0].replace("\\", "")):
                        chosen.append(index)
                        break
        return chosen

    kinds = {}
    for index in propagate(seeds_of(None, clock_ports), True):
        kinds[index] = "clock"
    for label, pattern in (("reset", args.reset_names), ("scan_en", args.scan_enable_names)):
        for index in propagate(seeds_of(pattern, set()), False):
            kinds.setdefault(index, label)

    # READINGS
    results = []
    faulty = []
    undriven = 0
    unloaded = 0
    bounded = 0
    estimated = 0
    quiet_couplings = 0
    quiet_capacitance = 0.0
    step_couplings = 0
    for index, net in enumerate(nets):
        label = name(net)
        if not net.drivers:
            undriven += 1
            if net.faults:
                faulty.append((label, net.faults))
            continue
        if net.faults:
            faulty.append((label, net.faults))
            continue
        margins = [INFINITE, INFINITE]
        for is_port, token, cell_name, number in net.receivers:
            if is_port:
                found = least
            else:
                base = VT_SUFFIX.sub("", cell_name)
                suffix = VT_SUFFIX.search(cell_name)
                pin_name = split_pin(token)[1]
                if suffix is None:
                    found = least
                elif (base, pin_name, suffix.group(1)) in rows:
                    found = rows[(base, pin_name, suffix.group(1))]
                elif suffix.group(1) in by_vt:
                    found = by_vt[suffix.group(1)]
                else:
                    found = least
            margins = [min(margins[0], found[0]), min(margins[1], found[1])]
        if margins[0] == INFINITE:
            unloaded += 1

        resistance = {"low": 0.0, "high": 0.0}
        how = set()
        for side, table_edge in (("low", "fall"), ("high", "rise")):
            for driver_label, cell, pin_name in driver_of[index]:
                if cell is None:
                    value, source = INFINITE, "none"
                else:
                    value, source = cell.holding_resistance(pin_name, table_edge)
                how.add(source)
                resistance[side] = max(resistance[side], value)
        if "none" in how:
            bounded += 1
        elif "transition" in how:
            estimated += 1

        ctotal = total[index]
        switching = 0.0
        peaks = {"low": 0.0, "high": 0.0}
        neighbours = []
        for other, value in net.couplings.items():
            if quiet[other]:
                quiet_couplings += 1
                quiet_capacitance += value
                continue
            switching += value
            rise = edge[other]
            if rise is None or rise <= 0:
                step_couplings += 1
            shares = {}
            for side in ("low", "high"):
                r = resistance[side] + net.resistance
                if r == INFINITE or rise is None or rise <= 0:
                    share = vdd * value / ctotal
                else:
                    tau = r * ctotal
                    share = vdd * (r * value / rise) * -math.expm1(-rise / tau)
                shares[side] = share
                peaks[side] += share
            neighbours.append((max(shares.values()), other, value, rise))
        charge = vdd * switching / ctotal if ctotal > 0 else 0.0
        ratio_a = max(charge / margins[0], charge / margins[1])
        ratio_b = max(peaks["low"] / margins[0], peaks["high"] / margins[1])
        results.append({
            "index": index, "name": label, "kind": kinds.get(index, ""),
            "class": classify(label, rules) if rules else connection_class(
                args.level, kinds.get(index, ""),
                [resolve(token).replace("\\", "") for is_port, token, cell_name, number in net.drivers + net.receivers
                 if is_port],
                [split_pin(token)[0].replace("\\", "") for is_port, token, cell_name, number
                 in net.drivers + net.receivers if not is_port],
                {cell_name for is_port, token, cell_name, number in net.drivers + net.receivers}),
            "charge": charge, "low": peaks["low"], "high": peaks["high"], "margins": margins,
            "ratio_a": ratio_a, "ratio_b": ratio_b, "resistance": resistance, "wire": net.resistance,
            "ctotal": ctotal, "switching": switching, "neighbours": neighbours,
            "driver": ", ".join("%s (%s)" % (d, c.name if c else "no driving cell") for d, c, p in driver_of[index]),
            "how": how,
        })

    failing = [r for r in results if r["ratio_b"] >= 1.0]
    failing_a = [r for r in results if r["ratio_a"] >= 1.0]
    passed = not failing and not faulty
    elapsed = time.time() - start
    write_report(args, spef, results, failing, failing_a, faulty, vdd, least, nets, edge, name, {
        "undriven": undriven, "unloaded": unloaded, "bounded": bounded, "estimated": estimated,
        "quiet_couplings": quiet_couplings, "quiet_capacitance": quiet_capacitance,
        "step_couplings": step_couplings, "read_time": read_time, "elapsed": elapsed,
        "libs": lib_paths, "kinds": kinds, "passed": passed})
    worst = max(results, key=lambda r: r["ratio_b"], default=None)
    print("glitch_check: %s %s %s, %d nets read, %d fail reading (b), %d unreadable, worst %s at %.2f of its margin, "
          "%.0f s" % (args.level or os.path.basename(args.spef), args.corner, "PASS" if passed else "FAIL",
                      len(results), len(failing), len(faulty), worst["name"] if worst else "none",
                      worst["ratio_b"] if worst else 0.0, elapsed))
    # Verdict lines by class, in the form that the crosstalk verdict reads.
    level = args.level or os.path.basename(args.spef)
    if faulty:
        print("glitch_check: FAIL %d nets cannot be read" % len(faulty))
    by_class = collections.defaultdict(list)
    for result in failing:
        by_class[result["class"]].append(result)
    for label in sorted(by_class):
        members = by_class[label]
        print("glitch_check: FAIL %s all %s ramp glitch peak at %.2f of its margin in %s (%d nets)" % (
            level, args.corner, max(r["ratio_b"] for r in members), label, len(members)))
    if passed:
        print("glitch_check: PASS %s all %s ramp, %d nets" % (level, args.corner, len(results)))
    for label, faults in faulty[:20]:
        print("glitch_check: unreadable net %s: %s" % (label, "; ".join(faults[:3])))
    for result in sorted(failing, key=lambda r: -r["ratio_b"])[:20]:
        print("glitch_check: failing net %s, reading (b) %.1f mV against %.1f mV" % (
            result["name"], 1e3 * max(result["low"], result["high"]), 1e3 * worst_margin(result)))
    return passed


def worst_margin(result):
    low, high = result["margins"]
    return low if result["low"] / low >= result["high"] / high else high


# REPORT
def write_report(args, spef, results, failing, failing_a, faulty, vdd, least, nets, edge, name, facts):
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    out = open(args.report, "w")

    def line(text=""):
        out.write(text + "\n")

    def millivolts(value):
        return "%.1f" % (1e3 * value) if value != INFINITE else "-"

    level = args.level or os.path.basename(args.spef)
    line("glitch_check: %s %s %s" % (level, args.corner, "PASS" if facts["passed"] else "FAIL"))
    line()
    line("INPUTS")
    line("  parasitics     %s" % args.spef)
    line("  Liberty        %s (%d files)" % (args.libs, len(facts["libs"])))
    for path in args.lib:
        line("  Liberty        %s" % path)
    line("  constraints    %s" % (" ".join(args.sdc) or "none"))
    line("  port drivers   %s" % (args.port_drivers or "none"))
    line("  margins        %s" % args.margins)
    line("  classes        %s" % (args.classes or "by connection: clock nets, export, L2 link, depth-return bus, "
                                               "slice links, inside the slice(s), other ports, own logic"))
    line("  supply         %.3f V (Liberty nom_voltage); least margin of the table %s mV low, %s mV high"
         % (vdd, millivolts(least[0]), millivolts(least[1])))
    line()
    line("READINGS")
    line("  (a) charge share: V = VDD * sum(Cc) / Ctotal, every switching neighbour a step.")
    line("  (b) ramp: V = sum over neighbours of VDD * (R * Cc / tr) * (1 - exp(-tr / (R * Ctotal))),")
    line("      R the driver's holding resistance plus the net's summed wire resistance, tr the")
    line("      neighbour's fastest 0-100% edge. A net passes when reading (b) stays below the least")
    line("      margin of its receivers on both sides (quiet low and quiet high).")
    line("  R: steepest slope of cell_fall (quiet low) or cell_rise (quiet high) against load at the")
    line("      smallest input slew, over ln 2, the largest over the output's arcs. Where the delay does")
    line("      not grow with load (abstract memory models) the transition's slope over ln(upper/lower")
    line("      threshold) stands in. A driver without delay arcs (tie cells) or a port without a driving")
    line("      cell leaves R unbounded, so that reading (b) equals reading (a).")
    line("      The column 'R by' names the source: delay, trans (transition slope, an estimate) or none.")
    line("  tr: the driver's output transition at the smallest input slew and the neighbour's grounded")
    line("      load (wire to ground and pins), fastest over arcs and both edges, over the library's")
    line("      slew threshold span. A port takes its SDC driving cell, else the smallest slew of the")
    line("      tables. Neighbours with no driver or a constant driver count as ground.")
    line("  Margin: a cell pin takes its own row of the margin table where there is one, else the least")
    line("      margin of the rows of its Vt flavour (name suffix _R, _L, _SL). Macros, block pins,")
    line("      output ports and cells of no flavour take the least margin of the table.")
    line()
    line("TOTALS")
    couplings = sum(len(n.couplings) for n in nets)
    line("  nets in the parasitics        %d" % len(nets))
    line("  driven nets read              %d" % len(results))
    line("  nets that cannot be read      %d (each fails the check)" % len(faulty))
    line("  nets with no driver           %d (quiet; not victims)" % facts["undriven"])
    line("  nets with no receiver         %d (no margin to meet)" % facts["unloaded"])
    line("  coupled pairs                 %d (%d listed in both nets, %d in one and mirrored)"
         % (couplings // 2, spef.both // 2, spef.mirrored))
    line("  couplings to quiet neighbours %d, %.1f fF (counted as ground)"
         % (facts["quiet_couplings"], facts["quiet_capacitance"]))
    line("  couplings taken as steps      %d (neighbour's edge unknown)" % facts["step_couplings"])
    line("  nets with R from transitions  %d (flat delay tables of abstract models; estimates)" % facts["estimated"])
    line("  nets with R unbounded         %d (driver without delay arcs; reading (b) equals (a))" % facts["bounded"])
    line("  failing reading (b)           %d" % len(failing))
    line("  over margin in reading (a)    %d (reported only)" % len(failing_a))
    line("  run time                      %.0f s, %.0f s of it reading" % (facts["elapsed"], facts["read_time"]))
    line()

    def header():
        line("  %-60s %-8s %7s %7s %7s %7s %6s %6s %6s %-5s %7s %7s" % (
            "net", "kind", "(a) mV", "(b)L mV", "(b)H mV", "marg mV", "(a)/m", "(b)/m", "R kOhm", "R by",
            "Ct fF", "Cc fF"))

    def row(result):
        margin = min(result["margins"])
        r = max(result["resistance"].values()) + result["wire"]
        source = "none" if "none" in result["how"] else "trans" if "transition" in result["how"] else "delay"
        line("  %-60s %-8s %7s %7s %7s %7s %6.2f %6.2f %6s %-5s %7.2f %7.2f" % (
            result["name"][-60:], result["kind"] or "-", millivolts(result["charge"]), millivolts(result["low"]),
            millivolts(result["high"]), millivolts(margin), result["ratio_a"], result["ratio_b"],
            "inf" if r == INFINITE else "%.2f" % r, source, result["ctotal"], result["switching"]))

    def neighbours(result):
        line("      driver %s" % result["driver"])
        for share, other, value, rise in sorted(result["neighbours"], key=lambda n: -n[0])[:5]:
            line("      %-58s Cc %6.2f fF  tr %6s ps  (b) %6.1f mV" % (
                name(nets[other])[-58:], value, "%.1f" % rise if rise else "step", 1e3 * share))

    ordered = sorted(results, key=lambda r: -r["ratio_b"])
    line("WORST %d NETS BY READING (b) AGAINST MARGIN" % args.worst)
    header()
    for result in ordered[:args.worst]:
        row(result)
        neighbours(result)
    line()

    line("WORST %d NETS BY READING (a) AGAINST MARGIN" % args.worst)
    header()
    for result in sorted(results, key=lambda r: -r["ratio_a"])[:args.worst]:
        row(result)
    line()

    line("BY CLASS")
    line("  %-16s %8s %9s %9s %8s %8s  %s"
         % ("class", "nets", "fail (b)", "over (a)", "worst(b)", "worst(a)", "worst net"))
    classes = collections.defaultdict(list)
    for result in results:
        classes[result["class"]].append(result)
    for label in sorted(classes):
        members = classes[label]
        worst = max(members, key=lambda r: r["ratio_b"])
        line("  %-16s %8d %9d %9d %8.2f %8.2f  %s" % (
            label, len(members), sum(r["ratio_b"] >= 1 for r in members), sum(r["ratio_a"] >= 1 for r in members),
            worst["ratio_b"], max(r["ratio_a"] for r in members), worst["name"]))
    line()

    for kind in ("clock", "reset", "scan_en"):
        members = [r for r in ordered if r["kind"] == kind]
        line("%s NETS (%d, %d fail reading (b))" % (kind.upper().replace("_", " "), len(members),
                                                     sum(r["ratio_b"] >= 1 for r in members)))
        if members:
            header()
            for result in members[:args.worst]:
                row(result)
        line()

    line("FAILING NETS, READING (b) (%d)" % len(failing))
    for result in sorted(failing, key=lambda r: -r["ratio_b"]):
        line("  FAIL %s (b) low %s mV high %s mV against %s / %s mV" % (
            result["name"], millivolts(result["low"]), millivolts(result["high"]),
            millivolts(result["margins"][0]), millivolts(result["margins"][1])))
    line()
    line("UNREADABLE NETS (%d)" % len(faulty))
    for label, faults in faulty:
        line("  FAIL %s: %s" % (label, "; ".join(faults)))
    out.close()


# BROKEN COPIES FOR THE SELF-TEST
def break_copy(argv):
    parser = argparse.ArgumentParser(prog="glitch_check.py break")
    parser.add_argument("kind", choices=["raise-coupling", "bad-line"])
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("--value", type=float, default=50.0, help="raised coupling, fF")
    args = parser.parse_args(argv)
    spef = read_spef(args.spef)

    def switching(net):
        return any(is_port or not (cell or "").startswith("TIE") for is_port, token, cell, number in net.drivers)

    # The victim is the driven, loaded net with the least coupling to switching neighbours, so that it
    # passes on the original file.
    chosen = None
    for index, net in enumerate(spef.nets):
        if net.faults or not switching(net) or not net.receivers:
            continue
        if not any(switching(spef.nets[other]) for other in net.couplings):
            continue
        weight = sum(net.couplings.values())
        if chosen is None or weight < chosen[0]:
            chosen = (weight, index)
    if chosen is None:
        raise CheckError("%s: no driven net with a switching neighbour" % args.spef)
    victim = spef.nets[chosen[1]]

    def neighbour(node):
        if node in spef.pins:
            return spef.pins[node]
        return spef.by_name.get(node.rpartition(spef.delimiter)[0], spef.by_name.get(node))

    done = False
    inside = False
    section = None
    with open_text(args.spef) as source, open(args.copy, "w") as copy:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0] in ("*D_NET", "*END"):
                inside = number == victim.line
            elif words and words[0].startswith("*"):
                section = words[0]
            if inside and not done:
                if args.kind == "bad-line" and section == "*CAP" and words and words[0] != "*CAP":
                    copy.write("%s this line is not SPEF\n" % words[0])
                    done = True
                elif args.kind == "raise-coupling" and section == "*CAP" and len(words) == 4:
                    others = [neighbour(node) for node in words[1:3]]
                    others = [other for other in others if other is not None and other != chosen[1]]
                    if others and switching(spef.nets[others[0]]):
                        line = "%s %s %s %g\n" % (words[0], words[1], words[2], args.value / spef.cap_scale)
                        done = True
            copy.write(line)
    if not done:
        raise CheckError("%s: no line to change in net %s" % (args.spef, victim.name))
    print(spef.names.get(victim.name, victim.name).replace("\\", ""))
    return 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "break":
        try:
            sys.exit(break_copy(sys.argv[2:]))
        except CheckError as error:
            print("glitch_check: FAIL %s" % error)
            sys.exit(1)
    sys.exit(main())
