#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

from make_top import TOP, BadInput, read_abstract
from pin_report import ORIENTATIONS, Unreadable, read_def

EDGES = ("west", "east", "south", "north")
PIN_DATATYPE = 251
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}  # drawn on datatype 0
NEIGHBOURHOOD = 0.05  # um around a marker searched for the shapes that make it


class CannotRun(Exception):
    pass


# MERGED LAYOUT
# The top's DEF is read with the kit's and the abstract's LEF, the buffer cells take the kit's
# layouts, and the block cell takes the whole tree of the block's own GDS. The instance keeps the
# transformation that the DEF reader gave it, so MX and MY are placed as the router saw them.
def read_top(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.kit_lef + [arguments.lef]]
    options.lefdef_config = config
    layout = db.Layout()
    warnings = quietly(lambda: layout.read(arguments.def_file, options))
    if warnings:
        raise CannotRun(f"{arguments.def_file}: {len(warnings)} reader warnings, first {warnings[0]}")
    if not layout.has_cell(TOP):
        raise CannotRun(f"{arguments.def_file}: no cell {TOP}")
    return layout


# The reader warns on standard output, and only with a warning does it go on past a missing macro or
# via. Every warning fails the check, but for the DEF's coarser database unit.
def quietly(action):
    with tempfile.TemporaryFile(mode="w+") as capture:
        sys.stdout.flush()
        saved = os.dup(1)
        os.dup2(capture.fileno(), 1)
        try:
            action()
        finally:
            sys.stdout.flush()
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        lines = [line.strip() for line in capture if line.strip()]
    return [line for line in lines if not line.startswith("Warning: DEF UNITS does not match reader DBU")]


def fill_cell(layout, name, source, origin):
    cell = layout.cell(name)
    cell.clear()
    cell.copy_tree(source.cell(name))
    if cell.is_empty() and not cell.child_cells():
        raise CannotRun(f"{origin}: cell {name} is empty")


def build_layout(arguments, macro, size):
    layout = read_top(arguments)
    top = layout.cell(TOP)
    instances = [instance for instance in top.each_inst() if instance.cell.name == macro]
    if len(instances) != 1:
        raise CannotRun(f"{arguments.def_file}: {len(instances)} instances of {macro}")
    block_cell = instances[0].cell

    # Buffer cells from the kit
    kit = db.Layout()
    for path in arguments.kit_gds:
        kit.read(path)
    for cell in [layout.cell(index) for index in top.each_child_cell()]:
        if cell.name == macro or cell.name.startswith("VIA_"):
            continue
        if not kit.has_cell(cell.name):
            raise CannotRun(f"cell {cell.name} is in none of {' '.join(arguments.kit_gds)}")
        fill_cell(layout, cell.name, kit, "kit")

    # Block from its own GDS
    block = db.Layout()
    block.read(arguments.block_gds)
    if abs(block.dbu - layout.dbu) > 1e-12:
        raise CannotRun(f"{arguments.block_gds}: database unit {block.dbu}, the top's is {layout.dbu}")
    tops = block.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        raise CannotRun(f"{arguments.block_gds}: top cells {[cell.name for cell in tops]}, not {macro}")
    width, height = (round(value / layout.dbu) for value in size)
    if tops[0].bbox() != db.Box(0, 0, width, height):
        raise CannotRun(f"{arguments.block_gds}: extent {tops[0].dbbox()} differs from the abstract's size {size}")
    fill_cell(layout, macro, block, arguments.block_gds)
    uncovered = copy_pins(layout, block_cell)
    layout.update()
    return layout, top, instances[0], uncovered


# The GDS holds a pin only on its pin datatype. Pins are copied to the drawing layer in both layouts,
# because the deck reads drawing only and the abstract offers the whole pin shape as metal.
def copy_pins(layout, block_cell):
    uncovered = Counter()
    for name, number in LAYERS.items():
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(number, 0)
        drawing = block_cell.shapes(drawing_index)
        pins = list(block_cell.shapes(pin_index).each())
        for pin in pins:
            covered = db.Region([shape.polygon for shape in drawing.each_touching(pin.bbox()) if shape.polygon])
            if not (db.Region(pin.polygon) - covered).is_empty():
                uncovered[name] += 1
        for pin in pins:
            drawing.insert(pin)
    return uncovered


# STRIPS
# Each edge gets a strip of the given width centred on it, the west and east strips with the corners.
# The deck runs in windows around the top's own shapes in the strips, since elsewhere both layouts
# hold the block alone. Each strip's windows are clipped as one box with a halo, so that no cut line
# lies inside a window, and a marker counts when its centre lies in a window.
def strips_of(box, width, edges):
    half = width / 2
    spans = {
        "west": db.DBox(box.left - half, box.bottom - half, box.left + half, box.top + half),
        "east": db.DBox(box.right - half, box.bottom - half, box.right + half, box.top + half),
        "south": db.DBox(box.left + half, box.bottom - half, box.right - half, box.bottom + half),
        "north": db.DBox(box.left + half, box.top - half, box.right - half, box.top + half),
    }
    return {edge: spans[edge] for edge in edges}


def where(strips, windows, box):
    centre = box.center()
    if not any(polygon.bbox().contains(centre) and polygon.inside(centre) for polygon in windows):
        return None
    return next((edge for edge, strip in strips.items() if strip.contains(centre)), None)


def write_strips(layout, cell, clips, path):
    strips = layout.create_cell(f"{cell.name}_strips")
    for clip in clips:
        strips.insert(db.CellInstArray(layout.clip(cell.cell_index(), clip), db.Trans()))
    strips.flatten(True)
    options = db.SaveLayoutOptions()
    options.add_cell(strips.cell_index())
    layout.write(path, options)
    strips.delete()


# DECK
# The kit's deck runs as written but for its thread count. The three layouts run side by side on one
# thread each, since the deck gains little from more.
def write_deck(source, path):
    root = ElementTree.parse(source).getroot()
    text = root.findtext("text")
    if not text:
        raise CannotRun(f"{source}: no deck text")
    for needed in ("source($in_gds)", "$report_file"):
        if needed not in text:
            raise CannotRun(f"{source}: the deck does not read {needed}")
    text, count = re.subn(r"^threads\(\d+\)", "threads(1)", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"{source}: {count} thread settings in the deck, expected one")
    with open(path, "w") as deck:
        deck.write(text)


def run_deck(klayout, deck, layout_path, report_path, timeout):
    log_path = report_path.replace(".lyrdb", ".log")
    if os.path.exists(report_path):
        os.remove(report_path)
    # The deck opens a relative path from its own folder
    command = [klayout, "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={os.path.abspath(layout_path)}",
               "-rd", f"report_file={os.path.abspath(report_path)}"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"{layout_path}: the deck ran over {timeout} s"
    except OSError as problem:
        return f"{klayout}: {problem.strerror}"
    if status != 0:
        return f"{layout_path}: the deck ended with status {status}, see {log_path}"
    with open(log_path, errors="replace") as log:
        errors = [line.strip() for line in log if re.match(r"\s*(ERROR|Error)\b", line)]
    if errors:
        return f"{log_path}: {errors[0]}"
    if not os.path.exists(report_path):
        return f"{layout_path}: the deck wrote no report"
    return None


# MARKERS
# A rule is named by its category. A few of the deck's outputs carry their description in the name,
# or no name, and are named from the text before the colon.
def rule_name(category):
    name = category.name().strip()
    if not name or " : " in name:
        name = (name or category.description).split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    if not name:
        raise CannotRun(f"category {category.rdb_id()} has no name")
    return name


def read_markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    top_name = database.top_cell_name
    rules = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    if not rules:
        raise CannotRun(f"{path}: no rule categories")
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    markers = []
    for item in database.each_item():
        if cells.get(item.cell_id()) != top_name:
            raise CannotRun(f"{path}: a marker in cell {cells.get(item.cell_id())}, the layout was flat")
        box = db.DBox()
        for value in item.each_value():
            if value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
        if box.empty():
            raise CannotRun(f"{path}: a marker of {rules[item.category_id()]} without shape")
        markers.append((rules[item.category_id()], box))
    return set(rules.values()), markers


def close(a, b, tolerance):
    return (abs(a.left - b.left) <= tolerance and abs(a.bottom - b.bottom) <= tolerance
            and abs(a.right - b.right) <= tolerance and abs(a.top - b.top) <= tolerance)


def unmatched(markers, others, tolerance):
    grid = defaultdict(list)
    for position, (rule, box) in enumerate(others):
        grid[(rule, round(box.left / tolerance), round(box.bottom / tolerance))].append(position)
    used, left = set(), []
    for rule, box in markers:
        x, y = round(box.left / tolerance), round(box.bottom / tolerance)
        candidates = (position for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                      for position in grid.get((rule, x + step_x, y + step_y), ())
                      if position not in used and close(box, others[position][1], tolerance))
        match = next(candidates, None)
        if match is None:
            left.append((rule, box))
        else:
            used.add(match)
    return left


# NETS AT A MARKER
# A via rule is looked up on the metals above and below it, since the top's vias carry no net
def marker_layers(rule):
    match = re.match(r"([MV])(\d)\.", rule)
    if not match:
        return []
    level = int(match.group(2))
    return [f"M{level}"] if match.group(1) == "M" else [f"M{level}", f"M{level + 1}"]


def nets_at(layout, cell, box, rule):
    window = box.enlarged(NEIGHBOURHOOD, NEIGHBOURHOOD).to_itype(layout.dbu)
    nets = set()
    for name in marker_layers(rule):
        index = layout.find_layer(LAYERS[name], 0)
        if index is not None:
            nets.update(shape.property(1) for shape in cell.shapes(index).each_touching(window) if shape.property(1))
    return nets


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Runs the kit's deck on the routed pin-access top merged with the "
                                                 "block's GDS, and on the block alone, in strips across its edge")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top")
    parser.add_argument("--lef", required=True, help="the block's abstract, as the router read it")
    parser.add_argument("--block-gds", required=True, help="the block's own layout")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="technology and cell LEF of the kit")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--klayout", default="klayout", help="command that runs the deck")
    parser.add_argument("--output", required=True, help="folder for the strips, reports and logs")
    parser.add_argument("--width", type=float, default=6.0, help="strip width across the edge in um")
    parser.add_argument("--margin", type=float, default=0.5, help="window around the top's shapes in um")
    parser.add_argument("--halo", type=float, default=0.5, help="layout kept around each window in um")
    parser.add_argument("--edges", nargs="+", choices=EDGES, default=list(EDGES))
    parser.add_argument("--tolerance", type=float, default=0.005, help="marker match in um")
    parser.add_argument("--threads", type=int, default=4, help="deck runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one deck run")
    arguments = parser.parse_args()
    started = time.time()

    def fail(problem):
        print(f"FAIL  merged_drc    cannot run: {problem}")
        sys.exit(1)

    try:
        for path in [arguments.def_file, arguments.lef, arguments.block_gds, arguments.tech, arguments.deck] \
                + arguments.kit_lef + arguments.kit_gds:
            if not os.path.isfile(path):
                raise CannotRun(f"{path}: no such file")
        if min(arguments.width, arguments.margin, arguments.tolerance, arguments.threads) <= 0 or arguments.halo < 0:
            raise CannotRun("width, margin, tolerance and threads must be positive")
        os.makedirs(arguments.output, exist_ok=True)
        deck = f"{arguments.output}/deck.drc"
        write_deck(arguments.deck, deck)

        macro, size, _, _ = read_abstract(arguments.lef)
        units, placement, nets = read_def(arguments.def_file, macro)
        pin_of = {name: net["pin"] for name, net in nets.items() if net["pin"]}
        layout, top, instance, uncovered = build_layout(arguments, macro, size)
        dbu = layout.dbu

        # The placed block must fill the box that the DEF gives it
        origin_x, origin_y = placement[0] / units, placement[1] / units
        expected = db.DBox(origin_x, origin_y, origin_x + size[0], origin_y + size[1])
        placed = instance.dbbox()
        if not close(placed, expected, dbu):
            raise CannotRun(f"block placed at {placed}, the DEF gives {expected}")

        # Three layouts of one top: merged, the block alone and the top alone
        alone = layout.create_cell("block_alone")
        alone.insert(instance.cell_inst)
        own = layout.create_cell("top_alone")
        own.copy_shapes(top)
        for child in top.each_inst():
            if child.cell_index != instance.cell_index:
                own.insert(child.cell_inst)
        layout.update()
        cells = {"merged": top, "block": alone, "top": own}

        # Windows
        own_region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0 and info.layer in LAYERS.values():
                own_region.insert(own.begin_shapes_rec(index))
        own_region.merge()
        strips = strips_of(expected, arguments.width, arguments.edges)
        strip_region = db.Region([strip.to_itype(dbu) for strip in strips.values()]).merged()
        margin = round(arguments.margin / dbu)
        windows = ((own_region & strip_region).sized(margin) & strip_region).merged()
        if windows.is_empty():
            raise CannotRun("no shape of the top lies in the strips")
        window_polygons = [polygon.to_dtype(dbu) for polygon in windows.each()]
        clips = []
        for edge, strip in strips.items():
            part = windows & db.Region(strip.to_itype(dbu))
            if not part.is_empty():
                clips.append(part.bbox().to_dtype(dbu).enlarged(arguments.halo, arguments.halo))

        inside = own_region & db.Region(expected.to_itype(dbu))
        deepest = 0.0
        for polygon in inside.each():
            box = polygon.bbox().to_dtype(dbu)
            deepest = max(deepest, min(box.right - expected.left, expected.right - box.left,
                                       box.top - expected.bottom, expected.top - box.bottom))

        # Deck runs
        for kind, cell in cells.items():
            write_strips(layout, cell, clips, f"{arguments.output}/{kind}.oas")
        def check(kind):
            return run_deck(arguments.klayout, deck, f"{arguments.output}/{kind}.oas",
                            f"{arguments.output}/{kind}.lyrdb", arguments.timeout)

        with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            problems = list(pool.map(check, cells))
        problems = [problem for problem in problems if problem]
        if problems:
            raise CannotRun(problems[0])

        # New markers, and those of them that the top alone has too
        rules, found = None, {}
        for kind in cells:
            names, listed = read_markers(f"{arguments.output}/{kind}.lyrdb")
            if rules is None:
                rules = names
            elif names != rules:
                raise CannotRun(f"{kind}.lyrdb: another set of rules than merged.lyrdb")
            found[kind] = [(rule, box) for rule, box in listed if where(strips, window_polygons, box)]
        fresh = unmatched(found["merged"], found["block"], arguments.tolerance)
        at_block = unmatched(fresh, found["top"], arguments.tolerance)
        new = [(rule, box, where(strips, window_polygons, box), (rule, box) in at_block) for rule, box in fresh]
        gone = unmatched(found["block"], found["merged"], arguments.tolerance)
    except OSError as problem:
        fail(f"{problem.filename}: {problem.strerror}")
    except (CannotRun, BadInput, Unreadable, RuntimeError, ValueError) as problem:
        fail(problem)

    # REPORT
    area = windows.area() * dbu * dbu
    print(f"{macro} placed {ORIENTATIONS[placement[2]]} at {origin_x:.3f} {origin_y:.3f} from {arguments.def_file}")
    print(f"block layout {arguments.block_gds}")
    print(f"strips {arguments.width:g} um wide across the {' '.join(arguments.edges)} edges")
    print(f"windows {arguments.margin:g} um around the top's shapes in the strips, {area:.0f} um2, "
          f"halo {arguments.halo:g} um")
    print(f"top shapes inside the block: {inside.count()}, deepest {deepest * 1000:.0f} nm")
    missing = {name: count for name, count in uncovered.items() if count}
    print("pin shapes without drawing in the block's GDS: "
          + (", ".join(f"{count} on {name}" for name, count in sorted(missing.items())) if missing else "none"))
    print()

    counts = {kind: Counter(rule for rule, box in found[kind]) for kind in cells}
    new_count = Counter(rule for rule, box, edge, joint in new)
    block_new = Counter(rule for rule, box, edge, joint in new if joint)
    gone_count = Counter(rule for rule, box in gone)
    listed_rules = sorted(set(counts["merged"]) | set(counts["block"]), key=natural)
    print("MARKERS PER RULE IN THE WINDOWS")
    print(f"{'rule':16}  {'merged':>7}  {'block':>7}  {'top':>7}  {'new':>5}  {'at block':>8}  {'gone':>5}")
    for rule in listed_rules:
        print(f"{rule:16}  {counts['merged'][rule]:7}  {counts['block'][rule]:7}  {counts['top'][rule]:7}  "
              f"{new_count[rule]:5}  {block_new[rule]:8}  {gone_count[rule]:5}")
    print(f"{'all':16}  {len(found['merged']):7}  {len(found['block']):7}  {len(found['top']):7}  "
          f"{len(new):5}  {sum(block_new.values()):8}  {len(gone):5}")
    print(f"{len(rules)} rules run, {len(rules) - len(listed_rules)} without a marker")
    print()

    # A new marker is at the block when the top alone does not have it
    if new:
        print("NEW MARKERS")
        print(f"{'rule':16}  {'edge':5}  {'x (um)':>9}  {'y (um)':>9}  {'made by':9}  top nets (pins)")
        for rule, box, edge, joint in sorted(new, key=lambda entry: (not entry[3], natural(entry[0]),
                                                                       entry[1].left, entry[1].bottom)):
            top_nets = sorted(nets_at(layout, own, box, rule), key=natural)
            named = " ".join(f"{net} ({pin_of[net]})" if net in pin_of else net for net in top_nets) or "-"
            made_by = "top+block" if joint else "top"
            print(f"{rule:16}  {edge:5}  {box.center().x:9.3f}  {box.center().y:9.3f}  {made_by:9}  {named}")
        print()

    # VERDICT
    # The check judges the markers at the block. Those that the trial top also has alone come from its
    # own router against the deck (a V5 against M6, line ends of two top wires), whatever the block
    # hands off, and are listed.
    print(f"elapsed {time.time() - started:.0f} s")
    at_block = sum(block_new.values())
    figure = (f"{at_block} new markers at the block, {len(new) - at_block} of the top alone, in {len(strips)} "
              f"strip{'' if len(strips) == 1 else 's'}, "
              f"{len(rules)} rules, {len(found['merged'])} merged, {len(found['block'])} block alone")
    if at_block:
        figure += ": " + ", ".join(f"{block_new[rule]} {rule}" for rule in sorted(block_new, key=natural))
    print(f"{'FAIL' if at_block else 'PASS':4}  merged_drc    {figure}")
    sys.exit(1 if at_block else 0)


if __name__ == "__main__":
    main()
