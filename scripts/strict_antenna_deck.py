import os
import sys

# The kit's antenna deck decides whether a gate has a diode once every layer is
# connected, so a diode that only a higher metal joins still excuses the lower
# layers. This copy counts a diode at a layer only when the net as built up to
# that layer reaches it, and then judges every ratio without the diode bonus.


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise ValueError("expected one %r in the kit's deck, found %d" % (old, count))
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        print("usage: strict_antenna_deck.py KIT_DECK OUT_DECK", file=sys.stderr)
        return 2
    kit_deck, out_deck = sys.argv[1:]
    text = open(kit_deck).read()

    # the rule tables lie beside the kit's deck, not beside the copy
    text = replace_once(text, "script_dir = File.expand_path(File.dirname(__FILE__))",
                        "script_dir = '%s'" % os.path.dirname(os.path.abspath(kit_deck)))

    # a net that reaches a diode by this layer carries no charge to its gates
    text = replace_once(text, "{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },")
    text = replace_once(text, "\"put('#{ratio_name}', area(#{var}) / area)\"",
                        "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"")

    # every ratio then goes against the limits for gates without a diode
    text = replace_once(text, "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"")

    with open(out_deck, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
