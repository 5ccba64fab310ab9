#!/usr/bin/env python3

import argparse
import fnmatch
import re
import statistics
import sys

SLVT_LIMIT_PCT = 35.0
START_UTILIZATION_PCT = 52.0
START_UTILIZATION_TOLERANCE = 1.0       # points either side
INSTANCES = 50000
INSTANCES_TOLERANCE = 0.10              # "about 50,000"
MACROS = {"fakeregfile_64x64": 12, "fakeregfile_32x46": 4, "fakeram_256x64": 2}
OUTLINE_RATIO = 1.5                     # width over height
OUTLINE_TOLERANCE = 0.005
PORT_SKEW_PS = 30.0

# 5% early and 5% late derate on the insertion delay must stay within the 30 ps of clock OCV
# that the budgets allow between two ends of a tree, so it is held to 300 ps.
INSERTION_PS = 300.0

PIN_SIDES = [
    (("rast_*", "desc_*"), "west"),
    (("wave_*",), "east"),
    (("ahb_*", "hclk", "hresetn"), "north"),
    (("scan_*", "clk", "rst_n"), "south"),
]

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise Unreadable(f"{path}: {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, (y + count_y * max(step_y, 1)) / scale))
    if not rows:
        raise Unreadable(f"{path}: no rows")

    components = []
    for record in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if match:
            components.append((match.group(1), match.group(2)))
    if not components:
        raise Unreadable(f"{path}: no components")

    pins = []
    for record in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pins.append((match.group(1), use.group(1) if use else "SIGNAL",
                     (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None))
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def core_area(rows):
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[3] for row in rows)
    return (x1 - x0) * (y1 - y0)


def master_of(masters, name):
    if name not in masters:
        raise Unreadable(f"no LEF macro {name}")
    return masters[name]


def logic_instances(layout, masters):
    return [(name, master) for name, master in layout["components"]
            if not master_of(masters, master)[1].startswith(PHYSICAL_CLASSES)]


def read_clock_report(path):
    corner = None
    propagated = {}
    arrivals = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "clock" and len(words) == 4 and words[2] == "propagated":
            propagated[words[1]] = words[3] == "1"
        elif words[0] == "register" and len(words) == 4:
            arrivals.setdefault(words[1], []).append(float(words[3]))
        else:
            raise Unreadable(f"{path}: unread line: {line.strip()}")
    if corner is None or not arrivals:
        raise Unreadable(f"{path}: no corner or no port registers")
    return corner, propagated, arrivals


def main():
    parser = argparse.ArgumentParser(description="Holds a placed, finished or ECO layout to the block's own targets")
    parser.add_argument("--stage", choices=("place", "final", "eco"), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the placed, finished or ECO layout")
    parser.add_argument("--start-def", help="the floorplan before placement, not read at the eco stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-reports", nargs="*", default=[], help="port register clock arrivals, one a corner")
    parser.add_argument("--start-utilization-pct", type=float, default=START_UTILIZATION_PCT,
                        help="the level's start utilization target")
    parser.add_argument("--port-skew-ps", type=float, default=PORT_SKEW_PS,
                        help="bound on a port register's clock arrival from the mean, in ps")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="NAME=REASON",
                        help="a target that is known to fail at this stage and is listed as unmet: its FAIL "
                             "line is printed as any other, with the reason, and does not set the exit status; "
                             "if it passes, the run fails, so that the list is kept true")
    arguments = parser.parse_args()
    listed = {}
    for entry in arguments.listed_miss:
        name, _, reason = entry.partition("=")
        if not name or not reason:
            parser.error(f"--listed-miss wants NAME=REASON, not {entry!r}")
        listed[name] = reason
    if arguments.stage != "eco" and not arguments.start_def:
        parser.error(f"--start-def is needed at the {arguments.stage} stage")

    results = []
    misses = []

    def report():
        failed = results.count(False)
        unlisted = failed - len(misses)
        for name in sorted(set(listed) - set(seen)):
            print(f"FAIL  listed_miss         {name} is listed as a miss but was not checked at the {arguments.stage} stage")
            unlisted += 1
        line = f"{len(results) - failed} passed, {failed} failed"
        if misses:
            line += f" ({len(misses)} listed as unmet: {', '.join(misses)})"
        print(line)
        sys.exit(1 if unlisted else 0)

    seen = []

    def verdict(name, passed, figure, limit):
        seen.append(name)
        if name in listed and passed:
            # A listed miss that now passes fails the run until it is taken off the list
            print(f"PASS  {name:18}  {figure:44}  {limit}")
            print(f"FAIL  listed_miss         {name} passes but is listed as a miss: take it off the list")
            results.append(False)
            return
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL':4}  {name:18}  {figure:44}  {limit}")
        if name in listed and not passed:
            misses.append(name)
            print(f"      listed as unmet:    {listed[name]}")

    try:
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.layout)

        # CELLS
        logic = logic_instances(layout, masters)
        cells = [master for _, master in logic if master_of(masters, master)[1] != "BLOCK"]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        verdict("slvt_share", share <= SLVT_LIMIT_PCT, f"{share:.1f}% ({slvt} of {len(cells)} cells)", f"at most {SLVT_LIMIT_PCT:.0f}%")

        # The ECO layout is held to the SLVT share alone. It keeps the frozen floorplan, and the ECO
        # check holds its outline, macros and pins to the frozen layout's.
        if arguments.stage == "eco":
            report()

        low, high = INSTANCES * (1 - INSTANCES_TOLERANCE), INSTANCES * (1 + INSTANCES_TOLERANCE)
        verdict("instances", low <= len(logic) <= high, f"{len(logic)} placed, taps and fill aside",
                f"{INSTANCES:,} within {INSTANCES_TOLERANCE:.0%}")

        # FLOORPLAN
        start = read_def(arguments.start_def)
        area = sum(master_of(masters, master)[0] for _, master in start["components"])
        utilization = 100.0 * area / core_area(start["rows"])
        target = arguments.start_utilization_pct
        verdict("start_utilization", abs(utilization - target) <= START_UTILIZATION_TOLERANCE,
                f"{utilization:.1f}% of the core at the floorplan", f"{target:.0f}% within {START_UTILIZATION_TOLERANCE:.0f} point")

        counts = {}
        for _, master in layout["components"]:
            if master_of(masters, master)[1] == "BLOCK":
                counts[master] = counts.get(master, 0) + 1
        figure = ", ".join(f"{counts.get(name, 0)} {name}" for name in MACROS)
        verdict("macros", counts == MACROS, f"{sum(counts.values())}: {figure}", f"{sum(MACROS.values())}, by type as planned")

        x0, y0, x1, y1 = layout["die"]
        ratio = (x1 - x0) / (y1 - y0)
        verdict("outline", abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE * OUTLINE_RATIO,
                f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.4f}", "3:2 within 0.5%")

        misplaced = []
        signal_pins = [pin for pin in layout["pins"] if pin[1] not in ("POWER", "GROUND")]
        for name, _, location in signal_pins:
            wanted = next((side for patterns, side in PIN_SIDES
                           if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
            if location is None or wanted is None:
                misplaced.append(f"{name} {'unplaced' if location is None else 'has no side'}")
                continue
            x, y = location
            distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            side = min(distances, key=distances.get)
            if side != wanted:
                misplaced.append(f"{name} on {side}")
        figure = f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} on their edge"
        if misplaced:
            figure += f" ({'; '.join(misplaced[:3])})"
        verdict("pin_sides", not misplaced and bool(signal_pins), figure, "rasterizer west, shader east, AHB north")

        # CLOCKS AT THE PORT REGISTERS
        if arguments.stage == "final":
            if not arguments.clock_reports:
                raise Unreadable("no clock report for the finished layout")
            for path in arguments.clock_reports:
                corner, propagated, arrivals = read_clock_report(path)
                for clock, values in sorted(arrivals.items()):
                    mean = statistics.fmean(values)
                    spread = max(abs(value - mean) for value in values)
                    built = propagated.get(clock, False) and mean > 0.0
                    verdict(f"port_skew {clock}", built and spread <= arguments.port_skew_ps,
                            f"{spread:.1f} ps from the mean over {len(values)} registers, {corner}"
                            + ("" if built else ", no tree"), f"at most {arguments.port_skew_ps:.0f} ps")
                    verdict(f"insertion {clock}", built and mean <= INSERTION_PS,
                            f"{mean:.1f} ps mean at the port registers, {corner}" + ("" if built else ", no tree"),
                            f"a built tree, at most {INSERTION_PS:.0f} ps")
    except (Unreadable, OSError, ValueError, ZeroDivisionError) as problem:
        print(f"FAIL  unreadable          {problem}")
        sys.exit(2)

    report()


if __name__ == "__main__":
    main()
