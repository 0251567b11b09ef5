#!/usr/bin/env python3
"""Classes the top's hold cells by the endpoints that they delay, from the routed netlist alone.

Usage: hold_cells.py NETLIST SLICE_LEF MACRO_LEF... --out REPORT

A hold cell is an instance whose name holds 'hold' (the router's hold repair names them so). Each
one is followed forward through buffers, delay cells and other hold cells to the pins that end its
chain, and back the same way to what drives the chain. Its class follows from those ends, by name
and pin, in the order of CLASSES. The tracing is structural: it does not time the paths, so a
cell that serves several ends is counted once, in the first class that one of its ends matches.
The script fails if the netlist holds no hold cell or a chain leads to a net with no driver.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "IQ", "IQN"}
PASS_MASTERS = re.compile(r"^(BUFx\w+|HB\dxp67|INVx\w+)_ASAP7")
FLOP_MASTERS = re.compile(r"^(SDFH|DFFH|SDFL|DFFL|DHL|DLL|ICG)")

CLASSES = [
    ("scan_in ports", lambda e, s: s[0] == "port" and s[1].startswith("scan_in")),
    ("Input ports, functional data", lambda e, s: s[0] == "port"),
    ("Slice outputs into the top", lambda e, s: s[0] == "slice"),
    ("Pool to slice pins", lambda e, s: any(k == "slice" for k, _, _ in e)),
    ("Tile-state banks", lambda e, s: any(k == "macro" for k, _, _ in e)),
    ("Output ports", lambda e, s: any(k == "port" for k, _, _ in e)),
    ("APB chain", lambda e, s: any(n.startswith("u_apb") for k, n, _ in e if k == "flop")),
    ("Depth stages, SI pins", lambda e, s: any(n.startswith("u_depth") and p == "SI"
                                               for k, n, p in e if k == "flop")),
    ("Depth stages, D pins", lambda e, s: any(n.startswith("u_depth") for k, n, p in e if k == "flop")),
    ("Top shift paths, register to register (SI pins)",
     lambda e, s: any(p == "SI" for k, n, p in e if k == "flop")),
    ("Other top register paths, D pins", lambda e, s: any(k == "flop" for k, _, _ in e)),
    ("Before logic gates (traced no further)", lambda e, s: any(k == "logic" for k, _, _ in e)),
]


def lef_directions(path):
    """Pin directions of each macro in a LEF file."""
    directions = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_netlist(path, top):
    text = open(path).read()
    start = text.find("module %s" % top)
    if start < 0:
        sys.exit("hold_cells: module %s not found in %s" % (top, path))
    body = text[start:text.find("endmodule", start)]
    inputs, outputs = set(), set()
    for kind, rng, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                hi, lo = (int(x) for x in rng.strip("[]").split(":"))
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    (inputs if kind == "input" else outputs).add("%s[%d]" % (name, bit))
            else:
                (inputs if kind == "input" else outputs).add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        conns = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", pins):
            if value.startswith("{"):
                nets = [n.strip() for n in value.strip("{}").split(",")]
                for bit, net in enumerate(reversed(nets)):
                    conns["%s[%d]" % (pin, bit)] = net
            else:
                conns[pin] = value.strip()
        instances[name.strip()] = (master, conns)
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("macro_lefs", nargs="*")
    parser.add_argument("--top", default="peel_frc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.slice_lef)
    for lef in args.macro_lefs:
        directions.update(lef_directions(lef))
    inputs, outputs, instances = read_netlist(args.netlist, args.top)

    driver = {}
    sinks = collections.defaultdict(list)
    for name, (master, conns) in instances.items():
        for pin, net in conns.items():
            if master in directions:
                out = directions[master].get(pin, directions[master].get(pin.split("[")[0])) == "OUTPUT"
            else:
                out = pin in OUTPUT_PINS
            if out:
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def is_pass(name):
        master = instances[name][0]
        return "hold" in name or PASS_MASTERS.match(master) is not None

    def kind_of(name):
        master = instances[name][0]
        if master == "frc_slice":
            return "slice"
        if master in directions:
            return "macro"
        if FLOP_MASTERS.match(master):
            return "flop"
        return "logic"

    def ends(name, seen):
        found = []
        out_net = next(n for p, n in instances[name][1].items() if p in OUTPUT_PINS)
        if out_net in outputs:
            found.append(("port", out_net, ""))
        for sink, pin in sinks.get(out_net, []):
            if sink in seen:
                continue
            seen.add(sink)
            if is_pass(sink):
                found.extend(ends(sink, seen))
            else:
                found.append((kind_of(sink), sink, pin))
        return found

    def source(name):
        seen = set()
        while True:
            conns = instances[name][1]
            in_net = next(n for p, n in conns.items() if p not in OUTPUT_PINS)
            if in_net in inputs:
                return ("port", in_net)
            if in_net not in driver:
                if in_net.startswith("1'b") or in_net.startswith("1'h"):
                    return ("constant", in_net)
                sys.exit("hold_cells: net %s before %s has no driver" % (in_net, name))
            up, _ = driver[in_net]
            if up in seen or not is_pass(up):
                return (kind_of(up), up)
            seen.add(up)
            name = up

    holds = sorted(n for n in instances if "hold" in n)
    if not holds:
        sys.exit("hold_cells: no hold cell in %s" % args.netlist)
    counts = collections.Counter()
    masters = collections.Counter()
    port_cells = collections.Counter()
    for name in holds:
        e = ends(name, {name})
        s = source(name)
        for label, test in CLASSES:
            if test(e, s):
                counts[label] += 1
                if s[0] == "port":
                    port_cells[s[1].split("[")[0]] += 1
                break
        else:
            counts["Unclassed"] += 1
        masters[instances[name][0].split("_ASAP7")[0]] += 1

    with open(args.out, "w") as report:
        report.write("# Written by scripts/hold_cells.py from %s; structural tracing, not timed.\n" % args.netlist)
        report.write("hold cells %d\n" % len(holds))
        for label, _ in CLASSES + [("Unclassed", None)]:
            report.write("%-50s %6d\n" % (label, counts[label]))
        report.write("input buses with hold cells: %s\n" % ", ".join("%s %d" % kv for kv in port_cells.most_common()))
        report.write("masters %s\n" % ", ".join("%s %d" % kv for kv in masters.most_common()))
    print(open(args.out).read(), end="")
    if counts["Unclassed"]:
        sys.exit("hold_cells: %d hold cells match no class" % counts["Unclassed"])


if __name__ == "__main__":
    main()
