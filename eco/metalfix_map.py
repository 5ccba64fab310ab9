#!/usr/bin/env python3
"""Maps revision 2 onto the spare cells of the base's final netlist, and writes the mapping table.

The changed registers are taken from the revision RTL's synthesized netlist: those that are new, and
those whose next-state logic reads a register, port or tie cell that the base's does not. They must be
exactly CREDIT_ERROR (new) and the two read-data bits that the change reaches. Their logic is then
built from the base's own nets and from spare gates of the kinds that each module holds, each taken
from the free module nearest to its inputs. A base net is chosen by its logic function over the named
registers that it reads, evaluated with the cells' Liberty functions, so the search does not depend on
how synthesis happened to build the logic around it.
"""
import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
ADDRESS_STATUS = 0x002


# A new net is driven through a repeater when a load lies this far from its driver (Manhattan, um)
REPEATER_UM = 45.0

def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith(("rdata_out[", "rd_out[")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.cells[name][0])

    def is_register(self, name):
        """Registers, macros, clock gates and tie cells end a cone, each known by its name."""
        kind = self.kind(name)
        return kind.startswith(("DFF", "SDF", "ICG", "fake", "TIE"))

    def leaves(self, net, seen=None):
        """Registers, tie cells and ports that a net's combinational cone reads."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        source = self.driver.get(net)
        if source is None:
            return {"port:" + net}
        name, _ = source
        if self.kind(name).startswith("TIE") and "u_revision" not in name:
            return {"constant:" + self.kind(name)}
        if self.is_register(name):
            return {name}
        found = set()
        for pin, other in self.cells[name][1].items():
            if pin not in OUTPUTS:
                found |= self.leaves(other, seen)
        return found

    def register(self, pattern):
        found = [n for n in self.cells if re.fullmatch(pattern, n) and self.is_register(n)]
        if len(found) != 1:
            raise SystemExit("FAIL  %d registers match %s" % (len(found), pattern))
        return found[0]

    def through_buffers(self, net):
        """The net behind any chain of buffers, and the number of inverters passed."""
        inversions = 0
        while net in self.driver:
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind.startswith("BUF"):
                net = self.cells[name][1]["A"]
            elif kind.startswith("INV"):
                net = self.cells[name][1]["A"]
                inversions += 1
            else:
                break
        return net, inversions


def read_functions(paths):
    """Output pin functions of the library's cells, by cell name without its threshold suffix."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_form(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Evaluator:
    """Truth tables of combinational nets over a few registers, as integers of 2^n bits."""

    def __init__(self, netlist, functions, registers):
        self.netlist = netlist
        self.functions = functions
        self.size = 1 << len(registers)
        self.full = (1 << self.size) - 1
        self.q = {}
        for index, name in enumerate(registers):
            pattern = 0
            for row in range(self.size):
                if row >> index & 1:
                    pattern |= 1 << row
            self.q[name] = pattern
        self.memo = {}

    def table(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.netlist.driver.get(net)
        if source is None:
            raise KeyError(net)
        name, pin = source
        if name in self.q:
            if pin != "QN":
                raise KeyError(net)
            value = self.full ^ self.q[name]
        elif self.netlist.is_register(name):
            raise KeyError(net)
        else:
            function = self.functions.get(self.netlist.kind(name), {}).get(pin)
            if function is None:
                raise KeyError(net)
            values = {}
            for other_pin, other_net in self.netlist.cells[name][1].items():
                if other_pin not in OUTPUTS:
                    values[other_pin] = self.table(other_net)
            value = eval(python_form(function), {"__builtins__": {}}, values) & self.full
        self.memo[net] = value
        return value


def fanout_nets(netlist, registers, depth):
    """Nets within so many combinational cells of the registers' outputs."""
    found = set()
    frontier = [net for name in registers for pin, net in netlist.cells[name][1].items() if pin in OUTPUTS]
    found.update(frontier)
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, _pin in netlist.loads.get(net, []):
                if netlist.is_register(name):
                    continue
                for pin, other in netlist.cells[name][1].items():
                    if pin in OUTPUTS and other not in found:
                        found.add(other)
                        following.append(other)
        frontier = following
    return found


def changed_registers(base, revision):
    """Registers of the revision that are new, or whose logic reads a register, port or tie that the
    base's does not."""
    def cones(netlist):
        result = {}
        for name, (cell, pins) in netlist.cells.items():
            if netlist.kind(name).startswith(("DFF", "SDF")) and "D" in pins:
                result[name] = frozenset(netlist.leaves(pins["D"]))
        return result
    base_cones = cones(base)
    revision_cones = cones(revision)
    # Synthesis may drop a redundant read in either netlist, so only a new leaf marks a change
    return sorted(name for name, leaves in revision_cones.items()
                  if name not in base_cones or leaves - base_cones[name])


def read_places(path):
    places = {}
    units = 1000.0
    section = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--revision-synth", required=True)
    parser.add_argument("--base-netlist", required=True, help="the base's final netlist")
    parser.add_argument("--base-def", required=True, help="the base's final DEF, for the cells' places")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, for the cells' functions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    functions = read_functions(args.liberty)

    # CHANGED REGISTERS
    base_synth = Netlist(args.base_synth)
    revision_synth = Netlist(args.revision_synth)
    changed = changed_registers(base_synth, revision_synth)
    expected = [r"u_regs\.access_read_data\[0\].*", r"u_regs\.access_read_data\[1\].*", r"u_regs\.credit_error.*"]
    if len(changed) != 3 or not all(re.fullmatch(p, n) for p, n in zip(expected, changed)):
        print("FAIL  %d changed registers in the revision: %s" % (len(changed), ", ".join(changed[:8])))
        return 1
    new_register = changed[2]
    new_leaves = revision_synth.leaves(revision_synth.cells[new_register][1]["D"])
    print("INFO  changed registers: %s" % ", ".join(changed))
    print("INFO  %s reads %s" % (new_register, ", ".join(sorted(new_leaves))))

    # BASE NETS
    final = Netlist(args.base_netlist)
    places = read_places(args.base_def)

    def qn(pattern):
        return final.cells[final.register(pattern)][1]["QN"]

    # Of the nets that give a function, the one whose driver lies nearest to STATUS's register is taken,
    # since the new logic goes to spares around it
    tag_error = final.register(r"u_regs\.tag_error\$.*")

    def distance(net):
        source = final.driver[net][0]
        if source not in places:
            return float("inf")
        return math.hypot(places[source][0] - places[tag_error][0], places[source][1] - places[tag_error][1])

    def nearest(nets):
        return min(nets, key=lambda net: (distance(net), net))

    core_reset = final.register(r"u_core_reset\.u_sync\.second_stage\$.*")

    # The expression names the registers' Q values as r0, r1 and so on
    def search(registers, expression, what):
        evaluator = Evaluator(final, functions, registers)
        values = {"r%d" % index: evaluator.q[name] for index, name in enumerate(registers)}
        target = eval(expression, {"__builtins__": {}}, values) & evaluator.full
        nets = []
        for net in sorted(fanout_nets(final, registers, 6)):
            try:
                if evaluator.table(net) == target:
                    nets.append(net)
            except (KeyError, SyntaxError):
                continue
        if not nets:
            print("FAIL  no base net gives %s" % what)
            raise SystemExit(1)
        return nearest(nets)

    reset_net = search([core_reset], "~r0", "the core reset")
    request_registers = [final.register(r"u_regs\.u_request_sync\.second_stage\$.*"),
                         final.register(r"u_regs\.access_acknowledge\$.*")]
    request_net = search(request_registers, "r0 & ~r1", "request_new")
    write_net = search([final.register(r"u_ahb\.access_write\$.*")], "r0", "access_write")

    # The STATUS decode as one net, or as two nets whose AND it is
    address = [final.register(r"u_ahb\.access_address\[%d\]\$.*" % bit) for bit in range(10)]
    evaluator = Evaluator(final, functions, address)
    status = evaluator.full
    for bit, name in enumerate(address):
        status &= evaluator.q[name] if (ADDRESS_STATUS >> bit) & 1 else evaluator.full ^ evaluator.q[name]
    tables = {}
    for net in sorted(fanout_nets(final, address, 6)):
        try:
            table = evaluator.table(net)
        except (KeyError, SyntaxError):
            continue
        if table & status == status:
            tables[net] = table
    decode_nets = None
    whole = [net for net, table in tables.items() if table == status]
    if whole:
        decode_nets = [nearest(whole)] * 2
    else:
        pairs = [(a, b) for a in tables for b in tables if a < b and tables[a] & tables[b] == status]
        if pairs:
            decode_nets = list(min(pairs, key=lambda pair: (distance(pair[0]) + distance(pair[1]), pair)))
    if decode_nets is None:
        print("FAIL  no base net or pair of nets gives the STATUS decode")
        return 1

    # The positive value of a register: an existing inverter on its QN, else a spare one
    def positive(pattern):
        net = qn(pattern)
        for name, pin in final.loads[net]:
            if final.kind(name).startswith("INV"):
                return final.cells[name][1]["Y"], None
        return None, net

    credit_qn = qn(r"u_wave_out\.credit_count\[5\]\$.*")
    data_qn = qn(r"u_ahb\.access_write_data\[1\]\$.*")
    credit_net, credit_inverter = positive(r"u_wave_out\.credit_count\[5\]\$.*")
    data_net, data_inverter = positive(r"u_ahb\.access_write_data\[1\]\$.*")
    port_buffers = [name for name, pin in final.loads["wave_credit"] if final.kind(name).startswith("BUF")]
    if len(port_buffers) != 1:
        print("FAIL  wave_credit reaches %d buffers, not one" % len(port_buffers))
        return 1
    credit_pulse = final.cells[port_buffers[0]][1]["Y"]
    read_register = final.register(r"u_regs\.access_read_data\[1\]\$.*")
    read_next = final.cells[read_register][1]["D"]

    # SPARES
    spares = defaultdict(list)
    for name, (cell, pins) in final.cells.items():
        match = re.match(r"spare_(?:\d+_\d+|x\d+)_(\w+?)(?:_\d+)?$", name)
        if match and name in places:
            spares[final.kind(name)].append(name)
    used = set()

    def near(kind, points):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        free = [s for s in spares[kind] if s not in used]
        if not free:
            raise SystemExit("FAIL  no free spare %s" % kind)
        best = min(free, key=lambda s: (math.hypot(places[s][0] - x, places[s][1] - y), s))
        used.add(best)
        return best

    def place_of(net):
        source = final.driver.get(net)
        if source and source[0] in places:
            return places[source[0]]
        if net in made:
            return places_made[net]
        loads = [places[n] for n, _ in final.loads.get(net, []) if n in places]
        return loads[0]

    made = {}
    places_made = {}
    rows = []
    connects = []

    def gate(kind, function, output, **inputs):
        spare = near(kind, [place_of(net) for net in inputs.values()])
        made[output] = spare
        places_made[output] = places[spare]
        rows.append((spare, kind, function, ";".join("%s=%s" % item for item in sorted(inputs.items())) + ";Y=" + output))
        for pin, net in sorted(inputs.items()):
            connects.append((spare, pin, net))
        connects.append((spare, "Y", output))
        return output

    flop = near("SDFHx1", [places[tag_error]])
    error_qn = final.cells[flop][1]["QN"]
    made[error_qn] = flop
    places_made[error_qn] = places[flop]

    # NEXT STATE OF CREDIT_ERROR
    if credit_inverter:
        credit_net = gate("INVx2", "credit_count[5]", "eco_credit_count_5", A=credit_inverter)
    if data_inverter:
        data_net = gate("INVx2", "access_write_data[1]", "eco_write_data_1", A=data_inverter)
    event_n = gate("NAND2x1", "~(wave_credit & credit_count[5]): no credit error event", "eco_credit_event_n",
                   A=credit_pulse, B=credit_net)
    decode_n = gate("NAND2x1", "~(access_address == STATUS)", "eco_status_decode_n", A=decode_nets[0], B=decode_nets[1])
    request_write_n = gate("NAND2x1", "~(request_new & access_write)", "eco_request_write_n", A=request_net, B=write_net)
    status_write = gate("NOR2x1", "request_new & access_write & access_address == STATUS", "eco_status_write",
                        A=decode_n, B=request_write_n)
    clear = gate("AND2x2", "write_status & access_write_data[1]: CREDIT_ERROR clear", "eco_credit_error_clear",
                 A=status_write, B=data_net)
    keep = gate("OR2x2", "~credit_error | clear", "eco_credit_error_keep_n", A=error_qn, B=clear)
    gate("AOI21x1", "~reset & (event | (credit_error & ~clear)): CREDIT_ERROR next state",
         "eco_credit_error_next", A1=keep, A2=event_n, B=reset_net)
    connects.append((flop, "D", "eco_credit_error_next"))

    # The next state reads exactly what the revision's synthesized register reads
    inputs = [credit_pulse, credit_inverter or credit_net, decode_nets[0], decode_nets[1], request_net, write_net,
              data_inverter or data_net, reset_net]
    mapped = set()
    for net in inputs:
        mapped |= final.leaves(net)
    mapped.add(new_register)
    if mapped != new_leaves:
        print("FAIL  the mapped next state of %s reads %s, the synthesized one %s" % (
            new_register, ", ".join(sorted(mapped - new_leaves)) or "nothing more",
            ", ".join(sorted(new_leaves - mapped)) or "nothing more"))
        return 1
    print("PASS  the mapped next state of %s reads the %d registers and ports of the synthesized one" % (
        new_register, len(new_leaves)))
    rows.append((flop, "SDFHx1", "CREDIT_ERROR register (QN = ~credit_error, on its scan chain as before)",
                 "D=eco_credit_error_next;QN=%s" % error_qn))

    # READ DATA BIT 1
    idle = gate("NOR2x1", "~reset & ~access_write", "eco_read_enable", A=reset_net, B=write_net)
    read_n = gate("NAND2x1", "~(request_new & ~reset & ~access_write)", "eco_read_request_n", A=idle, B=request_net)
    status_n = gate("OR2x2", "~(access_address == STATUS & credit_error)", "eco_status_credit_error_n",
                    A=decode_n, B=error_qn)
    term = gate("NOR2x1", "read of STATUS with CREDIT_ERROR set", "eco_read_credit_error", A=read_n, B=status_n)
    gate("OR2x2", "access_read_data[1] next state with STATUS bit 1", "eco_read_data_1_next", A=read_next, B=term)
    connects.append((read_register, "D", "eco_read_data_1_next"))

    # REPEATERS
    # A new net whose load lies two module pitches (48 um) or more from its driving spare is driven
    # through the BUFx4f of the driver's module. The credit event's NAND2x1 drove 48 um of wire to the
    # next-state AOI21 in 121 ps with a 254 ps slew on the rebuilt base, and the register's setup from
    # wave_credit missed by 11.0 ps at SS (metalfix-4).
    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])
    for output, driver in sorted(made.items()):
        if driver == flop or not output.startswith("eco_"):
            continue
        far = [spare for spare, pin, net in connects if net == output and spare != driver and spare in places
               and manhattan(places[spare], places[driver]) >= REPEATER_UM]
        if not far:
            continue
        near_net = output + "_near"
        buffer = near("BUFx4f", [places[driver]])
        rows[:] = [(spare, kind, function, nets.replace(";Y=" + output, ";Y=" + near_net) if spare == driver else nets)
                   for spare, kind, function, nets in rows]
        connects[:] = [(spare, pin, near_net if (spare, pin) == (driver, "Y") else net) for spare, pin, net in connects]
        distance = max(manhattan(places[spare], places[driver]) for spare in far)
        rows.append((buffer, "BUFx4f", "repeater of %s, whose farthest load lies %.1f um away" % (output, distance),
                     "A=%s;Y=%s" % (near_net, output)))
        connects.extend([(buffer, "A", near_net), (buffer, "Y", output)])

    # REVISION FIELD
    for bit, (old, new) in ((0, ("u_high", "u_low")), (1, ("u_low", "u_high"))):
        old_tie = "u_regs.u_revision.g_bit[%d].%s" % (bit, old)
        new_tie = "u_regs.u_revision.g_bit[%d].%s" % (bit, new)
        old_net = [net for pin, net in final.cells[old_tie][1].items() if pin in OUTPUTS][0]
        new_net = [net for pin, net in final.cells[new_tie][1].items() if pin in OUTPUTS][0]
        readers = final.loads[old_net]
        if len(readers) != 1:
            print("FAIL  %s drives %d pins, not one" % (old_tie, len(readers)))
            return 1
        reader, pin = readers[0]
        connects.append((reader, pin, new_net))
        rows.append((new_tie, final.kind(new_tie), "ID bit %d, now %s" % (bit, "1" if new == "u_high" else "0"),
                     "%s/%s moves from %s to %s" % (reader, pin, old_net, new_net)))

    # A base net of few loads branches from its driver's output pin. The nearest input pin among the
    # STATUS logic can be shut in by its neighbours' wiring: the write data bit's and the write flag's
    # gave the router no access point (DRT-0073) on the base of the second RTL change.
    taps = []
    for net in [credit_pulse, credit_inverter or credit_net, decode_nets[0], decode_nets[1], request_net,
                write_net, data_inverter or data_net]:
        if len(final.loads.get(net, [])) <= 8 and net in final.driver and net not in [tap[0] for tap in taps]:
            taps.append((net,) + final.driver[net])

    with open(args.output, "w") as table:
        table.write("# Generated by eco/metalfix_map.py from the base's final netlist and DEF and the revision's\n")
        table.write("# synthesized netlist; the ECO stage applies the CONNECT rows.\n")
        table.write("spare\tkind\tfunction\tnets\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
        table.write("#\n# CONNECT instance pin net\n")
        for spare, pin, net in connects:
            table.write("CONNECT\t%s\t%s\t%s\n" % (spare, pin, net))
        table.write("#\n# REGISTER spare register: the spare flop that holds the revision's new register\n")
        table.write("REGISTER\t%s\t%s\n" % (flop, new_register))
        table.write("#\n# TAP net instance pin\n")
        for net, inst, pin in taps:
            table.write("TAP\t%s\t%s\t%s\n" % (net, inst, pin))
    print("MAPPED %d cells, %d connections; base nets: reset %s, request %s, write %s, status decode %s, "
          "credit pulse %s, credit_count[5] %s, write data %s" % (len(rows), len(connects), reset_net, request_net,
                                                                  write_net, " ".join(decode_nets), credit_pulse,
                                                                  credit_net, data_net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
