import argparse

# The chip's TopMetal2 supply pairs over the block, as doc/integration.rst
# describes them: east-west lines, VDD south of VSS in each pair.


def add_arguments(parser):
    parser.add_argument("--pitch", type=float, default=100.0, help="um between the pairs' middles")
    parser.add_argument("--first", type=float, default=50.0, help="um from the die's south edge to the first pair's middle")
    parser.add_argument("--width", type=float, default=10.0, help="um width of each line")
    parser.add_argument("--gap", type=float, default=6.0, help="um between the two lines of a pair")


def lines(arguments, height):
    """(net, south edge, north edge) in um of every line that starts below the given height."""
    split = (arguments.width + arguments.gap) / 2
    result = []
    middle = arguments.first
    while middle - split - arguments.width / 2 < height:
        for net, offset in (("VDD", -split), ("VSS", split)):
            centre = middle + offset
            result.append((net, centre - arguments.width / 2, centre + arguments.width / 2))
        middle += arguments.pitch
    return result


def parser(description):
    result = argparse.ArgumentParser(description=description)
    add_arguments(result)
    return result
