#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import re
import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# UNITS
# Top-level instances of the RTL, which the flat netlist keeps as the first part of each name
UNITS = [
    ("input", ("u_input",), 0x8e6bbf),
    ("depth", ("u_depth",), 0x3a78c2),
    ("tags", ("u_tagbuf",), 0x3b9b4a),
    ("primitives", ("u_prim",), 0xd45ca8),
    ("wave builder", ("u_wave",), 0xf08a24),
    ("wave output", ("u_wave_out",), 0xd23b32),
    ("registers, AHB", ("u_regs", "u_ahb", "u_core_reset", "u_fabric_reset"), 0x2aa8b8),
]
UNNAMED_COLOR = 0xc4c4c4

# Synthesis leaves most logic cells without a unit in their names, so such a cell takes the unit that
# most of its neighbours have. Nets wider than this (clock, reset, scan enable) would pull every unit together.
NEIGHBOUR_FANOUT = 24

# Macro groups, found by master and name pattern the way macros.tcl finds them
MACRO_GROUPS = [
    ("DEPTH", "fakeregfile_64x64", "depth_pattern", 8),
    ("TAGS", "fakeregfile_64x64", "tag_pattern", 4),
    ("PRIMITIVE\nTABLES", "fakeram_256x64", "table_pattern", 2),
    ("WAVE\nFIFO", "fakeregfile_32x46", "fifo_pattern", 4),
]

# Port groups as the interface document names them
INTERFACES = [
    ("RASTERIZER", ("rast_*", "desc_*")),
    ("SHADER", ("wave_*",)),
    ("FABRIC (AHB)", ("ahb_*", "hclk", "hresetn")),
    ("CLK, RST_N", ("clk", "rst_n")),
    ("SCAN", ("scan_*",)),
]

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
ROTATED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


# INPUTS
# Tcl itself reads the settings, so the macro patterns match exactly as they do in macros.tcl
def read_settings():
    path = os.path.join(FLOW_DIR, "settings.tcl")
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise Unreadable(f"{path}: {error}")
    return tcl


def kit_lefs(tcl):
    platform = tcl.eval("set platform_dir")
    paths = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in tcl.splitlist(tcl.eval("set cell_vts"))]
    paths += [f"{platform}/lef/{macro}.lef" for macro in tcl.splitlist(tcl.eval("set macro_masters"))]
    return paths


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([^;]+);", match.group(2))
            if not size or not kind:
                raise Unreadable(f"{path}: {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = db.DBox(*(int(value) / scale for value in die.groups()))

    instances = {}
    for record in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        name, master = match.groups()
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if master not in masters:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF holds")
        if not placed:
            raise Unreadable(f"{path}: {name} is not placed")
        width, height, kind = masters[master]
        if placed.group(3) in ROTATED:
            width, height = height, width
        x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        instances[name] = (master, kind, db.DBox(x, y, x + width, y + height))
    if not instances:
        raise Unreadable(f"{path}: no components")

    pins = []
    for record in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if not placed:
            raise Unreadable(f"{path}: pin {match.group(1)} is not placed")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        pins.append((match.group(1), direction.group(1) if direction else "INOUT",
                     int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    if not pins:
        raise Unreadable(f"{path}: no signal pins")

    nets = []
    for record in section(text, "NETS").split(";"):
        head = record.split("+", 1)[0]
        members = [name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN"]
        if members:
            nets.append(members)
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return die, instances, pins, nets


# UNIT OF EACH CELL
def unit_of_name(name):
    top = name.split(".", 1)[0] if "." in name else None
    return next((index for index, (_, tops, _) in enumerate(UNITS) if top in tops), None)


def assign_units(cells, macros, nets):
    units = {name: unit_of_name(name) for name in cells | macros}
    named = collections.Counter(units[name] for name in cells if units[name] is not None)
    for index, (label, _, _) in enumerate(UNITS):
        if not named[index]:
            raise Unreadable(f"no cell is named after the {label} unit")

    # Grow outwards from the named cells a ring at a time, so each cell hears from its nearest named ones.
    # The buffer trees of wide nets are left to a second pass over every net.
    pending = {name for name in cells if units[name] is None}
    for fanout in (NEIGHBOUR_FANOUT, None):
        neighbours = collections.defaultdict(list)
        for members in nets:
            members = [name for name in members if name in units]
            if 1 < len(members) and (fanout is None or len(members) <= fanout):
                for name in members:
                    neighbours[name].append(members)
        while pending:
            chosen = {}
            for name in pending:
                votes = collections.Counter(units[other] for members in neighbours[name] for other in members
                                            if other != name and units[other] is not None)
                if votes:
                    chosen[name] = votes.most_common(1)[0][0]
            if not chosen:
                break
            units.update(chosen)
            pending -= chosen.keys()
    return {name: units[name] for name in cells}, named, len(pending)


def find_macros(tcl, instances):
    groups = []
    for label, master, setting, count in MACRO_GROUPS:
        pattern = tcl.eval(f"set {setting}")
        found = sorted(name for name, (cell, _, _) in instances.items()
                       if cell == master and tcl.call("string", "match", pattern, name) == 1)
        if len(found) != count:
            raise Unreadable(f"found {len(found)} {master} macros matching {pattern}, expected {count}")
        groups.append((label, found))
    placed = {name for _, found in groups for name in found}
    stray = [name for name, (_, kind, _) in instances.items() if kind.startswith("BLOCK") and name not in placed]
    if stray:
        raise Unreadable(f"macros in no group: {', '.join(stray)}")
    return groups


def group_ports(pins, die):
    sides = collections.defaultdict(list)
    for name, direction, x, y in pins:
        interface = next((index for index, (_, patterns) in enumerate(INTERFACES)
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if interface is None:
            raise Unreadable(f"port {name} belongs to no interface")
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        sides[min(distances, key=distances.get)].append((interface, direction, x, y))
    return sides


# DRAWING
class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1):
        index = len(self.styles) + 1
        self.styles.append((f"{index}/0", fill, frame if frame is not None else fill, width))
        return self.layout.layer(index, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def label(self, layer, text, x, y, size, rotate=False, backing=None, pad=0.0, left=False):
        lines = [self.text.text(line, self.layout.dbu, size) for line in text.split("\n")]
        pitch = size * 1.35
        region = db.Region()
        for row, glyphs in enumerate(lines):
            box = glyphs.bbox()
            region += glyphs.moved(-box.center().x, round(-row * pitch / self.layout.dbu))
        box = region.bbox()
        region.move(-(box.left if left else box.center().x), -box.center().y)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        if backing is not None:
            self.top.shapes(backing).insert(region.bbox().enlarged(round(pad / self.layout.dbu)))
        self.top.shapes(layer).insert(region)
        return region.bbox().to_dtype(self.layout.dbu)

    def arrow(self, layer, centre, dx, dy, size):
        tip = db.DPoint(centre.x + dx * size / 2, centre.y + dy * size / 2)
        back = db.DPoint(centre.x - dx * size / 2, centre.y - dy * size / 2)
        wing = db.DVector(-dy * size / 2, dx * size / 2)
        polygon = db.DPolygon([tip, back + wing, back - wing])
        self.top.shapes(layer).insert(polygon.to_itype(self.layout.dbu))

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for source, fill, frame, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.width = line
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, window, False)


def tint(color, share):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def shade(color, share):
    channels = [round(((color >> shift) & 0xff) * share) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw(die, instances, units, macro_groups, ports, path, width):
    picture = Picture(0.001)
    um = lambda value: round(value / picture.layout.dbu)
    to_box = lambda box: db.Box(um(box.left), um(box.bottom), um(box.right), um(box.top))
    text_size = die.width() / 34

    # DIE
    core = picture.layer(0xf2f2f2, 0x404040, 2)
    picture.box(core, to_box(die))

    # STANDARD CELLS
    cell_layers = [picture.layer(tint(color, 0.75)) for _, _, color in UNITS]
    unnamed = picture.layer(UNNAMED_COLOR)
    for name, unit in units.items():
        picture.box(unnamed if unit is None else cell_layers[unit], to_box(instances[name][2]))

    # MACROS
    macro_layers = [picture.layer(shade(color, 0.85), shade(color, 0.45), 2) for _, _, color in UNITS]
    for _, names in macro_groups:
        for name in names:
            unit = unit_of_name(name)
            if unit is None:
                raise Unreadable(f"macro {name} is in no unit")
            picture.box(macro_layers[unit], to_box(instances[name][2]))

    # PORTS
    tick = die.width() / 120
    ports_layer = picture.layer(0x303030)
    for side, ports_on_side in ports.items():
        for _, _, x, y in ports_on_side:
            if side in ("west", "east"):
                x0 = die.left - tick if side == "west" else die.right
                picture.box(ports_layer, to_box(db.DBox(x0, y - 0.1, x0 + tick, y + 0.1)))
            else:
                y0 = die.bottom - tick if side == "south" else die.top
                picture.box(ports_layer, to_box(db.DBox(x - 0.2, y0, x + 0.2, y0 + tick)))

    # LABELS
    backing = picture.layer(0xffffff, 0x808080, 1)
    ink = picture.layer(0x202020)
    for label, names in macro_groups:
        bounds = db.DBox()
        for name in names:
            bounds += instances[name][2]
        picture.label(ink, label, bounds.center().x, bounds.center().y, text_size, backing=backing, pad=text_size / 4)

    # One label a side, with arrows where nine in ten of the side's ports go one way
    gap = tick + text_size
    extent = db.DBox(die)
    outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    for side, ports_on_side in ports.items():
        interfaces = sorted({interface for interface, _, _, _ in ports_on_side})
        text = ", ".join(INTERFACES[interface][0] for interface in interfaces)
        xs = [x for _, _, x, _ in ports_on_side]
        ys = [y for _, _, _, y in ports_on_side]
        dx, dy = outward[side]
        x = (die.left if dx < 0 else die.right) + dx * gap if dx else (min(xs) + max(xs)) / 2
        y = (die.bottom if dy < 0 else die.top) + dy * gap if dy else (min(ys) + max(ys)) / 2
        box = picture.label(ink, text, x, y, text_size, rotate=bool(dx))
        extent += box

        inputs = sum(1 for _, direction, _, _ in ports_on_side if direction == "INPUT")
        outputs = sum(1 for _, direction, _, _ in ports_on_side if direction == "OUTPUT")
        if max(inputs, outputs) < 0.9 * len(ports_on_side):
            continue
        sign = -1 if inputs > outputs else 1
        along = (0, 1) if dx else (1, 0)
        for end in (-1, 1):
            reach = (box.height() if dx else box.width()) / 2 + text_size
            centre = db.DPoint(x + along[0] * end * reach, y + along[1] * end * reach)
            picture.arrow(ink, centre, dx * sign, dy * sign, text_size * 0.9)

    # LEGEND
    swatch = text_size
    columns = (len(UNITS) + 1) // 2
    pitch = die.width() / columns
    top = extent.bottom - 2 * text_size
    for index, (label, _, _) in enumerate(UNITS):
        x = die.left + (index % columns) * pitch
        y = top - (index // columns) * 2 * text_size
        picture.box(cell_layers[index], to_box(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)))
        extent += picture.label(ink, label.upper(), x + swatch * 1.4, y, text_size * 0.8, left=True)

    picture.save(path, extent.enlarged(text_size, text_size), width)


def main():
    parser = argparse.ArgumentParser(description="Draws the floorplan of a finished layout for the README")
    parser.add_argument("layout", help="DEF of the finished layout")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=1100, help="pixels")
    arguments = parser.parse_args()

    try:
        tcl = read_settings()
        masters = read_lef(kit_lefs(tcl))
        die, instances, pins, nets = read_def(arguments.layout, masters)
        macro_groups = find_macros(tcl, instances)
        macros = {name for _, names in macro_groups for name in names}
        cells = {name for name, (_, kind, _) in instances.items()
                 if not kind.startswith(PHYSICAL_CLASSES) and name not in macros}
        units, named, unreached = assign_units(cells, macros, nets)
        ports = group_ports(pins, die)
        draw(die, instances, units, macro_groups, ports, arguments.picture, arguments.width)
    except (OSError, RuntimeError, Unreadable) as error:
        sys.exit(f"floorplan_picture: {error}")

    print(f"floorplan_picture: {len(cells)} cells, {sum(named.values())} named after their unit, "
          f"{unreached} reached by no net, {len(pins)} ports, {arguments.picture}")


if __name__ == "__main__":
    main()
