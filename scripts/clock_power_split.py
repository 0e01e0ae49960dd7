#!/usr/bin/env python3
"""Split the clock tree's power by branch and buffer size.

Reads a final netlist and the sign-off command's per-instance power table
(power/instances.tsv in its build folder), and sums the internal and
switching power of every clock tree buffer (names clkbuf*, balance*), apart
for the free tree and for the branches behind a clock gate. A buffer is
behind a gate if a chain of buffers leads to it from a gate's GCLK. Exits 1
if a line of the table can't be read or a tree buffer of the table is not in
the netlist.
"""
import argparse
import collections
import csv
import re
import sys

CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_buf_")
TREE_BUFFER = re.compile(r"^(clkbuf|balance)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells, outputs, loads = {}, {}, collections.defaultdict(list)
    for cell, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if pin in ("X", "GCLK"):
                outputs[name] = net
            elif pin == "A":
                loads[net].append(name)
    if not cells:
        raise ValueError("%s: no cell instances" % path)
    return cells, outputs, loads


def gated_buffers(cells, outputs, loads):
    front = [outputs[name] for name, cell in cells.items() if CLOCK_GATE.match(cell) and name in outputs]
    gated = set()
    while front:
        for load in loads.get(front.pop(), []):
            if BUFFER.match(cells[load]) and load not in gated:
                gated.add(load)
                front.append(outputs[load])
    return gated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="the sign-off command's power/instances.tsv")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    cells, outputs, loads = read_netlist(arguments.netlist)
    gated = gated_buffers(cells, outputs, loads)
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with open(arguments.power) as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), start=2):
            try:
                name, cell = row["instance"], row["cell"]
                internal, switching = float(row["internal_w"]), float(row["switching_w"])
            except (KeyError, TypeError, ValueError):
                print("%s:%d: unreadable line" % (arguments.power, number))
                return 1
            if not TREE_BUFFER.match(name):
                continue
            if name not in cells:
                print("%s:%d: %s is not in %s" % (arguments.power, number, name, arguments.netlist))
                return 1
            entry = sums[("behind a gate" if name in gated else "free tree", cell)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
    if not sums:
        print("%s: no clock tree buffers" % arguments.power)
        return 1
    print("%s%-14s %-15s %6s %14s %15s" % (arguments.label, "branch", "cell", "count", "internal (mW)", "switching (mW)"))
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for (branch, cell), (count, internal, switching) in sorted(sums.items()):
        print("%s%-14s %-15s %6d %14.3f %15.3f" % (arguments.label, branch, cell, count, internal * 1e3, switching * 1e3))
        for key in (branch, "all"):
            totals[key][0] += count
            totals[key][1] += internal
            totals[key][2] += switching
    for branch in ("free tree", "behind a gate", "all"):
        count, internal, switching = totals[branch]
        print("%s%-14s %-15s %6d %14.3f %15.3f" % (arguments.label, branch, "total", count, internal * 1e3, switching * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
