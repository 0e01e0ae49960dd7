import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(?P<fanout>\d+)?\s+(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?P<edge>[v^])\s+"
                  r"(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)$")
NOTE = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?P<what>[a-z][a-z -]+?)\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)")
REGISTER_CELL = re.compile(r"^(sg13g2_\w*df\w*|RM_\w+)$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_")


class ReportError(Exception):
    pass


def unit(pin):
    name = pin.split("/")[0]
    if "." not in name:
        return name.split("[")[0]
    return name.split(".")[0]


def register(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "")


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    return paths


def parse_path(lines):
    """Launch clock, data and capture clock parts of one full_clock_expanded path."""
    head = "\n".join(lines[:8])
    start = re.search(r"^Startpoint: (\S+)", head, re.M)
    end = re.search(r"^Endpoint: (\S+)", head, re.M)
    kind = re.search(r"^Path Type: (max|min)", head, re.M)
    if not (start and end and kind):
        raise ReportError("path header unparsed: %r" % lines[0])
    sections = [[]]
    slack = None
    notes = {}
    for line in lines:
        if line.strip().endswith("data arrival time") and sections[-1]:
            sections.append([])
            continue
        match = LINE.match(line)
        if match:
            sections[-1].append(match.groupdict())
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match["slack"])
            continue
        match = NOTE.match(line)
        if match:
            what = match["what"]
            if what in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                          "library hold time", "output external delay", "input external delay"):
                notes[what] = float(match["delay"])
    if slack is None or len(sections) < 2:
        raise ReportError("path to %s has no slack or no capture part" % end.group(1))
    launch, capture = sections[0], sections[1]

    # the launch part runs from the clock port through the tree to the start
    # register's clock pin, then through the logic to the end pin
    first_data = None
    for index, point in enumerate(launch):
        if not CLOCK_CELL.match(point["cell"]) and point["pin"] != "clk":
            first_data = index
            break
    if first_data is None:
        raise ReportError("path to %s has no data part" % end.group(1))
    clock_part = launch[:first_data]
    data_part = launch[first_data:]
    launch_clock = float(clock_part[-1]["time"]) if clock_part else 0.0
    # the capture part starts at the clock port, one period on for setup
    capture_edge = float(capture[0]["time"]) - float(capture[0]["delay"]) if capture else 0.0
    capture_clock = float(capture[-1]["time"]) - capture_edge if capture else 0.0
    capture_register = bool(capture) and REGISTER_CELL.match(capture[-1]["cell"])

    cell_delay = 0.0
    wire_delay = 0.0
    depth = 0
    buffers = 0
    output_pins = [point for point in data_part if point["fanout"] is not None]
    for point in data_part:
        if point["fanout"] is not None:
            cell_delay += float(point["delay"])
        else:
            wire_delay += float(point["delay"])
    # the first output is the start register's (or the input's external delay)
    for point in output_pins[1:]:
        depth += 1
        if BUFFER_CELL.match(point["cell"]):
            buffers += 1
    check = notes.get("library setup time", notes.get("library hold time", 0.0))
    return {
        "kind": kind.group(1),
        "start": start.group(1).replace("\\", ""),
        "end": end.group(1).replace("\\", ""),
        "start_unit": unit(start.group(1)),
        "end_unit": unit(end.group(1)),
        "depth": depth,
        "buffers": buffers,
        "cell": cell_delay,
        "wire": wire_delay,
        "launch_clock": launch_clock,
        "capture_clock": capture_clock if capture_register else None,
        "uncertainty": notes.get("clock uncertainty", 0.0),
        "pessimism": notes.get("clock reconvergence pessimism", 0.0),
        "check": check,
        "slack": slack,
        "start_cell": data_part[0]["cell"],
        "end_cell": launch[-1]["cell"],
    }


def row(path):
    skew = "" if path["capture_clock"] is None else "%+.3f" % (path["capture_clock"] - path["launch_clock"])
    return [
        "%s (%s)" % (path["start"], path["start_unit"]),
        "%s (%s)" % (path["end"], path["end_unit"]),
        "%d (%d)" % (path["depth"], path["buffers"]),
        "%.3f" % path["cell"],
        "%.3f" % path["wire"],
        "%.3f / %s" % (path["launch_clock"], skew or "port"),
        "%.3f" % path["check"],
        "%+.3f" % path["slack"],
    ]


def table(title, paths):
    heads = ["start (unit)", "end (unit)", "depth (buffers)", "cell ns", "wire ns", "launch clock / skew ns",
             "setup or hold ns", "slack ns"]
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for cells in [heads] + [row(path) for path in paths]:
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst paths of full_clock_expanded reports (fields input_pins "
                                     "and fanout) as reStructuredText tables; exit 1 on a report it cannot read.")
    parser.add_argument("reports", nargs="+", type=Path, help="TITLE=REPORT")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    output = ["This table is written by scripts/path_table.py from the reports named in its title.", ""]
    try:
        for item in arguments.reports:
            title, _, name = str(item).partition("=")
            path = Path(name)
            paths = [parse_path(lines) for lines in split_paths(path.read_text())]
            if len(paths) < arguments.count:
                raise ReportError("%s: %d paths, %d wanted" % (path, len(paths), arguments.count))
            output.append(table("%s (%s)" % (title, path.name), paths[:arguments.count]))
            output.append("")
    except (OSError, ReportError) as error:
        print("FAIL path table: %s" % error)
        return 1
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
