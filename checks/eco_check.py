#!/usr/bin/env python3

import argparse
import re
import sys

MACROS = ("fakeregfile_64x64", "fakeregfile_32x46", "fakeram_256x64")


class Unreadable(Exception):
    pass


def section(text, name, path):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")

    macros = {}
    for record in section(text, "COMPONENTS", path).split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-" and words[2] in MACROS:
            macros[words[1]] = " ".join(words[2:])
    if not macros:
        raise Unreadable(f"{path}: no macros")

    # Each pin keeps its whole record: net, direction, every shape and its place
    pins = {}
    for record in section(text, "PINS", path).split(";"):
        words = record.split()
        if len(words) >= 2 and words[0] == "-":
            pins[words[1]] = " ".join(words[2:])
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return {"die": " ".join(die.group(1).split()), "macros": macros, "pins": pins}


def read_instances(path):
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", open(path).read(), re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            instances.append((match.group(2), match.group(1)))
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def differences(start, final, what):
    found = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            found.append(f"{what} {name} missing")
        elif name not in start:
            found.append(f"{what} {name} added")
        elif start[name] != final[name]:
            found.append(f"{what} {name}: {start[name]} became {final[name]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds the ECO layout to the kit update's ban and to the frozen outline, macros and pins")
    parser.add_argument("--start-def", required=True, help="the layout that the level must keep: the frozen final layout, or the level's own floorplan")
    parser.add_argument("--def", dest="layout", required=True, help="the ECO's final layout")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    arguments = parser.parse_args()

    results = []

    def verdict(name, problems, figure):
        results.append(not problems)
        print(f"{'FAIL' if problems else 'PASS':4}  {name:16}  {figure}")
        for problem in problems[:10]:
            print(f"      {problem}")
        if len(problems) > 10:
            print(f"      and {len(problems) - 10} more")

    try:
        banned = {line.strip() for line in open(arguments.banned) if line.strip()}
        if not banned:
            raise Unreadable(f"{arguments.banned}: no cells")
        instances = read_instances(arguments.netlist)
        start = read_def(arguments.start_def)
        final = read_def(arguments.layout)

        found = [f"{name} ({master})" for name, master in instances if master in banned]
        verdict("banned_cells", found, f"{len(found)} of {len(instances)} instances use one of {len(banned)} banned cells")

        moved = [] if start["die"] == final["die"] else [f"die {start['die']} became {final['die']}"]
        verdict("outline", moved, f"die {final['die']}")

        moved = differences(start["macros"], final["macros"], "macro")
        verdict("macros", moved, f"{len(final['macros'])} macros against {len(start['macros'])} in the start layout")

        moved = differences(start["pins"], final["pins"], "pin")
        verdict("pins", moved, f"{len(final['pins'])} pins against {len(start['pins'])} in the start layout")
    except (OSError, Unreadable) as problem:
        results.append(False)
        print(f"FAIL  unreadable        {problem}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
