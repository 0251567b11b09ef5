#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"stream_gds: ERROR {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology: layer map and reader options")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries and hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regex)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# DEF VIA REFERENCES
# Counts every via placed by a wiring statement of NETS and SPECIALNETS, arrays expanded. Any name
# after a point that is not a keyword counts, so a via that no LEF defines shows as lost.
KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "TAPER",
            "TAPERRULE", "DO", "BY", "STEP", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_via_counts(path):
    counts = Counter()
    section = None
    pattern = re.compile(r"\)\s+([A-Za-z_][^\s()]*)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as stream:
        for line in stream:
            head = line.lstrip()
            if head.startswith("NETS ") or head.startswith("SPECIALNETS "):
                section = head.split()[0]
                continue
            if head.startswith("END NETS") or head.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None or ")" not in line:
                continue
            for match in pattern.finditer(line):
                name = match.group(1)
                if name in KEYWORDS:
                    continue
                columns = int(match.group(2)) if match.group(2) else 1
                rows = int(match.group(3)) if match.group(3) else 1
                counts[name] += columns * rows
    return counts


# GEOMETRY
def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    layers_a = layer_map(layout_a)
    layers_b = layer_map(layout_b)
    for key in set(layers_a) | set(layers_b):
        region_a = db.Region(cell_a.begin_shapes_rec(layers_a[key])) if key in layers_a else db.Region()
        region_b = db.Region(cell_b.begin_shapes_rec(layers_b[key])) if key in layers_b else db.Region()
        if not (region_a ^ region_b).is_empty():
            return False
    return True


class Merger:
    def __init__(self, layout, top_index):
        self.layout = layout
        self.top_index = top_index
        self.filled = {}
        self.placeholders = {}
        self.resolved = {}
        for index in layout.cell(top_index).each_child_cell():
            cell = layout.cell(index)
            if cell.name.startswith("VIA_"):
                self.filled[cell.name] = index
            else:
                cell.clear()
                self.placeholders[cell.name] = index

    def target_layer(self, info):
        index = self.layout.find_layer(info)
        if index is None:
            index = self.layout.insert_layer(info)
        return index

    def copy_cell(self, source, source_cell, target_cell, prefix):
        for index, info in zip(source.layer_indexes(), source.layer_infos()):
            shapes = source_cell.shapes(index)
            if not shapes.is_empty():
                target_cell.shapes(self.target_layer(db.LayerInfo(info.layer, info.datatype))).insert(shapes)
        for instance in source_cell.each_inst():
            child = source.cell(instance.cell_index)
            array = instance.cell_inst.dup()
            array.cell_index = self.resolve(source, child, prefix)
            target_cell.insert(array)

    # A child that the layout already holds with the same shapes is shared. One of the same name and
    # other shapes (a via that two DEFs generated differently) gets a cell of its own, prefixed with
    # the block's name; library cells keep their names.
    def resolve(self, source, child, prefix):
        if child.cell_index() in self.resolved:
            return self.resolved[child.cell_index()]
        target = self.resolve_new(source, child, prefix)
        self.resolved[child.cell_index()] = target
        return target

    def resolve_new(self, source, child, prefix):
        name = child.name
        if name in self.filled:
            existing = self.layout.cell(self.filled[name])
            if same_geometry(self.layout, existing, source, child):
                return existing.cell_index()
            name = f"{prefix}_{child.name}"
            if name in self.filled:
                return self.filled[name]
        if name in self.placeholders:
            cell = self.layout.cell(self.placeholders[name])
        elif self.layout.has_cell(name):
            fail(f"cell {name} of {prefix} clashes with a cell of the layout")
        else:
            cell = self.layout.create_cell(name)
        self.filled[name] = cell.cell_index()
        self.copy_cell(source, child, cell, prefix)
        return cell.cell_index()

    def merge(self, path):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - self.layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {source.dbu} um, the layout {self.layout.dbu} um")
        self.resolved = {}
        taken = []
        for name, index in sorted(self.placeholders.items()):
            if name in self.filled or not source.has_cell(name):
                continue
            self.copy_cell(source, source.cell(name), self.layout.cell(index), name)
            self.filled[name] = index
            taken.append(name)
        print(f"stream_gds: {path}: {len(taken)} cells")
        return taken


def main():
    args = parse_args()
    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not args.lef:
        fail("no LEF given")

    # READ THE DEF
    # The LEF files are given by absolute path and nothing is read from the DEF's folder, because
    # the technology file's own LEF paths count from there and a via lost to them is only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_files = [os.path.abspath(path) for path in args.lef]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        fail(f"{args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # VIA CHECK
    expected = def_via_counts(args.def_file)
    streamed = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            streamed[name[4:]] += instance.size()
    lost = {name: (count, streamed[name]) for name, count in expected.items() if streamed[name] != count}
    if lost or sum(streamed.values()) != sum(expected.values()):
        for name, (count, seen) in sorted(lost.items()):
            print(f"stream_gds: via {name}: {count} in the DEF, {seen} streamed")
        fail(f"{sum(expected.values())} vias in the DEF, {sum(streamed.values())} streamed")
    print(f"stream_gds: {sum(expected.values())} vias of {len(expected)} kinds, all streamed")

    # CELL LAYOUTS
    merger = Merger(layout, top.cell_index())
    for path in args.gds:
        merger.merge(path)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in merger.placeholders if name not in merger.filled)
    black_boxes = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = [name for name in empty if name not in black_boxes]
    for name in black_boxes:
        print(f"stream_gds: {name} has no layout and stays an empty cell")
    if missing:
        fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.add_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out, save)
    cells = len(list(top.each_child_cell()))
    print(f"stream_gds: wrote {args.out}: top {args.top}, {top.child_instances()} instances of {cells} cells")


if __name__ == "__main__":
    main()
