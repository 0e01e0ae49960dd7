#!/usr/bin/env python3
"""Write the signal pins of a DEF as a table: name, layer, x and y in um."""
import argparse
import re
import sys


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or start < 0 or end < 0:
        raise ValueError("%s has no units or no PINS section" % path)
    scale = float(units.group(1))
    pins = {}
    for entry in text[start:end].split(";")[1:]:
        tokens = entry.split()
        if len(tokens) < 2 or tokens[0] != "-" or "POWER" in tokens or "GROUND" in tokens:
            continue
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        place = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
        if layer is None or not place:
            raise ValueError("%s: pin %s has no layer or location" % (path, tokens[1]))
        index = place[0]
        pins[tokens[1]] = (layer, int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    print("# signal pins of %s, written by scripts/pin_table.py" % arguments.def_file.split("/")[-1])
    print("pin,layer,x_um,y_um")
    for name, (layer, x, y) in read_pins(arguments.def_file).items():
        print("%s,%s,%.3f,%.3f" % (name, layer, x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
