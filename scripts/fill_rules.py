import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Run-time copy of a fill rules file for density_fill: only the "
                                     "kept layers, and on the tight ones another spacing and other shape sizes; "
                                     "exit 1 on a layer that the file lacks.")
    parser.add_argument("rules")
    parser.add_argument("output")
    parser.add_argument("--keep", nargs="+", required=True, help="layers to fill, in their order")
    parser.add_argument("--tight", nargs="*", default=[], help="layers that take --space and --sizes")
    parser.add_argument("--space", type=float, help="um to wires and to other fill on the tight layers")
    parser.add_argument("--sizes", nargs="*", type=float, default=[],
                        help="long and short side of each shape, largest first, on the tight layers")
    arguments = parser.parse_args()

    with open(arguments.rules) as source:
        rules = json.load(source)
    missing = [layer for layer in arguments.keep + arguments.tight if layer not in rules["layers"]]
    if missing:
        print("FAIL fill rules: %s has no rules for %s" % (arguments.rules, " ".join(missing)))
        return 1
    loose = [layer for layer in arguments.tight if layer not in arguments.keep]
    if loose:
        print("FAIL fill rules: %s not among the kept layers" % " ".join(loose))
        return 1
    if arguments.tight and (arguments.space is None or not arguments.sizes or len(arguments.sizes) % 2):
        print("FAIL fill rules: tight layers need --space and pairs of --sizes")
        return 1

    left_out = sorted(set(rules["layers"]) - set(arguments.keep))
    rules["layers"] = {layer: rules["layers"][layer] for layer in arguments.keep}

    # TIGHT LAYERS
    # each shape keeps the platform's orientation, its long side along the
    # platform's own shape
    pairs = list(zip(arguments.sizes[0::2], arguments.sizes[1::2]))
    for layer in arguments.tight:
        shapes = rules["layers"][layer]["non-opc"]
        upright = shapes["height"][0] > shapes["width"][0]
        shapes["width"] = [short if upright else long for long, short in pairs]
        shapes["height"] = [long if upright else short for long, short in pairs]
        shapes["space_to_fill"] = arguments.space
        shapes["space_to_non_fill"] = arguments.space

    with open(arguments.output, "w") as output:
        json.dump(rules, output, indent=2)
        output.write("\n")
    print("fill rules: %s; %s at %.2f um; left out %s"
          % (" ".join(arguments.keep), " ".join(arguments.tight) or "no layer", arguments.space or 0.0,
             " ".join(left_out) or "nothing"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
