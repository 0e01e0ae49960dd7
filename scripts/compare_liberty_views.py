import argparse
import math
import re
import sys

GROUPS = ("smp_in_", "cfg_", "smp_out_", "rec_", "sb_in", "sb_out", "scan_", "rst_n")
INPUT_CHECKS = {"setup": "slack_max", "hold": "slack_min"}
OUTPUT_CHECKS = {"late": "arrival_max", "early": "arrival_min"}
COLUMNS = ("setup", "hold", "late", "early")


class Failure(Exception):
    pass


def read_table(file_name):
    ports = {}
    for line in open(file_name):
        fields = line.split()
        if not fields or fields[0] != "port":
            continue
        values = {}
        for field in fields[3:]:
            key, value = field.split("=")
            values[key] = float(value)
        ports[fields[1]] = (fields[2], values)
    if not ports:
        raise Failure(f"no port lines in {file_name}")
    return ports


def group_of(port):
    for group in GROUPS:
        if re.sub(r"\[\d+\]$", "", port).startswith(group):
            return group
    return None


def compare(case, flat_file, view_file, absent, untimed):
    """Largest difference per group and check, in ns, with its port; and the failures."""
    failures, worst, counts = [], {}, {}
    flat, view = read_table(flat_file), read_table(view_file)
    for port, (direction, values) in sorted(flat.items()):
        if direction not in ("input", "output") or port == "clk":
            continue
        group = group_of(port)
        if group is None:
            failures.append(f"{case} {port}: in no port group")
            continue
        counts[group] = counts.get(group, 0) + 1
        if port not in view:
            failures.append(f"{case} {port}: not read from the view")
            continue
        if view[port][0] != direction:
            failures.append(f"{case} {port}: {direction} in the flat netlist, {view[port][0]} in the view")
            continue
        checks = INPUT_CHECKS if direction == "input" else OUTPUT_CHECKS
        timed = False
        for check, prefix in checks.items():
            for edge in ("rise", "fall"):
                key = f"{prefix}_{edge}"
                if key not in values or key not in view[port][1]:
                    failures.append(f"{case} {port} {key}: missing")
                    continue
                first, second = values[key], view[port][1][key]
                if math.isinf(first) and math.isinf(second):
                    continue
                timed = True
                if math.isinf(first) or math.isinf(second):
                    if (port, check) in absent and math.isinf(second):
                        continue
                    side = "view" if math.isinf(second) else "flat netlist"
                    failures.append(f"{case} {port} {check} {edge}: no timing in the {side}")
                    continue
                gap = abs(first - second)
                if gap > worst.get((group, check), (-1.0, ""))[0]:
                    worst[(group, check)] = (gap, f"{port} {edge}")
        if not timed and port not in untimed:
            failures.append(f"{case} {port}: untimed on both sides")
        if timed and port in untimed:
            failures.append(f"{case} {port}: listed as untimed, but timed")
    for port in sorted(set(view) - set(flat)):
        failures.append(f"{case} {port}: only in the view")
    return worst, counts, failures


def print_table(title, cases, results, columns):
    print(title)
    print(f"{'group':<10} {'view':<10} {'ports':>5}" + "".join(f" {column:>8}" for column in columns) + "  worst port")
    for case in cases:
        worst, counts = results[case]
        for group in GROUPS:
            cells, largest = [], (-1.0, "-")
            for column in columns:
                if (group, column) in worst:
                    gap, where = worst[(group, column)]
                    cells.append(f"{gap * 1000:8.1f}")
                    if gap > largest[0] and gap >= 0.5e-4:
                        largest = (gap, f"{where} {column}")
                else:
                    cells.append(f"{'-':>8}")
            print(f"{group:<10} {case:<10} {counts.get(group, 0):>5}" + " ".join([""] + cells) + f"  {largest[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the port tables of scripts/liberty_port_timing.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--absent", action="append", default=[], help="PORT:CHECK that the views leave out")
    parser.add_argument("--untimed", action="append", default=[], help="a port with no timing in the views' mode")
    parser.add_argument("--view", action="append", default=[], help="CASE=TABLE in place of the view's own")
    parser.add_argument("cases", nargs="+", help="mode and corner of each view, such as shift_fast")
    arguments = parser.parse_args()
    absent = {tuple(entry.split(":")) for entry in arguments.absent}
    views = dict(entry.split("=") for entry in arguments.view)

    judged, written, failures = {}, {}, []
    for case in arguments.cases:
        flat_file = f"{arguments.folder}/{case}_flat.txt"
        try:
            worst, counts, found = compare(case, flat_file, views.get(case, f"{arguments.folder}/{case}_view.txt"),
                                           absent, set(arguments.untimed))
            judged[case] = (worst, counts)
            failures.extend(found)
            if case not in views:
                worst, counts, _ = compare(case, flat_file, f"{arguments.folder}/{case}_view_as_written.txt",
                                           absent, set(arguments.untimed))
                written[case] = (worst, counts)
        except (OSError, ValueError, Failure) as error:
            failures.append(f"{case}: {error}")
    for case, (worst, _) in judged.items():
        for (group, column), (gap, where) in sorted(worst.items()):
            if gap > arguments.tolerance:
                failures.append(f"{case} {group} {column}: {gap * 1000:.1f} ps at {where}")

    print_table("largest difference, view with the chip's derate against the flat block (ps)",
                [case for case in arguments.cases if case in judged], judged, COLUMNS)
    if written:
        print()
        print_table("clock-to-output of the view as written, without a derate (ps, not judged)",
                    [case for case in arguments.cases if case in written], written, ("late", "early"))
    print(f"no arc in the views, as stated: {', '.join(':'.join(entry) for entry in sorted(absent)) or 'none'}")
    print(f"untimed in the views' mode: {', '.join(sorted(arguments.untimed)) or 'none'}")
    for failure in failures:
        print(f"FAIL liberty views: {failure}")
    if failures:
        return 1
    print(f"PASS liberty views: {', '.join(judged)} within {arguments.tolerance * 1000:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
