#!/usr/bin/env python3
"""Setup slack by endpoint class: a stage's estimate against the sign-off command's extraction and ours with fill."""
import argparse
import csv
import statistics
import sys
from pathlib import Path

from rst_table import table

HEADER = ["slack_ns", "startpoint", "endpoint"]
SIGNOFF_CHECKS = ("setup", "output setup")

# first match wins, in this order
CLASSES = [
    ("NCO loop", lambda start, end: end.startswith("u_derotator.u_nco.")),
    ("NCO phase out", lambda start, end: start.startswith("u_derotator.u_nco.")),
    ("pilot tracker", lambda start, end: end.startswith("u_pilot_tracker.")),
    ("SRAM read", lambda start, end: "u_macro/" in start),
    ("clock gate enables", lambda start, end: end.endswith("/GATE")),
    ("port paths", lambda start, end: "/" not in start or "/" not in end),
    ("others", lambda start, end: True),
]


class InputError(Exception):
    pass


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError("no class")


def read_endpoints(path):
    """Slack and start of each endpoint, from a table of the flow's timing scripts."""
    if not path.is_file():
        raise InputError("missing file %s" % path)
    found = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise InputError("%s: header %s, not %s" % (path, header, HEADER))
        for number, row in enumerate(reader, start=2):
            try:
                slack = float(row[0])
            except (IndexError, ValueError):
                raise InputError("%s:%d: unparsed line %r" % (path, number, ",".join(row)))
            if len(row) != 3:
                raise InputError("%s:%d: unparsed line %r" % (path, number, ",".join(row)))
            found[row[2]] = (slack, row[1])
    if not found:
        raise InputError("%s: no endpoints" % path)
    return found


def read_signoff(folder):
    """Setup and output slack of each endpoint at the slow corner, from the sign-off command's timing table."""
    tables = sorted(folder.glob("timing/func/slow*/sta.tsv"))
    if len(tables) != 1:
        raise InputError("missing file %s/timing/func/slow*/sta.tsv (%d found)" % (folder, len(tables)))
    found, recovery = {}, set()
    with open(tables[0], newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), start=1):
            if not row or row[0] != "slack":
                continue
            if len(row) != 7:
                raise InputError("%s:%d: unparsed line %r" % (tables[0], number, "\t".join(row)))
            if row[1] != "max":
                continue
            try:
                slack = float(row[4])
            except ValueError:
                raise InputError("%s:%d: unparsed line %r" % (tables[0], number, "\t".join(row)))
            if row[2] in SIGNOFF_CHECKS:
                found[row[5]] = (slack, row[6])
            else:
                recovery.add(row[5])
    if not found:
        raise InputError("%s: no setup slack" % tables[0])
    return tables[0], found, recovery


def gap_cells(members, estimate, extracted, margin):
    cells = []
    for slacks in extracted:
        gaps = [estimate[end][0] - slacks[end][0] for end in members]
        cells += ["%+.3f" % statistics.median(gaps), "%+.3f" % max(gaps), sum(gap > margin for gap in gaps)]
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off build folder")
    parser.add_argument("--estimate", type=Path, required=True, help="the global route stage's endpoint table")
    parser.add_argument("--routed", type=Path, required=True,
                        help="the endpoint table of the routed wires before the routed repair")
    parser.add_argument("--own", type=Path, required=True, help="our endpoint table with fill")
    parser.add_argument("--limit", type=float, default=0.5, help="the own table's bound in ns")
    parser.add_argument("--worst", type=int, default=12, help="endpoints listed one by one")
    parser.add_argument("--margin", type=float, default=0.35, help="the repairs' setup margin in ns")
    arguments = parser.parse_args()
    try:
        estimate = read_endpoints(arguments.estimate)
        routed = read_endpoints(arguments.routed)
        own = read_endpoints(arguments.own)
        signoff_table, signoff, recovery = read_signoff(arguments.signoff)
        # the clears' recovery checks are no setup paths
        own = {name: value for name, value in own.items() if name not in recovery}
        for name in own:
            if name not in signoff:
                raise InputError("%s of %s has no setup slack in %s" % (name, arguments.own, signoff_table))
        for path, table_slacks in ((arguments.estimate, estimate), (arguments.routed, routed)):
            missing = [name for name in list(signoff) + list(own) if name not in table_slacks]
            if missing:
                raise InputError("%d endpoints of the sign-off and own tables are not in %s, first %s"
                                 % (len(missing), path, missing[0]))
        estimate = {name: value for name, value in estimate.items() if name not in recovery}
        routed = {name: value for name, value in routed.items() if name not in recovery}
    except (OSError, InputError) as error:
        print("FAIL setup gap: %s" % error)
        return 1

    sources = (("estimate", estimate), ("routed", routed), ("sign-off", signoff), ("own with fill", own))
    print("Setup slack by endpoint class")
    print("=============================")
    print()
    print("Global route estimate %s, routed before the routed repair %s, sign-off %s, own with fill %s, all in ns."
          % (arguments.estimate, arguments.routed, signoff_table, arguments.own))
    print()

    rows = []
    for name, _ in CLASSES:
        row = [name]
        for label, slacks in sources:
            members = [(slack, end) for end, (slack, start) in slacks.items() if classify(start, end) == name]
            under = [member for member in members if member[0] < arguments.limit]
            worst = min(members) if members else None
            row += [len(under), "%+.3f" % worst[0] if worst else "-"]
        rows.append(row)
    header = ["class"]
    for label, _ in sources:
        header += ["%s under %.2f" % (label, arguments.limit), "worst"]
    table("Classes", header, rows,
          "Each endpoint goes to the first class that its worst path matches in that table: ends at the NCO "
          "(u_derotator.u_nco), starts at the NCO, ends in the pilot tracker, starts at an SRAM output, ends at a "
          "clock gate's enable, starts or ends at a port, the rest. Recovery checks are left out.")

    # the same endpoints in all three, classed by our table's worst path
    rows = []
    pairs = []
    extracted = (routed, signoff, own)
    for name, _ in CLASSES:
        members = [end for end, (slack, start) in own.items() if classify(start, end) == name]
        if not members:
            rows.append([name, 0] + ["-"] * 9)
            continue
        rows.append([name, len(members)] + gap_cells(members, estimate, extracted, arguments.margin))
        pairs += members
    rows.append(["all", len(pairs)] + gap_cells(pairs, estimate, extracted, arguments.margin))
    header = ["class", "endpoints"]
    for label in ("routed", "sign-off", "own"):
        header += ["to %s, median" % label, "largest", "over %.2f" % arguments.margin]
    table("Gap on the same endpoints", header, rows,
          "Every endpoint under %.2f ns in our table with fill, classed by its worst path there. The gap is the "
          "global route estimate's slack less the extracted slack: positive where extraction came out worse. Over "
          "%.2f counts the endpoints whose gap is larger than that." % (arguments.limit, arguments.margin))

    rows = []
    for end in sorted(own, key=lambda end: own[end][0])[:arguments.worst]:
        rows.append([end, own[end][1], classify(own[end][1], end)]
                    + ["%+.3f" % slacks[end][0] for slacks in (estimate, routed, signoff, own)])
    table("Worst endpoints with fill", ["endpoint", "start, own", "class", "estimate", "routed", "sign-off", "own"],
          rows)
    print("PASS setup gap: %d endpoints in all four tables" % len(pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
