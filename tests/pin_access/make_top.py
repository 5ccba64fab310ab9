#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOP = "pinaccess_top"
BLOCK_INSTANCE = "u_block"
BUFFER = "BUFx2_ASAP7_75t_R"
BUFFER_DEPTHS = (4.0, 6.0, 8.0, 10.0)  # um outside the block edge
EDGE_TOLERANCE = 0.001


class BadInput(Exception):
    pass


def read_abstract(path):
    macro, size, pins, supplies = None, None, {}, {}
    name, use, shapes, layer, in_obstruction = None, None, [], None, False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                raise BadInput(f"{path}:{number}: more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            name, use, shapes = words[1], "SIGNAL", []
        elif keyword == "USE" and name:
            use = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and name and not in_obstruction:
            if len(words) != 5:
                raise BadInput(f"{path}:{number}: unreadable pin shape")
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "POLYGON" and name and not in_obstruction:
            raise BadInput(f"{path}:{number}: polygon on pin {name}")
        elif keyword == "END" and name and len(words) > 1 and words[1] == name:
            if not shapes:
                raise BadInput(f"{path}: pin {name} has no shape")
            if use in ("POWER", "GROUND"):
                supplies[name] = (use, shapes)
            else:
                pins[name] = shapes[0]
            name = None
    if not macro or not size:
        raise BadInput(f"{path}: no macro with a size")
    if not pins:
        raise BadInput(f"{path}: no signal pins")
    return macro, size, pins, supplies


def read_ports(path, module):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise BadInput(f"{path}: no module {module}")
    names = [port.strip() for port in header.group(1).split(",")]

    # Declarations follow the header up to the first wire or instance
    declared = {}
    for statement in text[header.end():].split(";"):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", statement)
        if not match:
            break
        direction, high, low, port = match.groups()
        if direction == "inout":
            raise BadInput(f"{path}: inout port {port} has no buffer direction")
        declared[port] = (direction, None if high is None else (int(high), int(low)))

    undeclared = [name for name in names if name not in declared]
    if undeclared:
        raise BadInput(f"{path}: ports with no direction: {undeclared[:10]}")
    return [(name, *declared[name]) for name in names]


def bits_of(port, width):
    if width is None:
        return [port]
    high, low = width
    return [f"{port}[{bit}]" for bit in range(high, low - 1, -1)]


def net_name(pin):
    return "n_" + pin.replace("[", "_").replace("]", "")


def buffer_name(pin):
    return "u_buf_" + pin.replace("[", "_").replace("]", "")


def write_netlist(path, macro, ports):
    directions = {bit: direction for port, direction, width in ports for bit in bits_of(port, width)}
    lines = [f"module {TOP} ();", ""]
    for pin in sorted(directions):
        lines.append(f"  wire {net_name(pin)};")
    lines.append("")

    connections = []
    for port, direction, width in ports:
        nets = [net_name(bit) for bit in bits_of(port, width)]
        connections.append(f"    .{port}({{{', '.join(nets)}}})" if width else f"    .{port}({nets[0]})")
    lines.append(f"  {macro} {BLOCK_INSTANCE} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # A block input is driven by its buffer, a block output drives one
    for pin in sorted(directions):
        buffer_pin = "Y" if directions[pin] == "input" else "A"
        lines.append(f"  {BUFFER} {buffer_name(pin)} (.{buffer_pin}({net_name(pin)}));")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")


def write_ring(path, size, pins, orientation, origin_x, origin_y):
    block_width, block_height = size
    flipped = {"MX": {"north": "south", "south": "north"}, "MY": {"west": "east", "east": "west"}}.get(orientation, {})
    by_edge = defaultdict(list)
    for pin, (layer, (x0, y0, x1, y1)) in pins.items():
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x0 <= EDGE_TOLERANCE:
            edge = "west"
        elif x1 >= block_width - EDGE_TOLERANCE:
            edge = "east"
        elif y0 <= EDGE_TOLERANCE:
            edge = "south"
        elif y1 >= block_height - EDGE_TOLERANCE:
            edge = "north"
        else:
            raise BadInput(f"pin {pin} is not on the block edge")

        # The placement point is the lower left of the placed box, so a mirror maps within the box
        if orientation == "MX":
            y = block_height - y
        elif orientation == "MY":
            x = block_width - x
        x, y = origin_x + x, origin_y + y
        edge = flipped.get(edge, edge)
        by_edge[edge].append((y if edge in ("west", "east") else x, pin))

    # Buffers are staggered over four depths so that neighbours do not overlap before legalization
    lines = []
    for edge, entries in by_edge.items():
        entries.sort()
        for index, (along, pin) in enumerate(entries):
            depth = BUFFER_DEPTHS[index % len(BUFFER_DEPTHS)]
            x, y = {
                "west": (origin_x - depth, along),
                "east": (origin_x + block_width + depth, along),
                "south": (along, origin_y - depth),
                "north": (along, origin_y + block_height + depth),
            }[edge]
            lines.append(f"place_inst -name {buffer_name(pin)} -location {{{x:.3f} {y:.3f}}} -status PLACED")
    with open(path, "w") as ring:
        ring.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes a top with one buffer on each signal pin of a block abstract")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its port list")
    parser.add_argument("--orientation", required=True, choices=("R0", "MX", "MY"))
    parser.add_argument("--origin", required=True, nargs=2, type=float, metavar=("X", "Y"),
                        help="lower left corner of the placed block in um")
    parser.add_argument("--output", required=True, help="folder for the netlist and the ring")
    arguments = parser.parse_args()

    try:
        macro, size, pins, _ = read_abstract(arguments.lef)
        ports = read_ports(arguments.netlist, macro)
        bits = {bit for port, direction, width in ports for bit in bits_of(port, width)}
        mismatch = sorted(bits ^ set(pins))
        if mismatch:
            raise BadInput(f"netlist and abstract disagree on {len(mismatch)} pins, first {mismatch[:10]}")
        origin_x, origin_y = arguments.origin
        if min(origin_x, origin_y) <= max(BUFFER_DEPTHS):
            raise BadInput(f"origin {origin_x} {origin_y} leaves no room for the buffer ring")
        write_netlist(f"{arguments.output}/{TOP}.v", macro, ports)
        write_ring(f"{arguments.output}/ring.tcl", size, pins, arguments.orientation, origin_x, origin_y)
    except (OSError, ValueError, IndexError, BadInput) as problem:
        sys.exit(f"make_top: {problem}")
    print(f"{TOP}: {macro} {arguments.orientation} at {origin_x} {origin_y}, {len(pins)} buffers")


if __name__ == "__main__":
    main()
