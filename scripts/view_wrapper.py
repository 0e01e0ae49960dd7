import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the block's netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    declarations, names, inside = [], [], False
    for line in open(arguments.netlist):
        if re.match(rf"\s*module\s+{re.escape(arguments.module)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if found:
            declarations.append(line.strip())
            names.append(found.group(3))
        elif declarations and not re.match(r"\s*$", line):
            break
    if not names:
        print(f"FAIL view wrapper: no ports of {arguments.module} in {arguments.netlist}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        output.write(f"module {arguments.top} ({', '.join(names)});\n")
        for declaration in declarations:
            output.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        output.write(f"  {arguments.module} u_block (\n    {connections});\nendmodule\n")
    print(f"wrote {arguments.output}: {len(names)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
