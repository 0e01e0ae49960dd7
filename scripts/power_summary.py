#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
KINDS = ("internal", "switching", "leakage", "total")
LEAST_ANNOTATED = 0.95  # of the pins, as the sign-off command asks of its workload
SUM_TOLERANCE = 0.001  # of the total


class InputError(Exception):
    pass


def read_power(path):
    try:
        groups = json.loads(path.read_text())
    except ValueError as error:
        raise InputError("%s: %s" % (path, error))
    table = {}
    for group in GROUPS + ("Total",):
        if group not in groups:
            raise InputError("%s: no %s group" % (path, group))
        missing = [kind for kind in KINDS if kind not in groups[group]]
        if missing:
            raise InputError("%s: %s has no %s" % (path, group, ", ".join(missing)))
        table[group] = {kind: 1000.0 * float(groups[group][kind]) for kind in KINDS}
    return table


def read_annotation(path):
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise InputError("%s:%d: unparsed line %r" % (path, number, line))
        counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        raise InputError("%s: no count of unannotated pins" % path)
    return counts


def read_signoff(path, block):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == block and row["figure"] == "power_mw":
                return float(row["value"])
    raise InputError("%s: no power_mw of %s" % (path, block))


def main():
    parser = argparse.ArgumentParser(description="Workload power by group from the power step's JSON report, "
                                     "beside the recorded sign-off figure. Exit 1 on a FAIL: a missing group, "
                                     "groups that do not add up, or too few pins with an activity of their own.")
    parser.add_argument("folder", type=Path, help="holds workload.json and workload.annotation.txt")
    parser.add_argument("--signoff", type=Path, required=True, help="the recorded sign-off figures (CSV)")
    parser.add_argument("--block", default="contrail_bht", help="the block whose recorded figure is shown")
    arguments = parser.parse_args()

    try:
        table = read_power(arguments.folder / "workload.json")
        counts = read_annotation(arguments.folder / "workload.annotation.txt")
        signoff = read_signoff(arguments.signoff, arguments.block)
    except (OSError, InputError) as error:
        print("FAIL power: %s" % error)
        return 1

    print("%-14s %9s %9s %9s %9s" % ("group (mW)", *KINDS))
    for group in GROUPS + ("Total",):
        print("%-14s %9.3f %9.3f %9.3f %9.3f" % (group.lower(), *(table[group][kind] for kind in KINDS)))
    total = table["Total"]["total"]
    print("own with fill %.2f mW, sign-off without fill %.2f mW (%s)" % (total, signoff, arguments.signoff))

    failed = []
    added = sum(table[group]["total"] for group in GROUPS) + table.get("Pad", {}).get("total", 0.0)
    if abs(added - total) > SUM_TOLERANCE * total:
        failed.append("the groups add up to %.3f mW, the total is %.3f mW" % (added, total))
    pins = sum(counts.values())
    annotated = pins - counts["unannotated"]
    share = annotated / pins if pins else 0.0
    print("pins with activity from the workload: %d of %d (%.1f%%)" % (annotated, pins, 100 * share))
    if share < LEAST_ANNOTATED:
        failed.append("activity on %.1f%% of the pins, under %.0f%%" % (100 * share, 100 * LEAST_ANNOTATED))
    for line in failed:
        print("FAIL power: %s" % line)
    if failed:
        return 1
    print("PASS power: %.2f mW on the workload with fill" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
