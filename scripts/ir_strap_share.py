#!/usr/bin/env python3
"""How much of the sign-off IR figure at a slice lies along the slice's own M5 pin straps.

Usage: ir_strap_share.py IR_DIR NET INSTANCE [--sheet OHM] [--width UM] [--supply V]

Reads the sign-off command's IR_DIR/NET.voltage.csv and IR_DIR/NET.current.csv. The command draws
a slice's current at one node of each of its M5 pin straps, on the slice's centre line (the
instance's row in the voltage file). For every M5 segment that leaves such a node, the drop along
it is its current times the segment's resistance (sheet resistance times length over width); the
report gives the segments' count, currents and the largest and mean drop, against the drop at the
draw point. These are this script's figures from the command's files, not a figure of the command.
It fails when the instance or its segments are not in the files.
"""
import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("net")
    parser.add_argument("instance")
    parser.add_argument("--sheet", type=float, default=0.463, help="M5 ohm per square (the command's)")
    parser.add_argument("--width", type=float, default=0.12, help="width of the slice's M5 pin straps, um")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--half-width", type=float, default=93.7,
                        help="half the slice's width, um: straps farther from the draw point's x are another slice's")
    args = parser.parse_args()

    voltage_file = os.path.join(args.ir_dir, args.net + ".voltage.csv")
    current_file = os.path.join(args.ir_dir, args.net + ".current.csv")
    point = None
    with open(voltage_file) as handle:
        for row in csv.reader(handle):
            if row and row[0] == args.instance:
                point = row
                break
    if point is None:
        sys.exit("ir_strap_share: %s not in %s" % (args.instance, voltage_file))
    x = float(point[3])
    y = float(point[4])
    volts = float(point[5])
    drop = args.supply - volts if args.net == "VDD" else volts

    segments = []
    with open(current_file) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, amps in reader:
            if layer0 != "M5" or layer1 != "M5" or x0 != x1:
                continue
            if abs(float(x0) - x) > args.half_width:
                continue
            if abs(float(y0) - y) > 0.01 and abs(float(y1) - y) > 0.01:
                continue
            length = abs(float(y1) - float(y0))
            segments.append((x0, length, float(amps)))
    # Only the segments that carry a draw node's current (above 100 uA), not the strap's far ends.
    segments = [s for s in segments if s[2] > 1e-4]
    if not segments:
        sys.exit("ir_strap_share: no M5 segment leaves y = %.3f near x = %.3f with a slice's current" % (y, x))
    drops = [amps * args.sheet * length / args.width for _, length, amps in segments]
    total = sum(s[2] for s in segments)
    worst = max(drops)
    mean = sum(drops) / len(drops)
    print("ir_strap_share: %s %s draw point at (%s, %s), drop %.2f mV (%.2f%%)"
          % (args.instance, args.net, point[3], point[4], drop * 1e3, 100 * drop / args.supply))
    print("ir_strap_share: %d M5 segments leave the centre line, %.1f mA in all, %.3f to %.3f mA each"
          % (len(segments), total * 1e3, min(s[2] for s in segments) * 1e3, max(s[2] for s in segments) * 1e3))
    print("ir_strap_share: segment length %.3f to %.3f um, resistance at %.3f ohm/sq over %.2f um"
          % (min(s[1] for s in segments), max(s[1] for s in segments), args.sheet, args.width))
    print("ir_strap_share: drop along a segment mean %.2f mV (%.2f%%), largest %.2f mV (%.2f%%)"
          % (mean * 1e3, 100 * mean / args.supply, worst * 1e3, 100 * worst / args.supply))
    print("ir_strap_share: the rest of the draw point's drop, %.2f mV (%.2f%%), lies in the top's grid"
          % ((drop - mean) * 1e3, 100 * (drop - mean) / args.supply))


if __name__ == "__main__":
    main()
