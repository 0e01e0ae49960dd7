import sys

import klayout.db as db

import chip_straps

TOPMETAL2 = (134, 0)
WIDE_LINE = 5.0    # um, a line wider than this needs the larger space
PARALLEL_RUN = 50.0
WIDE_SPACE = 5.0


def rectangles(region, dbu):
    """(x0, y0, x1, y1) in um of each merged shape; None where one is not a rectangle."""
    result = []
    for polygon in region.each_merged():
        if not polygon.is_box():
            return None
        box = polygon.bbox()
        result.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return result


def spacing(a, b):
    """(space, parallel run) in um of two rectangles that do not touch."""
    x_gap = max(a[0] - b[2], b[0] - a[2])
    y_gap = max(a[1] - b[3], b[1] - a[3])
    if x_gap > 0 and y_gap > 0:
        return (x_gap ** 2 + y_gap ** 2) ** 0.5, 0.0
    if x_gap > 0:
        return x_gap, min(a[3], b[3]) - max(a[1], b[1])
    return y_gap, min(a[2], b[2]) - max(a[0], b[0])


def main():
    parser = chip_straps.parser("Space between TopMetal2 lines over the block, with the chip's supply pairs drawn in.")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    own = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    own_count = own.count()

    # the chip's pairs run across the die and 100 um past each side
    chip = db.Region()
    margin = int(round(100.0 / dbu))
    for net, south, north in chip_straps.lines(arguments, die.height() * dbu):
        chip.insert(db.Box(die.left - margin, int(round(south / dbu)), die.right + margin, int(round(north / dbu))))
    shapes = rectangles(own + chip, dbu)
    if shapes is None:
        print("FAIL topmetal2: a TopMetal2 shape that is not a rectangle, which this check does not measure")
        return 1

    print("TopMetal2: %d shapes in %s, %d lines of the chip's pairs (width %.2f um, gap %.2f um, pitch %.2f um)"
          % (own_count, arguments.gds, chip.count(), arguments.width, arguments.gap, arguments.pitch))
    closest = None
    closest_wide = None
    for index, a in enumerate(shapes):
        for b in shapes[index + 1:]:
            space, run = spacing(a, b)
            closest = space if closest is None else min(closest, space)
            wide = min(a[2] - a[0], a[3] - a[1]) > WIDE_LINE or min(b[2] - b[0], b[3] - b[1]) > WIDE_LINE
            if wide and run > PARALLEL_RUN and (closest_wide is None or space < closest_wide[0]):
                closest_wide = (space, run, a, b)
    if closest is None:
        print("FAIL topmetal2: fewer than two TopMetal2 lines, nothing measured")
        return 1
    print("closest lines: %.2f um apart" % closest)
    if closest_wide is None:
        print("PASS topmetal2: no line wider than %.1f um runs beside another for over %.0f um" % (WIDE_LINE, PARALLEL_RUN))
        return 0
    space, run, a, b = closest_wide
    verdict = "PASS" if space >= WIDE_SPACE else "FAIL"
    print("%s topmetal2: closest wide lines %.2f um apart over a %.1f um run (at least %.1f um needed), "
          "y %.2f-%.2f and %.2f-%.2f um" % (verdict, space, run, WIDE_SPACE, a[1], a[3], b[1], b[3]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
