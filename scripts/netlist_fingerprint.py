#!/usr/bin/env python3
"""Fingerprint of a flat gate-level netlist, and its comparison with a fingerprint on file.

The fingerprint holds the cell count of each cell type and a structural hash
of the connectivity. The hash does not read the names of nets, nor the names
of instances that the synthesizer invents (``_12345_``): it refines labels in
the manner of Weisfeiler and Lehman over the graph of instances and net bits.
An instance starts from its cell type, and from its own name only where the
name comes from the RTL (registers, clock gate cells, macros); a net bit starts
from its port's name and bit, or from its constant, or from nothing. In each
round an instance takes the labels of the net bits on its pins, by pin, and a
net bit the labels of the instance pins on it. The rounds stop when a round
splits no class, and the hash is taken over the labels of that round. The
plain md5 of the file is written for information and never compared.

    netlist_fingerprint.py NETLIST [--source TEXT] [--output FILE]
    netlist_fingerprint.py NETLIST --reference FILE

The first writes the fingerprint (to standard output without --output); the
second computes it and compares it with FILE: exit 0 and a PASS line when they
agree, exit 1 with a FAIL line for each difference (cell counts by type,
structure, ports, instance and net counts), exit 2 for a netlist that cannot
be read.
"""

import argparse
import collections
import hashlib
import re
import struct
import sys

VERSION = 1
INVENTED = r"_\d+_"
MAX_ROUNDS = 400

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};:,.=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    return found


def constant_bits(text):
    """The bits of a sized constant, most significant first."""
    size, _, rest = text.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz?" else "0")
    return [f"const:{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (name, direction, msb, lsb or None)
        self.ranges = {}  # name: (msb, lsb) of vectors
        self.directions = {}
        self.instances = []  # (cell, name, [(pin, [bit, ...])])

    def bits_of(self, name, select=None):
        if select is not None:
            msb, lsb = select
            if name not in self.ranges:
                raise NetlistError(f"{name} is not a vector")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, items):
        self.items, self.at = items, 0

    def peek(self, offset=0):
        return self.items[self.at + offset] if self.at + offset < len(self.items) else (None, None)

    def take(self, value=None):
        if self.at >= len(self.items):
            raise NetlistError("unexpected end of file")
        item = self.items[self.at]
        if value is not None and item[1] != value:
            raise NetlistError(f"expected {value!r}, found {item[1]!r}")
        self.at += 1
        return item

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                self.take("]")
                return module.bits_of(value, (msb, lsb))
            return module.bits_of(value)
        raise NetlistError(f"unexpected {value!r} in a connection")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        order = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError("no endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range()
                while True:
                    name = self.take()[1]
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.directions[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("an assign of unequal widths")
                for a, b in zip(left, right):
                    module.instances.append(("$assign", f"$assign{len(module.instances)}", [("Y", [a]), ("A", [b])]))
            elif kind == "name":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameters on an instance of {cell}")
                name = self.take()[1]
                self.take("(")
                pins = []
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    pins.append((pin, bits))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"unexpected {value!r}")
        for name in order:
            if name not in module.directions:
                raise NetlistError(f"port {name} has no direction")
            msb, lsb = module.ranges.get(name, (None, None))
            module.ports.append((name, module.directions[name], msb, lsb))
        return module


def read(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    items = tokens(text)
    parser = Parser(items)
    modules = []
    while parser.peek()[1] is not None:
        modules.append(parser.module())
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules, where a flat netlist has one")
    return modules[0], text


def digest(data):
    return struct.unpack("<Q", hashlib.blake2b(data, digest_size=8).digest())[0]


def word(text):
    return digest(text.encode())


def structure(module, invented):
    """(hash, rounds, classes, anchored instances, net bits) of the connectivity."""
    pattern = re.compile(invented)
    port_bits = set()
    for name, _, _, _ in module.ports:
        port_bits.update(module.bits_of(name))
    nets = {}  # bit: index
    net_label = []

    def net(bit):
        if bit not in nets:
            nets[bit] = len(net_label)
            if bit.startswith("const:"):
                net_label.append(word(bit))
            elif bit in port_bits:
                net_label.append(word(f"port:{bit}"))
            else:
                net_label.append(word("net"))
        return nets[bit]

    for bit in sorted(port_bits):
        net(bit)
    instance_label, instance_pins = [], []
    net_pins = collections.defaultdict(list)
    anchored = 0
    for cell, name, pins in module.instances:
        anchor = not cell.startswith("$") and not pattern.fullmatch(name)
        anchored += anchor
        index = len(instance_label)
        instance_label.append(word(f"cell:{cell}" + (f"|name:{name}" if anchor else "")))
        connected = []
        for pin, bits in pins:
            for position, bit in enumerate(bits):
                pin_word = word(f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin)
                connected.append((pin_word, net(bit)))
                net_pins[nets[bit]].append((index, pin_word))
        connected.sort()
        instance_pins.append(connected)
    net_lists = [net_pins.get(index, []) for index in range(len(net_label))]

    classes = len(set(instance_label)) + len(set(net_label))
    rounds = 0
    while rounds < MAX_ROUNDS:
        new_instances = [
            digest(struct.pack(f"<{1 + 2 * len(pins)}Q", label, *[value for pin, bit in pins for value in (pin, net_label[bit])]))
            for label, pins in zip(instance_label, instance_pins)]
        new_nets = [
            digest(struct.pack(f"<{1 + 2 * len(pins)}Q", label, *sorted_pairs(pins, instance_label)))
            for label, pins in zip(net_label, net_lists)]
        rounds += 1
        count = len(set(new_instances)) + len(set(new_nets))
        instance_label, net_label = new_instances, new_nets
        if count == classes:
            break
        classes = count
    labels = sorted(instance_label) + [0] + sorted(net_label)
    whole = hashlib.sha256(struct.pack(f"<{len(labels)}Q", *labels)).hexdigest()
    return whole, rounds, classes, anchored, len(net_label)


def sorted_pairs(pins, instance_label):
    return [value for pair in sorted((instance_label[index], pin) for index, pin in pins) for value in pair]


def fingerprint(path, source, invented):
    module, text = read(path)
    whole, rounds, classes, anchored, bits = structure(module, invented)
    counts = collections.Counter(cell for cell, _, _ in module.instances)
    generator = re.search(r"generated-by: ([^*\n]*?)\s*(\*/|$)", text, re.M)
    lines = [f"# generated by scripts/netlist_fingerprint.py {VERSION} from {source or path}"
             + (f", written by {generator[1]}" if generator else "")]
    lines.append(f"md5 {hashlib.md5(text.encode(errors='surrogateescape')).hexdigest()} (information only, not compared)")
    lines.append(f"module {module.name}")
    for name, direction, msb, lsb in module.ports:
        lines.append(f"port {name} {direction}" + (f" [{msb}:{lsb}]" if msb is not None else ""))
    lines.append(f"instances {len(module.instances)}")
    lines.append(f"anchored_instances {anchored}")
    lines.append(f"net_bits {bits}")
    lines.append(f"structure {whole} ({rounds} rounds, {classes} classes)")
    for cell in sorted(counts):
        lines.append(f"cell {cell} {counts[cell]}")
    return "\n".join(lines) + "\n"


def entries(text):
    """{key: value} of the compared lines."""
    found = {}
    for line in text.splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("md5 "):
            continue
        parts = line.split()
        if parts[0] in ("cell", "port"):
            key, value = f"{parts[0]} {parts[1]}", " ".join(parts[2:])
        else:
            key, value = parts[0], " ".join(parts[1:])
        if key in found:
            raise NetlistError(f"{key} twice")
        found[key] = value
    return found


def compare(reference_text, text, reference):
    old, new = entries(reference_text), entries(text)
    lines = []
    for key in sorted(old.keys() | new.keys(), key=lambda key: (key.split()[0] != "structure", key)):
        before, after = old.get(key, "none"), new.get(key, "none")
        if before == after:
            continue
        kind = key.split()[0]
        if kind == "structure":
            lines.append(f"FAIL fingerprint: structure {after.split()[0][:16]}, on file {before.split()[0][:16]}")
        elif kind == "cell":
            change = (int(after) if after != "none" else 0) - (int(before) if before != "none" else 0)
            lines.append(f"FAIL fingerprint: {key} count {before} on file, now {after} ({change:+d})")
        else:
            lines.append(f"FAIL fingerprint: {key} is {after}, on file {before}")
    md5 = [line.split()[1] for text_ in (reference_text, text) for line in text_.splitlines() if line.startswith("md5 ")]
    if len(md5) == 2:
        print(f"md5 {md5[1]}, {'the same as' if md5[0] == md5[1] else 'not'} the one on file (information only)")
    cells = sum(int(value) for key, value in new.items() if key.startswith("cell "))
    if lines:
        print("\n".join(lines))
        print(f"FAIL fingerprint: {len(lines)} differences from {reference}")
        return 1
    print(f"PASS fingerprint: {cells} cells of {sum(key.startswith('cell ') for key in new)} types and the structure "
          f"{new['structure'].split()[0][:16]} equal {reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--source", help="what the netlist is, for the first line (default: its path)")
    parser.add_argument("--output", help="write the fingerprint here")
    parser.add_argument("--reference", help="compare with this fingerprint")
    parser.add_argument("--invented", default=INVENTED, help=f"instance names that the synthesizer invents (default {INVENTED})")
    args = parser.parse_args()
    try:
        text = fingerprint(args.netlist, args.source, args.invented)
        reference_text = open(args.reference).read() if args.reference else None
        if args.output:
            with open(args.output, "w") as stream:
                stream.write(text)
        if reference_text is None:
            if not args.output:
                sys.stdout.write(text)
            return 0
        return compare(reference_text, text, args.reference)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL fingerprint: {args.netlist}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
