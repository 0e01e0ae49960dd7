#!/usr/bin/env python3
"""Routed wire of the clock nets (USE CLOCK) of a DEF, by layer, and their count."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        print("FAIL clock wire: no NETS section in %s" % arguments.def_file)
        return 1

    by_layer = collections.Counter()
    clock_nets = 0
    for net in nets.group(1).split(";"):
        if "+ USE CLOCK" not in net:
            continue
        clock_nets += 1
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", net):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                by_layer[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if not clock_nets:
        print("FAIL clock wire: no net marked USE CLOCK in %s" % arguments.def_file)
        return 1
    for layer in sorted(by_layer):
        print("%-10s %12.1f um" % (layer, by_layer[layer] / units))
    print("clock nets %d, routed wire %.1f um" % (clock_nets, sum(by_layer.values()) / units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
