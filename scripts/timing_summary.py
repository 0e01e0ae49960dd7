import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
SLACK = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")
CLOCK = ("clock_insertion_min_ns", "clock_insertion_max_ns", "clock_skew_ns",
         "port_register_offset_ns", "port_register_spread_ns", "clock_slew_max_ns")
# every mode and corner is held to the constraints' clock and data slew limits
SLEW = ("clock_slew_limit_ns", "clock_slew_over", "data_slew_max_ns", "data_slew_limit_ns", "data_slew_over",
        "macro_slew_max_ns", "macro_slew_limit_ns", "macro_slew_over")
NCO = ("nco_loop_setup_slack_ns", "nco_loop_hold_slack_ns")
# capture is timed by our scripts alone, so its slack is judged here
CAPTURE = ("setup_wns_ns", "hold_wns_ns", "recovery_wns_ns", "removal_wns_ns")
OUTLINE = ("die_width_um", "die_height_um", "core_aspect", "cell_area_um2", "utilization_pct")
# coverage of the two-cycle read exceptions, where the constraints have them
TWO_CYCLE = ("two_cycle_capture_pins", "two_cycle_setup_endpoints", "two_cycle_hold_endpoints", "two_cycle_one_cycle",
             "two_cycle_late_hold", "two_cycle_stray", "two_cycle_missing", "two_cycle_outside")
# one line a macro clock pin: pin, slew and arrival against the registers' mean, in ns
MACRO_CLOCK_PIN = "macro_clock_pin"


def read_figures(path):
    figures = {MACRO_CLOCK_PIN: {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
        if words[0] == MACRO_CLOCK_PIN:
            fields = words[1].split()
            if len(fields) != 3:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
            figures[MACRO_CLOCK_PIN][fields[0]] = (float(fields[1]), float(fields[2]))
            continue
        figures[words[0]] = words[1]
    return figures


def number(figures, key, path):
    if key not in figures:
        raise ValueError("%s: no %s" % (path, key))
    return float(figures[key])


def slew_failures(mode, corner, figures, values):
    failed = []
    for kind in ("clock", "data", "macro"):
        slew, limit, over = (values["%s_slew_%s" % (kind, key)] for key in ("max_ns", "limit_ns", "over"))
        if over != int(over) or over < 0 or (over > 0 and slew < limit) or (over == 0 and slew > limit):
            failed.append("%s_slew_over at %s %s is %s, with the worst slew %.3f ns against %.3f ns" % (
                kind, mode, corner, figures["%s_slew_over" % kind], slew, limit))
        elif over:
            failed.append("%s_slew_over at %s %s is %d pins over %.3f ns, worst %.3f ns at %s" % (
                kind, mode, corner, over, limit, slew, figures.get("%s_slew_worst_pin" % kind, "an unnamed pin")))
    return failed


def two_cycle_failures(mode, corner, counts):
    """Each exception covers every capture register's data input and nothing else, in every mode."""
    failed = []
    pins = counts["two_cycle_capture_pins"]
    if pins <= 0:
        failed.append("two_cycle_capture_pins at %s %s is %d" % (mode, corner, pins))
    for key in ("two_cycle_setup_endpoints", "two_cycle_hold_endpoints"):
        if counts[key] != pins:
            failed.append("%s at %s %s is %d of %d capture pins" % (key, mode, corner, counts[key], pins))
    for key in ("two_cycle_one_cycle", "two_cycle_late_hold", "two_cycle_stray", "two_cycle_outside"):
        if counts[key] != 0:
            failed.append("%s at %s %s is %d" % (key, mode, corner, counts[key]))
    if counts["two_cycle_missing"] != 0:
        failed.append("two_cycle_missing at %s %s is %d" % (mode, corner, counts["two_cycle_missing"]))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Timing, clock tree, slew, NCO loop and outline figures of the "
                                     "routed design: a table, the slew of each SRAM clock pin at both corners, and exit 1 on "
                                     "a missing figure, a pin over a slew limit, "
                                     "a negative NCO loop slack or a negative slack in capture mode.")
    parser.add_argument("results", type=Path)
    arguments = parser.parse_args()

    failed = []
    rows = []
    two_cycle = []
    macro_pins = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                path = arguments.results / "timing" / ("%s_%s.txt" % (mode, corner))
                figures = read_figures(path)
                judged = {"func": NCO, "capture": CAPTURE}.get(mode, ())
                keys = SLACK + CLOCK + SLEW + judged
                values = {key: number(figures, key, path) for key in keys}
                if not figures[MACRO_CLOCK_PIN]:
                    raise ValueError("%s: no %s" % (path, MACRO_CLOCK_PIN))
                macro_pins[(mode, corner)] = figures[MACRO_CLOCK_PIN]
                if figures.get("two_cycle_reads") != "none":
                    counts = {key: number(figures, key, path) for key in TWO_CYCLE}
                    slacks = [figures.get(key, "none") for key in ("two_cycle_setup_slack_ns", "two_cycle_hold_slack_ns")]
                    two_cycle.append((mode, corner, counts, slacks))
                    failed += two_cycle_failures(mode, corner, counts)
                rows.append((mode, corner, values))
                failed += slew_failures(mode, corner, figures, values)
                for key in judged:
                    if values[key] < 0:
                        failed.append("%s at %s %s is %.3f ns" % (key, mode, corner, values[key]))
        outline_path = arguments.results / "outline.txt"
        outline = read_figures(outline_path)
        outline_values = {key: number(outline, key, outline_path) for key in OUTLINE}
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    print("%-7s %-5s %8s %9s %8s %9s %8s %8s %7s %8s %6s %8s %6s %8s %8s %8s" % (
        "mode", "corner", "setup", "setup_tns", "hold", "hold_tns", "insert", "skew", "port", "slew", "over",
        "data", "over", "nco", "recovery", "removal"))
    for mode, corner, values in rows:
        extra = ["%8.3f" % values[key] if key in values else "%8s" % "-"
                 for key in ("nco_loop_setup_slack_ns", "recovery_wns_ns", "removal_wns_ns")]
        print("%-7s %-5s %8.3f %9.3f %8.3f %9.3f %8.3f %8.3f %7.3f %8.3f %6d %8.3f %6d %s" % (
            mode, corner, values["setup_wns_ns"], values["setup_tns_ns"], values["hold_wns_ns"],
            values["hold_tns_ns"], values["clock_insertion_max_ns"], values["clock_skew_ns"],
            values["port_register_offset_ns"], values["clock_slew_max_ns"], values["clock_slew_over"],
            values["data_slew_max_ns"], values["data_slew_over"], " ".join(extra)))
    print("outline %.2f x %.2f um, core aspect %.3f, cells %.0f um2, utilization %.1f%%" % (
        outline_values["die_width_um"], outline_values["die_height_um"], outline_values["core_aspect"],
        outline_values["cell_area_um2"], outline_values["utilization_pct"]))
    limits = sorted({(values["clock_slew_limit_ns"], values["data_slew_limit_ns"]) for _, _, values in rows})
    print("slew limits " + ", ".join("%.3f ns on the clock tree and %.3f ns elsewhere" % pair for pair in limits))

    print()
    print("%-36s %10s %10s %12s %12s" % ("SRAM clock pin, func", "slew slow", "slew fast", "offset slow", "offset fast"))
    pins = sorted(set().union(*(set(table) for table in macro_pins.values())))
    for pin in pins:
        if any(pin not in table for table in macro_pins.values()):
            failed.append("macro_clock_pin %s is missing from some modes and corners" % pin)
            continue
        slow, fast = macro_pins[("func", "slow")][pin], macro_pins[("func", "fast")][pin]
        print("%-36s %10.3f %10.3f %+12.3f %+12.3f" % (pin, slow[0], fast[0], slow[1], fast[1]))
    if two_cycle:
        if len(two_cycle) != len(rows):
            failed.append("two_cycle_reads figures in %d of %d modes and corners" % (len(two_cycle), len(rows)))
        print()
        print("%-22s %8s %8s %8s %8s %8s %12s %12s" % ("two-cycle reads", "captures", "setup", "hold", "stray",
                                                    "outside", "setup slack", "hold slack"))
        for mode, corner, counts, slacks in two_cycle:
            print("%-22s %8d %8d %8d %8d %8d %12s %12s" % (
                "%s %s" % (mode, corner), counts["two_cycle_capture_pins"], counts["two_cycle_setup_endpoints"],
                counts["two_cycle_hold_endpoints"], counts["two_cycle_stray"], counts["two_cycle_outside"],
                slacks[0], slacks[1]))
    for line in failed:
        print("FAIL %s" % line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
