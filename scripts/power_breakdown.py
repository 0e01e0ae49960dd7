#!/usr/bin/env python3
"""Split the sign-off command's workload power by group, unit, clock gate and clock tree part."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

from rst_table import table

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SUM_TOLERANCE = 0.001  # of the total
SMALL = 5e-6  # W, rows below this are summed
# A bit that takes new random data on every edge toggles on half of them, so
# a register that toggles on fewer than a quarter loads new data on fewer
# than half its edges.
HOLDING = 0.25

REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
STANDARD = re.compile(r"^sg13g2_")
OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}

# clock tree buffers by the stage that named them; the tree builder's are
# leaves or trunk by what they drive
TREE_NAMES = (
    ("region", re.compile(r"^region_clock_buffer_")),
    ("macro", re.compile(r"^macro_clock_buffer_")),
    ("balance", re.compile(r"^balance_")),
)
BUILDER = re.compile(r"^clkbuf_")

# repair and port cells by name
REPAIR_NAMES = (
    ("rebuffers", re.compile(r"^rebuffer\d+$")),
    ("design rule buffers", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$")),
)
REBUILT = ("setup repair rebuilt logic", re.compile(r"^remap\d+$"))

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


class InputError(Exception):
    pass


# NETLIST
def tokens(path):
    text = path.read_text()
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError("%s:%d: unparsed text %r" % (path, line, text[position:position + 40]))
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            found.append((kind, value[1:] if kind == "escaped" else value, line))
        line += value.count("\n")
        position = match.end()
    return found


def statements(path):
    statement = []
    for token in tokens(path):
        if not statement and token[1] == "endmodule":
            yield [token]
            continue
        statement.append(token)
        if token[1] == ";":
            yield statement
            statement = []
    if statement:
        raise InputError("%s:%d: statement without an end" % (path, statement[0][2]))


def net_list(parts, path, line):
    """The nets of one pin connection: a net, a bit of a bus, a constant or a concatenation."""
    if not parts:
        return []
    if parts[0][1] == "{" and parts[-1][1] == "}":
        nets, element = [], []
        for part in parts[1:-1]:
            if part[1] == "," and element:
                nets += net_list(element, path, line)
                element = []
            else:
                element.append(part)
        return nets + net_list(element, path, line)
    if len(parts) == 1 and parts[0][0] == "number":
        return []
    if len(parts) == 1 and parts[0][0] in ("name", "escaped"):
        return [parts[0][1]]
    if len(parts) == 4 and parts[0][0] in ("name", "escaped") and parts[1][1] == "[" and parts[3][1] == "]":
        return ["%s[%s]" % (parts[0][1], parts[2][1])]
    raise InputError("%s:%d: unparsed connection %s" % (path, line, " ".join(part[1] for part in parts)))


def read_netlist(path):
    cells, pins, aliases = {}, {}, []
    for statement in statements(path):
        first, line = statement[0][1], statement[0][2]
        if first in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if first == "assign":
            words = [token for token in statement[1:-1]]
            split = next((index for index, token in enumerate(words) if token[1] == "="), None)
            if split is None:
                raise InputError("%s:%d: unparsed assignment" % (path, line))
            aliases.append((net_list(words[:split], path, line), net_list(words[split + 1:], path, line)))
            continue
        if len(statement) < 4 or statement[0][0] not in ("name", "escaped") \
                or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(":
            raise InputError("%s:%d: unparsed statement %s" % (path, line, " ".join(t[1] for t in statement[:6])))
        cell, name = statement[0][1], statement[1][1]
        if name in cells:
            raise InputError("%s:%d: instance %s twice" % (path, line, name))
        connections = {}
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
                raise InputError("%s:%d: unparsed pin list of %s" % (path, body[index][2], name))
            pin = body[index + 1][1]
            depth, end = 0, index + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise InputError("%s:%d: unclosed pin %s of %s" % (path, line, pin, name))
            connections[pin] = net_list(body[index + 3:end], path, line)
            index = end + 1
        if statement[-2][1] != ")":
            raise InputError("%s:%d: unparsed end of %s" % (path, line, name))
        cells[name] = cell
        pins[name] = connections
    if not cells:
        raise InputError("%s: no cell instances" % path)
    return cells, pins, aliases


def read_lef_areas(path):
    areas, macro = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        raise InputError("%s: no cell sizes" % path)
    return areas


# SIGN-OFF TABLES
def read_instances(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError("%s: empty" % path)
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError("%s: missing column %s" % (path, ", ".join(missing)))
        where = {column: header.index(column) for column in COLUMNS}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError("%s:%d: unparsed line %r" % (path, number, "\t".join(row)))
            try:
                values = [float(row[where[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise InputError("%s:%d: unparsed line %r" % (path, number, "\t".join(row)))
            name = row[where["instance"]]
            if name in rows:
                raise InputError("%s:%d: instance %s twice" % (path, number, name))
            rows[name] = (row[where["cell"]], *values)
    if not rows:
        raise InputError("%s: no instances" % path)
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles a second and duty of each pin, named INSTANCE.PIN; the Tcl block that applies them is skipped."""
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    raise InputError("%s:%d: unbalanced braces" % (path, number))
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError("%s:%d: unparsed line %r" % (path, number, line[:80]))
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError("%s:%d: unparsed line %r" % (path, number, line[:80]))
    if depth:
        raise InputError("%s: a block without its end" % path)
    if not activity:
        raise InputError("%s: no activity" % path)
    return activity


def pin_activity(activity, instance, pin):
    key = "%s.%s" % (instance, pin)
    if key not in activity:
        raise InputError("no activity for %s/%s" % (instance, pin))
    return activity[key]


# CLOCK NETWORK
class ClockTree:
    """Every cell that the clock reaches from its port through buffers and clock gates."""

    def __init__(self, cells, pins, aliases, root):
        loads = collections.defaultdict(list)
        for name, connections in pins.items():
            for pin, nets in connections.items():
                for net in nets:
                    loads[net].append((name, pin))
        for left, right in aliases:
            for target, source in zip(left, right):
                loads[source].append((None, target))
        if root not in loads:
            raise InputError("no net %s in the netlist" % root)
        self.buffer_gate = {}  # tree buffer to the gate it is behind, or None
        self.register_gate = {}  # register to the gate that clocks it, or None
        self.gate_parent = {}  # gate to the gate that clocks it, or None
        self.driver = {}  # tree cell or register to the tree cell that drives its clock
        self.load_count = collections.Counter()
        self.macro_pins = []
        self.other_loads = collections.Counter()
        front = [(root, None, None)]
        seen = set()
        while front:
            net, gate, driver = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name is None:
                    front.append((pin, gate, driver))
                    continue
                if pin in OUTPUTS:
                    continue
                self.load_count[driver] += 1
                cell = cells[name]
                if BUFFER.match(cell) and pin == "A":
                    self.buffer_gate[name] = gate
                    self.driver[name] = driver
                    front += [(output, gate, name) for output in pins[name].get("X", [])]
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    self.gate_parent[name] = gate
                    self.driver[name] = driver
                    front += [(output, name, name) for output in pins[name].get("GCLK", [])]
                elif REGISTER.match(cell) and pin == "CLK":
                    self.register_gate[name] = gate
                    self.driver[name] = driver
                elif not STANDARD.match(cell) and pin.endswith("CLK"):
                    self.macro_pins.append((name, pin, net, driver))
                else:
                    self.other_loads["%s/%s" % (cell, pin)] += 1
        self.drives_registers = {self.driver[register] for register in self.register_gate}


def tree_part(name, tree):
    for part, pattern in TREE_NAMES:
        if pattern.match(name):
            return part
    return "leaf" if name in tree.drives_registers else "trunk"


def repair_kind(name):
    for kind, pattern in REPAIR_NAMES:
        if pattern.match(name):
            return kind
    return None


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "top level"


def stem_of(name):
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    if unit_of(name) == "top level":
        base = re.sub(r"\d+", "N", base)
    return base


def mw(watts):
    return "%.3f" % (1000.0 * watts)


class Sum:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0
        self.area = 0.0

    def add(self, row, area=0.0):
        self.count += 1
        self.internal += row[1]
        self.switching += row[2]
        self.leakage += row[3]
        self.total += row[4]
        self.area += area
        return self


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off build folder, with power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--netlist", type=Path, required=True, help="the final netlist")
    parser.add_argument("--placed", type=Path, help="the placed netlist, to tell cells that repair added or resized")
    parser.add_argument("--lef", type=Path, required=True, help="the standard cells' LEF, for cell areas")
    parser.add_argument("--root", default="clk", help="clock port")
    arguments = parser.parse_args()

    inputs = [arguments.signoff / "power" / "instances.tsv", arguments.signoff / "activity" / "activity.tcl",
              arguments.netlist, arguments.lef] + ([arguments.placed] if arguments.placed else [])
    try:
        for path in inputs:
            if not path.is_file():
                raise InputError("missing file %s" % path)
        instances = read_instances(inputs[0])
        activity = read_activity(inputs[1])
        cells, pins, aliases = read_netlist(arguments.netlist)
        placed = read_netlist(arguments.placed)[0] if arguments.placed else None
        areas = read_lef_areas(arguments.lef)
        return report(arguments, instances, activity, cells, pins, aliases, placed, areas)
    except (OSError, InputError) as error:
        print("FAIL power breakdown: %s" % error)
        return 1


def report(arguments, instances, activity, cells, pins, aliases, placed, areas):
    # TABLE AGAINST NETLIST
    # Fill cells are not in the netlist. They join no group, so any power of
    # theirs shows in the sum.
    physical = Sum()
    for name, row in instances.items():
        if name in cells:
            if cells[name] != row[0]:
                raise InputError("%s is %s in the table and %s in %s" % (name, row[0], cells[name], arguments.netlist))
        elif PHYSICAL.match(row[0]):
            physical.add(row)
        else:
            raise InputError("%s (%s) of the table is not in the netlist %s" % (name, row[0], arguments.netlist))
    unlisted = [name for name in cells if name not in instances]
    if unlisted:
        raise InputError("%d instances of the netlist are not in the table, first %s" % (len(unlisted), unlisted[0]))
    total = Sum()
    for row in instances.values():
        total.add(row)

    tree = ClockTree(cells, pins, aliases, arguments.root)
    if arguments.root not in activity:
        raise InputError("no activity for the port %s" % arguments.root)
    clock_edges = activity[arguments.root][0] / 2

    def area(name):
        cell = cells[name]
        if cell not in areas:
            raise InputError("no size for %s in %s" % (cell, arguments.lef))
        return areas[cell]

    # GROUPS
    groups = collections.OrderedDict((key, Sum()) for key in (
        "registers", "clock gates", "clock tree buffers", "combinational logic", "repair and port buffers", "macros"))
    repair = collections.OrderedDict((kind, Sum()) for kind, _ in REPAIR_NAMES)
    group_of = {}
    for name, row in instances.items():
        if name not in cells:
            continue
        cell = row[0]
        if REGISTER.match(cell):
            group = "registers"
        elif CLOCK_GATE.match(cell):
            group = "clock gates"
        elif name in tree.buffer_gate:
            group = "clock tree buffers"
        elif not STANDARD.match(cell):
            group = "macros"
        elif repair_kind(name):
            group = "repair and port buffers"
            repair[repair_kind(name)].add(row)
        else:
            group = "combinational logic"
        group_of[name] = group
        groups[group].add(row)
    added = sum(group.total for group in groups.values())
    if abs(added - total.total) > SUM_TOLERANCE * total.total:
        raise InputError("the groups add up to %s mW, the table's total is %s mW" % (mw(added), mw(total.total)))

    print("Workload power by group")
    print("=======================")
    print()
    print("From %s and %s. Powers in mW." % (arguments.signoff / "power" / "instances.tsv", arguments.netlist))
    print()
    rows = []
    for key, group in groups.items():
        rows.append([key, group.count, mw(group.internal), mw(group.switching), mw(group.leakage), mw(group.total),
                     "%.1f%%" % (100 * group.total / total.total)])
        if key == "repair and port buffers":
            for kind, part in repair.items():
                rows.append(["  " + kind, part.count, mw(part.internal), mw(part.switching), mw(part.leakage),
                             mw(part.total), "%.1f%%" % (100 * part.total / total.total)])
    rows.append(["total", total.count - physical.count, mw(total.internal), mw(total.switching), mw(total.leakage),
                 mw(total.total), "100%"])
    table("Groups", ["group", "cells", "internal", "switching", "leakage", "total", "share"], rows,
          "Clock tree buffers are every buffer that the clock reaches from %s through buffers and clock gates; their "
          "switching power holds their wires. Repair and port buffers are named %s. %d physical cells of the table "
          "(fill, no power) are not in the netlist and left out."
          % (arguments.root, "; ".join("%s %s" % (kind, pattern.pattern) for kind, pattern in REPAIR_NAMES),
             physical.count))

    # REGISTER ACTIVITY
    gate_edges = {}
    for gate in tree.gate_parent:
        gate_edges[gate] = pin_activity(activity, gate, "GCLK")[0] / 2
    register_share = {}
    for register, gate in tree.register_gate.items():
        edges = gate_edges[gate] if gate else clock_edges
        changes = pin_activity(activity, register, "Q")[0]
        register_share[register] = changes / edges if edges else 0.0
    def leaf_share(register):
        # the power of the buffer that drives the register's clock pin, split
        # evenly over that buffer's clock loads
        driver = tree.driver[register]
        if driver not in tree.buffer_gate:
            return 0.0
        return instances[driver][4] / tree.load_count[driver]

    unclocked = [name for name, cell in cells.items() if REGISTER.match(cell) and name not in tree.register_gate]
    if unclocked:
        raise InputError("%d registers off the clock tree, first %s" % (len(unclocked), unclocked[0]))

    # UNITS
    units = collections.defaultdict(lambda: collections.defaultdict(Sum))
    for name, group in group_of.items():
        row = instances[name]
        unit = unit_of(name)
        if group == "registers":
            units[unit]["gated registers" if tree.register_gate[name] else "free registers"].add(row)
        elif group == "clock tree buffers" and tree.buffer_gate[name]:
            units[unit_of(tree.buffer_gate[name])]["gated tree"].add(row)
        else:
            units[unit][group].add(row)
    rows = []
    for unit in sorted(units, key=lambda unit: (unit == "top level", -sum(s.total for s in units[unit].values()))):
        parts = units[unit]
        registers = parts["gated registers"].count + parts["free registers"].count
        register_power = parts["gated registers"].total + parts["free registers"].total
        rows.append([unit, registers, parts["free registers"].count, mw(register_power),
                     "%.1f" % (1e6 * register_power / registers) if registers else "-",
                     parts["clock gates"].count, mw(parts["clock gates"].total),
                     parts["gated tree"].count, mw(parts["gated tree"].total),
                     mw(sum(s.total for key, s in parts.items()
                            if key not in ("gated registers", "free registers", "clock gates", "gated tree"))),
                     mw(sum(s.total for s in parts.values()))])
    table("Units", ["unit", "registers", "of them free", "registers mW", "uW a register", "gates", "gates mW",
                    "gated buffers", "gated buffers mW", "other cells mW", "total mW"], rows,
          "A unit is the first part of an instance name that begins with u_. Gated buffers are the clock tree "
          "buffers behind the unit's gates, counted here and not under the unit's name. Free registers take "
          "every clock edge. The top level holds the flat logic, the repair and port buffers, the free tree and "
          "the spares.")

    # CLOCK GATES
    rows = []
    holding_stems = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    behind = collections.defaultdict(list)
    for register, gate in tree.register_gate.items():
        behind[gate].append(register)
    gate_buffers = collections.defaultdict(Sum)
    for buffer, gate in tree.buffer_gate.items():
        if gate:
            gate_buffers[gate].add(instances[buffer])
    children = collections.Counter(parent for parent in tree.gate_parent.values() if parent)
    for gate in sorted(tree.gate_parent):
        duty = pin_activity(activity, gate, "GATE")[1]
        registers = behind[gate]
        power = sum(instances[register][4] for register in registers)
        holding = [register for register in registers if register_share[register] < HOLDING]
        for register in registers:
            entry = holding_stems[(gate, stem_of(register))]
            entry[0] += 1
            entry[1] += register in holding
            entry[2] += instances[register][4]
            entry[3] += register_share[register]
            if register in holding:
                entry[4] += instances[register][4]
                entry[5] += leaf_share(register)
        rows.append([gate.replace(".u_cell", ""), tree.gate_parent[gate] and tree.gate_parent[gate].replace(".u_cell", "") or "free tree",
                     "%.3f" % duty, "%.3e" % gate_edges[gate], len(registers), children[gate], len(holding),
                     mw(power), mw(sum(instances[register][4] for register in holding)),
                     gate_buffers[gate].count, mw(gate_buffers[gate].total)])
    table("Clock gates", ["gate", "clocked by", "open", "edges/s", "registers", "gates", "holding", "registers mW",
                          "holding mW", "buffers", "buffers mW"], rows,
          "Open is the GATE pin's duty. Edges/s is half the GCLK pin's toggle rate, the rising edges that the gate "
          "passes. Registers are those whose CLK pin the gate's GCLK reaches through buffers, gates those it "
          "clocks in turn. Each Q toggle takes one edge, so a register's Q toggle rate over the gate's edges is "
          "the share of its edges on which it changes. A register holds if that share is under %.2f, which a "
          "bit of random data reaches when it loads new data on fewer than half its edges. This is an estimate "
          "from rates over the whole workload, and a register that loads the value it holds counts as holding."
          % HOLDING)

    rows = []
    left = Sum()
    left_leaves = 0.0
    for (gate, stem), (count, holds, power, shares, held_power, leaves) in sorted(
            holding_stems.items(), key=lambda item: -item[1][4]):
        if not holds:
            continue
        if held_power < SMALL:
            left.count += holds
            left.total += held_power
            left_leaves += leaves
            continue
        rows.append([gate.replace(".u_cell", ""), stem, count, holds, "%.3f" % (shares / count), mw(power),
                     mw(held_power), mw(leaves)])
    rows.append(["the rest", "", "", left.count, "", "", mw(left.total), mw(left_leaves)])
    table("Holding registers behind the gates", ["gate", "register", "bits", "holding", "toggles an edge",
                                                 "mW", "holding mW", "their leaf share mW"], rows,
          "Each register name without its bit indices, behind each gate, where its holding bits take %.0f uW or "
          "more. Toggles an edge is the mean over the bits of the Q toggle rate over the gate's edges. The leaf "
          "share is an estimate: the power of the tree buffer that drives each register's clock pin, split "
          "evenly over that buffer's clock loads." % (1e6 * SMALL))

    # FREE REGISTERS
    stems = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for register, gate in tree.register_gate.items():
        if gate:
            continue
        entry = stems[stem_of(register)]
        entry[0] += 1
        entry[1] += instances[register][4]
        entry[2] += register_share[register]
        entry[3] += leaf_share(register)
    rows = [[stem, count, mw(power), "%.1f" % (1e6 * power / count), "%.3f" % (shares / count), mw(leaves)]
            for stem, (count, power, shares, leaves) in sorted(stems.items(), key=lambda item: -item[1][1])]
    rows.append(["all", sum(entry[0] for entry in stems.values()), mw(sum(entry[1] for entry in stems.values())),
                 "", "", mw(sum(entry[3] for entry in stems.values()))])
    table("Registers on the free clock", ["register", "bits", "mW", "uW a bit", "toggles an edge", "leaf share mW"],
          rows,
          "Registers whose CLK pin %s reaches through buffers alone, by name without bit indices. Toggles an edge "
          "is the mean Q toggle rate over the clock's %.4e rising edges a second. The leaf share is an estimate, "
          "as above." % (arguments.root, clock_edges))

    # CLOCK TREE
    parts = collections.OrderedDict()
    for part in ("trunk", "leaf", "region", "macro", "balance"):
        for side in ("free tree", "behind gates"):
            parts[(part, side)] = Sum()
    other_names = []
    for buffer, gate in tree.buffer_gate.items():
        part = tree_part(buffer, tree)
        if part in ("trunk", "leaf") and not BUILDER.match(buffer):
            other_names.append(buffer)
        parts[(part, "behind gates" if gate else "free tree")].add(instances[buffer])
    labels = {"trunk": "root and trunk (no register below)", "leaf": "leaf (drives registers)",
              "region": "region buffers", "macro": "macro clock buffers", "balance": "balance buffers"}
    rows = [[labels[part], side, entry.count, mw(entry.internal), mw(entry.switching), mw(entry.total)]
            for (part, side), entry in parts.items() if entry.count]
    tree_total = Sum()
    for buffer in tree.buffer_gate:
        tree_total.add(instances[buffer])
    rows.append(["all tree buffers", "", tree_total.count, mw(tree_total.internal), mw(tree_total.switching),
                 mw(tree_total.total)])
    note = ("Tree buffers by the name their stage gave them (region_clock_buffer_*, macro_clock_buffer_*, balance_*); "
            "the tree builder's clkbuf_* are leaves if they drive a register's clock pin and trunk otherwise.")
    if other_names:
        note += " %d buffers on the tree have other names, first %s." % (len(other_names), other_names[0])
    if tree.other_loads:
        note += " Other loads on clock nets: %s." % ", ".join(
            "%d %s" % (count, load) for load, count in sorted(tree.other_loads.items()))
    table("Clock tree", ["part", "side", "buffers", "internal mW", "switching mW", "total mW"], rows, note)

    rows = []
    for macro, pin, net, driver in sorted(tree.macro_pins):
        chain = []
        step = driver
        while step:
            chain.append(step)
            step = tree.driver.get(step)
        buffers = [name for name in chain if name in tree.buffer_gate]
        rows.append(["%s/%s" % (macro, pin), net, driver or arguments.root, driver and cells[driver] or "",
                     tree.driver.get(driver) or arguments.root,
                     mw(instances[driver][2]) if driver else "-", mw(instances[driver][4]) if driver else "-",
                     len(buffers), mw(sum(instances[name][4] for name in buffers))])
    table("SRAM clock pins", ["pin", "net", "driver", "cell", "driver fed by", "driver switching mW", "driver mW",
                              "buffers from the root", "their mW"], rows,
          "The driver's switching power holds the wire to the pin and the pin itself. The buffers from the root "
          "count the driver, and all of them but the driver also clock registers.")

    # REPAIR COST
    kinds = collections.OrderedDict()
    for name, cell in cells.items():
        kind = repair_kind(name)
        if kind is None and REBUILT[1].match(name):
            kind = REBUILT[0]
        if kind is None:
            continue
        if placed is not None:
            kind += ", at placement" if name in placed else ", added later"
        kinds.setdefault(kind, Sum()).add(instances[name], area(name))
    rows = [[kind, entry.count, "%.0f" % entry.area, mw(entry.internal), mw(entry.switching), mw(entry.total)]
            for kind, entry in sorted(kinds.items())]
    note = "Cells by name: %s, and %s %s." % (
        "; ".join("%s %s" % (kind, pattern.pattern) for kind, pattern in REPAIR_NAMES), REBUILT[0], REBUILT[1].pattern)
    if placed is not None:
        resized = collections.OrderedDict()
        before = collections.defaultdict(float)
        for name, cell in cells.items():
            if name in tree.buffer_gate or name not in placed or placed[name] == cell:
                continue
            if placed[name] not in areas:
                raise InputError("no size for %s in %s" % (placed[name], arguments.lef))
            change = area(name) - areas[placed[name]]
            side = "up" if change > 0 else "down" if change < 0 else "to the same area"
            key = "%s resized %s" % (group_of[name], side)
            resized.setdefault(key, Sum()).add(instances[name], area(name))
            before[key] += areas[placed[name]]
        for key, entry in sorted(resized.items()):
            rows.append([key, entry.count, "%+.0f" % (entry.area - before[key]), mw(entry.internal),
                         mw(entry.switching), mw(entry.total)])
        note += (" At placement or added later: whether the name is in %s. Resized cells keep their name and "
                 "have another cell than there, by group and clock tree buffers apart. Their area is the change, "
                 "their power the whole cells'." % arguments.placed)
    standard = Sum()
    for name, cell in cells.items():
        if STANDARD.match(cell):
            standard.add(instances[name], area(name))
    rows.append(["all standard cells, for scale", standard.count, "%.0f" % standard.area, mw(standard.internal),
                 mw(standard.switching), mw(standard.total)])
    table("Repair cost", ["cells", "count", "area um2", "internal mW", "switching mW", "total mW"], rows, note)

    print("PASS power breakdown: %s mW in %d instances, groups add up" % (mw(total.total), total.count - physical.count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
