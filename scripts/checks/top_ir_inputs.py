#!/usr/bin/env python3
"""Inputs of the top's own IR check: each instance's power and the bump plan's feed points.

Instance powers are the sign-off power check's (its instances.tsv, total column, in watts). A
hardened slice is listed there with no power of its own, so it takes its own sign-off run's
power_mw; each memory macro adds the limits file's macro_mw, as the sign-off power check does.

usage: top_ir_inputs.py INSTANCES.tsv SLICE_REPORT.json LIMITS.toml BUMPS.toml OUT_DIR
"""
import csv
import json
import os
import sys
import tomllib

VOLTS = 0.7            # the typical corner's supply
SOURCE_SIZE_UM = 4.0   # a feed point is a 4 um square on the M9 strap


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[-1])
    instances, slice_report, limits, bumps, out = sys.argv[1:]
    report = json.load(open(slice_report))
    if report.get("verdict") != "PASS":
        sys.exit(f"top_ir_inputs: the slice's sign-off report {slice_report} has no passing verdict")
    slice_mw = report.get("figures", {}).get("power_mw")
    if isinstance(slice_mw, dict):
        slice_mw = slice_mw.get("value")
    if not slice_mw:
        sys.exit(f"top_ir_inputs: no power_mw in {slice_report}")
    macro_mw = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    plan = tomllib.load(open(bumps, "rb")).get("power", {}).get("sources", {})
    os.makedirs(out, exist_ok=True)
    count = 0
    total = 0.0
    with open(instances) as source, open(os.path.join(out, "power.txt"), "w") as power:
        for row in csv.DictReader(source, delimiter="\t"):
            watts = float(row["total_w"])
            if row["cell"] == "frc_slice":
                watts = slice_mw / 1000.0
            watts += macro_mw.get(row["cell"], 0.0) / 1000.0
            if watts > 0.0:
                power.write(f"{row['instance']}\t{watts:.6e}\n")
                count += 1
                total += watts
    if count == 0:
        sys.exit(f"top_ir_inputs: no instance with power in {instances}")
    for net, volts in (("VDD", VOLTS), ("VSS", 0.0)):
        points = plan.get(net)
        if not points:
            sys.exit(f"top_ir_inputs: no sources for {net} in {bumps}")
        with open(os.path.join(out, f"sources_{net}.csv"), "w") as sources:
            for layer, x, y in points:
                if layer != "M9":
                    sys.exit(f"top_ir_inputs: a feed point of {net} is on {layer}, not M9")
                sources.write(f"{x}, {y}, {SOURCE_SIZE_UM:g}, {volts:g}\n")
        print(f"top_ir_inputs: {net} {len(points)} feed points")
    print(f"top_ir_inputs: {count} instances, {total * 1000:.1f} mW, slice {slice_mw:.1f} mW")


if __name__ == "__main__":
    main()
