#!/usr/bin/env python3
"""Hold the release's figures that the sign-off command does not bound to their targets."""
import argparse
import json
import sys

# name, where the figure comes from, and the most it may be
TARGETS = [
    ("clock_skew", "sign-off clock_skew_ns", 0.15),
    ("workload_power", "sign-off power_mw", 25.1),
    ("logic_cells", "synthesis logic_cells", 35200),
    ("global_route_overflow", "global route gcell edges over the adjusted capacity", 0),
    ("die_area", "die area in um2 from the outline report", 1930000),
]

# the derivative's own size and die (specification, Contrail-BHT-512)
BLOCK_BOUNDS = {
    "contrail_bht": {},
    "contrail_bht_512": {"logic_cells": 36000, "die_area": 2320000},
}


def read_pending(path):
    pending = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    key, _, reason = line.strip().partition(" ")
                    pending[key] = reason.strip()
    except FileNotFoundError:
        pass
    return pending


def figures(arguments):
    found = {}
    with open(arguments.signoff_report) as handle:
        report = json.load(handle)
    for name, key in (("clock_skew", "clock_skew_ns"), ("workload_power", "power_mw")):
        if key in report.get("figures", {}):
            found[name] = float(report["figures"][key])
    with open(arguments.synth_counts) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "logic_cells":
                found["logic_cells"] = int(words[1])
    # the last global route's gcell edges over the adjusted capacity, as the
    # tools' reader of the router's log writes them
    with open(arguments.route_overflow) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "global_route_overflow":
                found["global_route_overflow"] = int(words[1])
    outline = {}
    with open(arguments.outline) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("die_width_um", "die_height_um"):
                outline[words[0]] = float(words[1])
    if len(outline) == 2:
        found["die_area"] = round(outline["die_width_um"] * outline["die_height_um"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--synth-counts", required=True)
    parser.add_argument("--route-overflow", required=True, help="global_route_overflow N, from the global route's log")
    parser.add_argument("--outline", required=True, help="outline report of the extraction stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--block", default="contrail_bht", choices=sorted(BLOCK_BOUNDS))
    arguments = parser.parse_args()
    bounds = BLOCK_BOUNDS[arguments.block]

    try:
        found = figures(arguments)
    except (OSError, ValueError) as error:
        print("FAIL release targets: %s" % error)
        return 1
    pending = read_pending(arguments.pending)
    failed = 0
    for name, source, bound in TARGETS:
        bound = bounds.get(name, bound)
        if name not in found:
            print("FAIL %s: no figure (%s)" % (name, source))
            failed += 1
            continue
        value = found[name]
        text = "%s: %s is %g, at most %g" % (name, source, value, bound)
        # a row holds for every block, or for one as BLOCK/target_NAME
        key = next((key for key in ("target_" + name, arguments.block + "/target_" + name) if key in pending), None)
        if value <= bound and key:
            print("FAIL " + text + ", but signoff/pending still lists it")
            failed += 1
        elif value <= bound:
            print("PASS " + text)
        elif key:
            print("OPEN " + text + " (signoff/pending: %s)" % pending[key])
        else:
            print("FAIL " + text)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
