#!/usr/bin/env python3
import argparse
import re
import sys

from trace_scan_chains import Netlist, NetlistError, trace

SCAN_DATA = re.compile(r"\.SCD\s*\(\s*(.*?)\s*\)", re.S)


def read_case(path):
    edits = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 5:
                edits.append(("swap", [(int(words[1]), int(words[2])), (int(words[3]), int(words[4]))]))
            elif words[0] == "cut" and len(words) == 3:
                edits.append(("cut", [(int(words[1]), int(words[2]))]))
            else:
                raise ValueError("cannot read %r in %s" % (line.strip(), path))
    if not edits:
        raise ValueError("no edit in %s" % path)
    return edits


def scan_data_span(netlist, instance):
    start = netlist.instances[instance][2]
    end = netlist.text.index(";", start)
    match = SCAN_DATA.search(netlist.text, start, end)
    if match is None:
        raise NetlistError("%s has no scan data pin" % instance)
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with scan chain links swapped or cut, as a case file lists them: 'swap CHAIN POSITION CHAIN POSITION' exchanges the scan data nets of two flip-flops, 'cut CHAIN POSITION' ties one to 0. Positions count from the scan input.")
    parser.add_argument("netlist")
    parser.add_argument("case")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    try:
        edits = read_case(arguments.case)
        netlist = Netlist(arguments.netlist)
        traced, faults = trace(netlist, arguments.chains)
        if faults:
            raise NetlistError("the netlist to change has faulty chains already: %s" % faults[0])
        replacements = []
        for kind, places in edits:
            flops = []
            for chain, position in places:
                members = traced[chain]["flops"]
                if position >= len(members):
                    raise NetlistError("chain %d has no position %d" % (chain, position))
                flops.append(members[position])
            spans = [scan_data_span(netlist, flop) for flop in flops]
            if kind == "swap":
                # an escaped name ends at a space, which the span leaves out
                texts = [netlist.text[start:end] + (" " if netlist.text[start] == "\\" else "") for start, end in spans]
                replacements += [(spans[0], texts[1]), (spans[1], texts[0])]
            else:
                replacements.append((spans[0], "1'b0"))
            print("%s: %s" % (kind, ", ".join(flops)))
    except (OSError, ValueError, NetlistError) as error:
        sys.exit("scan mutation: %s" % error)

    text = netlist.text
    for (start, end), replacement in sorted(replacements, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
