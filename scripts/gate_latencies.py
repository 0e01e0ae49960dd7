#!/usr/bin/env python3
"""Pilot and pass-through latencies that the testbench measured on the final netlist."""

import argparse
import pathlib
import re
import sys

PILOT_BOUND = 21
PASSTHROUGH = 2
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line.strip())
        if match:
            found[match[1]] = float(match[2])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="gate simulation logs of the final netlist")
    arguments = parser.parse_args()

    logs = sorted(arguments.folder.glob("run.test=workload.*.log"))
    if not logs:
        print(f"FAIL gate latencies: no workload log in {arguments.folder}")
        return 1

    failures = 0
    worst_pilot = 0
    passthrough = set()
    for log in logs:
        found = figures(log)
        missing = [name for name in ("pilot_latency_cycles", "passthrough_latency_cycles") if name not in found]
        if missing:
            print(f"FAIL {log.name}: no figure {', '.join(missing)}")
            failures += 1
            continue
        worst_pilot = max(worst_pilot, found["pilot_latency_cycles"])
        passthrough.add(found["passthrough_latency_cycles"])
        print(f"{log.name}: pilot {found['pilot_latency_cycles']:g}, pass-through {found['passthrough_latency_cycles']:g} cycles")

    if worst_pilot > PILOT_BOUND:
        print(f"FAIL pilot latency {worst_pilot:g} cycles, bound {PILOT_BOUND}")
        failures += 1
    if passthrough - {PASSTHROUGH}:
        print(f"FAIL pass-through latency {sorted(passthrough)} cycles, not exactly {PASSTHROUGH}")
        failures += 1
    if failures:
        return 1
    print(f"PASS gate latencies on the final netlist: pilot {worst_pilot:g} cycles (bound {PILOT_BOUND}), "
          f"pass-through {PASSTHROUGH} cycles, {len(logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
