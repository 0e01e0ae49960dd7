import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties):
    """GDS layer and datatype to the name that the layer properties give it."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        if name and source.count("/") == 1:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def load(label, path):
    """The layout, its one top cell and its layers that hold shapes or texts under that cell."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s: %d top cells (%s), one expected" % (label, len(tops), " ".join(cell.name for cell in tops)))
    top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def texts(layout, top, index):
    """Every text under the top cell as (string, x, y), flattened."""
    found = collections.Counter()
    walk = top.begin_shapes_rec(index)
    walk.shape_flags = db.Shapes.STexts
    while not walk.at_end():
        text = walk.shape().text.transformed(walk.trans())
        found[(text.string, text.x, text.y)] += 1
        walk.next()
    return found


def instance_names(layout, top):
    """Placement of each instance in the top cell to the name property that the DEF reader gave it."""
    names = {}
    for instance in top.each_inst():
        name = "".join(str(value) for key, value in layout.properties(instance.prop_id)) if instance.prop_id else ""
        names[(instance.cell.name, str(instance.cplx_trans))] = name
    return names


def labelled(argument):
    label, _, path = argument.partition("=")
    if not path:
        raise argparse.ArgumentTypeError("expected LABEL=GDS, got %s" % argument)
    return label, path


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files.")
    parser.add_argument("--layers", required=True, help="KLayout layer properties that name the layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("reference", type=labelled, help="LABEL=GDS")
    parser.add_argument("layout", type=labelled, help="LABEL=GDS")
    arguments = parser.parse_args()
    names = layer_names(arguments.layers)
    (reference_label, reference_path), (layout_label, layout_path) = arguments.reference, arguments.layout

    try:
        reference, reference_top, reference_layers = load(reference_label, reference_path)
        layout, layout_top, layout_layers = load(layout_label, layout_path)
    except (RuntimeError, ValueError) as error:
        print("FAIL layout: %s" % error)
        return 1
    print("%s: %s, top cell %s, %d layers" % (reference_label, reference_path, reference_top.name, len(reference_layers)))
    print("%s: %s, top cell %s, %d layers" % (layout_label, layout_path, layout_top.name, len(layout_layers)))

    faults = []
    if reference_top.name != layout_top.name:
        faults.append("top cell %s in %s, %s in %s" % (reference_top.name, reference_label, layout_top.name, layout_label))
    for label, layers in ((reference_label, reference_layers), (layout_label, layout_layers)):
        if not layers:
            faults.append("no shape under the top cell in %s" % label)
    if reference.dbu != layout.dbu:
        faults.append("database unit %g um in %s, %g um in %s" % (reference.dbu, reference_label, layout.dbu, layout_label))

    # LAYER BY LAYER
    # deep regions keep the hierarchy, so that a cell's shapes are compared
    # once and not once for every placement
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    print()
    row = "%-22s %-8s %14s %14s %8s %14s %14s %9s"
    print(row % ("", "", "shapes", "", "", "texts", "", ""))
    print(row % ("layer", "GDS", reference_label, layout_label, "XOR", reference_label, layout_label, "one only"))
    for key in sorted(set(reference_layers) | set(layout_layers)):
        name = names.get(key, "unnamed")
        number = "%d/%d" % key
        if key not in reference_layers or key not in layout_layers:
            absent = reference_label if key not in reference_layers else layout_label
            print("%-22s %-8s only in %s" % (name, number, layout_label if absent == reference_label else reference_label))
            faults.append("%s (%s) has no shape in %s" % (name, number, absent))
            continue
        before = db.Region(reference_top.begin_shapes_rec(reference_layers[key]), store)
        after = db.Region(layout_top.begin_shapes_rec(layout_layers[key]), store)
        difference = before ^ after
        xor_count = difference.count()
        before_texts = texts(reference, reference_top, reference_layers[key])
        after_texts = texts(layout, layout_top, layout_layers[key])
        text_count = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
        print(row % (name, number, before.count(), after.count(), xor_count,
                     sum(before_texts.values()), sum(after_texts.values()), text_count))
        if xor_count:
            box = difference.bbox()
            faults.append("%s (%s): the XOR holds %d polygon%s within (%.3f, %.3f) to (%.3f, %.3f) um"
                          % (name, number, xor_count, "" if xor_count == 1 else "s", box.left * layout.dbu,
                             box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        if text_count:
            faults.append("%s (%s): %d text%s in one file only" % (name, number, text_count, "" if text_count == 1 else "s"))

    # INSTANCE NAMES
    # shown, not judged: the name is a property, which no XOR sees
    reference_names = instance_names(reference, reference_top)
    layout_names = instance_names(layout, layout_top)
    shared = set(reference_names) & set(layout_names)
    renamed = sorted((reference_names[key], layout_names[key]) for key in shared if reference_names[key] != layout_names[key])
    print()
    print("instances in the top cell: %d in %s, %d in %s, %d at the same cell and placement, %d of them named otherwise"
          % (len(reference_names), reference_label, len(layout_names), layout_label, len(shared), len(renamed)))
    for before_name, after_name in renamed[:8]:
        print("  %s: %s, %s: %s" % (reference_label, before_name or "no name", layout_label, after_name or "no name"))

    print()
    for fault in faults:
        print("FAIL layout: %s" % fault)
    if faults:
        return 1
    print("PASS layout: top cell %s, the same %d layers, every layer's XOR empty and every text equal"
          % (layout_top.name, len(layout_layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
