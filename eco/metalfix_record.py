#!/usr/bin/env python3
"""Figures of the revision for its run record: the spares used by kind, the spares left by kind and
region, the nets that the stage rewired, and the wiring that it added and took out by layer."""
import argparse
import collections
import os
import re
import sys

MODULE = re.compile(r"^spare_(?:\d+_\d+|x\d+)_(\w+?)(?:_\d+)?$")
REGIONS_X = ("west", "centre", "east")
REGIONS_Y = ("south", "north")


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = {name.replace("\\", ""): (int(x) / scale, int(y) / scale)
              for name, x, y in re.findall(r"- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components)}
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in section.split("\n    - ")[1:]:
        nets[entry.split()[0].replace("\\", "")] = entry
    return scale, die, places, nets


def wiring(entry, scale):
    lengths = collections.Counter()
    vias = collections.Counter()
    for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", entry):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = previous[0] if x == "*" else int(x) / scale
            y = previous[1] if y == "*" else int(y) / scale
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    for via in re.findall(r"\) (VIA\w+)", entry):
        vias[via] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the stage's work folder")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    scale, die, places, base_nets = read_def(args.base_def)
    routed_scale, _, _, routed_nets = read_def(os.path.join(args.eco, "scratch_routed.def"))

    used = set()
    for line in open(args.map):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "CONNECT" and MODULE.match(fields[1]):
            used.add(fields[1])

    # SPARES
    def region(name):
        x, y = places[name]
        return "%s %s" % (REGIONS_Y[min(int(2 * y / die[3]), 1)], REGIONS_X[min(int(3 * x / die[2]), 2)])
    used_kinds = collections.Counter()
    left = collections.defaultdict(collections.Counter)
    for name in sorted(places):
        match = MODULE.match(name)
        if not match:
            continue
        kind = match.group(1)
        if name in used:
            used_kinds[kind] += 1
        else:
            left[kind][region(name)] += 1
    regions = ["%s %s" % (y, x) for y in REGIONS_Y for x in REGIONS_X]
    print("spares used by kind: " + ", ".join("%s %d" % item for item in sorted(used_kinds.items())) +
          " (%d cells)" % sum(used_kinds.values()))
    print("spares left by kind and region")
    print("kind\t" + "\t".join(regions) + "\tall")
    for kind in sorted(left):
        print(kind + "\t" + "\t".join(str(left[kind][r]) for r in regions) + "\t%d" % sum(left[kind].values()))
    print("all\t" + "\t".join(str(sum(left[k][r] for k in left)) for r in regions) +
          "\t%d" % sum(sum(c.values()) for c in left.values()))

    # NETS
    kinds = {}
    for line in open(os.path.join(args.eco, "nets.tsv")).read().splitlines()[1:]:
        name, kind, layers = (line.split("\t") + [""])[:3]
        kinds[name] = (kind, layers)
    branches = {}
    for line in open(os.path.join(args.eco, "branches.tsv")).read().splitlines()[1:]:
        branch, net, tap = line.split("\t")
        branches[branch] = (net, tap)
    print("nets: %d new, %d cut and routed again, %d tapped with a branch" % (
        sum(1 for k, _ in kinds.values() if k == "new"), sum(1 for k, _ in kinds.values() if k == "cut"),
        len(branches)))
    print("net\tkind\tbase layers\ttap pin")
    taps = {net: tap for net, tap in branches.values()}
    for name, (kind, layers) in sorted(kinds.items()):
        print("%s\t%s\t%s\t%s" % (name, kind, layers or "-", taps.get(name, "-")))

    # WIRING
    added = collections.Counter()
    added_vias = collections.Counter()
    for name in [n for n, (k, _) in kinds.items() if k in ("new", "cut")] + list(branches):
        if name in routed_nets:
            lengths, vias = wiring(routed_nets[name], routed_scale)
            added.update(lengths)
            added_vias.update(vias)
    removed = collections.Counter()
    removed_vias = collections.Counter()
    for name in [n for n, (k, _) in kinds.items() if k == "cut"]:
        lengths, vias = wiring(base_nets[name], scale)
        removed.update(lengths)
        removed_vias.update(vias)
    print("wiring added: %.1f um (%s), vias %s" % (sum(added.values()), ", ".join(
        "%s %.1f" % item for item in sorted(added.items())), ", ".join("%s %d" % item for item in sorted(added_vias.items()))))
    print("wiring taken out: %.1f um (%s), vias %s" % (sum(removed.values()), ", ".join(
        "%s %.1f" % item for item in sorted(removed.items())), ", ".join("%s %d" % item for item in sorted(removed_vias.items()))))
    layers = set(added) | set(removed) | {v for v in added_vias} | {v for v in removed_vias}
    high = [layer for layer in layers if layer in ("M6", "M7", "M8", "M9") or layer in ("VIA56", "VIA67", "VIA78", "VIA89", "VIA9Pad")]
    if high:
        print("FAIL  layers above M5 changed: %s" % ", ".join(sorted(high)))
        return 1
    print("PASS  changed layers: %s" % ", ".join(sorted(layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
