#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

LEVELS = ["silvereye_hsr", "silvereye_hsr_eco", "silvereye_hsr_1100", "silvereye_hsr_compact", "silvereye_hsr_lowpower",
          "silvereye_hsr_spare", "silvereye_hsr_metalfix"]
CORNERS = ["SS", "TT", "FF"]
KINDS = {
    "slew": ("max_slew.rpt", "max slew", "Slew", "ns"),
    "capacitance": ("max_capacitance.rpt", "max capacitance", "Cap", "fF"),
    "fanout": ("max_fanout.rpt", "max fanout", "Fanout", ""),
}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"(\S+)\s+({NUMBER})\s+({NUMBER})(?:\s+({NUMBER}))?\s+\((MET|VIOLATED)\)")
SUMMARY = re.compile(rf"(\d+) pins over; worst (\S+) ({NUMBER})(?: (ns|fF))? \(at most ({NUMBER})\)")


class Unreadable(Exception):
    pass


# REPORT_CHECK_TYPES FILES

def read_limit_report(path, kind):
    title, column = KINDS[kind][1], KINDS[kind][2]
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    rows = []
    state = "title"
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if state == "title":
            if not line.strip():
                continue
            if line.strip() != title:
                raise Unreadable(f"{where}: expected '{title}', found '{line.strip()}'")
            state = "gap"
        elif state == "gap":
            if line.strip():
                raise Unreadable(f"{where}: expected a blank line after '{title}'")
            state = "header"
        elif state == "header":
            if line.split() != ["Pin", "Limit", column, "Slack"]:
                raise Unreadable(f"{where}: expected the column header of '{title}'")
            state = "rule"
        elif state == "rule":
            if not re.fullmatch(r"-{20,}", line.strip()):
                raise Unreadable(f"{where}: expected a rule under the column header")
            state = "first row"
        elif state in ("first row", "rows"):
            if not line.strip():
                if state == "first row":
                    raise Unreadable(f"{where}: '{title}' has no rows")
                state = "title"
                continue
            rows.append(parse_row(line, where, kind))
            state = "rows"
    if state in ("gap", "header", "rule", "first row"):
        raise Unreadable(f"{path}: ends inside a '{title}' section")
    if not rows:
        raise Unreadable(f"{path}: no '{title}' section")
    return rows


def parse_row(line, where, kind):
    match = ROW.fullmatch(line.strip())
    if not match:
        raise Unreadable(f"{where}: cannot read row '{line.strip()}'")
    pin, limit, value, slack, state = match.groups()
    limit, value = float(limit), float(value)
    if slack is None:
        # The timer leaves a fanout slack of -1 blank
        if kind != "fanout" or state != "VIOLATED":
            raise Unreadable(f"{where}: row has no slack")
        slack = limit - value
    slack = float(slack)
    if abs(limit - value - slack) > 2e-6 * max(1.0, abs(limit)):
        raise Unreadable(f"{where}: slack {slack} is not limit {limit} less value {value}")
    if (slack < 0) != (state == "VIOLATED"):
        raise Unreadable(f"{where}: slack {slack} is marked {state}")
    return {"pin": pin, "limit": limit, "value": value, "slack": slack}


# SIGN-OFF SUMMARY

def read_electrical(level_folder):
    path = level_folder / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not valid JSON ({error})")
    electrical = report.get("checks", {}).get("electrical")
    if not electrical:
        raise Unreadable(f"{path}: no electrical check")
    if electrical.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path}: electrical check has status '{electrical.get('status')}'")
    items = {}
    for item in electrical.get("items", []):
        kind = item["name"].split("/")[0]
        if kind not in KINDS:
            continue
        match = SUMMARY.match(item["text"])
        if not match:
            raise Unreadable(f"{path}: cannot read electrical item {item['name']}: '{item['text']}'")
        over, pin, value, unit, limit = match.groups()
        if (unit or "") != KINDS[kind][3]:
            raise Unreadable(f"{path}: electrical item {item['name']} is in '{unit}', expected '{KINDS[kind][3]}'")
        items[item["name"]] = {"over": int(over), "pin": pin, "value": float(value), "limit": float(limit)}
    unlimited = {kind for kind in KINDS if f"neither Liberty nor the SDC limits {kind}" in electrical.get("notes", [])}
    return items, unlimited


def agrees(summary, row):
    close = lambda shown, exact: math.isclose(shown, float(f"{exact:.4g}"), rel_tol=1e-9, abs_tol=1e-12)
    return summary["pin"] == row["pin"] and close(summary["value"], row["value"]) and close(summary["limit"], row["limit"])


# ONE LEVEL

def read_level(root, level):
    folder = root / level
    if not folder.is_dir():
        raise Unreadable(f"{folder}: no sign-off run")
    items, unlimited = read_electrical(folder)
    timing = folder / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        raise Unreadable(f"{timing}: no timing modes")

    worst = {}
    for mode in modes:
        corners = [corner for corner in CORNERS if (timing / mode / corner).is_dir()]
        if "SS" not in corners:
            raise Unreadable(f"{timing / mode}: no SS corner")
        for corner in corners:
            for kind, (file_name, *_) in KINDS.items():
                name = f"{kind}/{mode}/{corner}"
                path = timing / mode / corner / file_name
                if kind in unlimited:
                    if name in items or (path.is_file() and path.read_text().strip()):
                        raise Unreadable(f"{path}: {kind} is reported although the sign-off says nothing limits it")
                    if not path.is_file():
                        raise Unreadable(f"{path}: missing")
                    continue
                rows = read_limit_report(path, kind)
                if name not in items:
                    raise Unreadable(f"{folder / 'report.json'}: no electrical item {name} for {path}")
                least = min(row["slack"] for row in rows)
                matching = [row for row in rows if agrees(items[name], row)]
                if not matching or not math.isclose(matching[0]["slack"], least, abs_tol=2e-6):
                    raise Unreadable(f"{path}: worst row disagrees with report.json item {name}")
                row = dict(matching[0], mode=mode, over=items[name]["over"])
                key = (corner, kind)
                if key not in worst or row["slack"] < worst[key]["slack"] - 1e-9:
                    worst[key] = row
                elif math.isclose(row["slack"], worst[key]["slack"], abs_tol=1e-9) and row["pin"] == worst[key]["pin"]:
                    worst[key]["mode"] += f"+{mode}"

    for name in items:
        kind, mode, corner = name.split("/")
        if mode not in modes or not (timing / mode / corner).is_dir():
            raise Unreadable(f"{folder / 'report.json'}: item {name} has no folder {timing / mode / corner}")
    return worst, unlimited


# TABLE

def show(kind, row):
    if kind == "slew":
        return row["pin"], f"{row['value'] * 1000:.1f} ps", f"{row['limit'] * 1000:.1f} ps", f"{row['slack'] * 1000:.1f} ps"
    if kind == "capacitance":
        return row["pin"], f"{row['value']:.2f} fF", f"{row['limit']:.2f} fF", f"{row['slack']:.2f} fF"
    return row["pin"], f"{row['value']:g}", f"{row['limit']:g}", f"{row['slack']:g}"


def main():
    parser = argparse.ArgumentParser(description="Worst slew, capacitance and fanout margins of sign-off runs")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    parser.add_argument("--root", type=Path, default=Path("build/signoff"))
    arguments = parser.parse_args()

    header = ("level", "corner", "check", "mode", "worst pin", "value", "limit", "margin", "margin %", "pins over")
    table = []
    try:
        for level in arguments.levels:
            worst, unlimited = read_level(arguments.root, level)
            for corner in CORNERS:
                for kind in KINDS:
                    if kind in unlimited and (corner, "slew") in worst:
                        table.append((level, corner, kind, "", "no limit in Liberty or SDC", "", "", "", "", ""))
                        continue
                    if (corner, kind) not in worst:
                        continue
                    row = worst[(corner, kind)]
                    share = f"{100 * row['slack'] / row['limit']:.1f}" if row["limit"] else ""
                    table.append((level, corner, kind, row["mode"], *show(kind, row), share, str(row["over"])))
    except Unreadable as error:
        print(f"worst_slews: {error}", file=sys.stderr)
        return 1

    widths = [max(len(str(line[column])) for line in [header, *table]) for column in range(len(header))]
    for line in [header, tuple("-" * width for width in widths), *table]:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
