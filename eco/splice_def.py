import argparse
import re
import sys


def split_nets(path):
    head, entries, order, tail = [], {}, [], []
    part = head
    name = None
    with open(path) as stream:
        for line in stream:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    order.append(name)
                    entries[name] = []
                if name is None:
                    raise SystemExit(f"FAIL splice: unparsed line in NETS of {path}: {line.rstrip()}")
                entries[name].append(line)
                continue
            part.append(line)
    if part is not tail:
        raise SystemExit(f"FAIL splice: no complete NETS section in {path}")
    return head, entries, order, tail


# routing statements of a net in order, one a path or via
def statements(lines):
    text = "".join(lines)
    if "+ ROUTED" not in text:
        return []
    routed = text.split("+ ROUTED", 1)[1]
    return [part.strip().rstrip(";").strip() for part in routed.replace("\n", " ").split(" NEW ")]


def wiring(lines):
    return set(statements(lines))


def connections(lines):
    return "".join(lines).split("+", 1)[0]


# end points of routing statements, '*' repeating the coordinate before
def points(statements):
    found = []
    for statement in statements:
        x = y = None
        for group in re.findall(r"\(([^()]*)\)", statement):
            values = group.split()
            if len(values) != 2:
                continue
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            found.append((x, y))
    return found


def boxes(statements, margin):
    found = points(statements)
    if not found:
        return []
    xs = [x for x, _ in found]
    ys = [y for _, y in found]
    return [(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)]


def inside(point, regions):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions)


def main():
    parser = argparse.ArgumentParser(description="Nets of an ECO's routed DEF whose wiring goes back to the base's")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True, help="net names, the first word of each line")
    parser.add_argument("--restore", help="output: the base wiring of each net to put back")
    parser.add_argument("--report", required=True)
    parser.add_argument("--moved", help="with --check: the report of the routed DEF, whose moved nets may differ")
    parser.add_argument("--check", action="store_true", help="fail on any net outside the touched and moved ones that differs")
    parser.add_argument("--margin", type=int, default=5000, help="DEF units around the touched nets' wiring")
    args = parser.parse_args()

    touched = set()
    with open(args.touched) as stream:
        for line in stream:
            if line.strip():
                touched.add(line.split()[0])

    _, base_nets, _, _ = split_nets(args.base)
    _, routed_nets, order, _ = split_nets(args.routed)
    missing = touched - set(order)
    if missing:
        raise SystemExit(f"FAIL splice: touched nets not in the routed DEF: {' '.join(sorted(missing))}")
    gone = set(base_nets) - set(order)
    if gone:
        raise SystemExit(f"FAIL splice: nets of the base missing from the routed DEF: {' '.join(sorted(gone))}")

    # A net that the router changed without need goes back to its base wiring
    # where every change lies away from the touched nets' new wiring (the
    # router also mends old Metal1 loops at port pins, which the change does
    # not ask for). Near the touched nets it counts as moved to make way.
    regions = []
    for name in touched:
        regions += boxes(wiring(routed_nets[name]), args.margin)
    allowed = set()
    if args.moved:
        with open(args.moved) as stream:
            for line in stream:
                if line.startswith("moved "):
                    allowed = set(line.split()[2:])
    restored, moved = [], []
    for name in order:
        lines = routed_nets[name]
        if name in touched:
            continue
        if name not in base_nets:
            raise SystemExit(f"FAIL splice: net {name} is new but not among the touched nets")
        if lines == base_nets[name]:
            continue
        if connections(lines) != connections(base_nets[name]):
            raise SystemExit(f"FAIL splice: net {name} changed its pins but is not among the touched nets")
        changed = wiring(lines) ^ wiring(base_nets[name])
        if args.check:
            if name not in allowed:
                restored.append(name)
        elif any(inside(point, regions) for point in points(changed)):
            moved.append(name)
        else:
            restored.append(name)

    if args.check:
        with open(args.report, "w") as stream:
            stream.write(f"differ {len(restored)} {' '.join(restored)}\n")
        if restored:
            print(f"FAIL splice: {len(restored)} nets differ from the base beyond the touched and moved ones: {' '.join(restored[:10])}")
            return 1
        print(f"splice: every net but the {len(touched)} touched and {len(allowed)} moved ones keeps the base wiring")
        return 0

    with open(args.restore, "w") as stream:
        for name in restored:
            stream.write(f"net {name}\n")
            for statement in statements(base_nets[name]):
                stream.write(f"path {statement}\n")
    with open(args.report, "w") as stream:
        stream.write(f"touched {len(touched)}\n")
        stream.write(f"moved {len(moved)} {' '.join(moved)}\n")
        stream.write(f"restored {len(restored)} {' '.join(restored)}\n")
    print(f"splice: {len(touched)} touched nets routed, {len(moved)} moved by the router "
          f"({' '.join(moved) or 'none'}), {len(restored)} changed away from them and put back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
