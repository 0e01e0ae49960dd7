import argparse
import json
import re
import sys
import time

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
CELL_OUTLINE = (189, 4)

# the kit's spacing of each fill to the layers it must keep away from, in um
ACTIV_KEEP = {ACTIV: 0.42, GATPOLY: 1.1, CONT: 1.1, TRANS: 1.0}   # AFil.c1, AFil.c, AFil.e
ACTIV_WELL_KEEP = {NWELL: 1.0, NBULAY: 1.0, PWELL_BLOCK: 1.5}      # AFil.d, AFil.i, both sides of the edge
GATPOLY_KEEP = {ACTIV: 1.1, ACTIV_FILL: 1.1, GATPOLY: 1.1, CONT: 1.1, PSD: 1.1, NSD_BLOCK: 1.1,
                SALBLOCK: 1.1, TRANS: 1.1}                          # GFil.d, GFil.f
GATPOLY_WELL_KEEP = {NWELL: 1.1, NBULAY: 1.1}                      # GFil.e


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def numbers(settings, name, count):
    if name not in settings:
        raise KeyError("no %s in the settings" % name)
    values = [float(value) for value in settings[name]]
    if len(values) != count:
        raise ValueError("%s needs %d numbers, has %d" % (name, count, len(values)))
    return values


class Layers:
    """Merged shapes of the cells below the top, only those near the area to fill."""

    def __init__(self, layout, top, near):
        self.layout = layout
        self.top = top
        self.near = near
        self.regions = {}

    def region(self, layer):
        if layer not in self.regions:
            index = self.layout.find_layer(*layer)
            region = db.Region()
            if index is not None:
                shapes = db.RecursiveShapeIterator(self.layout, self.top, index, self.near, True)
                region = db.Region(shapes)
                region.merge()
            self.regions[layer] = region
        return self.regions[layer]

    def keep_out(self, spaces, edges):
        """Everything within each layer's space, and within the space on both sides of each well edge."""
        result = db.Region()
        for layer, space in spaces.items():
            result += self.region(layer).sized(self.dbu(space))
        for layer, space in edges.items():
            well = self.region(layer)
            result += well.sized(self.dbu(space)) - well.sized(-self.dbu(space))
        result.merge()
        return result

    def dbu(self, microns):
        return int(round(microns / self.layout.dbu))


def read_metal_fill(def_path, rules_path):
    """Rectangles of the DEF's FILLS section, in DEF units, by GDS layer and datatype of fill."""
    with open(rules_path) as handle:
        rules = json.load(handle)["layers"]
    layers = {name: (rule["layer"], rule["non-opc"]["datatype"]) for name, rule in rules.items()}
    units = None
    boxes = {}
    count = None
    section = False
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "FILLS":
                section = True
                count = int(words[1])
            elif section and words[:2] == ["END", "FILLS"]:
                break
            elif section:
                match = re.fullmatch(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(words))
                if not match:
                    raise ValueError("%s:%d: unparsed fill line %r" % (def_path, number, line.strip()))
                if match.group(1) not in layers:
                    raise ValueError("%s:%d: fill on %s, which the rules lack" % (def_path, number, match.group(1)))
                boxes.setdefault(layers[match.group(1)], []).append(tuple(int(match.group(index)) for index in range(2, 6)))
    if units is None or count is None:
        raise ValueError("%s: no units or no FILLS section" % def_path)
    found = sum(len(shapes) for shapes in boxes.values())
    if found != count:
        raise ValueError("%s: FILLS gives %d shapes, %d read" % (def_path, count, found))
    return units, boxes


def fill(layers, region, name, layer, tile, space):
    """Tiles of tile[0] x tile[1] um, space um apart, in the region; flattened into the top cell."""
    layout, top = layers.layout, layers.top
    cell = layout.create_cell(name)
    width, height = layers.dbu(tile[0]), layers.dbu(tile[1])
    gap = layers.dbu(space)
    cell.shapes(layout.layer(*layer)).insert(db.Box(0, 0, width, height))
    pitch = db.Box(-gap // 2, -gap // 2, width + gap - gap // 2, height + gap - gap // 2)
    # tiles only where the whole pitch box fits, so that neighbours stay space apart
    top.fill_region(region, cell.cell_index(), pitch, None)
    # the fill comes as arrays of the tile cell
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            count += instance.cell_inst.size()
            instance.flatten()
    layout.delete_cell(cell.cell_index())
    return count, count * tile[0] * tile[1]


def main():
    parser = argparse.ArgumentParser(description="Fill in the top cell of a merged GDS: the database's metal fill from "
                                     "its DEF, then Activ and GatPoly fill outside every cell outline and away from "
                                     "the front-end layers as the kit's AFil and GFil rules ask.")
    parser.add_argument("--settings", required=True, help="flow settings with the FILL part")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the filled database")
    parser.add_argument("--rules", required=True, help="the fill rules that the database was filled with")
    parser.add_argument("--report", required=True, help="fill area per layer")
    parser.add_argument("gds")
    parser.add_argument("output")
    arguments = parser.parse_args()

    start = time.time()
    try:
        settings = read_settings(arguments.settings)
        edge_margin, = numbers(settings, "front_end_fill_margin", 1)
        activ_tile = numbers(settings, "activ_fill_tile", 2)
        activ_space, = numbers(settings, "activ_fill_space", 1)
        gatpoly_tile = numbers(settings, "gatpoly_fill_tile", 2)
        gatpoly_space, = numbers(settings, "gatpoly_fill_space", 1)
        units, metal = read_metal_fill(arguments.def_path, arguments.rules)
    except (OSError, KeyError, ValueError) as error:
        print("FAIL fill: %s" % error)
        return 1

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("FAIL fill: %d top cells in %s" % (len(tops), arguments.gds))
        return 1
    top = tops[0]
    dbu = layout.dbu
    for layer in [ACTIV_FILL, GATPOLY_FILL] + sorted(metal):
        index = layout.find_layer(*layer)
        if index is not None and not top.bbox_per_layer(index).empty():
            print("FAIL fill: %s already holds %d/%d" % (arguments.gds, layer[0], layer[1]))
            return 1

    # METAL FILL
    scale = 1.0 / (units * dbu)
    metal_report = []
    for layer, boxes in sorted(metal.items()):
        shapes = top.shapes(layout.layer(*layer))
        area = 0.0
        for x0, y0, x1, y1 in boxes:
            shapes.insert(db.Box(int(round(x0 * scale)), int(round(y0 * scale)), int(round(x1 * scale)), int(round(y1 * scale))))
            area += (x1 - x0) * (y1 - y0) / units ** 2
        metal_report.append("%d/%d %d %.0f" % (layer + (len(boxes), area)))

    # FILL AREA
    # Inside the die by the margin, and outside every cell and macro. The top
    # cell holds the die area on the outline layer, the cells below it their
    # own outlines.
    index = layout.find_layer(*CELL_OUTLINE)
    die = db.Region() if index is None else db.Region(top.shapes(index))
    if die.count() != 1:
        print("FAIL fill: %d die areas (%d/%d in the top cell) in %s" % ((die.count(),) + CELL_OUTLINE + (arguments.gds,)))
        return 1
    shapes = top.begin_shapes_rec(index)
    shapes.min_depth = 1
    outlines = db.Region(shapes)
    if outlines.is_empty():
        print("FAIL fill: no cell outlines in %s" % arguments.gds)
        return 1
    free = die.sized(-int(round(edge_margin / dbu))) - outlines
    reach = max(list(ACTIV_KEEP.values()) + list(ACTIV_WELL_KEEP.values()) + list(GATPOLY_KEEP.values())
                + list(GATPOLY_WELL_KEEP.values()))
    layers = Layers(layout, top, free.sized(int(round(reach / dbu)) + 1))

    # ACTIV
    activ_area = free - layers.keep_out(ACTIV_KEEP, ACTIV_WELL_KEEP)
    activ = fill(layers, activ_area, "activ_fill", ACTIV_FILL, activ_tile, activ_space)

    # GATPOLY
    gatpoly_area = free - layers.keep_out(GATPOLY_KEEP, GATPOLY_WELL_KEEP)
    gatpoly = fill(layers, gatpoly_area, "gatpoly_fill", GATPOLY_FILL, gatpoly_tile, gatpoly_space)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)

    with open(arguments.report, "w") as report:
        for line in metal_report:
            report.write(line + "\n")
        report.write("%d/%d %d %.0f\n" % (ACTIV_FILL + activ))
        report.write("%d/%d %d %.0f\n" % (GATPOLY_FILL + gatpoly))
    print("fill: %d metal shapes from %s; Activ %d tiles, %.0f um2; GatPoly %d tiles, %.0f um2; %.0f s"
          % ((sum(len(boxes) for boxes in metal.values()), arguments.def_path) + activ + gatpoly + (time.time() - start,)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
