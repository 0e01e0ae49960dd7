#!/usr/bin/env python3
"""Gcell edges over the adjusted capacity at the end of the last global route.

The flow's global route stage (flow/global_route.tcl) ends each route with a
line of its own, 'global route ended: ...'. Before that line laypnr's router
prints GRT-9010 with the count of gcell edges over the adjusted capacity when
any is over, and nothing when none is. This script reads the stage's log and
writes 'global_route_overflow N' for the last route, the figure that
scripts/release_targets.py holds to its target. A log without a finished
route, or with a GRT-9010 line that it cannot read, exits 1. A last route
that is incremental over routes that already overflow warns GRT-1276 with
their tracks as it starts, or GRT-1288 for overflow that it adds. Where it
then reroutes the nets round the congestion (GRT-0752), it ends with a
GRT-9010 line of its own for what is left, which is the count. Where it
prints no GRT-9010 after that warning, as in run 38, the count is unknown
and the script exits 1. An incremental route that ends with only GRT-1279
(no congestion markers of its own) and no such warning left nothing over.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: route_overflow.py GLOBAL_ROUTE_LOG", file=sys.stderr)
        return 1
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print("route_overflow.py: %s" % error, file=sys.stderr)
        return 1
    routes = re.split(r"^global route ended: .*$", text, flags=re.M)
    if len(routes) < 2:
        print("route_overflow.py: %s holds no finished global route" % sys.argv[1], file=sys.stderr)
        return 1
    last = routes[-2].splitlines()
    stale = [index for index, line in enumerate(last) if "GRT-1276]" in line or "GRT-1288]" in line]
    if stale and not any("GRT-9010]" in line for line in last[stale[-1]:]):
        tracks = re.search(r"overflow their gcell edges by (\d+) tracks", last[stale[0]])
        print("route_overflow.py: the last route in %s is incremental over an overflow%s and gives no count" % (
            sys.argv[1], " of %s tracks" % tracks.group(1) if tracks else ""), file=sys.stderr)
        return 1
    lines = [line for line in last if "GRT-9010]" in line]
    counts = [re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", line) for line in lines]
    if any(match is None for match in counts):
        print("route_overflow.py: unread GRT-9010 line in %s" % sys.argv[1], file=sys.stderr)
        return 1
    print("global_route_overflow %d" % (int(counts[-1].group(1)) if counts else 0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
