#!/usr/bin/env python3
"""Macro clock gates of a netlist: every macro clock pin is gated by its own port's enable, or is
named as ungated."""
import argparse
import fnmatch
import re
import sys

CLOCK_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_instances(path):
    text = open(path).read()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"FAIL  no module in {path}")
    instances = {}
    for match in INSTANCE.finditer(text, module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        sys.exit(f"FAIL  no cell instance read from {path}")
    return instances


def source(net, drivers, instances):
    # Follow buffers and inverters back to the net they repeat; an odd number of inverters gives the
    # net with a "!" before it
    seen = set()
    inverted = False
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = instances[drivers[net]]
        if master.startswith("INV"):
            inverted = not inverted
        elif not master.startswith("BUF"):
            break
        net = pins["A"]
    return "!" + net if inverted else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--gate", required=True, help="pattern of the macro gate cells")
    parser.add_argument("--ungated", nargs="*", default=[], help="INSTANCE/PIN patterns left on the clock")
    parser.add_argument("--test-enable", default="scan_en")
    arguments = parser.parse_args()

    instances = read_instances(arguments.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    failures = []
    rows = []
    macros = sorted(name for name, (master, pins) in instances.items() if master in arguments.macros)
    if not macros:
        sys.exit(f"FAIL  no instance of {' '.join(arguments.macros)} in {arguments.netlist}")
    for name in macros:
        master, pins = instances[name]
        for clock_pin, enable_pin in CLOCK_ENABLES.items():
            if clock_pin not in pins:
                continue
            label = f"{name}/{clock_pin}"
            expect_ungated = any(fnmatch.fnmatchcase(label, pattern) for pattern in arguments.ungated)
            net = source(pins[clock_pin], drivers, instances)
            gate = drivers.get(net)
            gate_master = instances[gate][0] if gate else ""
            if not gate_master.startswith("ICG"):
                rows.append((label, "clock", "-"))
                if not expect_ungated:
                    failures.append(f"{label} is not gated")
                continue
            rows.append((label, gate, gate_master))
            if expect_ungated:
                failures.append(f"{label} is gated by {gate}, but is named as ungated")
            gate_pins = instances[gate][1]
            if not fnmatch.fnmatchcase(gate_master, arguments.gate):
                failures.append(f"{label}: gate {gate} is {gate_master}, not {arguments.gate}")
            if source(gate_pins["ENA"], drivers, instances) != source(pins[enable_pin], drivers, instances):
                failures.append(f"{label}: gate {gate} is enabled by {gate_pins['ENA']}, "
                                f"and the port's {enable_pin} by {pins[enable_pin]}")
            if source(gate_pins["SE"], drivers, instances) != arguments.test_enable:
                failures.append(f"{label}: gate {gate} has test enable {gate_pins['SE']}")
            if source(gate_pins["CLK"], drivers, instances) != "clk":
                failures.append(f"{label}: gate {gate} is clocked by {gate_pins['CLK']}")

    gated = sum(1 for row in rows if row[1] != "clock")
    for label, gate, master in rows:
        print(f"{label:60} {master if gate != 'clock' else 'on the clock'}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  {gated} of {len(rows)} macro clock pins gated, "
          f"{len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
