#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, deque

import klayout.db as db
import klayout.lay as lay

# UNITS
# Spine logic by top-level instance, as the specification names the units
UNITS = [
    ("export", "Export pool and steering", 0x1f5fbf, ["u_export_pool"]),
    ("l2", "L2 link", 0x2e9e3e, ["u_l2_link"]),
    ("tile", "Tile state", 0x9b3fc4, ["u_tile_state"]),
    ("depth", "Depth-return stages", 0xd6302c, ["u_depth_west", "u_depth_centre", "u_depth_east"]),
    ("apb", "APB and core registers", 0xe08a00, ["u_apb_regs", "u_core_regs"]),
]
OTHER = ("other", "No unit (clock, reset, repair, hold)", 0xa0a0a0, [])
UNIT_OF_INSTANCE = {prefix: key for key, _, _, prefixes in UNITS for prefix in prefixes}
COLOUR = {key: colour for key, _, colour, _ in UNITS + [OTHER]}

# Ports take the colour of the unit behind them
PORT_UNIT = [("exp0_", "export"), ("exp1_", "export"), ("l2_", "l2"), ("dep_", "depth"), ("apb_", "apb"),
             ("pclk", "apb"), ("presetn", "apb")]

# Gates that synthesis left without a hierarchy name.
UNNAMED = re.compile(r"^_\d+_$")

# Nets above this many pins (clock, reset, scan enable) and the scan and clock pins are not
# followed when an unnamed gate is given a unit, because they join every unit.
FOLLOW_PIN_LIMIT = 32
IGNORED_PINS = {"SI", "SE", "CLK"}

# DEF orientation as a KLayout transformation, and its name in the specification
ORIENT = {
    "N": (db.DTrans.R0, "R0"), "S": (db.DTrans.R180, "R180"), "W": (db.DTrans.R90, "R90"),
    "E": (db.DTrans.R270, "R270"), "FN": (db.DTrans.M90, "MY"), "FS": (db.DTrans.M0, "MX"),
    "FW": (db.DTrans.M45, "MXR90"), "FE": (db.DTrans.M135, "MYR90"),
}

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"floorplan_picture: ERROR {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description="Draw the top's floorplan as built from its DEF.")
    parser.add_argument("def_file", help="top DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef-dir", default="build/view/lef", help="technology, cell and SRAM LEF")
    parser.add_argument("--slice-lef", default="build/frc_slice/views/frc_slice.lef")
    parser.add_argument("--slice-def", default="build/frc_slice/final.def")
    parser.add_argument("--size", type=int, default=800, help="long side in pixels")
    return parser.parse_args()


# LEF
def read_lef_macros(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF
def def_statements(path, sections):
    # Yields (section, statement) for the named sections. Routing after the first '+' of a net is
    # skipped, since only its connections are used.
    section = None
    parts = []
    skipping = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if words and words[0] in sections:
                    section = words[0]
                elif words and words[0] in ("DESIGN", "DIEAREA", "UNITS"):
                    yield words[0], text
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section == "NETS" and skipping:
                if text.endswith(";"):
                    skipping = False
                continue
            if section == "NETS" and text.startswith("+") and parts:
                yield section, " ".join(parts)
                parts = []
                skipping = not text.endswith(";")
                continue
            parts.append(text)
            if text.endswith(";"):
                yield section, " ".join(parts)
                parts = []


def read_def(path, with_nets):
    layout = {"design": "", "units": 1000, "die": None, "components": [], "pins": [], "blockages": [], "nets": []}
    sections = {"COMPONENTS", "PINS", "BLOCKAGES"} | ({"NETS"} if with_nets else set())
    for section, statement in def_statements(path, sections):
        words = statement.split()
        if section == "DESIGN":
            layout["design"] = words[1]
        elif section == "UNITS":
            layout["units"] = int(words[3])
        elif section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS" and words[0] == "-":
            placement = PLACEMENT.search(statement)
            if not placement:
                continue
            layout["components"].append({
                "name": words[1], "master": words[2], "x": int(placement.group(1)), "y": int(placement.group(2)),
                "orient": placement.group(3),
            })
        elif section == "PINS" and words[0] == "-" and "SPECIAL" not in words:
            placement = PLACEMENT.search(statement)
            if placement:
                layout["pins"].append((words[1], int(placement.group(1)), int(placement.group(2))))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["blockages"].append(tuple(numbers[:4]))
        elif section == "NETS" and words[0] == "-":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            layout["nets"].append([(instance, pin) for instance, pin in pins if instance != "PIN"])
    if layout["die"] is None:
        fail(f"{path} has no DIEAREA")
    if not layout["components"]:
        fail(f"{path} has no placed components")
    return layout


def placed_box(component, size, scale):
    # DEF places the lower-left corner of the oriented cell.
    if component["orient"] not in ORIENT:
        fail(f"orientation {component['orient']} of {component['name']}")
    rotation = db.DTrans(ORIENT[component["orient"]][0])
    box = rotation * db.DBox(0, 0, size[0], size[1])
    origin = db.DVector(component["x"] / scale, component["y"] / scale)
    return db.DTrans(origin - db.DVector(box.p1)) * rotation


# UNIT OF EACH CELL
def unit_by_name(name):
    return UNIT_OF_INSTANCE.get(name.split(".")[0])


def units_by_connection(names, nets):
    # A gate without a hierarchy name takes the unit of the nearest named cell, counted in nets
    # crossed. Inserted buffers are passed through but keep no unit.
    neighbours = {}
    for net in nets:
        members = [instance for instance, pin in net if pin not in IGNORED_PINS]
        if len(net) > FOLLOW_PIN_LIMIT or len(members) < 2:
            continue
        for instance in members:
            neighbours.setdefault(instance, []).append(members)
    unit = {}
    queue = deque()
    for name in sorted(names):
        key = unit_by_name(name)
        if key:
            unit[name] = key
            queue.append(name)
    while queue:
        name = queue.popleft()
        for members in neighbours.get(name, []):
            for other in members:
                if other not in unit and other in names:
                    unit[other] = unit[name]
                    queue.append(other)
    return unit


# PICTURE
def main():
    args = parse_args()
    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lef_files:
        fail(f"no LEF in {args.lef_dir}")
    macros = read_lef_macros(lef_files + [args.slice_lef])
    slice_master = next(iter(read_lef_macros([args.slice_lef])), None)
    top = read_def(args.def_file, with_nets=True)
    block = read_def(args.slice_def, with_nets=False)
    scale = top["units"]

    missing = sorted({component["master"] for component in top["components"]} - set(macros))
    if missing:
        fail(f"no LEF for {', '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("floorplan")
    layer_numbers = {}

    def shapes(key):
        if key not in layer_numbers:
            layer_numbers[key] = layout.layer(len(layer_numbers) + 1, 0)
        return cell.shapes(layer_numbers[key])

    # die and keep-out rows
    die = db.DBox(*(value / scale for value in top["die"]))
    shapes("die").insert(die)
    for blockage in top["blockages"]:
        shapes("blockage").insert(db.DBox(*(value / scale for value in blockage)))

    # slices and their macros
    slice_macros = [component for component in block["components"] if component["master"].startswith("fakeram")]
    if not slice_macros:
        fail(f"no fakeram macros in {args.slice_def}")
    if not any(component["master"] == slice_master for component in top["components"]):
        fail(f"no {slice_master} instance in {args.def_file}")
    slice_labels = []
    for component in top["components"]:
        if component["master"] != slice_master:
            continue
        size = macros[component["master"]]["size"]
        to_top = placed_box(component, size, scale)
        shapes("slice").insert(to_top * db.DBox(0, 0, size[0], size[1]))
        for macro in slice_macros:
            macro_size = macros[macro["master"]]["size"]
            shapes("slice_macro").insert(to_top * placed_box(macro, macro_size, block["units"])
                                         * db.DBox(0, 0, macro_size[0], macro_size[1]))
        slice_labels.append((component["name"], ORIENT[component["orient"]][1],
                             to_top * db.DBox(0, 0, size[0], size[1])))

    # spine cells by unit
    logic = {component["name"]: component for component in top["components"]
             if macros[component["master"]]["class"].split()[0] == "CORE"
             and macros[component["master"]]["class"] not in ("CORE SPACER", "CORE WELLTAP")}
    connected = units_by_connection(set(logic), top["nets"])
    counts = Counter()
    unnamed = Counter()
    for name, component in logic.items():
        key = unit_by_name(name)
        if key is None and UNNAMED.match(name):
            key = connected.get(name)
            unnamed[key or "other"] += 1
        key = key or "other"
        counts[key] += 1
        size = macros[component["master"]]["size"]
        shapes(key).insert(placed_box(component, size, scale) * db.DBox(0, 0, size[0], size[1]))
    for key, label, _, prefixes in UNITS:
        if not any(unit_by_name(name) == key for name in logic):
            fail(f"no placed cell under {', '.join(prefixes)}, so the unit {label} would stay empty")

    # top SRAMs
    top_rams = 0
    for component in top["components"]:
        if component["master"].startswith("fakeram"):
            size = macros[component["master"]]["size"]
            shapes("top_macro").insert(placed_box(component, size, scale) * db.DBox(0, 0, size[0], size[1]))
            top_rams += 1

    # ports, drawn larger than their shapes so that they show
    for name, x, y in top["pins"]:
        key = next((unit for prefix, unit in PORT_UNIT if name.startswith(prefix)), "other")
        point = db.DPoint(x / scale, y / scale)
        length, width = 3.0, 0.4
        if min(point.y - die.bottom, die.top - point.y) <= min(point.x - die.left, die.right - point.x):
            inward = 1 if point.y - die.bottom < die.top - point.y else -1
            bar = db.DBox(point.x - width / 2, point.y, point.x + width / 2, point.y + inward * length)
        else:
            inward = 1 if point.x - die.left < die.right - point.x else -1
            bar = db.DBox(point.x, point.y - width / 2, point.x + inward * length, point.y + width / 2)
        shapes("port_" + key).insert(bar)

    # slice names
    font = db.TextGenerator.default_generator()
    for name, orient, box in slice_labels:
        label = font.text(f"{name} {orient}", layout.dbu, 7.0)
        x = int(box.center().x / layout.dbu) - label.bbox().width() // 2
        y = int((box.top - 14) / layout.dbu)
        shapes("label").insert(label.moved(x, y))

    # legend, in two columns under the die
    text_height = 6.5
    pitch = 11.0
    cell_entries = [(key, f"{label} {counts[key]:,}") for key, label, _, _ in UNITS + [OTHER]]
    outline_entries = [("top_macro", f"Tile-state SRAM ({top_rams})"),
                       ("slice_macro", f"Slice SRAM ({len(slice_macros)} per slice)"),
                       ("slice", "Slice abstract"), ("blockage", "Port rows and channel")]
    columns = [[(None, "Spine cells by unit")] + cell_entries, [(None, "Macros and outlines")] + outline_entries]
    top_row = die.bottom - 8
    for column, entries in enumerate(columns):
        x = die.left + column * die.width() / 2
        for line, (key, text) in enumerate(entries):
            y = top_row - line * pitch
            if key is None:
                shapes("label").insert(font.text(text, layout.dbu, text_height).moved(
                    int(x / layout.dbu), int((y - text_height) / layout.dbu)))
                continue
            shapes(key).insert(db.DBox(x, y - text_height, x + text_height, y))
            label = font.text(text, layout.dbu, text_height)
            shapes("label").insert(label.moved(int((x + 10) / layout.dbu), int((y - text_height) / layout.dbu)))
    notes = ["Gates with no hierarchy name take the unit of the nearest named cell.",
             "Ports are drawn by the unit behind them. Fill, taps and wires are left out.",
             f"{top['design']}, {args.def_file}"]
    y = top_row - max(len(entries) for entries in columns) * pitch - 4
    for text in notes:
        label = font.text(text, layout.dbu, 5.5)
        shapes("note").insert(label.moved(int(die.left / layout.dbu), int((y - 5.5) / layout.dbu)))
        y -= 9

    # drawing order, lowest first
    style = {
        "blockage": (0xd8d8d8, 0xb0b0b0, 5),
        "slice": (0xf1f2f6, 0x3a4250, 0),
        "slice_macro": (0xaab3c2, 0x4a5565, 0),
        "other": (COLOUR["other"], COLOUR["other"], 0),
    }
    for key, _, colour, _ in UNITS:
        style[key] = (colour, colour, 0)
    style["top_macro"] = (COLOUR["tile"], 0x3c1452, 0)
    for key in COLOUR:
        style["port_" + key] = (COLOUR[key], COLOUR[key], 0)
    style.update({"die": (None, 0x000000, 1), "label": (0x1a1a1a, 0x1a1a1a, 0), "note": (0x444444, 0x444444, 0)})

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (fill, frame, pattern) in style.items():
        if key not in layer_numbers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer_numbers[key]).layer}/0"
        node.frame_color = frame
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    extent = (cell.dbbox() + die).enlarged(4, 4)
    scale_to_pixels = args.size / max(extent.width(), extent.height())
    width = round(extent.width() * scale_to_pixels)
    height = round(extent.height() * scale_to_pixels)
    view.save_image_with_options(args.png, width, height, 0, 2, 0, extent, False)
    print(f"floorplan_picture: wrote {args.png} ({width} x {height})")
    for key, label, _, prefixes in UNITS:
        print(f"floorplan_picture: {label:28s} {counts[key]:7,d}  {', '.join(prefixes)}")
    print(f"floorplan_picture: {OTHER[1]:28s} {counts['other']:7,d}")
    print("floorplan_picture: unnamed gates by connection "
          + ", ".join(f"{key} {unnamed[key]:,}" for key in COLOUR if unnamed[key]))


if __name__ == "__main__":
    main()
