#!/usr/bin/env python3
"""Sort the setup endpoints of one timing session into path classes."""
import argparse
import csv
import re
import sys

TWO_CYCLE = "two-cycle SRAM reads"

# first match wins, in this order, after the two-cycle reads where the
# constraints have them
CLASSES = [
    ("clock gate enables", lambda start, end: re.search(r"gate\.u_cell/GATE$", end)),
    ("SRAM reads and writes", lambda start, end: "u_macro/" in start or "u_macro/" in end),
    ("NCO loop and other port paths",
     lambda start, end: "/" not in start or "/" not in end or end.startswith("u_derotator.u_nco.phase")),
    ("pilot tracker", lambda start, end: start.startswith("u_pilot_tracker.") or end.startswith("u_pilot_tracker.")),
    ("correlator array", lambda start, end: end.startswith("u_correlator_array.")),
    ("the rest", lambda start, end: True),
]


def classify(start, end, two_cycle=()):
    if end in two_cycle:
        return TWO_CYCLE
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError("no class")


def unit(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", nargs="+", help="LABEL=FILE, an endpoints table of the timing session")
    parser.add_argument("--limit", type=float, default=0.0, help="count endpoints under this slack in ns")
    parser.add_argument("--prefix", default="", help="hierarchy above the units in the names")
    parser.add_argument("--two-cycle", action="append", default=[],
                        help="the timing session's two-cycle endpoints, one for each endpoints table in turn")
    args = parser.parse_args()
    if args.two_cycle and len(args.two_cycle) != len(args.endpoints):
        print("FAIL %d two-cycle tables for %d endpoints tables" % (len(args.two_cycle), len(args.endpoints)))
        return 1

    status = 0
    for index, entry in enumerate(args.endpoints):
        label, _, path = entry.partition("=")
        rows = {}
        two_cycle = {}
        if args.two_cycle:
            with open(args.two_cycle[index]) as table:
                reader = csv.reader(table)
                header = next(reader, None)
                if header != ["endpoint", "setup_slack_ns", "hold_slack_ns"]:
                    print(f"FAIL {args.two_cycle[index]}: header {header}")
                    return 1
                for number, row in enumerate(reader, start=2):
                    try:
                        two_cycle[row[0]] = float(row[1])
                    except (IndexError, ValueError):
                        print(f"FAIL {args.two_cycle[index]}:{number}: unparsed line {','.join(row)}")
                        return 1
            if not two_cycle:
                print(f"FAIL {args.two_cycle[index]}: no two-cycle endpoint")
                return 1
        with open(path) as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header != ["slack_ns", "startpoint", "endpoint"]:
                print(f"FAIL {path}: header {header}")
                return 1
            for number, row in enumerate(reader, start=2):
                if len(row) != 3:
                    print(f"FAIL {path}:{number}: unparsed line {','.join(row)}")
                    return 1
                try:
                    slack = float(row[0])
                except ValueError:
                    print(f"FAIL {path}:{number}: unparsed slack {row[0]}")
                    return 1
                if slack >= args.limit:
                    continue
                start, end = (pin[len(args.prefix):] if pin.startswith(args.prefix) else pin for pin in row[1:3])
                name = classify(start, end, {pin[len(args.prefix):] if pin.startswith(args.prefix) else pin
                                             for pin in two_cycle})
                worst, count, units, example = rows.get(name, (slack, 0, set(), (row[1], row[2])))
                if slack <= worst:
                    worst, example = slack, (row[1], row[2])
                units.add(unit(row[2]))
                rows[name] = (worst, count + 1, units, example)

        print(label)
        print("=" * len(label))
        print()
        print(f"Setup endpoints under {args.limit:+.3f} ns by class, first matching class.")
        print()
        print(f"{'class':32} {'worst (ns)':>10} {'endpoints':>9}  worst path")
        if two_cycle:
            worst = min(two_cycle.values())
            example = min(two_cycle, key=two_cycle.get)
            count = rows.get(TWO_CYCLE, (0, 0))[1]
            print(f"{TWO_CYCLE:32} {worst:>+10.3f} {count:>9}  {example} (worst of {len(two_cycle)})")
        for name, _ in CLASSES:
            if name not in rows:
                print(f"{name:32} {'-':>10} {0:>9}")
                continue
            worst, count, units, example = rows[name]
            print(f"{name:32} {worst:>+10.3f} {count:>9}  {example[0]} -> {example[1]}")
        total = sum(row[1] for row in rows.values())
        print(f"{'total':32} {'':>10} {total:>9}")
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
