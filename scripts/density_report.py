import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
LINE = re.compile(r": (?P<layer>\w+)\s+Density % =\s*(?P<value>\d+\.\d+)%\s+\[Min = (?P<low>\d+\.\d+)%"
                  r"(?:,\s+Max = (?P<high>\d+\.\d+)%)?\]")


def main():
    parser = argparse.ArgumentParser(description="Per-layer figures of the kit's density deck from its log and "
                                     "report; exit 1 on a layer out of its range, a marker, or a missing figure, "
                                     "on the layers that the block owns.")
    parser.add_argument("log", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--chip-layer", action="append", default=[],
                        help="a layer left to the chip: its figure is listed and not judged")
    parser.add_argument("--chip-rule", action="append", default=[],
                        help="a rule of the chip's layers, whose markers are listed and not judged")
    arguments = parser.parse_args()

    failed = []
    figures = {}
    try:
        for line in arguments.log.read_text().splitlines():
            match = LINE.search(line)
            if match:
                figures[match["layer"]] = match
        markers = {}
        root = ElementTree.parse(arguments.report).getroot()
        for item in root.iter("item"):
            category = item.findtext("category", "").strip("'\"")
            markers[category] = markers.get(category, 0) + 1
    except (OSError, ElementTree.ParseError) as error:
        print("FAIL density: %s" % error)
        return 1

    for layer in LAYERS:
        if layer not in figures:
            failed.append("%s: no figure in %s" % (layer, arguments.log))
            continue
        match = figures[layer]
        value = float(match["value"])
        low = float(match["low"])
        high = float(match["high"]) if match["high"] else None
        limits = "%s to %s%%" % (match["low"], match["high"]) if high else "at least %s%%" % match["low"]
        owner = "chip" if layer in arguments.chip_layer else "block"
        inside = value >= low and (high is None or value <= high)
        print("%-10s %6.2f%%  %-16s %s%s" % (layer, value, limits, owner,
                                              "" if inside or owner == "chip" else "  OUT OF RANGE"))
        if not inside and owner == "block":
            failed.append("%s at %.2f%%, %s" % (layer, value, limits))
    for category, count in sorted(markers.items()):
        owner = "chip" if category in arguments.chip_rule else "block"
        print("marker %s: %d (%s)" % (category, count, owner))
        if owner == "block":
            failed.append("%d markers of %s" % (count, category))

    if failed:
        print("FAIL density: " + "; ".join(failed))
        return 1
    print("PASS density: every layer of the block within its range, no marker of the block's rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
