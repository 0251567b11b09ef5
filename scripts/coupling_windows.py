#!/usr/bin/env python3
import argparse
import re
import sys

# WINDOWS
# A window file has one line for each clock (clock NAME PERIOD) and one for each driver
# (driver NAME KIND DOMAINS RISE_EARLY RISE_LATE FALL_EARLY FALL_LATE), times in ps, late times with
# the slew added. DOMAINS is a comma-separated list or '-'; a time is '-' where the driver has none.


def fail(message):
    print(f"coupling_windows: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_windows(path):
    periods = {}
    windows = {}
    with open(path) as chan:
        for number, line in enumerate(chan, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "clock" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "driver" and len(fields) == 8:
                name, kind, domains = fields[1], fields[2], fields[3]
                times = [None if value == "-" else float(value) for value in fields[4:]]
                windows[plain(name)] = (kind, () if domains == "-" else tuple(sorted(domains.split(","))), times)
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not periods:
        fail(f"{path} names no clock")
    if not windows:
        fail(f"{path} holds no driver")
    return periods, windows


# Intervals on the circle of one period, as a sorted list of (start, end) within [0, period).
def circle(intervals, period):
    pieces = []
    for start, end in intervals:
        if end - start >= period:
            return [(0.0, period)]
        start_mod = start % period
        end_mod = start_mod + (end - start)
        if end_mod <= period:
            pieces.append((start_mod, end_mod))
        else:
            pieces.append((start_mod, period))
            pieces.append((0.0, end_mod - period))
    return sorted(pieces)


def meet(first, second):
    for start_a, end_a in first:
        for start_b, end_b in second:
            if start_a <= end_b and start_b <= end_a:
                return True
    return False


class Switching:
    """The window of a net on the circle of its only clock, or None where it can switch at any time."""

    def __init__(self, periods, windows):
        self.periods = periods
        self.windows = windows
        self.cache = {}

    def of(self, driver):
        if driver in self.cache:
            return self.cache[driver]
        result = None
        entry = self.windows.get(driver)
        if entry is not None:
            kind, domains, times = entry
            if len(domains) == 1 and domains[0] in self.periods and None not in times:
                rise_early, rise_late, fall_early, fall_late = times
                period = self.periods[domains[0]]
                result = (domains[0], circle([(rise_early, rise_late), (fall_early, fall_late)], period))
        self.cache[driver] = result
        return result

    def is_clock(self, driver):
        entry = self.windows.get(driver)
        return entry is not None and entry[0] == "clock"

    def overlap(self, first, second):
        one = self.of(first)
        two = self.of(second)
        if one is None or two is None or one[0] != two[0]:
            return True
        return meet(one[1], two[1])


# SPEF
def read_nets(path):
    """Name map, the net of every pin and node, and the driver of every net."""
    names = {}
    unit = None
    net_of = {}
    driver_of = {}
    section = None
    net = None
    with open(path) as chan:
        for number, line in enumerate(chan, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head.startswith("*"):
                if head == "*C_UNIT" and len(fields) == 3:
                    unit = float(fields[1]) * {"FF": 1.0, "PF": 1000.0}.get(fields[2].upper(), 0.0)
                    if unit <= 0.0:
                        fail(f"{path}:{number}: unknown capacitance unit: {line.strip()}")
                    continue
                if head == "*NAME_MAP":
                    section = "map"
                    continue
                if head == "*D_NET":
                    net = fields[1]
                    section = "net"
                    driver_of.setdefault(net, None)
                    continue
                if head in ("*CONN", "*CAP", "*RES"):
                    section = head
                    continue
                if head == "*END":
                    section = None
                    net = None
                    continue
                if section == "map" and len(fields) == 2:
                    names[head] = plain(fields[1])
                    continue
                if section == "*CONN" and head in ("*I", "*P"):
                    pin = fields[1]
                    net_of[pin] = net
                    if (head == "*I" and fields[2] == "O") or (head == "*P" and fields[2] == "I"):
                        driver_of[net] = pin
                    continue
                if section is None or section == "map":
                    continue
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if unit is None:
        fail(f"{path} has no *C_UNIT line")
    return names, unit, net_of, driver_of


def expand(token, names):
    if ":" in token:
        instance, pin = token.rsplit(":", 1)
        return f"{names.get(instance, plain(instance))}/{pin}"
    return names.get(token, plain(token))


def node_net(node, net_of):
    if node in net_of:
        return net_of[node]
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        if tail.isdigit():
            return head
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("windows")
    parser.add_argument("output")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--shield-clocks", nargs="?", const=".*", default=None, metavar="PATTERN",
                        help="also ground every coupling of a clock net whose driver matches PATTERN (all clock nets "
                             "without one), as a shield beside each such clock wire would")
    arguments = parser.parse_args()

    shield = re.compile(arguments.shield_clocks) if arguments.shield_clocks is not None else None
    periods, windows = read_windows(arguments.windows)
    names, unit, net_of, driver_of = read_nets(arguments.spef)
    switching = Switching(periods, windows)

    # Drivers that the window file lacks count as switching at any time; their number is reported.
    drivers = {}
    unmatched = 0
    for net, pin in driver_of.items():
        if pin is None:
            drivers[net] = None
            continue
        name = expand(pin, names)
        drivers[net] = name
        if name not in windows:
            unmatched += 1

    kept = 0.0
    grounded = 0.0
    kept_pairs = set()
    grounded_pairs = set()
    section = None
    net = None
    with open(arguments.spef) as chan, open(arguments.output, "w") as out:
        for number, line in enumerate(chan, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                head = fields[0]
                if head == "*D_NET":
                    net = fields[1]
                elif head in ("*CONN", "*CAP", "*RES", "*END", "*NAME_MAP"):
                    section = head
                out.write(line)
                continue
            if section == "*CAP" and len(fields) == 4:
                index, near, far, value = fields
                other = node_net(far, net_of)
                if other is None:
                    fail(f"{arguments.spef}:{number}: coupling to a node of no net: {line.strip()}")
                pair = (min(net, other), max(net, other))
                first = drivers.get(net)
                second = drivers.get(other)
                together = first is None or second is None or switching.overlap(first, second)
                if shield is not None and together:
                    together = not any(name is not None and switching.is_clock(name) and shield.search(name)
                                       for name in (first, second))
                capacitance = float(value)
                if together:
                    kept += capacitance
                    kept_pairs.add(pair)
                    out.write(line)
                else:
                    grounded += capacitance
                    grounded_pairs.add(pair)
                    out.write(f"{index} {near} {value}\n")
                continue
            out.write(line)

    total = kept + grounded
    if total <= 0.0:
        fail(f"{arguments.spef} holds no coupling")
    share = 100.0 * kept / total
    # Each coupling is listed under both of its nets, so the sums count it twice.
    with open(arguments.summary, "w") as out:
        out.write(f"couplings that can switch together: {kept / 2 * unit:.1f} fF of {total / 2 * unit:.1f} fF "
                  f"({share:.1f} %), {len(kept_pairs)} pairs\n")
        out.write(f"couplings grounded by their windows: {grounded / 2 * unit:.1f} fF, {len(grounded_pairs)} pairs\n")
        out.write(f"drivers without a window, counted as switching at any time: {unmatched} of {len(driver_of)} nets\n")
        out.write(f"clocks: {', '.join(f'{name} {period:g} ps' for name, period in sorted(periods.items()))}\n")
    print(f"coupling_windows: {share:.1f} % of the coupling can switch together ({arguments.output})")


if __name__ == "__main__":
    main()
