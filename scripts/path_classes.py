#!/usr/bin/env python3
"""Sort the setup endpoints of one timing session into path classes."""
import argparse
import csv
import re
import sys

# first match wins, in this order
CLASSES = [
    ("clock gate enables", lambda start, end: re.search(r"gate\.u_cell/GATE$", end)),
    ("SRAM reads and writes", lambda start, end: "u_macro/" in start or "u_macro/" in end),
    ("NCO loop and other port paths",
     lambda start, end: "/" not in start or "/" not in end or end.startswith("u_derotator.u_nco.phase")),
    ("pilot tracker", lambda start, end: start.startswith("u_pilot_tracker.") or end.startswith("u_pilot_tracker.")),
    ("correlator array", lambda start, end: end.startswith("u_correlator_array.")),
    ("the rest", lambda start, end: True),
]


def classify(start, end):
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
    args = parser.parse_args()

    status = 0
    for entry in args.endpoints:
        label, _, path = entry.partition("=")
        rows = {}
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
                name = classify(row[1], row[2])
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
