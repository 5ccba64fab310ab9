#!/usr/bin/env python3
"""Splices the wiring that the scratch session routed into the patched DEF.

New and cut nets take their routed wiring as it is. A branch net's wiring is appended to the tapped
net that it belongs to, after that net's base wiring, so that every base shape of the net stays.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Index range of each net's entry in the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def routing(lines, span):
    """The entry's routing statements, from its first '+ ROUTED' to the end, without the ';'."""
    start, end = span
    text = "".join(lines[start:end + 1])
    match = re.search(r"\+ ROUTED .*", text, re.S)
    if not match:
        return None
    body = match.group(0).rstrip()
    if body.endswith(";"):
        body = body[:-1].rstrip()
    # Other attributes after the routing would end it
    cut = re.search(r"\n\s*\+ (?!ROUTED)", body)
    if cut:
        body = body[:cut.start()]
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="nets.tsv of the stage: net, kind, base layers")
    parser.add_argument("--branches", required=True, help="branches.tsv of the stage: branch, net, tap pin")
    parser.add_argument("--drc", required=True, help="the detailed router's report of the scratch session")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patched = open(args.patched).readlines()
    routed = open(args.routed).readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    # Target net in the patched DEF for each routed net of the scratch session
    targets = {}
    for line in open(args.nets).read().splitlines()[1:]:
        net, kind = line.split("\t")[:2]
        if kind in ("new", "cut"):
            targets[net] = net
    for line in open(args.branches).read().splitlines()[1:]:
        branch, net = line.split("\t")[:2]
        targets[branch] = net

    additions = {}
    for source, target in sorted(targets.items()):
        key_source = source.replace("[", "\\[").replace("]", "\\]")
        key_target = target.replace("[", "\\[").replace("]", "\\]")
        span = routed_entries.get(source) or routed_entries.get(key_source)
        if span is None:
            print("FAIL  %s is not in the routed DEF" % source)
            return 1
        body = routing(routed, span)
        if body is None:
            pins = re.findall(r"\( (\S+) (\S+) \)", "".join(routed[span[0]:span[1] + 1]).split("+")[0])
            if len(pins) < 2:
                print("INFO  %s has %d pin left and no wiring" % (source, len(pins)))
                continue
            print("FAIL  %s has no routing in the routed DEF" % source)
            return 1
        target_key = target if target in patched_entries else key_target
        if target_key not in patched_entries:
            print("FAIL  %s is not in the patched DEF" % target)
            return 1
        additions.setdefault(target_key, []).append(body)

    # ROUTER'S CHECK
    # In the scratch session a tapped net's base wiring and its branch are two nets that meet at the
    # tap pin, so the router reports a short or spacing between them on M1 there, and a minimum area
    # on the base via's landing, which the tap pin no longer joins. In the spliced layout they are one
    # net. Only such markers on M1 within 3 um of the tap cell are taken as these; any other fails.
    branch_of = {}
    tap_cell = {}
    for line in open(args.branches).read().splitlines()[1:]:
        branch, net, tap = line.split("\t")[:3]
        branch_of[branch] = net
        tap_cell[net] = tap.rsplit("/", 1)[0].replace("\\", "")
    text = "".join(routed)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    origins = {}
    for name, x, y in re.findall(r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                 text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]):
        origins[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    markers = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)",
                         open(args.drc).read())
    same_net = 0
    failed = []
    for rule, sources, x0, y0, x1, y1, layer in markers:
        nets = sorted(set(re.findall(r"net:(\S+)", sources)))
        real = sorted(set(branch_of.get(net, net) for net in nets))
        centre = ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        tapped_net = real[0] if len(real) == 1 and real[0] in tap_cell else None
        near = False
        if tapped_net and tap_cell[tapped_net] in origins:
            origin = origins[tap_cell[tapped_net]]
            near = abs(centre[0] - origin[0]) <= 3.0 and abs(centre[1] - origin[1]) <= 3.0
        if rule in ("Short", "Metal Spacing", "Min Area") and layer == "M1" and near:
            same_net += 1
        else:
            failed.append("%s on %s between %s at (%s, %s)" % (rule, layer, " and ".join(nets), x0, y0))
    print("INFO  router's check: %d markers, %d of them on M1 at a tap pin between a tapped net's base wiring "
          "and its branch" % (len(markers), same_net))
    for marker in failed:
        print("FAIL  router's check: " + marker)
    if failed:
        return 1

    output = []
    ends = {span[1]: name for name, span in patched_entries.items() if name in additions}
    for index, line in enumerate(patched):
        if index in ends:
            name = ends[index]
            start = patched_entries[name][0]
            has_routing = "+ ROUTED" in "".join(patched[start:index + 1])
            head = line.rstrip("\n")
            closing = head.rstrip().endswith(";")
            if closing:
                head = head.rstrip()[:-1].rstrip()
            if head.strip():
                output.append(head + "\n")
            for body in additions[name]:
                if has_routing:
                    body = body.replace("+ ROUTED ", "NEW ", 1)
                output.append("      " + body.strip() + "\n")
                has_routing = True
            output.append("      ;\n")
            continue
        output.append(line)
    with open(args.output, "w") as target:
        target.writelines(output)
    print("SPLICED %d routed nets into %d nets of %s" % (len(targets), len(additions), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
