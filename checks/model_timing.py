#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

# The checks agree with the block to 0.01 ps, and the clock-to-output arcs to 0.8 ps at loads from 0 to
# 46 fF. 2 ps is under a third of the smallest real difference the check must show, the missing 5%
# derate on the shortest clock-to-output arc (136 ps at FF).
TOLERANCE = 2.0  # ps

# The top derates the model's delay arcs as it does its own cells, since the model leaves the block's
# derate out of them. Its checks carry the derate already.
TOP_DERATE = {"max": 1.05, "min": 0.95}

GROUPS = [
    ("rast_*, desc_* inputs", "input", r"(rast|desc)_"),
    ("rast_ready, desc_ready", "output", r"(rast|desc)_ready$"),
    ("wave_credit", "input", r"wave_credit$"),
    ("wave_valid, wave_data", "output", r"wave_(valid|data)$"),
    ("ahb_* inputs", "input", r"ahb_"),
    ("ahb_* outputs", "output", r"ahb_"),
    ("scan_in, scan_en", "input", r"scan_(in|en)$"),
    ("scan_out", "output", r"scan_out$"),
]

# The clock pins carry only the tree's insertion delay, and the resets enter only their synchronizers
NOT_COMPARED = {"clk", "hclk", "rst_n", "hresetn"}

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_PIN_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}
WORST = {"setup": max, "hold": max, "max": max, "min": min}
QUANTITY_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, max", "min": "clock to output, min"}


class CheckError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!]+)|([(){};:,])|(\\\n))', re.S)


class LibertyReader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.tokens = []
        self.index = 0
        position = 0
        end = len(self.text.rstrip())
        while position < end:
            match = TOKEN.match(self.text, position)
            if not match or match.end() == position:
                line = self.text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: cannot read '{self.text[position:position + 30].strip()}'")
            comment, string, word, symbol, _ = match.groups()
            if string is not None:
                self.tokens.append(("word", string[1:-1], position))
            elif word is not None:
                self.tokens.append(("word", word, position))
            elif symbol is not None:
                self.tokens.append((symbol, symbol, position))
            position = match.end()

    def error(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        return CheckError(f"{self.path}:{self.text.count(chr(10), 0, position) + 1}: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, kind):
        if self.index >= len(self.tokens):
            raise self.error("the file ends inside a group")
        token = self.tokens[self.index]
        if token[0] != kind:
            raise self.error(f"expected '{kind}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip(self, kind):
        if self.peek() == kind:
            self.index += 1

    def arguments(self):
        self.take("(")
        values = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.index += 1
            else:
                values.append(self.take("word"))
        self.take(")")
        return values

    def body(self, group):
        self.take("{")
        while self.peek() != "}":
            name = self.take("word")
            if self.peek() == ":":
                self.index += 1
                group.attributes[name] = self.take("word")
                self.skip(";")
            elif self.peek() == "(":
                values = self.arguments()
                if self.peek() == "{":
                    child = Group(name, values)
                    self.body(child)
                    group.children.append(child)
                else:
                    group.complex[name] = values
                    self.skip(";")
            else:
                raise self.error(f"unexpected '{self.tokens[self.index][1] if self.peek() else 'end'}' after {name}")
        self.take("}")

    def library(self):
        if self.peek() != "word" or self.tokens[0][1] != "library":
            raise self.error("no library group")
        self.index += 1
        library = Group("library", self.arguments())
        self.body(library)
        if self.index != len(self.tokens):
            raise self.error("text after the library group")
        return library


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def numbers(values, where):
    try:
        return [number(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise CheckError(f"{where} holds a value that is not a number")


def weights(axis, value):
    if len(axis) == 1:
        return [(0, 1.0)]
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
    return [(lower, 1.0 - fraction), (upper, fraction)]


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        # Linear between the table's points and beyond its ends, as the timer reads it
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"a table is indexed by {variable}, which the check does not measure")
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return sum(weight * self.values[i] for i, weight in weights(self.axes[0], point[self.variables[0]]))
        width = len(self.axes[1])
        return sum(first * second * self.values[i * width + j]
                   for i, first in weights(self.axes[0], point[self.variables[0]])
                   for j, second in weights(self.axes[1], point[self.variables[1]]))


def read_table(group, templates, where):
    name = group.args[0] if group.args else "scalar"
    if name == "scalar":
        variables, axes = [], []
    elif name in templates:
        variables, axes = templates[name]
        axes = list(axes)
    else:
        raise CheckError(f"{where}: table template {name} is not defined")
    if len(variables) > 2:
        raise CheckError(f"{where}: a table of {len(variables)} axes")
    for number in range(len(variables)):
        if f"index_{number + 1}" in group.complex:
            axes[number] = numbers(group.complex[f"index_{number + 1}"], where)
    for axis in axes:
        if not axis or any(later <= earlier for earlier, later in zip(axis, axis[1:])):
            raise CheckError(f"{where}: an index of {group.kind} is empty or does not rise")
    if "values" not in group.complex:
        raise CheckError(f"{where}: {group.kind} has no values")
    values = numbers(group.complex["values"], where)
    expected = 1
    for axis in axes:
        expected *= len(axis)
    if len(values) != expected:
        raise CheckError(f"{where}: {group.kind} has {len(values)} values for {expected} points")
    return Table(variables, axes, values)


def read_model(path, design, corner):
    library = LibertyReader(path).library()
    if library.args != [f"{design}_{corner}"]:
        raise CheckError(f"{path}: library {library.args} is not {design}_{corner}")
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: the time unit is {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{path}: the capacitance unit is not 1 fF")

    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                     if key in template.attributes]
        axes = [numbers(template.complex.get(f"index_{n + 1}", []), f"{path}: template {template.args}")
                for n in range(len(variables))]
        templates[template.args[0]] = (variables, axes)

    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no single cell {design}")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))

    ports = {}
    for pin in pins:
        name = pin.args[0]
        where = f"{path}: pin {name}"
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{where} has direction {direction}")
        if name in ports:
            raise CheckError(f"{where} is defined twice")
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in CLOCK_PIN_TYPES and name in NOT_COMPARED:
                continue
            if kind in CHECK_TYPES and direction == "input":
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                quantity = CHECK_TYPES[kind]
            elif kind == "rising_edge" and direction == "output":
                # The model gives the early times in the groups with an sdf_cond
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                quantity = "min" if "sdf_cond" in timing.attributes else "max"
            else:
                raise CheckError(f"{where} has a {kind} arc to {clock}, which the check does not compare")
            for edge, table_name in tables.items():
                found = timing.find(table_name)
                if len(found) != 1:
                    raise CheckError(f"{where}: {kind} to {clock} has {len(found)} {table_name} tables")
                key = (clock, quantity, edge)
                if key in arcs:
                    raise CheckError(f"{where} has two {quantity} {edge} arcs to {clock}")
                arcs[key] = read_table(found[0], templates, f"{where} {kind} {table_name}")
        try:
            capacitance = number(pin.attributes.get("capacitance", "0"))
        except ValueError:
            raise CheckError(f"{where}: capacitance is not a number")
        ports[name] = (direction, capacitance, arcs)
    if not ports:
        raise CheckError(f"{path}: the cell has no pins")
    return ports


# BLOCK REPORT
def read_block(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path}: the report is cut short")
    block = {"skipped": set(), "ports": {}, "values": {}, "sources": []}
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            if fields[0] == "corner" and len(fields) == 2:
                block["corner"] = fields[1]
            elif fields[0] in ("database", "parasitics", "constraints"):
                block["sources"].append(line)
            elif fields[0] in ("load", "slew") and len(fields) == 2:
                block[fields[0]] = number(fields[1])
            elif fields[0] == "skipped" and len(fields) == 2:
                block["skipped"].add(fields[1])
            elif fields[0] == "port" and len(fields) == 3 and fields[2] in ("input", "output"):
                block["ports"][fields[1]] = fields[2]
            elif fields[0] == "input" and len(fields) == 6 and fields[3] in ("setup", "hold") \
                    and fields[4] in ("rise", "fall"):
                key = (fields[1], fields[2], fields[3], fields[4], "derated")
                if key in block["values"]:
                    raise ValueError
                block["values"][key] = number(fields[5])
            elif fields[0] == "output" and len(fields) == 7 and fields[3] in ("max", "min") \
                    and fields[4] in ("rise", "fall") and fields[5] in ("derated", "underated"):
                key = (fields[1], fields[2], fields[3], fields[4], fields[5])
                if key in block["values"]:
                    raise ValueError
                block["values"][key] = number(fields[6])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{line_number}: cannot read '{line}'")
    for key in ("corner", "load", "slew"):
        if key not in block:
            raise CheckError(f"{path}: no {key} line")
    if not block["ports"]:
        raise CheckError(f"{path}: no ports")
    return block


# COMPARISON
def group_of(name, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    for title, group_direction, pattern in GROUPS:
        if direction == group_direction and re.match(pattern, base):
            return title
    return None


def compare(corner, model, block, failures):
    if block["corner"] != corner:
        failures.append(f"{corner}: the block report is of corner {block['corner']}")
    if block["skipped"] != NOT_COMPARED:
        failures.append(f"{corner}: the block report leaves out {sorted(block['skipped'])}, "
                        f"not {sorted(NOT_COMPARED)}")
    for name in sorted(set(model) - set(block["ports"]) - NOT_COMPARED):
        failures.append(f"{corner}: port {name} of the model is not in the block report")
    for name in sorted(set(block["ports"]) - set(model)):
        failures.append(f"{corner}: port {name} of the block is not in the model")

    rows = {title: {} for title, _, _ in GROUPS}
    unconstrained = []
    for name, (direction, capacitance, arcs) in sorted(model.items()):
        if name in NOT_COMPARED or name not in block["ports"]:
            continue
        title = group_of(name, direction)
        if title is None:
            failures.append(f"{corner}: port {name} ({direction}) is in no group")
            continue
        if block["ports"][name] != direction:
            failures.append(f"{corner}: port {name} is an {direction} of the model and not of the block")
            continue
        side = "derated" if direction == "input" else "underated"
        measured = {key[1:4] for key in block["values"] if key[0] == name and key[4] == side}
        if not arcs and not measured:
            unconstrained.append(name)
        for key in sorted(set(arcs) | measured):
            clock, quantity, edge = key
            arc = f"{corner}: {title}: {name} {clock} {QUANTITY_NAMES[quantity]} {edge}"
            if key not in arcs:
                failures.append(f"{arc} is timed in the block, and the model has no such arc")
                continue
            if key not in measured:
                failures.append(f"{arc} is an arc of the model, and the block has no such path")
                continue
            if direction == "input":
                value = arcs[key].at({"related_pin_transition": block["slew"],
                                      "constrained_pin_transition": block["slew"]})
                row = (name, edge, value, block["values"][(name, *key, "derated")], None, None)
            else:
                # The timer adds the pin's own capacitance, the block's wire to it, to the top's load
                value = arcs[key].at({"input_net_transition": block["slew"],
                                      "total_output_net_capacitance": block["load"] + capacitance})
                derated = block["values"].get((name, *key, "derated"))
                if derated is None:
                    failures.append(f"{arc} has no derated value in the block report")
                    continue
                row = (name, edge, value, block["values"][(name, *key, "underated")],
                       value * TOP_DERATE[quantity], derated)
            rows[title].setdefault((clock, quantity), []).append(row)
    return rows, unconstrained


def summarize(corner, rows, failures):
    lines = []
    for title, _, _ in GROUPS:
        if not rows[title]:
            failures.append(f"{corner}: {title}: no arc in the model or the block")
            continue
        for (clock, quantity), arcs in sorted(rows[title].items()):
            worst = WORST[quantity]
            name = f"{corner}: {title}: {clock} {QUANTITY_NAMES[quantity]}"
            model_worst = worst(arc[2] for arc in arcs)
            block_worst = worst(arc[3] for arc in arcs)
            largest = max(arcs, key=lambda arc: abs(arc[2] - arc[3]))
            verdict = "PASS"
            if abs(largest[2] - largest[3]) > TOLERANCE:
                verdict = "FAIL"
                failures.append(f"{name}: {largest[0]} {largest[1]} model {largest[2]:.2f} ps, "
                                f"block {largest[3]:.2f} ps, {largest[2] - largest[3]:+.2f} beyond {TOLERANCE} ps")
            top = ""
            if quantity in ("max", "min"):
                top_model = worst(arc[4] for arc in arcs)
                top_block = worst(arc[5] for arc in arcs)
                top_largest = max(arcs, key=lambda arc: abs(arc[4] - arc[5]))
                top = f"{top_model:9.2f} {top_block:9.2f} {top_model - top_block:+7.2f}"
                if abs(top_largest[4] - top_largest[5]) > TOLERANCE:
                    verdict = "FAIL"
                    failures.append(f"{name} with the top's derate: {top_largest[0]} {top_largest[1]} model "
                                    f"{top_largest[4]:.2f} ps, block {top_largest[5]:.2f} ps, "
                                    f"{top_largest[4] - top_largest[5]:+.2f} beyond {TOLERANCE} ps")
            lines.append(f"{corner:<6} {title:<24} {clock:<5} {QUANTITY_NAMES[quantity]:<21} {len(arcs):>5} "
                         f"{model_worst:9.2f} {block_worst:9.2f} {model_worst - block_worst:+7.2f} "
                         f"{abs(largest[2] - largest[3]):6.2f} {top:<27} {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compares the block's Liberty models with its own timing.")
    parser.add_argument("--design", default="silvereye_hsr")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "BLOCK_REPORT"))
    options = parser.parse_args()

    lines = []
    notes = []
    failures = []
    for corner, liberty, report in options.corner:
        try:
            model = read_model(liberty, options.design, corner)
            block = read_block(report)
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        rows, unconstrained = compare(corner, model, block, failures)
        lines.extend(summarize(corner, rows, failures))
        notes.append(f"{corner}: model {liberty}")
        notes.extend(f"{corner}: {source}" for source in block["sources"])
        notes.append(f"{corner}: input and clock slew {block['slew']:g} ps, output load {block['load']:g} fF")
        if unconstrained:
            notes.append(f"{corner}: no arc in the model and no path in the block: {' '.join(unconstrained)}")

    print(f"{'corner':<6} {'ports':<24} {'clock':<5} {'quantity':<21} {'arcs':>5} "
          f"{'model':>9} {'block':>9} {'diff':>7} {'arc':>6} "
          f"{'model top':>9} {'derated':>9} {'diff':>7} verdict")
    for line in lines:
        print(line)
    for note in notes:
        print(f"note  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} failures")
        return 1
    print(f"MODEL CHECK PASS: {len(lines)} rows within {TOLERANCE} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
