#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# Sequential outputs change this long after the clock edge, so a chain of flops on a tree of
# zero-delay buffers and clock gates never races.
CLOCK_TO_OUTPUT_NS = 0.01

BRACE = re.compile(r"[{}]")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that opens at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for brace in BRACE.finditer(text, open_at):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[open_at + 1:brace.start()], brace.end()
    raise ValueError("unbalanced braces")


def top_groups(body, kind):
    """Groups of one kind at the top level of body, as (argument, body) pairs."""
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    depth = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        depth += body.count("{", position, match.start()) - body.count("}", position, match.start())
        inner, end = group_body(body, match.end() - 1)
        if depth == 0:
            found.append((match.group(1).strip().strip('"'), inner))
        position = end


def attribute(body, name):
    """A simple attribute at the top level of a group body."""
    depth = 0
    for line in body.splitlines():
        if depth == 0:
            match = re.match(r"\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                return match.group(1).strip()
        depth += line.count("{") - line.count("}")
    return None


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in expression or re.search(r"\w\s+\w", expression):
        raise ValueError(f"unsupported function {function}")
    return {"1": "1'b1", "0": "1'b0"}.get(expression.strip(), expression)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name], _ = group_body(text, match.end() - 1)
    return cells


def model(name, body):
    pins = []
    for pin, inner in top_groups(body, "pin"):
        direction = attribute(inner, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, inner))
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _ in pins if direction == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    gating = attribute(body, "clock_gating_integrated_cell")
    flops = top_groups(body, "ff")
    latches = top_groups(body, "latch")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {gating}")
        role = {}
        for pin, _, inner in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(inner, key) == "true":
                    role[key] = pin
        enable = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg open;",
                  f"  always @({clock} or {enable.replace(' | ', ' or ')})",
                  f"    if (!{clock}) open <= {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & open;"]
    elif flops:
        (variables, inner), = flops
        if attribute(inner, "clear") or attribute(inner, "preset"):
            raise ValueError(f"{name}: flops with a clear or preset are not modelled")
        state, state_bar = [v.strip() for v in variables.split(",")]
        clocked_on = attribute(inner, "clocked_on").strip()
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        lines += [f"  reg {state};",
                  f"  always @({edge} {clocked_on.lstrip('!').strip()})",
                  f"    {state} <= #{CLOCK_TO_OUTPUT_NS} {verilog_expression(attribute(inner, 'next_state'))};",
                  f"  wire {state_bar} = ~{state};"]
    elif latches:
        (variables, inner), = latches
        state, state_bar = [v.strip() for v in variables.split(",")]
        lines += [f"  reg {state};",
                  "  always @*",
                  f"    if ({verilog_expression(attribute(inner, 'enable'))}) {state} <= #{CLOCK_TO_OUTPUT_NS} "
                  f"{verilog_expression(attribute(inner, 'data_in'))};",
                  f"  wire {state_bar} = ~{state};"]
    for pin, direction, inner in pins:
        if direction != "output" or (gating and attribute(inner, "clock_gate_out_pin") == "true"):
            continue
        function = attribute(inner, "function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    """Cell names in the netlists, with a flag for cells that are only ever placed without connections."""
    names = {}
    for path in netlists:
        text = read_text(path)
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(\s*(\)?)", text, re.M):
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                continue
            empty = match.group(3) == ")"
            names[cell] = names.get(cell, True) and empty
    return names


def main():
    parser = argparse.ArgumentParser(description="Simulation models, from the Liberty, of the cells that netlists use")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules with models of their own")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    used = used_cells(arguments.netlists)
    for module in arguments.skip:
        used.pop(module, None)
    for path in arguments.netlists:
        for module in re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M):
            used.pop(module, None)

    cells = read_cells(arguments.liberty, set(used))
    models = ["`timescale 1ns/1ps", ""]
    missing = []
    for name in sorted(used):
        if name in cells:
            try:
                models += [model(name, cells[name]), ""]
            except (ValueError, KeyError) as problem:
                sys.exit(f"{name}: {problem}")
        elif used[name]:
            # Taps, fill and decap have no logic pins
            models += [f"module {name} ();", "endmodule", ""]
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no Liberty for {', '.join(missing)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(models))
    print(f"{len(used)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
