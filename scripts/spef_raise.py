#!/usr/bin/env python3
import argparse
import sys

# A copy of a SPEF with one net's couplings multiplied, a coupling added to it, or every coupling
# grounded, for the self-tests of the crosstalk checks.


def fail(message):
    print(f"spef_raise: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", help="the net whose couplings are multiplied, as the netlist names it")
    parser.add_argument("--factor", type=float, default=1000.0)
    parser.add_argument("--add", type=float, default=0.0,
                        help="add a coupling of this many fF from the net to the first node of another net")
    parser.add_argument("--ground", action="store_true", help="ground every coupling instead")
    arguments = parser.parse_args()
    if bool(arguments.net) == arguments.ground:
        fail("give either --net or --ground")

    # The unit, the net's name in the map and a node of another net, for a coupling that is added.
    unit = None
    target = None
    neighbour = None
    with open(arguments.spef) as chan:
        section = None
        for line in chan:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT" and len(fields) == 3:
                unit = float(fields[1]) * {"FF": 1.0, "PF": 1000.0}.get(fields[2].upper(), 0.0)
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                section = "net"
                name = fields[1]
                if neighbour is None and name not in (target, arguments.net):
                    neighbour = f"{name}:1"
            elif section == "map" and len(fields) == 2 and arguments.net \
                    and fields[1].replace("\\", "") == arguments.net:
                target = fields[0]
    if not unit:
        fail(f"{arguments.spef} has no known *C_UNIT")

    changed = 0
    section = None
    current = None
    with open(arguments.spef) as chan, open(arguments.output, "w") as out:
        for line in chan:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                head = fields[0]
                if head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    section = "net"
                    current = fields[1]
                elif head in ("*CONN", "*CAP", "*RES", "*END"):
                    section = head
                out.write(line)
                if head == "*CAP" and current in (target, arguments.net) and arguments.add > 0.0:
                    out.write(f"999999 {current}:1 {neighbour} {arguments.add / unit:g}\n")
                    changed += 1
                continue
            if section == "*CAP" and len(fields) == 4:
                if arguments.ground:
                    out.write(f"{fields[0]} {fields[1]} {fields[3]}\n")
                    changed += 1
                    continue
                if current in (target, arguments.net) and arguments.add == 0.0:
                    value = float(fields[3]) * arguments.factor
                    out.write(f"{fields[0]} {fields[1]} {fields[2]} {value:g}\n")
                    changed += 1
                    continue
            out.write(line)
    if changed == 0:
        fail(f"no coupling changed in {arguments.spef}")
    print(f"spef_raise: {changed} couplings changed in {arguments.output}")


if __name__ == "__main__":
    main()
