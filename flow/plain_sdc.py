import argparse
import math
import re
import sys

INFINITE = {"INF": math.inf, "-INF": -math.inf}
DIGITS = 4


class Failure(Exception):
    pass


# TCL WORDS
def split_words(command):
    words, word, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise Failure(f"unbalanced brackets in: {command}")
    if word:
        words.append(word)
    return words


def read_commands(file_name):
    commands, pending = [], ""
    for line in open(file_name):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if line and not line.startswith("#"):
            commands.append(split_words(line))
    return commands


def objects(word):
    """[get_ports {a b}] gives ('ports', ['a', 'b']); a bare word is a clock."""
    found = re.fullmatch(r"\[(get_ports|get_clocks|get_pins)\s+(.*)\]", word)
    if not found:
        if re.fullmatch(r"[\w.$]+", word):
            return "clocks", [word]
        raise Failure(f"object list not understood: {word}")
    names = found.group(2).strip()
    if names.startswith("{") and names.endswith("}"):
        names = names[1:-1]
    return found.group(1)[4:], names.split()


def options(words, flags, values):
    """Flags without a value, options with one, and the words left over."""
    found, rest, index = {}, [], 0
    while index < len(words):
        word = words[index]
        if word in flags:
            found[word] = True
        elif word in values:
            index += 1
            found[word] = words[index]
        elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            raise Failure(f"option {word} not understood in: {' '.join(words)}")
        else:
            rest.append(word)
        index += 1
    return found, rest


def number(value):
    text = f"{float(value):.{DIGITS}f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


# SESSION FIGURES
def read_ports(file_name):
    ports = {}
    for line in open(file_name):
        fields = line.split()
        if fields and fields[0] == "port":
            values = {}
            for field in fields[3:]:
                key, value = field.split("=")
                values[key] = INFINITE[value] if value in INFINITE else float(value)
            ports[fields[1]] = (fields[2], values)
    if not ports:
        raise Failure(f"no port lines in {file_name}")
    return ports


def read_reference(file_name):
    fields = dict(line.split(None, 1) for line in open(file_name) if line.strip())
    return fields["reference_pin"].strip(), float(fields["late_ns"]), float(fields["early_ns"])


# SOURCE COMMENTS
def source_comment(sources, command, target, kind=None):
    """The comment lines right above the source command that names target, and its place.

    A multicycle path whose objects the source takes from Tcl variables is
    found by its kind and count (-setup 2) on a line that names a variable.
    """
    for number_of_file, file_name in enumerate(sources):
        lines = open(file_name).read().splitlines()
        for index, line in enumerate(lines):
            named = re.search(rf"\b{re.escape(target)}\b", line)
            by_variable = kind and f" {kind} " in line + " " and " $" in line
            if line.startswith(command + " ") and (named or by_variable):
                comment = []
                above = index - 1
                while above >= 0 and lines[above].startswith("#"):
                    if not re.fullmatch(r"# [A-Z0-9 ]+", lines[above]):
                        comment.insert(0, lines[above])
                    above -= 1
                if comment:
                    return comment, (number_of_file, index)
    raise Failure(f"no comment found above {command} on {target} in {' '.join(sources)}")


# PORT LISTS
def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_list(names, every_port, order):
    """Ports by bus, a whole bus as name[*], in the order the source names them."""
    members = {}
    for port in every_port:
        members.setdefault(bus_name(port), set()).add(port)
    chosen = {}
    for port in names:
        chosen.setdefault(bus_name(port), set()).add(port)
    words = []
    for bus in sorted(chosen, key=lambda bus: (order(bus), bus)):
        if chosen[bus] == members[bus] and len(members[bus]) > 1:
            words.append(f"{bus}[*]")
        elif chosen[bus] == members[bus]:
            words.append(bus)
        else:
            words.extend(sorted(chosen[bus], key=lambda port: int(re.search(r"\[(\d+)\]$", port).group(1))))
    if len(words) == 1 and "[" not in words[0]:
        return f"[get_ports {words[0]}]"
    return "[get_ports {" + " ".join(words) + "}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="write_sdc of the session")
    parser.add_argument("--reference", required=True, help="reference register and its clock arrival")
    parser.add_argument("--ports", required=True, help="port timing of the session")
    parser.add_argument("--source", action="append", required=True, help="the flow's SDC files, for comments")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.ports)
    reference_pin, late, early = read_reference(arguments.reference)
    # ports are listed in the order that the source's port lists give
    source_text = "\n".join(line for name in arguments.source for line in open(name)
                            if "get_ports" in line and not line.startswith("set_case_analysis"))

    def order(bus):
        found = re.search(rf"(?<![\w]){re.escape(bus)}(?![\w])", source_text)
        return found.start() if found else len(source_text)

    inputs = sorted(name for name, (direction, _) in ports.items() if direction == "input")
    outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output")

    # SORT THE COMMANDS
    clock_lines, derate_lines, mode_lines, exception_lines, limit_lines = [], [], [], [], []
    drivers, loads = {}, {}
    delays = {"input": {}, "output": {}}
    period, uncertainty = None, {"setup": 0.0, "hold": 0.0}
    clock_name = None
    for words in read_commands(arguments.raw):
        command, arguments_left = words[0], words[1:]
        # the chip names its own design
        if command == "current_design":
            continue
        if command == "create_clock":
            found, rest = options(arguments_left, set(), {"-name", "-period", "-waveform"})
            clock_name, period = found["-name"], float(found["-period"])
            _, sources = objects(rest[0])
            line = f"create_clock -name {clock_name} -period {number(period)}"
            waveform = found.get("-waveform", "{0 %s}" % (period / 2)).strip("{}").split()
            if abs(float(waveform[0])) > 1e-9 or abs(float(waveform[1]) - period / 2) > 1e-9:
                line += " -waveform {" + " ".join(number(edge) for edge in waveform) + "}"
            clock_lines.append(f"{line} [get_ports {' '.join(sources)}]")
        elif command == "set_clock_uncertainty":
            found, rest = options(arguments_left, {"-setup", "-hold"}, set())
            value = float(rest[0])
            _, clocks = objects(rest[1])
            for side in ("setup", "hold"):
                if f"-{side}" in found or not ("-setup" in found or "-hold" in found):
                    uncertainty[side] = value
                    clock_lines.append(f"set_clock_uncertainty -{side} {number(value)} [get_clocks {' '.join(clocks)}]")
        elif command == "set_propagated_clock":
            _, clocks = objects(arguments_left[0])
            clock_lines.append(f"set_propagated_clock [get_clocks {' '.join(clocks)}]")
        elif command == "set_timing_derate":
            found, rest = options(arguments_left, {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-data", "-clock"}, set())
            side = "-early" if "-early" in found else "-late"
            kinds = [kind for kind in ("-cell_delay", "-net_delay", "-cell_check") if kind in found]
            # the session writes a cell and net derate with no type, which other
            # timers read as a derate of the timing checks too
            kinds = kinds or ["-cell_delay", "-net_delay"]
            paths = [path for path in ("-data", "-clock") if path in found]
            derate_lines.append(" ".join(["set_timing_derate", side, number(rest[0])] + kinds + paths))
        elif command == "set_case_analysis":
            value = arguments_left[0]
            _, names = objects(arguments_left[1])
            for name in names:
                comment, place = source_comment(arguments.source, "set_case_analysis", name)
                mode_lines.append((place, comment + [f"set_case_analysis {value} [get_ports {name}]"]))
        elif command == "set_driving_cell":
            found, rest = options(arguments_left, set(), {"-lib_cell", "-pin", "-input_transition_rise", "-input_transition_fall", "-library"})
            _, names = objects(rest[0])
            key = tuple(sorted(found.items()))
            for name in names:
                drivers.setdefault(key, []).append(name)
        elif command == "set_load":
            found, rest = options(arguments_left, {"-pin_load", "-wire_load"}, set())
            if "-wire_load" in found:
                raise Failure("a wire load on a port is not written")
            _, names = objects(rest[1])
            for name in names:
                loads.setdefault(float(rest[0]), []).append(name)
        elif command in ("set_input_delay", "set_output_delay"):
            found, rest = options(arguments_left, {"-min", "-max", "-add_delay"}, {"-clock", "-reference_pin"})
            _, clocks = objects(found["-clock"])
            _, names = objects(rest[1])
            reference = objects(found["-reference_pin"])[1][0] if "-reference_pin" in found else None
            if reference is not None and reference != reference_pin:
                raise Failure(f"{command} counts from {reference}, the session measured {reference_pin}")
            sides = [side for side in ("max", "min") if f"-{side}" in found] or ["max", "min"]
            direction = "input" if command == "set_input_delay" else "output"
            for name in names:
                for side in sides:
                    delays[direction][(name, side)] = (clocks[0], float(rest[0]), reference)
        elif command == "set_max_transition":
            found, rest = options(arguments_left, {"-clock_path", "-data_path", "-rise", "-fall"}, set())
            if rest[1] == "[current_design]":
                target = rest[1]
            else:
                kind, names = objects(rest[1])
                if kind != "clocks":
                    raise Failure(f"a slew limit on {kind} is not written: {' '.join(words)}")
                target = f"[get_clocks {' '.join(names)}]"
            flags = [flag for flag in ("-clock_path", "-data_path", "-rise", "-fall") if flag in found]
            limit_lines.append(" ".join(["set_max_transition"] + flags + [number(rest[0]), target]))
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            line = " ".join(words)
            line = re.sub(r"\[get_ports \{([^ }]+)\}\]", r"[get_ports \1]", line)
            line = re.sub(r"(-from|-to|-through) (\[get_ports \S+\]) ([\d.]+)$", r"\3 \1 \2", line)
            target = re.search(r"-(?:from|to|through) \[(?:list \[)?get_\w+ \{?([^ }\]]+)", line)
            if not target:
                raise Failure(f"exception without an object: {line}")
            flag = re.search(r" (-setup|-hold) ", line)
            count = re.search(r" (\d+)$", line)
            kind = flag and count and f"{flag.group(1)} {count.group(1)}"
            comment, place = source_comment(arguments.source, command, target.group(1), kind)
            exception_lines.append((place, comment + [re.sub(r"([\d]+\.\d+)", lambda found: number(found.group(1)), line)]))
        else:
            raise Failure(f"command not understood: {' '.join(words)}")
    if period is None:
        raise Failure("no clock in the session's constraints")

    # PLAIN PORT DELAYS
    # an input holds the reference register's arrival, late for -max and early
    # for -min; an output is taken back from its required time, which also
    # holds the clock path its launching register shares with the reference
    plain = {"input": {}, "output": {}}
    credit = 0.0
    for direction in ("input", "output"):
        for (name, side), (clock, value, reference) in delays[direction].items():
            if reference is None:
                plain[direction][(name, side)] = (clock, value)
                continue
            timing = ports[name][1]
            if direction == "input":
                expected = value + (late if side == "max" else early)
                arrivals = [timing[f"arrival_{side}_{edge}"] for edge in ("rise", "fall")]
                measured = max(arrivals) if side == "max" else min(arrivals)
                if math.isfinite(measured) and abs(measured - expected) > 0.5e-4:
                    raise Failure(f"{name} arrives at {measured}, not at {expected}")
                plain[direction][(name, side)] = (clock, expected)
            else:
                expected = value - (early if side == "max" else late)
                if side == "max":
                    required = min(timing[f"required_max_{edge}"] for edge in ("rise", "fall"))
                    measured = period - uncertainty["setup"] - required
                    shared = expected - measured
                else:
                    required = max(timing[f"required_min_{edge}"] for edge in ("rise", "fall"))
                    measured = uncertainty["hold"] - required
                    shared = measured - expected
                if not math.isfinite(required):
                    measured, shared = expected, 0.0
                if not -0.5e-4 <= shared <= 0.2:
                    raise Failure(f"{name} {side}: a shared clock path of {shared:.4f} ns is out of range")
                credit = max(credit, shared)
                plain[direction][(name, side)] = (clock, measured)

    # WRITE
    lines = [
        f"# Generated by flow/plain_sdc.py from the flow's timing of the final layout,",
        f"# mode {arguments.mode} at the {arguments.corner} corner",
        "",
        "# CLOCK",
    ] + clock_lines + ["", "# DERATES"] + derate_lines
    if mode_lines:
        lines += ["", "# MODE"] + [line for _, group in sorted(mode_lines) for line in group]
    if limit_lines:
        lines += ["", "# TRANSITION LIMITS"] + limit_lines
    lines += ["", "# DRIVERS AND LOADS"]
    for key, names in drivers.items():
        found = dict(key)
        words = ["set_driving_cell", "-lib_cell", found["-lib_cell"]]
        if "-library" in found:
            words += ["-library", found["-library"]]
        if "-pin" in found:
            words += ["-pin", found["-pin"].strip("{}")]
        for edge in ("rise", "fall"):
            transition = found.get(f"-input_transition_{edge}")
            if transition is not None and float(transition) != 0.0:
                words += [f"-input_transition_{edge}", number(transition)]
        target = "[all_inputs]" if sorted(names) == inputs else port_list(names, inputs, order)
        lines.append(" ".join(words + [target]))
    for value, names in loads.items():
        target = "[all_outputs]" if sorted(names) == outputs else port_list(names, outputs, order)
        lines.append(f"set_load -pin_load {number(value)} {target}")

    lines += [
        "",
        "# PORT BUDGETS",
        "# Every delay counts from the clock edge at clk. The budgets count from the",
        "# clock arrival at the register nearest the mean, here",
        f"# {number(late)} ns late and {number(early)} ns early, and each delay holds it.",
    ]
    if credit > 0.0:
        lines += [
            "# Output delays also give back the clock path that each launching register",
            f"# shares with the register at the mean, up to {number(credit)} ns.",
        ]
    for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
        groups = {}
        for (name, side), (clock, value) in plain[direction].items():
            groups.setdefault(name, {})[side] = (clock, round(value, DIGITS))
        by_value = {}
        for name, sides in groups.items():
            by_value.setdefault(tuple(sorted(sides.items())), []).append(name)
        every_port = inputs if direction == "input" else outputs
        for key, names in sorted(by_value.items(), key=lambda item: min(order(bus_name(name)) for name in item[1])):
            if direction == "output" and sorted(names) == outputs:
                target = "[all_outputs]"
            else:
                target = port_list(names, every_port, order)
            for side, (clock, value) in sorted(key, key=lambda item: item[0] != "max"):
                lines.append(f"{command} -clock {clock} -{side} {number(value)} {target}")

    if exception_lines:
        lines += ["", "# EXCEPTIONS"] + [line for _, group in sorted(exception_lines) for line in group]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    count = sum(len(value) for value in plain.values())
    print(f"wrote {arguments.output}: {count} port delays, output credit {number(credit)} ns")


if __name__ == "__main__":
    try:
        main()
    except (Failure, KeyError, IndexError, ValueError) as error:
        print(f"FAIL plain sdc: {error}", file=sys.stderr)
        sys.exit(1)
