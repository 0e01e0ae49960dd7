import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    with open(properties) as stream:
        text = stream.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)</source>", text):
        names.setdefault(source, name)
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


# shapes of the top cell on each layer, as a multiset of their polygons' text
def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = collections.Counter()
        for shape in top.shapes(index).each():
            if shape.is_text():
                found[f"text {shape.text}"] += 1
            elif shape.polygon is not None:
                found[str(shape.polygon)] += 1
            else:
                raise SystemExit(f"FAIL layers: unread shape {shape} on {info}")
        shapes[f"{info.layer}/{info.datatype}"] = found
    return shapes


def instances(layout, top):
    found = collections.Counter()
    for inst in top.each_inst():
        found[(layout.cell(inst.cell_index).name, str(inst.cell_inst))] += 1
    return found


# layers on which a cell draws anything, through its hierarchy
def cell_layers(layout, name):
    cell = layout.cell(name)
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            drawn.add(f"{info.layer}/{info.datatype}")
    return drawn


def main():
    parser = argparse.ArgumentParser(description="Layers on which two GDS files differ")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--properties", required=True, help="KLayout layer properties, for the names")
    parser.add_argument("--allow", action="append", default=[], help="layer name that may change, e.g. Metal1.drawing")
    args = parser.parse_args()

    names = layer_names(args.properties)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before_top.name != after_top.name:
        raise SystemExit(f"FAIL layers: top cells {before_top.name} and {after_top.name}")

    # the cells under the top must be drawn alike in both files
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index():
            continue
        other = after.cell_by_name(cell.name)
        if other is None or after.cell(other) is None:
            continue
        if cell.bbox() != after.cell(other).bbox():
            raise SystemExit(f"FAIL layers: cell {cell.name} differs in extent")

    changes = collections.defaultdict(lambda: [0, 0, 0, 0])
    shapes_before = top_shapes(before, before_top)
    shapes_after = top_shapes(after, after_top)
    for layer in sorted(set(shapes_before) | set(shapes_after)):
        old = shapes_before.get(layer, collections.Counter())
        new = shapes_after.get(layer, collections.Counter())
        added = sum((new - old).values())
        removed = sum((old - new).values())
        if added or removed:
            changes[layer][0] += added
            changes[layer][1] += removed

    old_instances = instances(before, before_top)
    new_instances = instances(after, after_top)
    for (cell, _), count in (new_instances - old_instances).items():
        for layer in cell_layers(after, cell):
            changes[layer][2] += count
    for (cell, _), count in (old_instances - new_instances).items():
        for layer in cell_layers(before, cell):
            changes[layer][3] += count

    print(f"{'layer':24} {'gds':>7} {'shapes added':>13} {'removed':>8} {'cells added':>12} {'removed':>8}")
    status = 0
    for layer in sorted(changes, key=lambda text: tuple(int(part) for part in text.split("/"))):
        added, removed, cells_added, cells_removed = changes[layer]
        name = names.get(layer, "?")
        print(f"{name:24} {layer:>7} {added:13d} {removed:8d} {cells_added:12d} {cells_removed:8d}")
        if name not in args.allow:
            status = 1
    if not changes:
        print("no layer differs")
    print(f"layers compared: {len(set(shapes_before) | set(shapes_after))}, changed: {len(changes)}")
    if status:
        bad = [names.get(layer, layer) for layer in changes if names.get(layer, "?") not in args.allow]
        print(f"FAIL layers: changed outside the allowed layers: {' '.join(bad)}")
    else:
        print("PASS layers: every change lies on an allowed layer")
    return status


if __name__ == "__main__":
    sys.exit(main())
