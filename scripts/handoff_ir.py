#!/usr/bin/env python3
"""The hand-off's IR-drop report of one level, per rail, from analyses that have already run.

Each source is the folder of one analysis: its pin voltages (VDD.voltage.csv, VSS.voltage.csv) and
either the sign-off command's report.json or the own check's log. A source must have been run on
the level's present layout: the sign-off report names the DEF it read by its hash, and the own
check's voltages must be newer than the database it read.

usage: handoff_ir.py LEVEL DEF OUT SOURCE...
  SOURCE is NAME=KIND:PATH[:LIMIT], KIND signoff (PATH is the run folder), check (PATH is the
  folder with the voltages, PATH.log its log, LIMIT in percent) or optional-signoff, which is
  reported as not run where it is missing.
"""
import csv
import hashlib
import heapq
import json
import os
import re
import sys

VOLTS = 0.7        # the typical corner's supply, as both analyses take it
POINTS = 10        # worst points listed per rail and source
PHYSICAL = ("FILLER_", "PHY_EDGE_ROW_", "TAP_")   # fill, edge and tap cells: rail points without a load


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst_points(path, rail):
    """The worst pins of one rail's voltage file, and the worst outside the hardened slices."""
    if not os.path.exists(path):
        raise Missing(f"no pin voltages: {path}")
    worst = []
    outside = None
    count = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 6:
            raise Missing(f"{path} has no header of six columns")
        for fields in reader:
            try:
                instance, _, layer, x, y, voltage = fields
                row = (VOLTS - float(voltage) if rail == "VDD" else float(voltage),
                       instance, layer, float(x), float(y), float(voltage))
            except ValueError:
                raise Missing(f"unparsed line in {path}: {','.join(fields)}")
            if instance.startswith(PHYSICAL):
                continue
            count += 1
            if len(worst) < POINTS:
                heapq.heappush(worst, row)
            elif row > worst[0]:
                heapq.heapreplace(worst, row)
            if not instance.startswith("u_slice") and (outside is None or row[0] > outside[0]):
                outside = row
    if count == 0:
        raise Missing(f"no pin voltages in {path}")
    return sorted(worst, reverse=True), outside, count


def signoff_source(folder, layout_hash, level_def):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise Missing(f"no sign-off report: {report_path}")
    report = json.load(open(report_path))
    if layout_hash not in report.get("inputs", {}).values():
        raise Missing(f"{report_path} was run on another layout than {level_def}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise Missing(f"{report_path} has no IR result")
    rails = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(VDD|VSS)", item.get("name", ""))
        if not match:
            continue
        text = item.get("text", "")
        figure = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.*)$", text)
        if not figure:
            raise Missing(f"unparsed IR item in {report_path}: {text}")
        rails[match.group(1)] = {
            "status": item.get("status", "?"),
            "pct": float(figure.group(1)),
            "limit": float(figure.group(2)),
            "mv": float(figure.group(3)),
            "where": figure.group(4),
        }
    if set(rails) != {"VDD", "VSS"}:
        raise Missing(f"{report_path} lacks a rail: {sorted(rails)}")
    notes = list(check.get("notes", []))
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    if power:
        notes.append(f"power {power:.1f} mW at TT (the run's power check), {power / VOLTS:.0f} mA a rail at {VOLTS} V")
    return rails, notes, os.path.join(folder, "ir")


def check_source(folder, limit, database):
    log_path = folder + ".log"
    if not os.path.exists(log_path):
        raise Missing(f"no log of the own check: {log_path}")
    for rail in ("VDD", "VSS"):
        voltages = os.path.join(folder, f"{rail}.voltage.csv")
        if not os.path.exists(voltages) or os.path.getmtime(voltages) < os.path.getmtime(database):
            raise Missing(f"{voltages} is missing or older than {database}")
    text = open(log_path).read()
    rails = {}
    for line in text.splitlines():
        figure = re.match(r"^(ok  |FAIL) drop/(VDD|VSS) ([0-9.]+)% \(([0-9.]+) mV\) at (.*?)(, at most .*|, more than .*)$", line)
        if figure:
            rails[figure.group(2)] = {
                "status": "pass" if figure.group(1).strip() == "ok" else "fail",
                "pct": float(figure.group(3)),
                "limit": float(limit),
                "mv": float(figure.group(4)),
                "where": figure.group(5),
            }
    if set(rails) != {"VDD", "VSS"}:
        raise Missing(f"{log_path} lacks a rail's result: {sorted(rails)}")
    powers = re.findall(r"Total power\s*:\s*([0-9.eE+-]+) W", text)
    notes = [f"total power {float(powers[0]) * 1000:.1f} mW, {float(powers[0]) / VOLTS * 1000:.0f} mA a rail at {VOLTS} V"] if powers else []
    return rails, notes, folder


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__[__doc__.index("usage:"):].rstrip())
    level, level_def, out = sys.argv[1:4]
    database = os.path.splitext(level_def)[0] + ".odb"
    layout_hash = sha256(level_def)
    lines = [f"IR DROP, {level}", f"layout {level_def} (sha256 {layout_hash[:16]})",
             f"drop against {VOLTS} V on VDD and 0 V on VSS; worst pins of each rail below", ""]
    table = [f"{'source':<14} {'rail':<4} {'drop_pct':>8} {'drop_mV':>8} {'limit':>6} {'result':<7} worst pin"]
    detail = []
    failed = []
    for source in sys.argv[4:]:
        name, spec = source.split("=", 1)
        kind, path, *rest = spec.split(":")
        try:
            if kind in ("signoff", "optional-signoff"):
                rails, notes, folder = signoff_source(path, layout_hash, level_def)
            elif kind == "check":
                rails, notes, folder = check_source(path, rest[0], database)
            else:
                sys.exit(f"handoff_ir: unknown kind {kind}")
        except Missing as error:
            if kind == "optional-signoff":
                table.append(f"{name:<14} not run on this layout ({error})")
                continue
            failed.append(f"{name}: {error}")
            continue
        detail.append(f"{name} ({path})")
        detail.extend(f"  note: {note}" for note in notes)
        for rail in ("VDD", "VSS"):
            figure = rails[rail]
            table.append(f"{name:<14} {rail:<4} {figure['pct']:>8.3f} {figure['mv']:>8.2f} {figure['limit']:>6.2f} "
                         f"{figure['status']:<7} {figure['where']}")
            try:
                points, outside, count = worst_points(os.path.join(folder, f"{rail}.voltage.csv"), rail)
            except Missing as error:
                failed.append(f"{name}: {error}")
                continue
            detail.append(f"  {rail}, {count} pins of cells with a load (fill, edge and tap cells left out); worst {POINTS}:")
            detail.append(f"    {'instance':<28} {'layer':<5} {'x_um':>9} {'y_um':>9} {'volts':>9} {'drop_mV':>8} {'drop_pct':>8}")
            for drop, instance, layer, x, y, volts in points:
                detail.append(f"    {instance:<28} {layer:<5} {x:>9.3f} {y:>9.3f} {volts:>9.6f} "
                              f"{drop * 1000:>8.2f} {100 * drop / VOLTS:>8.3f}")
            if outside and level == "peel_frc":
                drop, instance, layer, x, y, volts = outside
                detail.append(f"    worst outside the slices: {instance} ({x:.3f}, {y:.3f}) "
                              f"{drop * 1000:.2f} mV, {100 * drop / VOLTS:.3f}%")
        detail.append("")
    with open(out, "w") as stream:
        stream.write("\n".join(lines + table + [""] + detail) + "\n")
    if failed:
        for message in failed:
            print(f"handoff_ir: FAIL {message}")
        sys.exit(1)
    print(f"handoff_ir: {level} written to {out}")


if __name__ == "__main__":
    main()
