#!/usr/bin/env python3
"""Windows of about 10 um that the revision changed, and the sign-off DRC draws that checked each.

A window is changed where the stage's new wiring lies, where a cut net's base wiring was taken out,
or where a pin changed net. A draw checked a window when its folder holds a window layout that covers
the whole window. Draws are the out folders of sign-off runs of the drc check.
"""
import argparse
import glob
import os
import re
import sys

# The sign-off cuts the die into windows of about 10 um: as many columns and rows as 10 um fit, rounded
# up (19 by 13 here, 9.70 by 9.45 um)
GRID = {}


def set_grid(die_width, die_height):
    columns = -(-int(die_width * 1000) // 10000)
    rows = -(-int(die_height * 1000) // 10000)
    GRID.update(width=die_width / columns, height=die_height / rows, columns=columns, rows=rows)


def wiring_boxes(def_path, nets):
    """Bounding boxes of each routed segment and via of the named nets, in um."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    boxes = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in nets:
            continue
        for statement in re.findall(r"(?:ROUTED|NEW) \S+ ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", entry):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", statement):
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous is None:
                    boxes.append((x, y, x, y))
                else:
                    boxes.append((min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])))
                previous = (x, y)
    return boxes


def cell_places(def_path, names):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = []
    for name, x, y in re.findall(r"- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", section):
        if name.replace("\\", "") in names:
            places.append((int(x) / scale, int(y) / scale, int(x) / scale + 1.0, int(y) / scale + 0.27))
    return places


def windows_of(box):
    x0, y0, x1, y1 = box
    width, height = GRID["width"], GRID["height"]
    return {(i, j) for i in range(int(x0 // width), int(x1 // width) + 1)
            for j in range(int(y0 // height), int(y1 // height) + 1)}


def drawn_windows(folder):
    """Windows of a draw. Each window layout that the run wrote holds its window with a margin, and
    wires that cross it whole, so its window is the one at the median centre of its layers' extents."""
    import klayout.db as db
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        xs = sorted(c[0] for c in centres)
        ys = sorted(c[1] for c in centres)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        found.add((int(x // GRID["width"]), int(y // GRID["height"])))
    return found, len(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the stage's work folder")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--draws", nargs="*", default=[], help="out folders of sign-off drc runs, as NAME=FOLDER")
    args = parser.parse_args()

    kinds = {}
    for line in open(os.path.join(args.eco, "nets.tsv")).read().splitlines()[1:]:
        name, kind = line.split("\t")[:2]
        kinds[name] = kind
    branches = [line.split("\t")[0] for line in open(os.path.join(args.eco, "branches.tsv")).read().splitlines()[1:]]
    routed = {name for name, kind in kinds.items() if kind in ("new", "cut")} | set(branches)
    cut = {name for name, kind in kinds.items() if kind == "cut"}
    moved = set()
    for line in open(args.map):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "CONNECT":
            moved.add(fields[1])

    text = open(args.base_def).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    set_grid(die[2] - die[0], die[3] - die[1])

    changed = {}
    for box in wiring_boxes(os.path.join(args.eco, "scratch_routed.def"), routed):
        for window in windows_of(box):
            changed.setdefault(window, set()).add("new wiring")
    for box in wiring_boxes(args.base_def, cut):
        for window in windows_of(box):
            changed.setdefault(window, set()).add("base wiring taken out")
    for box in cell_places(args.base_def, moved):
        for window in windows_of(box):
            changed.setdefault(window, set()).add("pin rewired")

    draws = []
    for item in args.draws:
        name, folder = item.split("=", 1)
        found, count = drawn_windows(folder)
        if count == 0:
            print("FAIL  draw %s: no window layout in %s" % (name, folder))
            return 1
        draws.append((name, found, count))

    print("window (column, row, and its lower left in um)\tchange\tchecked by")
    unchecked = 0
    for window in sorted(changed):
        by = [name for name, found, _ in draws if window in found]
        if not by:
            unchecked += 1
        print("%d, %d (%.1f, %.1f)\t%s\t%s" % (window[0], window[1], window[0] * GRID["width"], window[1] * GRID["height"],
                                               ", ".join(sorted(changed[window])),
                                  ", ".join(by) if by else "router's check only"))
    for name, found, count in draws:
        print("# draw %s: %d windows, %d of them changed" % (name, count, len(found & set(changed))))
    print("# %d changed windows, %d checked by a draw, %d by the router's check only" %
          (len(changed), len(changed) - unchecked, unchecked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
