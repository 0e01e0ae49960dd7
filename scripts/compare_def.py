import argparse
import hashlib
import itertools
import re
import sys

HEADING = re.compile(r"^[A-Z]")


def mapping(argument):
    before, _, after = argument.partition("=")
    if not before or not after:
        raise argparse.ArgumentTypeError("expected FROM=TO, got %s" % argument)
    return before, after


def shorten(line, width=160):
    line = line.rstrip("\n")
    return line if len(line) <= width else line[:width] + " ..."


def main():
    parser = argparse.ArgumentParser(description="Two DEF files compared line by line, names mapped in the second.")
    parser.add_argument("--map", type=mapping, required=True, help="FROM=TO, replaced in every name of the second file")
    parser.add_argument("--mapped", type=int, required=True, help="distinct names up to FROM that the map must change")
    parser.add_argument("reference")
    parser.add_argument("layout")
    arguments = parser.parse_args()
    before, after = arguments.map
    name = re.compile(r"\S*" + re.escape(before) + r"\S*")

    stems = set()
    names = set()
    changed_lines = 0
    section = ""
    first = None
    layout_hash = hashlib.md5()
    count = 0
    try:
        with open(arguments.reference) as reference, open(arguments.layout) as layout:
            for number, (old, new) in enumerate(itertools.zip_longest(reference, layout), start=1):
                if new is not None:
                    found = name.findall(new)
                    if found:
                        changed_lines += 1
                        for token in found:
                            names.add(token)
                            stems.add(token[:token.index(before) + len(before)])
                        new = name.sub(lambda match: match.group(0).replace(before, after), new)
                    layout_hash.update(new.encode())
                if old is not None and HEADING.match(old):
                    section = old.strip()
                count = number
                if first is None and old != new:
                    first = (number, section, old, new)
    except OSError as error:
        print("FAIL def: %s" % error)
        return 1

    print("mapped %s to %s in %s: %d names on %d lines, %d that end in %s (%s) and %d made from those"
          % (before, after, arguments.layout, len(names), changed_lines, len(stems), before.lstrip("."),
             ", ".join(sorted(stems)), len(names - stems)))
    faults = []
    if len(stems) != arguments.mapped:
        faults.append("the map changes %d names that end in %s, %d expected" % (len(stems), before.lstrip("."), arguments.mapped))
    if first is not None:
        number, section, old, new = first
        faults.append("first difference at line %d, under '%s'" % (number, shorten(section, 60)))
        print("line %d of %s: %s" % (number, arguments.reference, "(end of file)" if old is None else shorten(old)))
        print("line %d of %s, mapped: %s" % (number, arguments.layout, "(end of file)" if new is None else shorten(new)))
    for fault in faults:
        print("FAIL def: %s" % fault)
    if faults:
        return 1
    print("PASS def: identical once mapped, %d lines, md5 %s" % (count, layout_hash.hexdigest()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
