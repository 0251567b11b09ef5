#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = ("filler", "removed", "resized", "moved")
KEEP = ["placement", "clock_tree", "pins", "outline", "ports"]
REASON = ("the counter clear enters release 1.0's routed top, and only the start cells under except "
          "are removed, resized or moved by the ECO, each for the reason beside it")


def fail(message):
    print(f"frozen_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Names are compared as the frozen check prints them: Tcl's list braces, DEF escapes and the leading
# backslash of an escaped Verilog name are dropped ({u_pool.entry\[1\]}, u_pool.entry\[1\] and
# \u_pool.entry[1] are all u_pool.entry[1]).
def plain(name):
    name = name.strip()
    if name.startswith("{") and name.endswith("}"):
        name = name[1:-1]
    return re.sub(r"\\(.)", r"\1", name)


# DEF COMPONENTS
def components(path, wanted):
    cells = {}
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                break
        else:
            fail(f"{path} has no COMPONENTS section")
        if units is None:
            fail(f"{path} gives no distance units before its components")
        entry = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            entry = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: unread component line {fields[:3]}")
            name = plain(fields[1])
            if name not in wanted:
                continue
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in fields:
                    at = fields.index(status)
                    place = (float(fields[at + 2]) / units, float(fields[at + 3]) / units, fields[at + 5])
            cells[name] = (fields[2], place)
        else:
            fail(f"{path} has no END COMPONENTS")
    return cells


def where(place):
    if place is None:
        return "unplaced"
    return f"({place[0]:g}, {place[1]:g}) {place[2]}"


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's [frozen] table for sign-off.")
    parser.add_argument("except_list", help="the start cells that the ECO took out or changed, one a line")
    parser.add_argument("start_def", help="the start layout, written into the table as its start")
    parser.add_argument("final_def", help="the ECO's final layout")
    parser.add_argument("out", help="the TOML file to write")
    args = parser.parse_args()

    # A line is a name, or a kind (filler, removed, resized or moved) and a name.
    listed = {}
    with open(args.except_list) as list_file:
        for number, line in enumerate(list_file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[0] == "missing":
                fail(f"{args.except_list}:{number}: the ECO lost start cell {fields[1]}")
            if len(fields) > 2 or (len(fields) == 2 and fields[0] not in KINDS):
                fail(f"{args.except_list}:{number}: unread line: {line.strip()}")
            name = plain(fields[-1])
            if name in listed:
                fail(f"{args.except_list}:{number}: {name} is listed twice")
            listed[name] = fields[0] if len(fields) == 2 else None
    wanted = set(listed)

    start = components(args.start_def, wanted)
    final = components(args.final_def, wanted)
    missing = sorted(wanted - start.keys())
    if missing:
        fail(f"{len(missing)} listed cells are not in the start layout, the first {missing[0]}")

    # The frozen check does not count fill cells and fails on an except name that matches none of its
    # changes, so fillers get no entry. Outside the clock tree it does not count a resize in place
    # either, so such a cell can be neither left out nor listed with confidence.
    fillers = 0
    entries = []
    for name in sorted(wanted):
        master, place = start[name]
        kinds = set()
        if name not in final:
            kinds.add("removed")
        else:
            new_master, new_place = final[name]
            if new_master != master:
                kinds.add("resized")
            if new_place != place:
                kinds.add("moved")
            if not kinds:
                fail(f"{name} is listed but unchanged in the final layout")
        filler = master.startswith("FILLER")
        if filler:
            kinds.add("filler")
        if listed[name] is not None and listed[name] not in kinds:
            fail(f"{name} is listed as {listed[name]}, but the layouts show it {' and '.join(sorted(kinds))}")
        if filler:
            fillers += 1
        elif kinds == {"resized"}:
            fail(f"{name} is resized in place, which needs an entry only if it is a clock-tree cell")
        elif "removed" in kinds:
            entries.append((name, f"{master} removed, left without loads by the patch"))
        else:
            resize = f"resized from {master} to {new_master}" if "resized" in kinds else master
            entries.append((name, f"{resize}, moved from {where(place)} to {where(new_place)}"))

    lines = [
        "# Generated by scripts/frozen_table.py (make frozen-table) from the ECO stage's list of the start",
        "# cells that it took out or changed (frozen_except.txt) and the start and final layouts; do not",
        "# edit. The frozen check does not count fill cells and fails on an entry that matches nothing,",
        "# so the fillers that the ECO took out are not listed.",
        "[frozen]",
        f"start = {quoted(args.start_def)}",
        "keep = [" + ", ".join(quoted(item) for item in KEEP) + "]",
        f"reason = {quoted(REASON)}",
    ]
    if entries:
        lines.append("except = [")
        lines += [f"  {quoted(name)},  # {why}" for name, why in entries]
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"frozen_table: {len(entries)} cells under except, {fillers} fillers left out, in {args.out}")


if __name__ == "__main__":
    main()
