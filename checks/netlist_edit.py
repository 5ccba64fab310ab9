#!/usr/bin/env python3

import argparse
import re
import sys

import scan_chains

EDITS = """edits, one a line:
  remove_port NAME             the port becomes an inner wire
  open_scan_link CHAIN FLOP    the scan input of the FLOP-th flop of CHAIN, counted from scan_in, is left open
  swap_first CELL OTHER        the first instance of CELL, of any Vt, becomes OTHER of the same Vt
  rename_instance NAME NEW     the instance NAME takes the name NEW, as an escaped identifier
"""


def remove_port(text, name):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"no port {name}")
    ports.remove(name)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"\1wire\2" + name + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {name}")
    return text


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(), match.end()


def open_scan_link(text, chain, position, netlist, models):
    result = scan_chains.trace(netlist, models, chain + 1)[chain]
    if result["problem"] or not 1 <= position <= len(result["flops"]):
        sys.exit(f"chain {chain} has no flop {position}")
    name = result["flops"][position - 1]
    start, end = instance_span(text, name + " " if name.startswith("\\") else name)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no scan input")
    print(f"chain {chain}: scan input of flop {position} ({name}) left open")
    return text[:start] + instance + text[end:]


def swap_first(text, cell, other):
    match = re.search(r"^(\s*)" + re.escape(cell) + r"(_ASAP7_75t_\w+)(\s+)", text, re.M)
    if not match:
        sys.exit(f"no instance of {cell}")
    print(f"first {cell}{match.group(2)} swapped for {other}{match.group(2)}")
    return text[:match.start()] + match.group(1) + other + match.group(2) + match.group(3) + text[match.end():]


def rename_instance(text, name, new):
    start, end = instance_span(text, name + " " if name.startswith("\\") else name)
    instance = text[start:end]
    cell = re.match(r"\s*\w+\s+", instance)
    renamed = instance[:cell.end()] + "\\" + new.lstrip("\\") + " " + instance[cell.end():].split(None, 1)[0][len(name):] + \
        instance[cell.end() + len(instance[cell.end():].split(None, 1)[0]):]
    print(f"instance {name} renamed {new}")
    return text[:start] + renamed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with edits", epilog=EDITS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--edits", help="file of edits")
    parser.add_argument("--edit", action="append", default=[], help="one edit")
    parser.add_argument("--models", nargs="*", default=[], help="cell models, for scan edits")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    edits = list(arguments.edit)
    if arguments.edits:
        edits += [line.split("#")[0].strip() for line in open(arguments.edits)]
    edits = [edit.split() for edit in edits if edit]
    if not edits:
        sys.exit("no edits")

    text = open(arguments.netlist).read()
    models = scan_chains.read_models(arguments.models) if arguments.models else {}
    for words in edits:
        if words[0] == "remove_port" and len(words) == 2:
            text = remove_port(text, words[1])
        elif words[0] == "open_scan_link" and len(words) == 3:
            text = open_scan_link(text, int(words[1]), int(words[2]), arguments.netlist, models)
        elif words[0] == "rename_instance" and len(words) == 3:
            text = rename_instance(text, words[1], words[2])
        elif words[0] == "swap_first" and len(words) == 3:
            text = swap_first(text, words[1], words[2])
        else:
            sys.exit(f"unknown edit: {' '.join(words)}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
