#!/usr/bin/env python3
"""Spare map of a layout: the spare modules and the revision group over the placed cells, and on a
revision the spares that it uses and the wiring of the nets that it changed."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MODULE = re.compile(r"^spare_(?:\d+_\d+|x\d+)_")


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path, sizes, wanted_nets):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells[name.replace("\\", "")] = (master, db.DBox(x, y, x + width, y + height))
    wires = []
    if wanted_nets:
        nets = text[text.index("\nNETS "):text.index("END NETS")]
        for entry in nets.split("\n    - ")[1:]:
            name = entry.split()[0].replace("\\", "")
            if name not in wanted_nets:
                continue
            for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", entry):
                coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
                previous = None
                for x, y in coords:
                    x = previous[0] if x == "*" else int(x) / scale
                    y = previous[1] if y == "*" else int(y) / scale
                    if previous is not None:
                        wires.append((layer, previous, (x, y)))
                    previous = (x, y)
    return db.DBox(*die), cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--revision", default="u_regs.u_revision.*")
    parser.add_argument("--map", help="a revision's mapping table: its spares and new nets are marked")
    parser.add_argument("--nets", help="a revision's nets.tsv: the new and cut nets' wiring is drawn")
    parser.add_argument("--branches", help="a revision's branches.tsv: the branches' wiring is drawn")
    parser.add_argument("--wiring-def", help="the DEF that holds that wiring, the ECO's scratch session's")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    used = set()
    if args.map:
        for line in open(args.map):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "CONNECT" and fields[1].startswith("spare_"):
                used.add(fields[1])
    drawn = set()
    if args.nets:
        for line in open(args.nets).read().splitlines()[1:]:
            name, kind = line.split("\t")[:2]
            if kind in ("new", "cut"):
                drawn.add(name)
    if args.branches:
        for line in open(args.branches).read().splitlines()[1:]:
            drawn.add(line.split("\t")[0])

    sizes, blocks = read_sizes(args.lef)
    die, cells, _ = read_def(args.def_file, sizes, set())
    wires = read_def(args.wiring_def, sizes, drawn)[2] if drawn else []

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("SPARES")
    styles = []

    def layer(fill, frame=None, width=1):
        styles.append((f"{len(styles) + 1}/0", fill, frame if frame is not None else fill, width))
        return layout.layer(len(styles), 0)

    def box(index, value, grow=0.0):
        top.shapes(index).insert(value.enlarged(grow, grow).to_itype(layout.dbu))

    # DIE, CELLS AND MACROS
    die_layer = layer(0xf4f4f4, 0x404040, 2)
    cell_layer = layer(0xd0d0d0)
    macro_layer = layer(0x9a9a9a, 0x505050, 2)
    spare_layer = layer(0xd23b32, 0x8a1a14, 1)
    used_layer = layer(0x2e9e3e, 0x145a1e, 1)
    revision_layer = layer(0x2a6fd0, 0x123a78, 1)
    wire_layer = layer(0xf08a24)
    box(die_layer, die)
    for name, (master, shape) in cells.items():
        if master in blocks:
            box(macro_layer, shape)
        elif not MODULE.match(name) and not re.fullmatch(args.revision.replace(".", r"\.").replace("*", ".*"), name):
            box(cell_layer, shape)

    # SPARES AND THE REVISION GROUP
    # Drawn 0.6 um larger on each side so that a module of 3 um shows at this scale
    for name, (master, shape) in cells.items():
        if MODULE.match(name):
            box(used_layer if name in used else spare_layer, shape, 0.6)
        elif re.fullmatch(args.revision.replace(".", r"\.").replace("*", ".*"), name):
            box(revision_layer, shape, 0.6)

    # CHANGED WIRING
    for _, (x0, y0), (x1, y1) in wires:
        half = 0.35
        box(wire_layer, db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source, fill, frame, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    window = die.enlarged(2, 2)
    height = round(args.width * window.height() / window.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, window, False)
    print("PICTURE %s: %d cells, %d spare cells (%d used), %d wire segments" % (
        args.output, len(cells), sum(1 for n in cells if MODULE.match(n)), len(used & set(cells)), len(wires)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
