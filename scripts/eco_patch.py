#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist to a resynthesized one.

Registers, macros and ports keep their names between the two netlists, so both are simulated on
the same random values at those points, with the scan controls held at 0 in the routed one. A
register, macro pin or output whose input differs is changed: its cone is copied from the new
netlist, gate by gate, until it reaches a net that the routed netlist already computes. The start
gates that then drive nothing are removed.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

# Each boundary point gets 4,096 patterns at even odds, 4,096 mostly 1 and 4,096 mostly 0 (15 in 16),
# so that wide AND and OR terms also take both values.
PATTERNS = 4096
WIDTH = 3 * PATTERNS
HELD_PORTS = ("scan_en", "test_mode")


# LIBERTY
def lib_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as chan:
        return chan.read()


def parse_liberty(paths):
    """Cell -> {'pins': {pin: (direction, function)}, 'ff': (var, next_state) or None, 'seq': bool}."""
    cells = {}
    for path in paths:
        text = lib_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if match:
                kind, arg = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, arg))
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "seq": False}
                    cells[arg] = cell
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["seq"] = True
                    if kind == "ff":
                        cell["ff"] = [arg.split(",")[0].strip(), None]
                elif kind in ("pin", "bus") and cell is not None and stack[-2][0] == "cell":
                    cell["pins"].setdefault(arg, ["input", None])
                if stripped.endswith("}"):
                    stack.pop()
                continue
            if stripped.startswith("}"):
                if stack:
                    if stack[-1][0] == "cell":
                        cell = None
                    stack.pop()
                continue
            attr = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if not attr or not stack or cell is None:
                continue
            key, value = attr.group(1), attr.group(2).strip()
            kind, arg = stack[-1]
            if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                if key == "direction":
                    cell["pins"][arg][0] = value
                elif key == "function":
                    cell["pins"][arg][1] = value
            elif kind == "ff" and key == "next_state":
                cell["ff"][1] = value
    return cells


# BOOLEAN FUNCTIONS
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


# NETLIST
def read_netlist(path):
    """Returns ports {bit: direction}, instances {name: (master, {pin: [nets]})}, assigns [(lhs, rhs)]."""
    with open(path) as chan:
        text = chan.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in [item.strip() for item in match.group(5).split(",")]:
                name = unescape(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            lhs, rhs = statement[len("assign"):].split("=", 1)
            assigns.append((net_list(lhs.strip())[0], net_list(rhs.strip())[0]))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unparsed statement: " + statement[:120])
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            pins[pin] = net_list(expression.strip())
        instances[name] = (master, pins)
    return ports, instances, assigns


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def net_list(expression):
    """A connection expression as a list of bit nets, most significant first; '' if unconnected."""
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        items = []
        for item in tokenize_concat(expression[1:expression.rindex("}")]):
            items.extend(net_list(item))
        return items
    constant = re.match(r"(\d+)'b([01]+)$", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2)]
    if expression.startswith("\\"):
        name = expression[1:].split()[0]
        rest = expression[1 + len(name):].strip()
        return [name + rest.replace(" ", "")]
    return [expression.replace(" ", "")]


def tokenize_concat(text):
    items = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}            # net -> (instance, pin) or ('port', bit) or ('assign', rhs)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    key = (name, pin, index, len(nets))
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"{path}: net {net} has two drivers")
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
            if cell is None and master not in cells:
                raise ValueError(f"{path}: no Liberty cell {master}")
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for lhs, rhs in assigns:
            self.driver[lhs] = ("assign", rhs)
            self.loads[rhs].append(("assign", lhs))

    def direction(self, master, pin):
        cell = self.cells[master]
        if pin not in cell["pins"]:
            raise ValueError(f"pin {pin} not in Liberty cell {master}")
        return cell["pins"][pin][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if nets is None:
            return None
        return nets


# SIMULATION
class Simulator:
    def __init__(self, design, boundary, held, mask):
        self.design = design
        self.boundary = boundary
        self.held = held
        self.mask = mask
        self.values = {}
        self.trees = {}

    def tree(self, master, text):
        key = (master, text)
        if key not in self.trees:
            self.trees[key] = compile_function(text)
        return self.trees[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self.inputs_needed(current)
            missing = [item for item in needed if item not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ValueError("combinational loop near " + current)
                stack.extend(missing)
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def source(self, net):
        if net is None:
            return ("const", 0)
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        driver = self.design.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("boundary", "port:" + driver[1])
        if driver[0] == "assign":
            return ("net", driver[1])
        name, pin, index, width = driver
        master = self.design.instances[name][0]
        cell = self.design.cells[master]
        function = cell["pins"][pin][1]
        if cell["ff"] is not None and function is not None:
            return ("flop", name, pin, function)
        if cell["seq"] or function is None:
            suffix = f"[{width - 1 - index}]" if width > 1 else ""
            return ("boundary", f"pin:{name}/{pin}{suffix}")
        return ("gate", name, pin, function)

    def inputs_needed(self, net):
        source = self.source(net)
        if source[0] == "net":
            return [source[1]]
        if source[0] == "gate":
            name, pin, function = source[1], source[2], source[3]
            pins = self.design.instances[name][1]
            needed = []
            for variable in variables(self.tree(self.design.instances[name][0], function), set()):
                for item in pins.get(variable, [None]):
                    if item is not None and not item.startswith("1'b"):
                        needed.append(item)
            return needed
        return []

    def boundary_value(self, key):
        if key in self.held:
            return self.held[key]
        return self.boundary(key)

    def compute(self, net):
        source = self.source(net)
        kind = source[0]
        if kind == "const":
            return self.mask if source[1] else 0
        if kind == "undriven":
            return 0
        if kind == "boundary":
            return self.boundary_value(source[1])
        if kind == "net":
            return self.values[source[1]]
        name, pin, function = source[1], source[2], source[3]
        master = self.design.instances[name][0]
        tree = self.tree(master, function)
        if kind == "flop":
            return self.flop_output(master, tree, self.boundary_value("flop:" + name))
        pins = self.design.instances[name][1]
        values = {}
        for variable in variables(tree, set()):
            item = pins.get(variable, [None])[0]
            values[variable] = self.value_of(item)
        return evaluate(tree, values, self.mask)

    def flop_output(self, master, tree, state):
        """A register's boundary value is its true state; an inverting state variable (IQN) reads it negated."""
        values = {}
        for name in variables(tree, set()):
            values[name] = self.mask ^ state if name.endswith("N") else state
        return evaluate(tree, values, self.mask)

    def value_of(self, item):
        if item is None:
            return 0
        if item.startswith("1'b"):
            return self.mask if item[3] == "1" else 0
        return self.net(item)

    def next_state(self, name):
        """The true next state of a register, whichever polarity its state variable has."""
        master, pins = self.design.instances[name]
        variable, text = self.design.cells[master]["ff"]
        tree = self.tree(master, text)
        values = {item: self.value_of(pins.get(item, [None])[0]) for item in variables(tree, set())}
        value = evaluate(tree, values, self.mask)
        return self.mask ^ value if variable.endswith("N") else value


# PROOFS
class Prover:
    """Proves two nets equal, over the shared boundary points, with an SMT solver on its input pipe."""

    def __init__(self, command):
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)
        self.defined = set()
        self.send("(set-option :print-success false)")
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, sim, tag, net):
        """Defines a net of one design and returns its symbol."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.defined:
                stack.pop()
                continue
            missing = [item for item in sim.inputs_needed(current) if (tag, item) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            self.send(f"(define-fun |{tag}:{current}| () Bool {self.expression(sim, tag, current)})")
            self.defined.add((tag, current))
            stack.pop()
        return f"|{tag}:{net}|"

    def boundary(self, sim, key):
        if key in sim.held:
            return "false"
        if ("boundary", key) not in self.defined:
            self.send(f"(declare-const |b:{key}| Bool)")
            self.defined.add(("boundary", key))
        return f"|b:{key}|"

    def operand(self, sim, tag, item):
        if item is None:
            return "false"
        if item.startswith("1'b"):
            return "true" if item[3] == "1" else "false"
        return f"|{tag}:{item}|"

    def expression(self, sim, tag, net):
        source = sim.source(net)
        kind = source[0]
        if kind == "const":
            return "true" if source[1] else "false"
        if kind == "undriven":
            return "false"
        if kind == "boundary":
            return self.boundary(sim, source[1])
        if kind == "net":
            return f"|{tag}:{source[1]}|"
        name, pin, function = source[1], source[2], source[3]
        master = sim.design.instances[name][0]
        tree = sim.tree(master, function)
        if kind == "flop":
            state = self.boundary(sim, "flop:" + name)
            return self.tree_text(tree, lambda variable: f"(not {state})" if variable.endswith("N") else state)
        pins = sim.design.instances[name][1]
        return self.tree_text(tree, lambda variable: self.operand(sim, tag, pins.get(variable, [None])[0]))

    def tree_text(self, tree, leaf):
        kind = tree[0]
        if kind == "var":
            return leaf(tree[1])
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.tree_text(tree[1], leaf)})"
        return f"({kind} {self.tree_text(tree[1], leaf)} {self.tree_text(tree[2], leaf)})"

    def endpoint(self, sim, tag, key):
        """The expression of an endpoint: a register's true next state, or the net on a pin or port."""
        kind, rest = key.split(":", 1)
        if kind == "flop":
            master, pins = sim.design.instances[rest]
            variable, text = sim.design.cells[master]["ff"]
            tree = sim.tree(master, text)
            for item in variables(tree, set()):
                net = pins.get(item, [None])[0]
                if net is not None and not net.startswith("1'b"):
                    self.symbol(sim, tag, net)
            value = self.tree_text(tree, lambda item: self.operand(sim, tag, pins.get(item, [None])[0]))
            return f"(not {value})" if variable.endswith("N") else value
        _, net = endpoint_net(sim.design, key)
        if net is None or net.startswith("1'b"):
            return self.operand(sim, tag, net)
        return self.symbol(sim, tag, net)

    def equal(self, left, right):
        """True when the two expressions are proved equal; an undecided query is an error."""
        self.queries += 1
        self.send(f"(push 1) (assert (xor {left} {right})) (check-sat) (pop 1)")
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        raise SystemExit(f"eco_patch: the solver answered '{answer}'")


# ENDPOINTS
def endpoints(design, sim):
    """Signature of every register input, macro and clock-gate input pin, and output port."""
    found = {}
    for name, (master, pins) in design.instances.items():
        cell = design.cells[master]
        if cell["ff"] is not None:
            found["flop:" + name] = sim.next_state(name)
            continue
        if not cell["seq"] and any(pin_data[1] for pin_data in cell["pins"].values()):
            continue
        for pin, nets in pins.items():
            if cell["pins"][pin][0] == "output":
                continue
            for index, net in enumerate(nets):
                suffix = f"[{len(nets) - 1 - index}]" if len(nets) > 1 else ""
                found[f"pin:{name}/{pin}{suffix}"] = sim.value_of(net)
    for bit, direction in design.ports.items():
        if direction == "output":
            found["port:" + bit] = sim.net(bit)
    return found


def endpoint_net(design, key):
    """(instance, pin, index) of an endpoint in a design, and its net."""
    kind, rest = key.split(":", 1)
    if kind == "port":
        return None, rest
    if kind == "flop":
        return (rest, "D", 0), design.instances[rest][1]["D"][0]
    name, pin = rest.rsplit("/", 1)
    bit = 0
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    nets = None
    if match:
        pin, bit = match.group(1), int(match.group(2))
        nets = design.instances[name][1][pin]
        index = len(nets) - 1 - bit
    else:
        nets = design.instances[name][1][pin]
        index = 0
    return (name, pin, index), nets[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lib-list", action="append", default=[], help="file that names Liberty files, one a line")
    parser.add_argument("--def", dest="def_file", help="start DEF, for the places of candidate nets")
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--prove", action="append", default=[],
                        help="instance prefix whose inputs are proved even with equal signatures")
    parser.add_argument("--candidates", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libs = list(args.lib)
    for path in args.lib_list:
        with open(path) as chan:
            libs.extend(line.strip() for line in chan if line.strip())
    if not libs:
        raise SystemExit("eco_patch: no Liberty file given")
    cells = parse_liberty(libs)
    start = Design(args.start, cells)
    new = Design(args.new, cells)
    mask = (1 << WIDTH) - 1

    boundary_values = {}

    # Each boundary point's values are seeded by its name, so the patch does not depend on the order
    # in which the simulation reaches it.
    def boundary(key):
        if key not in boundary_values:
            rng = random.Random("eco:" + key)
            words = [rng.getrandbits(PATTERNS) for _ in range(9)]
            high = words[1] | words[2] | words[3] | words[4]
            low = words[5] & words[6] & words[7] & words[8]
            boundary_values[key] = words[0] | (high << PATTERNS) | (low << (2 * PATTERNS))
        return boundary_values[key]

    held = {"port:" + port: 0 for port in HELD_PORTS}
    start_sim = Simulator(start, boundary, held, mask)
    new_sim = Simulator(new, boundary, held, mask)
    # The scan controls are free in a second run of the start: nets that change with them are
    # not taken as matches, so that shift mode keeps its function.
    free_sim = Simulator(start, boundary, {}, mask)

    start_ends = endpoints(start, start_sim)
    new_ends = endpoints(new, new_sim)
    missing = sorted(set(new_ends) - set(start_ends))
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} endpoints of the new netlist are not in the start, "
                         f"first {missing[:5]}")
    prover = Prover(["z3", "-in"])
    changed = []
    proved = 0
    for key in sorted(new_ends):
        if key.startswith("port:scan_out"):
            continue
        if new_ends[key] != start_ends[key]:
            changed.append(key)
        elif any(module in key for module in args.prove):
            # Equal signatures can hide a change on a rare input pattern (an address decode), so the
            # inputs of the changed modules are proved.
            proved += 1
            if not prover.equal(prover.endpoint(new_sim, "new", key), prover.endpoint(start_sim, "start", key)):
                changed.append(key)

    # MATCHES
    # Input ports are left out: the start reads each one through its input buffer, and a new gate on
    # the port's own net would meet the port with no buffer between.
    pool = {}
    for net in list(start.driver) + [net for net in start.loads if net not in start.driver]:
        if net.startswith("1'b") or start.ports.get(net) == "input":
            continue
        value = start_sim.net(net)
        if value in (0, mask):
            continue
        if free_sim.net(net) != value:
            continue
        pool.setdefault(value, []).append(net)

    def driver_master(net):
        driver = start.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            return ""
        return start.instances[driver[0]][0]

    def preference(net):
        master = driver_master(net)
        return (master.startswith("HB"), master.startswith("BUF"), net)

    for value in pool:
        pool[value].sort(key=preference)

    # PATCH
    lines = []
    memo = {}
    copied = {}
    count = [0]
    tie_nets = {}

    def new_name(kind):
        count[0] += 1
        return f"{args.prefix}_{kind}_{count[0]}"

    def proved_match(net, value, inverted):
        """The first start net of equal signature that is proved equal (or inverse) to a new net."""
        for candidate in pool.get(value, [])[:args.candidates]:
            left = prover.symbol(new_sim, "new", net)
            right = prover.symbol(start_sim, "start", candidate)
            if inverted:
                right = f"(not {right})"
            if prover.equal(left, right):
                return candidate
        return None

    def resolve(net):
        if net in memo:
            return memo[net]
        # Only a tie cell or a literal is a constant: a net that reads 0 on every pattern can still be
        # a rare condition, and is copied like any other.
        constant = None
        if net is None or net.startswith("1'b"):
            constant = 1 if net == "1'b1" else 0
        elif new_sim.source(net)[0] == "gate" and new.instances[new_sim.source(net)[1]][0].startswith("TIE"):
            constant = 1 if new.instances[new_sim.source(net)[1]][0].startswith("TIEHI") else 0
        if constant is not None:
            level = constant
            if level not in tie_nets:
                tie_net = new_name("net")
                tie = new_name("tie")
                master = "TIEHIx1_ASAP7_75t_R" if level else "TIELOx1_ASAP7_75t_R"
                lines.append(f"net {tie_net}")
                lines.append(f"inst {tie} {master}")
                lines.append(f"connect {tie} {'H' if level else 'L'} {tie_net}")
                tie_nets[level] = tie_net
            memo[net] = tie_nets[level]
            return memo[net]
        value = new_sim.net(net)
        match = proved_match(net, value, False)
        if match is not None:
            memo[net] = match
            return match
        match = proved_match(net, mask ^ value, True)
        if match is not None:
            inverter = new_name("inv")
            output = new_name("net")
            lines.append(f"net {output}")
            lines.append(f"inst {inverter} INVx1_ASAP7_75t_R")
            lines.append(f"connect {inverter} A {match}")
            lines.append(f"connect {inverter} Y {output}")
            memo[net] = output
            return output
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
        if driver[0] == "assign":
            memo[net] = resolve(driver[1])
            return memo[net]
        if driver[0] == "port":
            raise SystemExit(f"eco_patch: input {driver[1]} has no buffered net in the start to read")
        name, pin = driver[0], driver[1]
        master, pins = new.instances[name]
        if cells[master]["seq"]:
            raise SystemExit(f"eco_patch: the cone of a changed input reaches register {name}, "
                             f"whose output the start lacks")
        if name not in copied:
            instance = new_name("cell")
            copied[name] = (instance, {})
            outputs = {}
            for out_pin, nets in pins.items():
                if cells[master]["pins"][out_pin][0] == "output" and nets[0] is not None:
                    outputs[out_pin] = new_name("net")
                    lines.append(f"net {outputs[out_pin]}")
            copied[name] = (instance, outputs)
            lines.append(f"inst {instance} {master}")
            for out_pin, out_net in outputs.items():
                lines.append(f"connect {instance} {out_pin} {out_net}")
                memo[pins[out_pin][0]] = out_net
            for in_pin, nets in pins.items():
                if cells[master]["pins"][in_pin][0] != "output":
                    lines.append(f"connect {instance} {in_pin} {resolve(nets[0])}")
        return memo[net]

    reconnects = []
    for key in changed:
        if key.startswith("port:"):
            raise SystemExit(f"eco_patch: output {key} changes; ports are frozen")
        location, start_net = endpoint_net(start, key)
        _, new_net = endpoint_net(new, key)
        target = resolve(new_net)
        reconnects.append((location, start_net, target))
    for (name, pin, index), start_net, target in reconnects:
        if len(start.instances[name][1][pin]) != 1:
            raise SystemExit(f"eco_patch: {name}/{pin} is a bus pin; the patch format takes single pins")
        lines.append(f"disconnect {name} {pin}")
        lines.append(f"connect {name} {pin} {target}")

    # DEAD GATES
    loads = {net: set(item[:2] if item[0] != "port" and item[0] != "assign" else item for item in items)
             for net, items in start.loads.items()}
    for (name, pin, index), start_net, target in reconnects:
        loads[start_net].discard((name, pin))
        loads.setdefault(target, set()).add((name, pin))
    for line in lines:
        words = line.split()
        if words[0] == "connect" and words[1] in {item[0] for item in copied.values()} | {words[1]}:
            pass
    used_start_nets = set()
    for line in lines:
        words = line.split()
        if words[0] == "connect":
            used_start_nets.add(words[3])
    removed = []
    queue = [start_net for _, start_net, _ in reconnects]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in used_start_nets or loads.get(net):
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            continue
        name = driver[0]
        master, pins = start.instances[name]
        cell = cells[master]
        if cell["seq"] or not any(pin_data[1] for pin_data in cell["pins"].values()):
            continue
        outputs = [nets[0] for out_pin, nets in pins.items() if cell["pins"][out_pin][0] == "output"]
        if any(loads.get(out) or out in used_start_nets for out in outputs if out is not None):
            continue
        seen.add(net)
        removed.append(name)
        for in_pin, nets in pins.items():
            if cell["pins"][in_pin][0] != "output" and nets[0] is not None and not nets[0].startswith("1'b"):
                loads[nets[0]].discard((name, in_pin))
                queue.append(nets[0])
    # Loads go before their drivers, so that a gate is removed only once nothing reads it.
    for name in dict.fromkeys(removed):
        lines.append(f"remove {name}")

    with open(args.out, "w") as chan:
        chan.write("\n".join(lines) + "\n")
    new_cells = sum(1 for line in lines if line.startswith("inst "))
    with open(args.report, "w") as chan:
        chan.write(f"eco_patch: {len(changed)} changed inputs, {new_cells} new cells, "
                   f"{len(set(removed))} start cells removed, {proved} inputs proved unchanged or not, "
                   f"{prover.queries} solver queries\n")
        groups = defaultdict(int)
        for key in changed:
            groups[re.sub(r"\[\d+\]", "[*]", key)] += 1
        for group, number in sorted(groups.items()):
            chan.write(f"changed {group} x{number}\n")
        masters = defaultdict(int)
        for line in lines:
            if line.startswith("inst "):
                masters[line.split()[2]] += 1
        for master, number in sorted(masters.items()):
            chan.write(f"new {master} x{number}\n")
        for name in sorted(set(removed)):
            chan.write(f"removed {name} {start.instances[name][0]}\n")
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    sys.exit(main())
