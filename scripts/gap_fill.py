import os
import re
import sys

import pya

# KLayout hands the -rd values over as globals
lef_files = lef_files.split()
layers = layers.split()
space = float(space)
width = float(width)
pitch = float(pitch)

# DEF READER
# wires, vias, pins and supply straps of the final DEF on their drawn layers,
# as the GDS merge reads them
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# CORE AND MACROS
# the core as the flow gives it, in um; each macro is kept clear
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1.0 / (units * dbu)
core = pya.Region(pya.Box(*(int(round(float(value) / dbu)) for value in core_box.split())))

# each block of the LEFs by its outline, from its placement in the DEF
sizes = {}
for path in lef_files:
    lef = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
        if re.search(r"CLASS BLOCK", body):
            across, up = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(across), float(up))
macros = pya.Region()
for master, x, y, orientation in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master not in sizes:
        continue
    across, up = sizes[master]
    if orientation not in ("N", "S", "FN", "FS"):
        across, up = up, across
    x0, y0 = int(x) * scale, int(y) * scale
    macros.insert(pya.Box(int(x0), int(y0), int(x0 + across / dbu), int(y0 + up / dbu)))
if macros.count() == 0:
    print("FAIL gap fill: no placed block in %s" % def_file)
    sys.exit(1)
print("gap fill: %d blocks kept clear" % macros.count())

# FILL ALREADY PLACED AND CLOCK KEEP-OUTS
# in DEF units, by layer name, from the filled database's DEF and the keep-out
# list of the fill stage
placed = {}
fills = open(fill_file).read()
for layer, x0, y0, x1, y1 in re.findall(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fills, re.M):
    placed.setdefault(layer, pya.Region()).insert(
        pya.Box(int(int(x0) * scale), int(int(y0) * scale), int(int(x1) * scale), int(int(y1) * scale)))
keep = {}
for line in open(keepouts):
    words = line.split()
    if len(words) != 5:
        continue
    keep.setdefault(words[0], pya.Region()).insert(pya.Box(*(int(int(value) * scale) for value in words[1:])))

# GAP FILL
# What stays free of metal, fill, keep-outs and macros by the space is fill,
# cut into squares of the pitch by slots of the space, less every part
# narrower than the width, so that each piece keeps the space to all else.
gap = int(round(space / dbu))
half = int(round(width / 2 / dbu))
box = core.bbox()
step = int(round(pitch / dbu))
squares = pya.Region()
for x in range(box.left, box.right, step):
    for y in range(box.bottom, box.top, step):
        squares.insert(pya.Box(x, y, x + step - gap, y + step - gap))

out = open(out_file, "w")
for name in layers:
    metal = pya.Region()
    for index in layout.layer_indexes():
        properties = layout.get_info(index)
        if properties.name == name or (properties.name or "").startswith(name + ".") or (properties.name or "").startswith(name + "_"):
            metal.insert(top.begin_shapes_rec(index))
    if metal.is_empty():
        print("FAIL gap fill: no shapes on %s in %s" % (name, def_file))
        sys.exit(1)
    blocked = metal.sized(gap) + macros.sized(gap) + placed.get(name, pya.Region()).sized(gap) + keep.get(name, pya.Region())
    free = (core.sized(-gap) - blocked) & squares
    opened = free.sized(-half).sized(half) & free

    # rectangles of at least the width each way; a piece that still breaks
    # the width or the space (a step between its rectangles) is left out
    pieces = pya.Region()
    for polygon in opened.each():
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            bbox = part.bbox()
            if part.area() == bbox.area() and bbox.width() >= 2 * half and bbox.height() >= 2 * half:
                pieces.insert(bbox)
    pieces.merge()
    faults = pieces.width_check(2 * half).polygons() + pieces.space_check(gap).polygons()
    bad = pieces.interacting(faults)
    pieces = pieces - bad

    # a piece left out gives its largest rectangle, if that keeps the space
    rescued = pya.Region()
    for polygon in bad.each():
        parts = [part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
        best = max(parts, key=lambda box: box.area() if box.width() >= 2 * half and box.height() >= 2 * half else 0)
        if best.width() >= 2 * half and best.height() >= 2 * half:
            rescued.insert(best)
    rescued = rescued - rescued.interacting((rescued + pieces).space_check(gap).polygons())
    pieces = pieces + rescued

    # rectangles that meet only at a corner make one shape with no width
    # there, which the checks above pass; such a shape falls apart when it
    # shrinks by one database unit, and is left out
    kissing = pya.Region()
    for polygon in pieces.each():
        if pya.Region(polygon).sized(-1).count() > 1:
            kissing.insert(polygon)
    pieces = pieces - kissing
    count = 0
    area = 0.0
    for polygon in pieces.each():
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            bbox = part.bbox()
            out.write("%s %d %d %d %d\n" % (name, round(bbox.left / scale), round(bbox.bottom / scale),
                                            round(bbox.right / scale), round(bbox.top / scale)))
            count += 1
            area += bbox.area() * dbu * dbu
    print("gap fill %s: %d rectangles, %.0f um2; of %d pieces that broke the width or the space, %d kept their largest "
          "rectangle; %d met another only at a corner" % (name, count, area, bad.count(), rescued.count(), kissing.count()))
out.close()
