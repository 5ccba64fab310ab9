#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

# Scan enable pins of the scan flops and clock gates, held high in shift mode
SCAN_ENABLE_PIN = "SE"


def read_models(paths):
    """Pins and behaviour of each cell model: inputs, outputs and one expression per output."""
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            inputs = re.findall(r"^\s*input\s+(?:wire\s+)?(\w+)\s*;", body, re.M)
            outputs = re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(\w+)\s*;", body, re.M)
            expressions = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M))
            state = re.search(r"^\s*(\w+)\s*<=\s*#[\d.]+\s*(.*?);", body, re.M)
            flop = bool(re.search(r"always @\((pos|neg)edge", body))
            if flop and state:
                for output, expression in list(expressions.items()):
                    expressions[output] = re.sub(r"\b" + state.group(1) + r"\b", "(" + state.group(2) + ")", expression)
            models[name] = {"inputs": inputs, "outputs": outputs, "expressions": expressions, "flop": flop}
    return models


def evaluate(expression, values):
    """Evaluate a model expression with 0 and -1 for the two levels, so ~ & | ^ act bitwise."""
    text = expression.replace("1'b1", "(-1)").replace("1'b0", "0")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"({values[m.group(1)]})", text)
    return eval(text) & 1


def scan_arc(model, output):
    """The one input that the output follows in shift mode, and whether it inverts it."""
    expression = model["expressions"].get(output)
    if expression is None:
        return None
    inputs = [pin for pin in model["inputs"] if pin != SCAN_ENABLE_PIN and pin in expression]
    found = []
    for pin in inputs:
        others = [other for other in inputs if other != pin]
        results = set()
        for levels in itertools.product((0, -1), repeat=len(others)):
            values = dict(zip(others, levels))
            values[SCAN_ENABLE_PIN] = -1
            low = evaluate(expression, {**values, pin: 0})
            high = evaluate(expression, {**values, pin: -1})
            results.add((low, high))
        if len(results) == 1 and len({*results.pop()}) == 2:
            found.append(pin)
    if len(found) != 1:
        return None
    pin = found[0]
    values = {other: 0 for other in inputs}
    values[SCAN_ENABLE_PIN] = -1
    return pin, evaluate(expression, {**values, pin: 0}) == 1


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(2)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        instances.append((cell, name.strip(), {pin: net.strip() for pin, net in connections.items()}))
    return instances, aliases


def trace(netlist, models, chains):
    instances, aliases = read_netlist(netlist)
    drivers = {}
    for cell, name, pins in instances:
        model = models.get(cell)
        if model is None:
            sys.exit(f"no model for {cell} ({name})")
        for pin in model["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pin, pins)

    results = []
    for chain in range(chains):
        port = f"scan_out[{chain}]"
        net = aliases.get(port, port)
        flops = []
        invert = False
        seen = set()
        problem = None
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net in seen:
                problem = f"loop at {net}"
                break
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            cell, name, pin, pins = drivers[net]
            arc = scan_arc(models[cell], pin)
            if arc is None:
                problem = f"{name} ({cell}) does not pass one input to {pin} in shift mode"
                break
            through, inverts = arc
            if models[cell]["flop"]:
                flops.append(name)
            invert ^= inverts
            net = pins.get(through)
            if net is None:
                problem = f"{name}/{through} is not connected"
                break
        flops.reverse()
        results.append({"chain": chain, "flops": flops, "invert": invert, "problem": problem})
    return results


def read_stitch_report(path):
    chains = {}
    current = None
    for line in open(path):
        match = re.match(r"chain (\d+) (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"length": int(match.group(2)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a flat netlist in shift mode")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitch-report", help="the stitch stage's record, to compare with")
    parser.add_argument("--plusargs", required=True, help="expected lengths and polarities for the testbench")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    results = trace(arguments.netlist, models, arguments.chains)
    report = read_stitch_report(arguments.stitch_report) if arguments.stitch_report else None

    failures = 0
    plusargs = []
    for result in results:
        chain = result["chain"]
        length = len(result["flops"])
        line = f"chain {chain}: {length} flops, {'inverting' if result['invert'] else 'non-inverting'}"
        problems = [result["problem"]] if result["problem"] else []
        if report is not None:
            if chain not in report:
                problems.append("not in the stitch record")
            else:
                if report[chain]["length"] != length:
                    problems.append(f"stitch record gives {report[chain]['length']}")
                names = [name.lstrip("\\") for name in result["flops"]]
                if report[chain]["flops"] != names:
                    problems.append("flop order differs from the stitch record")
        if problems:
            failures += 1
            line += " FAIL " + "; ".join(problems)
        print(line)
        plusargs.append(f"+chain{chain}_length={length} +chain{chain}_invert={int(result['invert'])}")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    if failures:
        sys.exit(f"{failures} chains could not be traced")


if __name__ == "__main__":
    main()
