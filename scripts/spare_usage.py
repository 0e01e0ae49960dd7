import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def main():
    parser = argparse.ArgumentParser(description="Spare cells in use and left, by region, in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--expect-used", type=int, help="fail unless exactly this many spares are in use")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    regions = collections.defaultdict(lambda: [0, 0, []])
    spares = 0
    for master, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        if not name.startswith(args.prefix) or "_tie" in name:
            continue
        match = re.match(re.escape(args.prefix) + r"(c\d+_r\d+)_(\w+?)_(\d+)$", name)
        if not match:
            raise SystemExit(f"FAIL spares: unparsed spare name {name}")
        region, kind, _ = match.groups()
        pins = dict(PIN.findall(body))
        own_ties = {f"{name}_low", f"{name}_high"}
        inputs = {pin: net.strip() for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK"}
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
        used = any(net not in own_ties for net in inputs.values()) or bool(outputs)
        spares += 1
        if used:
            regions[region][0] += 1
            regions[region][2].append(kind)
        else:
            regions[region][1] += 1
    if spares == 0:
        raise SystemExit("FAIL spares: no spare cell in the netlist")
    print(f"{'region':8} {'used':>5} {'left':>5}  kinds used")
    used_total = 0
    for region in sorted(regions, key=lambda text: tuple(int(part[1:]) for part in text.split("_")[::-1])):
        used, left, kinds = regions[region]
        used_total += used
        print(f"{region:8} {used:5d} {left:5d}  {' '.join(sorted(kinds))}")
    print(f"total    {used_total:5d} {spares - used_total:5d}")
    if args.expect_used is not None and used_total != args.expect_used:
        print(f"FAIL spares: {used_total} spares in use, expected {args.expect_used}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
