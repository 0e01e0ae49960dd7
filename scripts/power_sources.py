import re
import sys

import chip_straps


def supply_straps(def_path, layer):
    """x and y span, in um, of the upright straps of each supply net on a layer."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no SPECIALNETS" % def_path)
    straps = {}
    for block in section.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        pattern = r"(?:ROUTED|NEW) %s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer
        for x0, y0, x1, y1 in re.findall(pattern, block):
            if x0 == x1:
                low, high = sorted((int(y0), int(y1)))
                straps.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    return straps


def main():
    parser = chip_straps.parser("Feed points of the chip's TopMetal2 supply pairs on the block's TopMetal1 straps, "
                                "as the [power] sources of the sign-off configuration.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    straps = supply_straps(arguments.def_file, "TopMetal1")
    print("[power]")
    print('mode = "func"')
    for net in ("VDD", "VSS"):
        if net not in straps:
            print("no TopMetal1 straps on %s" % net, file=sys.stderr)
            return 1
        top = max(high for x, low, high in straps[net])
        points = set()
        for line_net, south, north in chip_straps.lines(arguments, top):
            y = (south + north) / 2
            if line_net != net or y >= top:
                continue
            for x, low, high in straps[net]:
                if low <= y <= high:
                    points.add((x, y))
        print("sources.%s = [" % net)
        for point in sorted(points):
            print('  ["TopMetal1", %.2f, %.2f],' % point)
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
