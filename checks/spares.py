#!/usr/bin/env python3
"""Spare modules and the revision group of a layout, read from its DEF.

Prints one PASS or FAIL line for each of: the modules' kinds, the reach from every standard cell to
its nearest module, the spares' share of the cells, and the revision group's place. Exits 1 on any
FAIL, and 2 when the DEF or a LEF cannot be read as expected.
"""
import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

MODULE_NAME = re.compile(r"^(spare_(?:\d+_\d+|x\d+))_(\w+?)(?:_\d+)?$")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*", "FILLERxp5*")


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_def(path, want_nets):
    units = None
    components = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
                current = None
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                pending = ""
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient, status)
            elif section == "nets" and want_nets:
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    routed = False
                if current is None or stripped.startswith(("+", "NEW")):
                    routed = True if current else False
                    continue
                if not routed:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                        nets[current].append((inst.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    current = None
    if units is None or not components:
        print("FAIL  read: no units or no components in %s" % path)
        sys.exit(2)
    return units, components, nets


def box_of(component, sizes, units):
    master, x, y, orient, _ = component
    if master not in sizes:
        print("FAIL  read: no LEF size for %s" % master)
        sys.exit(2)
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, default=20.0)
    parser.add_argument("--revision", default="u_regs.u_revision.*")
    parser.add_argument("--share-pct", type=float, nargs=2, default=(0.5, 2.0),
                        help="band for the spares' share of the standard cells")
    parser.add_argument("--drop-widest", action="store_true",
                        help="write a copy of the DEF without the module whose loss leaves a standard "
                             "cell farthest from the remaining modules")
    parser.add_argument("--write-def")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    units, components, nets = read_def(args.def_file, not args.drop_widest)

    modules = defaultdict(list)
    for name, component in components.items():
        match = MODULE_NAME.match(name)
        if match:
            modules[match.group(1)].append((match.group(2), name, box_of(component, sizes, units)))
    if not modules:
        print("FAIL  modules: no spare module in %s" % args.def_file)
        return 1
    module_boxes = {}
    for module, cells in modules.items():
        boxes = [cell[2] for cell in cells]
        module_boxes[module] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                max(b[2] for b in boxes), max(b[3] for b in boxes))

    spare_names = {cell[1] for cells in modules.values() for cell in cells}
    points = []
    for name, component in components.items():
        master = component[0]
        if name in spare_names or master in blocks or any(fnmatch.fnmatch(master, p) for p in PHYSICAL):
            continue
        box = box_of(component, sizes, units)
        points.append((name, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))

    # CASE
    # Each cell's nearest module and the distance to the next one: the module whose loss leaves the
    # largest of those distances is the one taken out
    if args.drop_widest:
        if len(module_boxes) < 2:
            print("FAIL  case: fewer than two modules")
            return 2
        loss = defaultdict(float)
        for name, point in points:
            ranked = sorted((distance(point, box), module) for module, box in module_boxes.items())
            loss[ranked[0][1]] = max(loss[ranked[0][1]], ranked[1][0])
        dropped = max(sorted(loss), key=lambda m: loss[m])
        names = {cell[1] for cell in modules[dropped]}
        with open(args.def_file) as source, open(args.write_def, "w") as target:
            section = None
            for line in source:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("END COMPONENTS"):
                    section = None
                if section == "components" and line.strip().startswith("- "):
                    if line.split()[1].replace("\\", "") in names:
                        continue
                target.write(line)
        print("CASE  %s taken out of %s, leaving a cell %.2f um from the next module" %
              (dropped, args.write_def, loss[dropped]))
        return 0

    failed = False

    # KINDS
    kinds = Counter()
    mixes = Counter()
    for module, cells in modules.items():
        mix = tuple(sorted(Counter(cell[0] for cell in cells).items()))
        mixes[mix] += 1
        kinds.update(cell[0] for cell in cells)
    common = mixes.most_common(1)[0][0]
    odd = [m for m, cells in modules.items() if tuple(sorted(Counter(c[0] for c in cells).items())) != common]
    print("INFO  kinds: %s" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
    if odd:
        print("FAIL  kinds: %d of %d modules differ from the common mix (%s)" % (len(odd), len(modules), ", ".join(sorted(odd)[:5])))
        failed = True
    else:
        print("PASS  kinds: %d modules of %d cells each" % (len(modules), sum(n for _, n in common)))

    # REACH
    worst = (0.0, None)
    standard = len(points)
    for name, point in points:
        nearest = min(distance(point, b) for b in module_boxes.values())
        if nearest > worst[0]:
            worst = (nearest, name, point)
    if worst[1] is None:
        print("FAIL  reach: no standard cell found")
        failed = True
    elif worst[0] > args.reach_um:
        print("FAIL  reach: %s at (%.1f, %.1f) um is %.2f um from its nearest module, over %.1f" %
              (worst[1], worst[2][0], worst[2][1], worst[0], args.reach_um))
        failed = True
    else:
        print("PASS  reach: every one of %d standard cells within %.2f um of a module (limit %.1f)" %
              (standard, worst[0], args.reach_um))

    # SHARE
    spare_count = len(spare_names)
    share = 100.0 * spare_count / (standard + spare_count)
    spare_area = sum((c[2][2] - c[2][0]) * (c[2][3] - c[2][1]) for cells in modules.values() for c in cells)
    standard_area = 0.0
    for name, component in components.items():
        if component[0] in blocks or any(fnmatch.fnmatch(component[0], p) for p in PHYSICAL):
            continue
        box = box_of(component, sizes, units)
        standard_area += (box[2] - box[0]) * (box[3] - box[1])
    line = "spare share: %d of %d cells (%.2f%%), %.1f of %.1f um2 of cell area (%.2f%%)" % (
        spare_count, standard + spare_count, share, spare_area, standard_area, 100.0 * spare_area / standard_area)
    if args.share_pct[0] <= share <= args.share_pct[1]:
        print("PASS  " + line)
    else:
        print("FAIL  %s, outside %.1f to %.1f%%" % (line, *args.share_pct))
        failed = True

    # REVISION GROUP
    ties = {name: box_of(c, sizes, units) for name, c in components.items() if fnmatch.fnmatch(name, args.revision)}
    if len(ties) != 16:
        print("FAIL  revision: %d tie cells match %s, not 16" % (len(ties), args.revision))
        return 1
    group = (min(b[0] for b in ties.values()), min(b[1] for b in ties.values()),
             max(b[2] for b in ties.values()), max(b[3] for b in ties.values()))
    pairs_apart = []
    for bit in range(8):
        pair = [b for n, b in ties.items() if re.search(r"g_bit\[%d\]\." % bit, n)]
        if len(pair) != 2 or pair[0][1] != pair[1][1] or \
                min(abs(pair[0][2] - pair[1][0]), abs(pair[1][2] - pair[0][0])) > 1e-3:
            pairs_apart.append(bit)
    readers = []
    for net, pins in nets.items():
        if any(inst in ties for inst, _ in pins):
            for inst, _ in pins:
                if inst not in ties and inst in components:
                    box = box_of(components[inst], sizes, units)
                    readers.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    reach = max((distance(point, group) for point in readers), default=float("nan"))
    area = (group[2] - group[0]) * (group[3] - group[1])
    tie_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in ties.values())
    line = "revision: 16 tie cells in (%.2f, %.2f) to (%.2f, %.2f) um, %d readers, the farthest %.2f um from the group" % (
        *group, len(readers), reach)
    if pairs_apart or area > tie_area * 1.01 or len(readers) != 8:
        print("FAIL  %s; pairs not abutting: %s; group area %.2f um2 for %.2f of cells; readers %d, not 8" % (
            line, pairs_apart or "none", area, tie_area, len(readers)))
        failed = True
    else:
        print("PASS  " + line)

    print("INFO  modules: " + "; ".join("%s (%.1f, %.1f)" % (m, b[0], b[1]) for m, b in sorted(module_boxes.items())))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
