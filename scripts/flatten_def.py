#!/usr/bin/env python3
import argparse
import re
import sys

SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "PROPERTYDEFINITIONS"}
SECTION_ORDER = ["VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS"]

# Orientations as the matrix [[a, b], [c, d]] that takes a master's coordinates into the placed ones.
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0),
}
MATRIX_ORIENTATION = {matrix: name for name, matrix in ORIENTATIONS.items()}

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHAPE_KEYWORDS = {"RECT", "POLYGON", "VIA"}
WIRING_CONTINUATION = {"SHAPE", "STYLE", "MASK"}

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)((?:\s+-?\d+)?)\s*\)")
RELATIVE_RECT = re.compile(r"\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*([^()]*?)\s*\)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\([^()]*\))*)")


class DefError(Exception):
    pass


def fail(message):
    print(f"flatten_def: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Names are matched without DEF escapes, so q_data\[3\] and q_data[3] are one pin.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


# DEF READER
# Yields ("line", text), ("begin", section, count, text), ("statement", section, text) and
# ("end", section, text). Each section's statements are counted against its header.
def def_events(path):
    section = None
    declared = 0
    seen = 0
    pending = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in SECTIONS:
                    section = words[0]
                    seen = 0
                    if section == "PROPERTYDEFINITIONS":
                        declared = None
                    elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        declared = int(words[1])
                    else:
                        raise DefError(f"{path}:{number}: cannot read the section header '{stripped}'")
                    yield ("begin", section, declared, line)
                elif words[:1] == ["BEGINEXT"]:
                    raise DefError(f"{path}:{number}: extension sections are not read")
                else:
                    yield ("line", line)
                continue
            if not pending and stripped == f"END {section}":
                if declared is not None and seen != declared:
                    raise DefError(f"{path}: section {section} declares {declared} statements but holds {seen}")
                yield ("end", section, line)
                section = None
                continue
            if not stripped and not pending:
                continue
            pending.append(line)
            if stripped == ";" or stripped.endswith(" ;"):
                seen += 1
                yield ("statement", section, "".join(pending))
                pending = []
    if section is not None or pending:
        raise DefError(f"{path}: ends inside section {section}")


# LEF
class Technology:
    def __init__(self):
        self.units = None
        self.widths = {}
        self.vias = {}
        self.sizes = {}

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"#[^\n]*", "", text)
        for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"\bTYPE\s+ROUTING\b", block.group(2)):
                width = re.search(r"\bWIDTH\s+([\d.]+)\s*;", block.group(2))
                if width:
                    self.widths[block.group(1)] = float(width.group(1))
        for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            shapes = []
            layer = None
            for statement in block.group(2).split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                elif words[:1] in (["VIARULE"], ["POLYGON"]):
                    shapes = None
                    break
            self.vias[block.group(1)] = shapes
        for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(2))
            if size:
                self.sizes[block.group(1)] = (float(size.group(1)), float(size.group(2)))

    def size(self, master, units):
        if master not in self.sizes:
            raise DefError(f"no LEF gives the size of {master}")
        width, height = self.sizes[master]
        return (round(width * units), round(height * units))

    def via_symmetric(self, name, units):
        shapes = self.vias.get(name)
        if not shapes:
            return False
        boxes = {(layer, tuple(round(value * units) for value in box)) for layer, box in shapes}
        return symmetric_boxes(boxes)


def symmetric_boxes(boxes):
    mirrored_x = {(layer, (-x2, y1, -x1, y2)) for layer, (x1, y1, x2, y2) in boxes}
    mirrored_y = {(layer, (x1, -y2, x2, -y1)) for layer, (x1, y1, x2, y2) in boxes}
    return mirrored_x == boxes and mirrored_y == boxes


def normalise_boxes(boxes):
    return {(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))) for layer, (x1, y1, x2, y2) in boxes}


# DEF VIAS AND NONDEFAULT RULES
def via_name(statement):
    return statement.split()[1]


# A via made by rule is symmetric when it has no origin, offset or cut pattern; a via of rectangles
# when its shapes mirror onto themselves about both axes.
def def_via_symmetric(statement):
    words = statement.split()
    if "+ VIARULE" in " ".join(words):
        for keyword in ("+ PATTERN", "+ POLYGON"):
            if keyword in statement:
                return False
        origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", statement)
        if origin and (int(origin.group(1)) or int(origin.group(2))):
            return False
        offset = re.search(r"\+\s*OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if offset and any(int(value) for value in offset.groups()):
            return False
        return True
    if "POLYGON" in statement:
        return False
    boxes = {(layer, (int(x1), int(y1), int(x2), int(y2))) for layer, x1, y1, x2, y2 in re.findall(
        r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)}
    return bool(boxes) and symmetric_boxes(normalise_boxes(boxes))


def ndr_widths(statement, technology, units):
    widths = {layer: round(width * units) for layer, width in technology.widths.items()}
    for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement):
        widths[layer] = int(width)
    if "WIREEXT" in statement:
        raise DefError(f"nondefault rule {statement.split()[1]} sets a wire extension, which is not compared")
    return widths


def same_text(first, second):
    return first.split() == second.split()


# NET STATEMENTS
class Net:
    def __init__(self, statement):
        head = NET_HEAD.match(statement)
        if not head:
            raise DefError(f"cannot read the net '{statement[:120].strip()}'")
        self.name = head.group(1)
        if self.name == "MUSTJOIN":
            raise DefError("MUSTJOIN nets are not read")
        self.connections = []
        for connection in CONNECTION.findall(head.group(2)):
            words = connection.split()
            if len(words) < 2:
                raise DefError(f"net {self.name}: cannot read the connection '( {connection} )'")
            self.connections.append((words[0], words[1], " ".join(words[2:])))
        self.clauses = split_clauses(statement[head.end():], self.name)

    def attributes(self):
        return [clause for kind, clause in self.clauses if kind == "attribute"]

    def wiring(self):
        return [(kind, clause) for kind, clause in self.clauses if kind != "attribute"]

    def rule(self):
        for clause in self.attributes():
            words = clause.split()
            if words[1] == "NONDEFAULTRULE":
                return words[2]
        return None


# The body after the connections is cut into clauses at each '+' that opens a new statement; in
# special wiring '+ SHAPE', '+ STYLE' and '+ MASK' belong to the wire before them.
def split_clauses(body, name):
    text = body.strip()
    if not text.endswith(";"):
        raise DefError(f"net {name}: statement does not end with ';'")
    text = text[:-1]
    clauses = []
    for match in re.finditer(r"\+\s+(\S+)((?:(?!\+\s+\S).)*)", text, re.S):
        keyword = match.group(1)
        if keyword in WIRING_CONTINUATION and clauses and clauses[-1][0] != "attribute":
            clauses[-1] = (clauses[-1][0], clauses[-1][1] + " " + match.group(0))
            continue
        if keyword in WIRING_KEYWORDS:
            kind = keyword
        elif keyword in SHAPE_KEYWORDS:
            kind = "shape"
        elif keyword in ("SHIELD", "SHIELDNET", "SUBNET"):
            raise DefError(f"net {name}: '+ {keyword}' is not read")
        else:
            kind = "attribute"
        clauses.append((kind, match.group(0)))
    leftover = re.sub(r"\+\s+(\S+)((?:(?!\+\s+\S).)*)", "", text, flags=re.S).strip()
    if leftover:
        raise DefError(f"net {name}: cannot read '{leftover[:80]}'")
    return clauses


# GEOMETRY OF ONE COPY
class Copy:
    def __init__(self, instance, orientation, location, size):
        if orientation not in ("N", "FN", "FS", "S"):
            raise DefError(f"{instance} is placed {orientation}; only N, FN, FS and S are mapped")
        self.instance = instance
        self.prefix = instance + "/"
        self.orientation = orientation
        self.matrix = ORIENTATIONS[orientation]
        self.scale_x = self.matrix[0]
        self.scale_y = self.matrix[3]
        width, height = size
        self.offset_x = location[0] + (width if self.scale_x < 0 else 0)
        self.offset_y = location[1] + (height if self.scale_y < 0 else 0)
        self.flipped = orientation != "N"

    def x(self, value):
        return self.offset_x + self.scale_x * value

    def y(self, value):
        return self.offset_y + self.scale_y * value

    def point(self, match):
        x, y, extension = match.group(1), match.group(2), match.group(3)
        x = x if x == "*" else str(self.x(int(x)))
        y = y if y == "*" else str(self.y(int(y)))
        return f"( {x} {y}{extension} )"

    def relative_rect(self, match):
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        if self.scale_x < 0:
            x1, x2 = -x2, -x1
        if self.scale_y < 0:
            y1, y2 = -y2, -y1
        return f"RECT ( {x1} {y1} {x2} {y2} )"

    def wiring(self, text):
        if re.search(r"\bDO\s+\d+\s+BY\b", text):
            raise DefError("via arrays (DO ... BY) in wiring are not mapped")
        text = RELATIVE_RECT.sub(self.relative_rect, text)
        return POINT.sub(self.point, text)

    def component(self, statement, technology, units):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"cannot read the component '{statement.strip()[:120]}'")
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise DefError(f"component {name} is not placed")
        rest = statement[:place.start()] + statement[place.end():]
        rest = " ".join(rest.split()[3:-1])
        for keyword in re.findall(r"\+\s*(\S+)", rest):
            if keyword not in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER"):
                raise DefError(f"component {name}: '+ {keyword}' is not mapped")
        status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        if orientation not in ORIENTATIONS:
            raise DefError(f"component {name} has the orientation {orientation}")
        width, height = technology.size(master, units)
        if ORIENTATIONS[orientation][0] == 0:
            width, height = height, width
        new_x = self.x(x) if self.scale_x > 0 else self.x(x + width)
        new_y = self.y(y) if self.scale_y > 0 else self.y(y + height)
        new_orientation = MATRIX_ORIENTATION[compose(self.matrix, ORIENTATIONS[orientation])]
        halo = re.search(r"\+\s*HALO\s+(SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        if halo:
            left, bottom, right, top = halo.group(2, 3, 4, 5)
            if self.scale_x < 0:
                left, right = right, left
            if self.scale_y < 0:
                bottom, top = top, bottom
            rest = rest.replace(halo.group(0), f"+ HALO {halo.group(1) or ''}{left} {bottom} {right} {top}")
        rest = f" {rest}" if rest else ""
        return (f"    - {self.prefix}{name} {master}{rest} + {status} ( {new_x} {new_y} ) {new_orientation} ;\n")


# SLICE
class Slice:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.vias = []
        self.rules = []
        self.components = []
        self.pins = {}
        self.special = []
        self.nets = []
        for event in def_events(path):
            if event[0] == "line":
                words = event[1].split()
                if not words:
                    continue
                if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    self.header[words[0]] = " ".join(words)
                elif words[0] in ("ROW", "TRACKS", "GCELLGRID", "END", "HISTORY"):
                    continue
                else:
                    raise DefError(f"{path}: '{event[1].strip()}' is not mapped into the copies")
            elif event[0] == "statement":
                section, text = event[1], event[2]
                if section == "VIAS":
                    self.vias.append(text)
                elif section == "NONDEFAULTRULES":
                    self.rules.append(text)
                elif section == "COMPONENTS":
                    self.components.append(text)
                elif section == "PINS":
                    self.read_pin(text)
                elif section == "SPECIALNETS":
                    self.special.append(Net(text))
                elif section == "NETS":
                    self.nets.append(text)
                elif section in ("BLOCKAGES", "PROPERTYDEFINITIONS"):
                    continue
                else:
                    raise DefError(f"{path}: section {section} is not mapped into the copies")
        self.units = int(self.header["UNITS"].split()[3])
        die = [int(value) for value in re.findall(r"-?\d+", self.header["DIEAREA"])]
        if len(die) != 4 or die[0] != 0 or die[1] != 0:
            raise DefError(f"{path}: the die area must be one rectangle from ( 0 0 ): {self.header['DIEAREA']}")
        self.size = (die[2], die[3])

    def read_pin(self, text):
        words = text.split()
        name = words[1]
        net = re.search(r"\+\s*NET\s+(\S+)", text)
        if not net:
            raise DefError(f"{self.path}: pin {name} names no net")
        shapes = []
        for port in re.split(r"\+\s*PORT\b", text):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            matrix = ORIENTATIONS[place.group(3)]
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = []
                for x, y in ((int(x1), int(y1)), (int(x2), int(y2))):
                    corners.append((origin[0] + matrix[0] * x + matrix[1] * y,
                                    origin[1] + matrix[2] * x + matrix[3] * y))
                shapes.append((layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                       max(c[0] for c in corners), max(c[1] for c in corners))))
        self.pins[plain(name)] = (net.group(1), shapes, "+ SPECIAL" in text)


# TOP
class Top:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.header = {}
        self.vias = {}
        self.rules = {}
        self.slices = {}
        self.slice_nets = {}
        self.special = {}
        self.net_count = 0
        self.component_count = 0
        self.sections = set()

    def read(self, master):
        for event in def_events(self.path):
            if event[0] == "line":
                words = event[1].split()
                if words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
                    self.header[words[0]] = " ".join(words)
                continue
            if event[0] == "begin":
                self.sections.add(event[1])
                continue
            if event[0] != "statement":
                continue
            section, text = event[1], event[2]
            if section == "VIAS":
                self.vias[via_name(text)] = text
            elif section == "NONDEFAULTRULES":
                self.rules[text.split()[1]] = text
            elif section == "COMPONENTS":
                self.component_count += 1
                words = text.split()
                if len(words) > 2 and words[2] == master:
                    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                    if not place:
                        raise DefError(f"{self.path}: {words[1]} is not placed")
                    self.slices[words[1]] = ((int(place.group(1)), int(place.group(2))), place.group(3))
            elif section == "SPECIALNETS":
                net = Net(text)
                self.special[net.name] = net
            elif section == "NETS":
                self.net_count += 1
                head = NET_HEAD.match(text)
                if not head:
                    raise DefError(f"{self.path}: cannot read the net '{text[:120].strip()}'")
                if any(connection.split()[0] in self.slices for connection in CONNECTION.findall(head.group(2))):
                    net = Net(text)
                    self.slice_nets[net.name] = net
        self.units = int(self.header["UNITS"].split()[3])


# BOUNDARY NETS
# Each slice pin of each copy is joined to the top net that names it, or for a supply to the top's
# special net that connects every instance's pin of that name.
def boundary_map(top, slice_def, copies):
    pin_net = {}
    for net in list(top.slice_nets.values()) + list(top.special.values()):
        for instance, pin, _ in net.connections:
            if instance in copies:
                key = (instance, plain(pin))
                if key in pin_net and pin_net[key] != net.name:
                    raise DefError(f"pin {pin} of {instance} is on two top nets, {pin_net[key]} and {net.name}")
                pin_net[key] = net.name
    for net in top.special.values():
        for instance, pin, _ in net.connections:
            if instance == "*":
                for copy in copies:
                    pin_net.setdefault((copy, plain(pin)), net.name)
    faults = []
    missing = sorted(f"{copy}/{pin}" for copy in copies for pin in slice_def.pins if (copy, pin) not in pin_net)
    if missing:
        faults.append(f"{len(missing)} slice pins have no top net: {' '.join(missing[:10])}")
    unknown = sorted(f"{instance}/{pin}" for instance, pin in pin_net if pin not in slice_def.pins)
    if unknown:
        faults.append(f"{len(unknown)} top connections name pins that the slice does not have: {' '.join(unknown[:10])}")
    if faults:
        raise DefError("; ".join(faults))
    return pin_net


def slice_net_pins(net):
    return [plain(pin) for instance, pin, _ in net.connections if instance == "PIN"]


# FLAT NETS
class Merger:
    def __init__(self, top, slice_def, copies, technology, via_renames, rule_renames, rules):
        self.top = top
        self.slice = slice_def
        self.copies = copies
        self.technology = technology
        self.via_renames = via_renames
        self.rule_renames = rule_renames
        self.rules = rules
        self.pin_net = boundary_map(top, slice_def, copies)
        self.rules_seen = {}

    def rename_text(self, text):
        if self.via_renames:
            text = re.sub(r"(?<!\S)(%s)(?!\S)" % "|".join(re.escape(name) for name in self.via_renames),
                          lambda match: self.via_renames[match.group(1)], text)
        if self.rule_renames:
            text = re.sub(r"(?<!\S)(%s)(?!\S)" % "|".join(re.escape(name) for name in self.rule_renames),
                          lambda match: self.rule_renames[match.group(1)], text)
        return text

    def flat_name(self, copy, net):
        pins = slice_net_pins(net)
        targets = {self.pin_net[(copy.instance, pin)] for pin in pins}
        if len(targets) > 1:
            raise DefError(f"slice net {net.name} joins pins {' '.join(pins)}, which are on different top nets "
                           f"of {copy.instance}: {' '.join(sorted(targets))}")
        if targets:
            return targets.pop()
        return copy.prefix + net.name

    def connections(self, copy, net):
        joined = []
        for instance, pin, extra in net.connections:
            if instance == "PIN":
                continue
            if instance == "*":
                joined.append(f"( * {pin} )")
                continue
            joined.append(f"( {copy.prefix}{instance} {pin}{' ' + extra if extra else ''} )")
        return joined

    def wiring(self, copy, net):
        return [(kind, copy.wiring(self.rename_text(clause))) for kind, clause in net.wiring()]

    # A slice net joined to a top net keeps the top net's rule; its wires are the same only when both
    # rules give every layer the same width, which is checked.
    def check_rule(self, top_net, slice_rule):
        key = (top_net.name, slice_rule)
        if key in self.rules_seen:
            return
        self.rules_seen[key] = True
        top_rule = top_net.rule()
        if top_rule == slice_rule:
            return
        units = self.top.units
        defaults = ndr_widths("", self.technology, units)
        top_widths = ndr_widths(self.top.rules[top_rule], self.technology, units) if top_rule else defaults
        slice_widths = ndr_widths(self.rules[slice_rule], self.technology, units) if slice_rule else defaults
        if top_widths != slice_widths:
            raise DefError(f"net {top_net.name} has rule {top_rule or 'default'} at the top and "
                           f"{slice_rule or 'default'} in the slice, with different wire widths")

    def merged_statement(self, net, parts, top_connections_drop):
        connections = [f"( {instance} {pin}{' ' + extra if extra else ''} )"
                       for instance, pin, extra in net.connections if instance not in top_connections_drop]
        wiring = list(net.wiring())
        for copy, part in parts:
            for connection in self.connections(copy, part):
                if connection not in connections:
                    connections.append(connection)
            for kind, clause in self.wiring(copy, part):
                wiring = append_wiring(wiring, kind, clause)
        return format_net(net.name, connections, net.attributes(), wiring)


def append_wiring(wiring, kind, clause):
    if kind in WIRING_KEYWORDS:
        for index, (existing, text) in enumerate(wiring):
            if existing in WIRING_KEYWORDS:
                body = re.sub(r"^\+\s+\S+\s*", "", clause.strip())
                wiring[index] = (existing, text.rstrip() + "\n      NEW " + body)
                return wiring
    wiring.append((kind, clause))
    return wiring


# Attributes go ahead of the wiring, since a reader may take a rule named after the wires for only
# the wires that follow it.
def format_net(name, connections, attributes, wiring):
    lines = [f"    - {name} " + " ".join(connections)]
    for clause in attributes + [text for _, text in wiring]:
        lines.append("      " + " ".join(clause.split()) if "\n" not in clause.strip()
                     else "      " + clause.strip())
    return "\n".join(lines) + " ;\n"


# CHECK OF THE PLACEMENT
# Every boundary pin, placed with its copy, must touch the wiring of its top net: a segment on its
# layer that crosses it, or a via on it that reaches its layer. A wrong orientation or offset fails
# here.
def wiring_touches(clauses, layer, box, via_layers):
    for kind, clause in clauses:
        if kind not in WIRING_KEYWORDS:
            continue
        for segment in re.split(r"\bNEW\b", re.sub(r"^\+\s+\S+", "", clause.strip())):
            tokens = re.findall(r"\([^()]*\)|\S+", segment)
            if not tokens:
                continue
            current = tokens[0]
            last = None
            previous = None
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token[1:-1].split()
                    if previous in ("RECT", "VIRTUAL") or len(values) > 3:
                        previous = token
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if current == layer and (point_in(box, (x, y)) or
                                             (last is not None and segment_meets(last, (x, y), box))):
                        return True
                    last = (x, y)
                elif token in via_layers and last is not None:
                    layers = via_layers[token]
                    if layer in layers and point_in(box, last):
                        return True
                    others = [name for name in layers if name != current]
                    if current in layers and len(others) == 1:
                        current = others[0]
                previous = token
    return False


def point_in(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def segment_meets(start, end, box):
    x1, x2 = sorted((start[0], end[0]))
    y1, y2 = sorted((start[1], end[1]))
    return x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]


def via_layer_table(top, slice_def, technology):
    metals = set(technology.widths)
    table = {}
    for name, shapes in technology.vias.items():
        if shapes:
            table[name] = {layer for layer, _ in shapes} & metals
    for text in list(top.vias.values()) + slice_def.vias:
        name = via_name(text)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
        if layers:
            table[name] = {layers.group(1), layers.group(2)}
        else:
            table[name] = set(re.findall(r"\+\s*RECT\s+(\S+)", text)) & metals
    return table


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Merge the slice's DEF into each slice copy of the top's DEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--master", default="frc_slice")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        flatten(arguments)
    except (DefError, OSError) as error:
        fail(str(error))


def flatten(arguments):
    technology = Technology()
    for path in arguments.lef:
        technology.read(path)
    top = Top(arguments.top)
    top.read(arguments.master)
    slice_def = Slice(arguments.slice)
    for key in ("UNITS", "DIVIDERCHAR", "BUSBITCHARS"):
        if top.header.get(key) != slice_def.header.get(key):
            raise DefError(f"{key} differs: top '{top.header.get(key)}', slice '{slice_def.header.get(key)}'")
    units = top.units

    # SLICE COPIES
    found = sorted(top.slices)
    if found != sorted(SLICE_INSTANCES):
        raise DefError(f"the top holds {len(found)} instances of {arguments.master} ({' '.join(found) or 'none'}), "
                       f"expected {' '.join(SLICE_INSTANCES)}")
    lef_size = technology.size(arguments.master, units) if arguments.master in technology.sizes else None
    if lef_size and lef_size != slice_def.size:
        raise DefError(f"the slice's die {slice_def.size} differs from its LEF size {lef_size}")
    copies = {}
    for instance in SLICE_INSTANCES:
        location, orientation = top.slices[instance]
        copies[instance] = Copy(instance, orientation, location, slice_def.size)

    # VIAS
    via_renames = {}
    new_vias = []
    for text in slice_def.vias:
        name = via_name(text)
        if name in top.vias:
            if same_text(top.vias[name], text):
                continue
            renamed = f"{arguments.master}_{name}"
            while renamed in top.vias:
                renamed += "_"
            via_renames[name] = renamed
            text = text.replace(f"- {name} ", f"- {renamed} ", 1)
        new_vias.append(text)
    if any(copy.flipped for copy in copies.values()):
        asymmetric = [via_name(text) for text in slice_def.vias if not def_via_symmetric(text)]
        asymmetric += [name for name, shapes in technology.vias.items()
                       if not technology.via_symmetric(name, units)]
        used = set()
        if asymmetric:
            pattern = re.compile(r"(?<!\S)(%s)(?!\S)" % "|".join(re.escape(name) for name in asymmetric))
            for text in slice_def.nets + [" ".join(c for _, c in net.clauses) for net in slice_def.special]:
                used.update(pattern.findall(text))
        if used:
            raise DefError(f"vias {' '.join(sorted(used))} are not symmetric and cannot be mirrored into the "
                           f"flipped copies")

    # NONDEFAULT RULES
    rule_renames = {}
    new_rules = []
    renamed_rules = {}
    for text in slice_def.rules:
        name = text.split()[1]
        if name in top.rules:
            if same_text(top.rules[name], text):
                renamed_rules[name] = text
                continue
            renamed = f"{arguments.master}_{name}"
            while renamed in top.rules:
                renamed += "_"
            rule_renames[name] = renamed
            text = text.replace(f"- {name}", f"- {renamed}", 1)
            name = renamed
        new_rules.append(text)
        renamed_rules[name] = text

    merger = Merger(top, slice_def, copies, technology, via_renames, rule_renames, renamed_rules)

    # SLICE NETS BY DESTINATION
    joined_parts = {}
    internal_count = 0
    parsed_nets = []
    for text in slice_def.nets:
        net = Net(text)
        if not slice_net_pins(net):
            parsed_nets.append((net, False))
            internal_count += 1
            continue
        parsed_nets.append((net, True))
        for copy in copies.values():
            name = merger.flat_name(copy, net)
            if name not in top.slice_nets:
                if name in top.special:
                    raise DefError(f"slice net {net.name} of {copy.instance} reaches the top's special net {name}, "
                                   f"which only supplies may")
                raise DefError(f"slice net {net.name} of {copy.instance} maps to {name}, which is no top net")
            rule = net.rule()
            merger.check_rule(top.slice_nets[name], rule_renames.get(rule, rule))
            joined_parts.setdefault(name, []).append((copy, net))

    special_parts = {}
    new_special = []
    for net in slice_def.special:
        for copy in copies.values():
            name = merger.flat_name(copy, net)
            if name in top.special:
                special_parts.setdefault(name, []).append((copy, net))
            elif name in top.slice_nets or name.startswith(copy.prefix):
                new_special.append((name, copy, net))
            else:
                raise DefError(f"slice special net {net.name} of {copy.instance} maps to {name}, which is no top net")

    # PLACEMENT CHECK
    via_layers = via_layer_table(top, slice_def, technology)
    unrouted = []
    dangling = []
    untouched = []
    checked = 0
    for (instance, pin), name in sorted(merger.pin_net.items()):
        net_name, shapes, special = slice_def.pins[pin]
        if special or name in top.special:
            continue
        top_net = top.slice_nets[name]
        if not top_net.wiring():
            if len(top_net.connections) > 1:
                unrouted.append(f"{instance}/{pin}")
            else:
                dangling.append(f"{instance}/{pin}")
            continue
        checked += 1
        copy = copies[instance]
        placed = []
        for layer, (x1, y1, x2, y2) in shapes:
            xs = sorted((copy.x(x1), copy.x(x2)))
            ys = sorted((copy.y(y1), copy.y(y2)))
            placed.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        if not any(wiring_touches(top_net.wiring(), layer, box, via_layers) for layer, box in placed):
            untouched.append(f"{instance}/{pin}")
    if unrouted:
        raise DefError(f"{len(unrouted)} top nets to slice pins have no wiring: {' '.join(unrouted[:10])}")
    if untouched:
        raise DefError(f"{len(untouched)} slice pins, placed with their copy, touch no wire of their top net: "
                       f"{' '.join(untouched[:10])}")

    # OUTPUT
    net_total = top.net_count + internal_count * len(copies)
    special_total = len(top.special) + len(new_special)
    component_total = top.component_count - len(copies) + len(slice_def.components) * len(copies)
    written = {"VIAS": False, "NONDEFAULTRULES": False}
    with open(arguments.output, "w") as out:
        section = None
        skip = False
        for event in def_events(arguments.top):
            kind = event[0]
            if kind == "line":
                out.write(event[1])
                continue
            if kind == "begin":
                section = event[1]
                for pending in SECTION_ORDER[:SECTION_ORDER.index(section)] if section in SECTION_ORDER else []:
                    if pending == "VIAS" and not written["VIAS"] and new_vias:
                        out.write(f"VIAS {len(new_vias)} ;\n{''.join(new_vias)}END VIAS\n")
                        written["VIAS"] = True
                    if pending == "NONDEFAULTRULES" and not written["NONDEFAULTRULES"] and new_rules:
                        out.write(f"NONDEFAULTRULES {len(new_rules)} ;\n{''.join(new_rules)}END NONDEFAULTRULES\n")
                        written["NONDEFAULTRULES"] = True
                if section == "VIAS":
                    out.write(f"VIAS {len(top.vias) + len(new_vias)} ;\n")
                elif section == "NONDEFAULTRULES":
                    out.write(f"NONDEFAULTRULES {len(top.rules) + len(new_rules)} ;\n")
                elif section == "COMPONENTS":
                    out.write(f"COMPONENTS {component_total} ;\n")
                elif section == "SPECIALNETS":
                    out.write(f"SPECIALNETS {special_total} ;\n")
                elif section == "NETS":
                    out.write(f"NETS {net_total} ;\n")
                else:
                    out.write(event[3])
                continue
            if kind == "statement":
                text = event[2]
                if section == "COMPONENTS":
                    words = text.split()
                    if len(words) > 2 and words[2] == arguments.master:
                        continue
                    out.write(text)
                elif section == "SPECIALNETS":
                    name = NET_HEAD.match(text).group(1)
                    if name in special_parts:
                        out.write(merger.merged_statement(top.special[name], special_parts[name], set(copies)))
                    else:
                        out.write(text)
                elif section == "NETS":
                    name = NET_HEAD.match(text).group(1)
                    if name in top.slice_nets:
                        out.write(merger.merged_statement(top.slice_nets[name], joined_parts.get(name, []),
                                                          set(copies)))
                    else:
                        out.write(text)
                else:
                    out.write(text)
                continue
            if kind == "end":
                if section == "VIAS":
                    out.write("".join(new_vias))
                    written["VIAS"] = True
                elif section == "NONDEFAULTRULES":
                    out.write("".join(new_rules))
                    written["NONDEFAULTRULES"] = True
                elif section == "COMPONENTS":
                    for copy in copies.values():
                        for text in slice_def.components:
                            out.write(copy.component(text, technology, units))
                elif section == "SPECIALNETS":
                    for name, copy, net in new_special:
                        out.write(format_net(name, merger.connections(copy, net),
                                             [merger.rename_text(c) for c in net.attributes()],
                                             merger.wiring(copy, net)))
                elif section == "NETS":
                    for copy in copies.values():
                        for net, joined in parsed_nets:
                            if joined:
                                continue
                            attributes = [merger.rename_text(clause) for clause in net.attributes()]
                            out.write(format_net(copy.prefix + net.name, merger.connections(copy, net),
                                                 attributes, merger.wiring(copy, net)))
                out.write(event[2])
                section = None

    joined_count = sum(len(parts) for parts in joined_parts.values())
    print(f"flatten_def: {arguments.output}: {len(copies)} copies of {arguments.master} "
          f"({' '.join(f'{c.instance} {c.orientation}' for c in copies.values())}), "
          f"{len(slice_def.components) * len(copies)} components, {internal_count * len(copies)} slice nets, "
          f"{joined_count} slice nets joined to {len(joined_parts)} top nets, "
          f"{checked} signal pins checked on their top wiring, {len(dangling)} on top nets with no other "
          f"connection and no wiring, {len(new_vias)} vias and {len(new_rules)} "
          f"rules added ({len(via_renames) + len(rule_renames)} renamed)")


if __name__ == "__main__":
    main()
