#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

from make_top import BLOCK_INSTANCE, BadInput, read_abstract

HALF_WIDTH_NM = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}  # kit wire widths, halved
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
MESH_PITCH_NM = 10800               # the top's M9 VDD straps
MESH_GROUND_SHIFT_NM = 5400         # VSS straps, from VDD


class Unreadable(Exception):
    pass


# ROUTER LOG
# Only the router's own message per pin is read. The log may cap its warnings, so the names found
# are a lower bound on the pins that have no access point.
def read_log(path):
    text = open(path).read()
    if not text.strip():
        raise Unreadable(f"{path}: empty")
    return {name.rsplit("/", 1)[-1] for name in re.findall(r"No access point for (\S+) \(", text)}


def read_overflow(path):
    text = open(path).read()
    report = text.split("Final congestion report", 1)
    total = re.search(r"^Total\s.*/\s*(\d+)\s*$", report[-1], re.M) if len(report) == 2 else None
    if not total:
        raise Unreadable(f"{path}: no final congestion report from the global router")
    return int(total.group(1))


# ROUTER VIOLATIONS
def read_drc(path):
    violations, current = [], None
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        kind = re.match(r"violation type: (.+)", line)
        sources = re.match(r"\s+srcs: (.*)", line)
        box = re.match(r"\s+bbox = \(.*\) - \(.*\) on Layer (\S+)", line)
        if kind:
            current = {"type": kind.group(1).strip(), "nets": [], "layer": None}
            violations.append(current)
        elif sources and current:
            current["nets"] = [item[4:] for item in sources.group(1).split() if item.startswith("net:")]
        elif box and current:
            current["layer"] = box.group(1)
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if any(violation["layer"] is None for violation in violations):
        raise Unreadable(f"{path}: a violation has no layer")
    return violations


# ROUTED LAYOUT
def section(text, name, path):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def via_layers(name, path):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise Unreadable(f"{path}: unknown via {name}")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def read_route(text, path):
    shapes = []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer, points, index = tokens[0], [], 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif token == "RECT":
                x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = points[-1]
                shapes.append(("patch", layer, (x + x0, y + y0, x + x1, y + y1)))
                index += 7
            elif token.startswith("VIA"):
                # A via is taken as a square of wire width on each of its layers
                x, y = points[-1]
                for via_layer in via_layers(token, path):
                    half = HALF_WIDTH_NM[via_layer]
                    shapes.append((token, via_layer, (x - half, y - half, x + half, y + half)))
                index += 1
            else:
                raise Unreadable(f"{path}: unparsed routing token {token}")
        if len(points) == 2:
            (xa, ya), (xb, yb) = points
            half = HALF_WIDTH_NM[layer]
            shapes.append(("wire", layer, (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)))
        elif len(points) > 2:
            raise Unreadable(f"{path}: wire with {len(points)} points")
    return shapes


def block_placement(text, path, macro):
    placement = None
    for record in section(text, "COMPONENTS", path).split(";"):
        words = record.split()
        if len(words) >= 2 and words[0] == "-" and words[1] == BLOCK_INSTANCE:
            match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if words[2] != macro or not match:
                raise Unreadable(f"{path}: {BLOCK_INSTANCE} is not a placed {macro}")
            placement = (int(match.group(1)), int(match.group(2)), match.group(3))
    if not placement:
        raise Unreadable(f"{path}: no {BLOCK_INSTANCE}")
    if placement[2] not in ORIENTATIONS:
        raise Unreadable(f"{path}: {BLOCK_INSTANCE} turned to {placement[2]}")
    return placement


def read_units(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no units")
    return int(units.group(1))


def read_def(path, macro):
    text = open(path).read()
    units = read_units(text, path)
    placement = block_placement(text, path, macro)

    nets = {}
    for record in section(text, "NETS", path).split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = record.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        block_pins = [pin for instance, pin in connections if instance == BLOCK_INSTANCE]
        nets[words[1]] = {"connections": len(connections), "pin": block_pins[0] if block_pins else None,
                          "shapes": read_route(record, path) if "+ ROUTED" in record else []}
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return units, placement, nets


# PLACED TOP
# Tracks are kept per layer and direction as (start, count, step), since M2 has several sets
def read_placed(path, macro):
    text = open(path).read()
    units = read_units(text, path)
    placement = block_placement(text, path, macro)
    tracks = defaultdict(list)
    for direction, start, count, step, layers in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
        for layer in layers.split():
            tracks[(layer, direction)].append((int(start), int(count), int(step)))
    if not tracks:
        raise Unreadable(f"{path}: no tracks")
    return units, placement, tracks


# BLOCK PINS IN THE TOP
def place_rect(rect, size, placement, units):
    origin_x, origin_y, orientation = placement
    width, height = (round(value * units) for value in size)
    x0, y0, x1, y1 = (round(value * units) for value in rect)
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y


def placed_pins(pins, size, placement, units):
    origin_x, origin_y, orientation = placement
    width, height = (round(value * units) for value in size)
    placed = {pin: (layer, place_rect(rect, size, placement, units)) for pin, (layer, rect) in pins.items()}
    return placed, (origin_x, origin_y, origin_x + width, origin_y + height)


# TRACKS
# A pin on the west or east edge is reached along a horizontal track, one on the north or south edge
# along a vertical one. Centres are taken twice so that a half unit stays an integer.
def edge_of(rect, box):
    if rect[0] <= box[0]:
        return "west"
    if rect[2] >= box[2]:
        return "east"
    if rect[1] <= box[1]:
        return "south"
    if rect[3] >= box[3]:
        return "north"
    return None


def track_offset(centre_twice, track_sets):
    best = None
    for start, count, step in track_sets:
        index = min(max(round((centre_twice / 2 - start) / step), 0), count - 1)
        distance = abs(centre_twice - 2 * (start + index * step)) / 2
        best = distance if best is None else min(best, distance)
    return best


def off_track_pins(placed, box, tracks):
    offsets = {}
    for pin, (layer, rect) in placed.items():
        edge = edge_of(rect, box)
        if edge is None:
            raise Unreadable(f"pin {pin} is not on the placed block's edge")
        direction, centre_twice = ("Y", rect[1] + rect[3]) if edge in ("west", "east") else ("X", rect[0] + rect[2])
        if not tracks.get((layer, direction)):
            raise Unreadable(f"no {direction} tracks on {layer} for pin {pin}")
        offsets[pin] = (layer, edge, track_offset(centre_twice, tracks[(layer, direction)]))
    return offsets


# SUPPLY MESH
# The top's mesh is fixed by the block at R0 on the same placement point: the westmost M9 VDD strap
# of the abstract sets the VDD positions, and every strap must then be centred on its own net's.
def supply_straps(supplies, size, placement, units):
    straps = []
    for name, (use, shapes) in sorted(supplies.items()):
        for layer, rect in shapes:
            if layer != "M9":
                continue
            if rect[3] - rect[1] <= rect[2] - rect[0]:
                raise Unreadable(f"supply pin {name} has an M9 shape that is not a vertical strap")
            x0, y0, x1, y1 = place_rect(rect, size, placement, units)
            straps.append((name, use, x0 + x1))
    if not any(use == "POWER" for name, use, centre in straps):
        raise Unreadable("no M9 strap on a POWER pin")
    if not any(use == "GROUND" for name, use, centre in straps):
        raise Unreadable("no M9 strap on a GROUND pin")
    return straps


def mesh_offsets(supplies, size, placement, units):
    pitch_twice = 2 * round(MESH_PITCH_NM * units / 1000)
    shift_twice = 2 * round(MESH_GROUND_SHIFT_NM * units / 1000)
    reference = supply_straps(supplies, size, (placement[0], placement[1], "N"), units)
    power_twice = min(centre for name, use, centre in reference if use == "POWER") % pitch_twice
    offsets = []
    for name, use, centre in supply_straps(supplies, size, placement, units):
        position = power_twice if use == "POWER" else (power_twice + shift_twice) % pitch_twice
        remainder = (centre - position) % pitch_twice
        offsets.append((name, use, centre / 2, min(remainder, pitch_twice - remainder) / 2))
    return power_twice / 2, offsets


def depth(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    if x0 >= x1 or y0 >= y1:
        return None

    def along(low, high, edge_low, edge_high):
        inner = min(max((edge_low + edge_high) / 2, low), high)
        return min(inner - edge_low, edge_high - inner)

    return min(along(x0, x1, box[0], box[2]), along(y0, y1, box[1], box[3]))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def access_of(shapes, layer, rect):
    vias = sorted({kind for kind, shape_layer, shape in shapes
                   if kind.startswith("VIA") and shape_layer == layer and touches(shape, rect)
                   and rect[0] <= (shape[0] + shape[2]) / 2 <= rect[2] and rect[1] <= (shape[1] + shape[3]) / 2 <= rect[3]})
    if vias:
        return "via", "/".join(vias)
    if any(shape_layer == layer and touches(shape, rect) for kind, shape_layer, shape in shapes):
        return "planar", ""
    return "none", ""


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listing(names, limit=12):
    names = sorted(names, key=natural)
    text = " ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description="Reports how a top reaches the pins of a block abstract")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--placed", required=True, help="the placed top, before routing")
    parser.add_argument("--def", dest="layout", required=True, help="the routed top")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--log", required=True, help="the router's log")
    parser.add_argument("--strict", action="store_true", help="fail on router violations as well")
    parser.add_argument("--supply-mesh", action="store_true", help="fail on M9 supply straps off the top's mesh")
    arguments = parser.parse_args()

    results = []

    def verdict(name, failed, figure, counts=True):
        if counts:
            results.append(not failed)
        label = "FAIL" if failed and counts else "NOTE" if failed else "PASS"
        print(f"{label:4}  {name:12}  {figure}")

    def attempt(reader, *inputs):
        try:
            return reader(*inputs)
        except OSError as problem:
            verdict("unreadable", True, f"{problem.filename}: {problem.strerror}")
        except (ValueError, IndexError, BadInput, Unreadable) as problem:
            verdict("unreadable", True, problem)
        return None

    abstract = attempt(read_abstract, arguments.lef)
    placed_top = attempt(read_placed, arguments.placed, abstract[0]) if abstract else None
    no_access = attempt(read_log, arguments.log)
    overflow = attempt(read_overflow, arguments.log)
    violations = attempt(read_drc, arguments.drc)
    layout = attempt(read_def, arguments.layout, abstract[0]) if abstract else None
    print()

    off_track, supply_problem, supply_offsets = None, None, None
    if placed_top:
        units, placement, tracks = placed_top
        macro, size, pins, supplies = abstract
        placed, box = placed_pins(pins, size, placement, units)
        print(f"{macro} placed {ORIENTATIONS[placement[2]]} at {placement[0] / units:.3f} {placement[1] / units:.3f} "
              f"in {arguments.placed}")
        print()

        print("PINS ON THE TOP'S TRACKS")
        try:
            offsets = off_track_pins(placed, box, tracks)
        except Unreadable as problem:
            verdict("unreadable", True, problem)
            offsets = None
        if offsets is not None:
            groups = defaultdict(list)
            for pin, (layer, edge, offset) in offsets.items():
                groups[(layer, edge)].append((offset, pin))
            print(f"{'layer':5}  {'edge':5}  {'pins':>4}  {'off':>4}  offsets (nm)")
            for (layer, edge), entries in sorted(groups.items()):
                missed = sorted({offset * 1000 / units for offset, pin in entries if offset})
                print(f"{layer:5}  {edge:5}  {len(entries):4}  {sum(1 for offset, pin in entries if offset):4}  "
                      f"{' '.join(f'{value:g}' for value in missed) if missed else '-'}")
            off_track = {}
            for pin, (layer, edge, offset) in offsets.items():
                if offset:
                    count, seen = off_track.get(layer, (0, set()))
                    off_track[layer] = (count + 1, seen | {offset * 1000 / units})
        print()

        print("SUPPLY MESH")
        try:
            power_position, supply_offsets = mesh_offsets(supplies, size, placement, units)
        except Unreadable as problem:
            supply_problem = problem
            print(problem)
        if supply_offsets is not None:
            pitch = MESH_PITCH_NM / 1000
            ground_position = (power_position / units + MESH_GROUND_SHIFT_NM / 1000) % pitch
            print(f"top's mesh: POWER at {power_position / units:.3f} + k * {pitch:g} um, "
                  f"GROUND at {ground_position:.3f} + k * {pitch:g} um")
            print(f"{'pin':8}  {'use':6}  {'straps':>6}  {'off':>4}  offsets (um)")
            for name in sorted({entry[0] for entry in supply_offsets}):
                entries = [entry for entry in supply_offsets if entry[0] == name]
                missed = sorted({offset / units for pin, use, centre, offset in entries if offset})
                print(f"{name:8}  {entries[0][1]:6}  {len(entries):6}  {sum(1 for entry in entries if entry[3]):4}  "
                      f"{' '.join(f'{value:.3f}' for value in missed) if missed else '-'}")
        print()

    if layout:
        units, placement, nets = layout
        macro, size, pins, supplies = abstract
        placed, box = placed_pins(pins, size, placement, units)
        net_of = {net["pin"]: name for name, net in nets.items() if net["pin"]}
        unrouted = sorted(name for name, net in nets.items() if net["connections"] > 1 and not net["shapes"])
        print(f"routed top {arguments.layout}")
        print(f"nets      {len(nets)}")
        print(f"unrouted  {len(unrouted)}" + (f"  {listing(unrouted)}" if unrouted else ""))
        print()

        if violations is not None:
            pin_of = {name: net["pin"] or name for name, net in nets.items()}
            groups = defaultdict(lambda: [0, set()])
            for violation in violations:
                group = groups[(violation["type"], violation["layer"])]
                group[0] += 1
                group[1].update(pin_of.get(net, net) for net in violation["nets"])
            print("ROUTER VIOLATIONS")
            print(f"{'type':24}  {'layer':5}  {'count':>5}  pins")
            for (kind, layer), (count, touched) in sorted(groups.items()):
                print(f"{kind:24}  {layer:5}  {count:5}  {listing(touched)}")
            violation_pins = set().union(*(touched for count, touched in groups.values()))
            print()

        print("REACH INTO THE BLOCK")
        print(f"{'layer':5}  {'deepest (nm)':>12}  net")
        deepest = {}
        for name, net in nets.items():
            for kind, layer, rect in net["shapes"]:
                reach = depth(rect, box)
                if reach is not None and reach > deepest.get(layer, (-1, ""))[0]:
                    deepest[layer] = (reach, name)
        for layer in sorted(deepest):
            print(f"{layer:5}  {deepest[layer][0]:12.0f}  {deepest[layer][1]}")
        if not deepest:
            print("none")
        print()

        print("PIN ACCESS")
        styles = Counter()
        by_via = []
        for pin, (layer, rect) in sorted(placed.items(), key=lambda item: natural(item[0])):
            name = net_of.get(pin)
            style, vias = access_of(nets[name]["shapes"], layer, rect) if name else ("none", "")
            styles[(layer, style)] += 1
            if style == "via":
                by_via.append(f"{pin} ({vias})")
        layers = sorted({layer for layer, style in styles})
        print(f"{'layer':5}  {'planar':>6}  {'via':>4}  {'none':>4}")
        for layer in layers:
            print(f"{layer:5}  {styles[(layer, 'planar')]:6}  {styles[(layer, 'via')]:4}  {styles[(layer, 'none')]:4}")
        print(f"by via: {' '.join(by_via) if by_via else 'none'}")
        print()

        verdict("routed", unrouted, f"{len(nets)} nets, {len(unrouted)} unrouted")
        if violations is not None:
            verdict("violations", violations, f"{len(violations)} router violations at {len(violation_pins)} pins",
                    counts=arguments.strict)

    if overflow is not None:
        verdict("overflow", overflow, f"{overflow} in the global route")

    if no_access is not None:
        verdict("access", no_access, f"{len(no_access)} pins named with no access point"
                + (f": {listing(no_access)}" if no_access else ""))

    if off_track is not None:
        verdict("tracks", off_track, f"{sum(count for count, seen in off_track.values())} pins off the top's tracks"
                + "".join(f", {count} on {layer} ({' '.join(f'{value:g}' for value in sorted(seen))} nm)"
                          for layer, (count, seen) in sorted(off_track.items())))

    if supply_problem is not None:
        verdict("supply", True, supply_problem, counts=arguments.supply_mesh)
    elif supply_offsets is not None:
        missed = [entry for entry in supply_offsets if entry[3]]
        verdict("supply", missed, f"{len(missed)} of {len(supply_offsets)} M9 supply straps off the top's mesh"
                + "".join(f", {sum(1 for entry in missed if entry[0] == name)} {name}"
                          for name in sorted({entry[0] for entry in missed})),
                counts=arguments.supply_mesh)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
