#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turns output ports of a flat netlist's top module into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header in %s" % arguments.netlist)
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in ports]
    if missing:
        sys.exit("no port %s in %s" % (", ".join(missing), arguments.netlist))
    kept = ",\n    ".join(port for port in ports if port not in arguments.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in arguments.port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("no output declaration of %s" % port)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
