import sys
import xml.etree.ElementTree as ElementTree

# the last rule of the kit's antenna deck; a report without it did not finish
LAST_RULE = "Ant.i"


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_markers.py REPORT.lyrdb", file=sys.stderr)
        return 2
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("FAIL antenna: no readable report, %s" % error)
        return 1
    rules = [category.findtext("name") for category in root.findall("categories/category")]
    if LAST_RULE not in rules:
        print("FAIL antenna: the report stops before rule %s" % LAST_RULE)
        return 1
    counts = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    if counts:
        listed = ", ".join("%s %d" % (rule, count) for rule, count in sorted(counts.items()))
        print("FAIL antenna: %d markers (%s), %d rules run" % (sum(counts.values()), listed, len(rules)))
        return 1
    print("PASS antenna: no marker, %d rules run" % len(rules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
