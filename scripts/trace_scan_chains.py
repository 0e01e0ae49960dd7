#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_LO", "L_HI", "A_DOUT", "B_DOUT"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTING_CELLS = re.compile(r"^sg13g2_inv")
SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"
# the layout's spare flip-flops sit on no chain, with SCE tied low
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[(){}\[\],.;=:])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise NetlistError("cannot read the netlist at %r" % text[position:position + 40])
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                self.items.append((kind, match.group(kind), match.start()))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("the netlist ends early")
        kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r" % (expected, value))
        self.index += 1
        return kind, value

    def offset(self):
        return self.items[self.index][2] if self.index < len(self.items) else None


class Netlist:
    """Flat gate-level module: instances with their pin nets, ports, and
    nets joined by assign statements."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.ports = {}
        self.parent = {}
        tokens = Tokens(self.text)
        while tokens.peek() is not None and tokens.peek() != "module":
            tokens.take()
        tokens.take("module")
        _, self.name = tokens.take()
        self.skip_statement(tokens)
        while tokens.peek() != "endmodule":
            word = tokens.peek()
            if word is None:
                raise NetlistError("no endmodule")
            if word in ("input", "output", "inout"):
                self.read_ports(tokens)
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement(tokens)
            elif word == "assign":
                self.read_assign(tokens)
            else:
                self.read_instance(tokens)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins, _) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    table = self.drivers if pin in OUTPUT_PINS else self.loads
                    table.setdefault(net, []).append((name, pin))

    @staticmethod
    def skip_statement(tokens):
        while tokens.take()[1] != ";":
            pass

    def read_range(self, tokens):
        tokens.take("[")
        _, high = tokens.take()
        tokens.take(":")
        _, low = tokens.take()
        tokens.take("]")
        return int(high), int(low)

    def read_ports(self, tokens):
        _, direction = tokens.take()
        bits = None
        if tokens.peek() == "[":
            bits = self.read_range(tokens)
        while True:
            _, name = tokens.take()
            if bits is None:
                self.ports[name] = direction
            else:
                step = 1 if bits[1] >= bits[0] else -1
                for bit in range(bits[0], bits[1] + step, step):
                    self.ports["%s[%d]" % (name, bit)] = direction
            if tokens.take()[1] == ";":
                return

    def read_net(self, tokens):
        kind, value = tokens.take()
        if kind == "constant":
            return []
        if kind == "symbol" and value == "{":
            nets = []
            while True:
                nets.extend(self.read_net(tokens))
                if tokens.take()[1] == "}":
                    return nets
        if kind not in ("name", "escaped"):
            raise NetlistError("unexpected %r in a connection" % value)
        if tokens.peek() == "[":
            tokens.take("[")
            _, bit = tokens.take()
            tokens.take("]")
            value = "%s[%s]" % (value, bit)
        return [value]

    def read_assign(self, tokens):
        tokens.take("assign")
        left = self.read_net(tokens)
        tokens.take("=")
        right = self.read_net(tokens)
        tokens.take(";")
        if len(left) != len(right):
            raise NetlistError("assign of %d bits to %d" % (len(right), len(left)))
        for one, other in zip(left, right):
            self.join(one, other)

    def read_instance(self, tokens):
        start = tokens.offset()
        _, cell = tokens.take()
        _, name = tokens.take()
        tokens.take("(")
        pins = {}
        while tokens.peek() != ")":
            tokens.take(".")
            _, pin = tokens.take()
            tokens.take("(")
            pins[pin] = [] if tokens.peek() == ")" else self.read_net(tokens)
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        if name in self.instances:
            raise NetlistError("instance %s appears twice" % name)
        self.instances[name] = (cell, pins, start)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, one, other):
        one = self.find(one)
        other = self.find(other)
        if one != other:
            self.parent[one] = other

    def port_net(self, port):
        if port not in self.ports:
            raise NetlistError("no port %s" % port)
        return self.find(port)

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


def scan_flops(netlist):
    return {name for name, (cell, pins, _) in netlist.instances.items()
            if SCAN_DATA in pins and SCAN_ENABLE in pins and not name.startswith(SPARE_PREFIX)}


def spare_flops(netlist):
    return sorted(name for name, (cell, pins, _) in netlist.instances.items()
                  if SCAN_DATA in pins and name.startswith(SPARE_PREFIX))


def destinations(netlist, net, flops, outputs):
    """Scan inputs and scan output ports that a net reaches through buffers
    and inverters, each with the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, index in outputs.items():
            if netlist.find(port) == net:
                found.append((("port", index), inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.instances[instance][0]
            if instance in flops and pin == SCAN_DATA:
                found.append((("flop", instance), inversions))
            elif PASS_CELLS.match(cell):
                for output in ("X", "Y"):
                    driven = netlist.pin_net(instance, output)
                    if driven is not None:
                        pending.append((driven, inversions + bool(INVERTING_CELLS.match(cell))))
    return found


def trace(netlist, chains):
    """Follows each chain from scan_in[i]; returns the chains and the faults."""
    flops = scan_flops(netlist)
    outputs = {"scan_out[%d]" % index: index for index in range(chains)}
    traced = []
    faults = []
    owner = {}
    for chain in range(chains):
        members = []
        inversions = 0
        net = netlist.port_net("scan_in[%d]" % chain)
        end = None
        while True:
            found = destinations(netlist, net, flops, outputs)
            if len(found) != 1:
                where = members[-1] if members else "scan_in[%d]" % chain
                if not found:
                    faults.append("chain %d broken after %d flip-flops: %s reaches no scan input or scan output" % (
                        chain, len(members), where))
                else:
                    faults.append("chain %d forks after %s into %s" % (
                        chain, where, ", ".join(str(item[0][1]) for item in found[:4])))
                break
            (kind, target), more = found[0]
            inversions += more
            if kind == "port":
                end = target
                if target != chain:
                    faults.append("chain %d crossed: from scan_in[%d] to scan_out[%d] through %d flip-flops" % (
                        chain, chain, target, len(members)))
                break
            if target in owner:
                faults.append("chain %d runs into %s, already on chain %d" % (chain, target, owner[target]))
                break
            owner[target] = chain
            members.append(target)
            net = netlist.pin_net(target, "Q")
            if net is None:
                net = netlist.pin_net(target, "Q_N")
                inversions += 1
            if net is None:
                faults.append("chain %d: %s has no output net" % (chain, target))
                break
        traced.append({"chain": chain, "flops": members, "inversions": inversions, "end": end})
    orphans = sorted(flops - set(owner))
    if orphans:
        faults.append("%d scan flip-flops on no chain from a scan input, such as %s" % (
            len(orphans), ", ".join(orphans[:3])))
    return traced, faults


def enable_faults(netlist, flops):
    """Every scan enable must come from the scan_en port through buffers and
    an even number of inverters."""
    parity = {netlist.port_net("scan_en"): 0, None: None}

    def reach(net):
        steps = []
        while net not in parity:
            drivers = netlist.drivers.get(net, [])
            cell = netlist.instances[drivers[0][0]][0] if len(drivers) == 1 else ""
            if not PASS_CELLS.match(cell) or len(steps) > 1000:
                parity[net] = None
                break
            steps.append((net, bool(INVERTING_CELLS.match(cell))))
            net = netlist.pin_net(drivers[0][0], "A")
        known = parity[net]
        for step, inverting in reversed(steps):
            known = None if known is None else known ^ inverting
            parity[step] = known
        return known

    faults = [flop for flop in sorted(flops) if reach(netlist.pin_net(flop, SCAN_ENABLE)) != 0]
    if faults:
        return ["%d scan enables not driven by scan_en through buffers, such as %s" % (len(faults), faults[0])]
    return []


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist from scan_in[i] to scan_out[i] through buffers, and writes their lengths as simulator arguments.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--arguments", help="file for the chain lengths and inversions as plusargs")
    parser.add_argument("--list", help="file for the flip-flops of every chain, in shift order")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        traced, faults = trace(netlist, arguments.chains)
        faults += enable_faults(netlist, scan_flops(netlist))
    except (OSError, NetlistError) as error:
        print("FAIL scan trace: %s" % error)
        sys.exit(2)

    print("chain  flip-flops  inversions  scan output")
    for chain in traced:
        end = "scan_out[%d]" % chain["end"] if chain["end"] is not None else "none"
        print("%5d  %10d  %10d  %s" % (chain["chain"], len(chain["flops"]), chain["inversions"], end))

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for chain in traced:
                for position, flop in enumerate(chain["flops"]):
                    handle.write("%d %d %s\n" % (chain["chain"], position, flop))
    if arguments.arguments:
        with open(arguments.arguments, "w") as handle:
            for chain in traced:
                handle.write("+chain_length%d=%d\n" % (chain["chain"], len(chain["flops"])))
                handle.write("+chain_invert%d=%d\n" % (chain["chain"], chain["inversions"] % 2))

    if faults:
        for fault in faults:
            print("FAIL scan trace: %s" % fault)
        sys.exit(1)
    lengths = [len(chain["flops"]) for chain in traced]
    print("PASS scan trace: %d chains of %d to %d flip-flops, %d in all, %d spare flip-flops (%s*) left out" % (
        len(traced), min(lengths), max(lengths), sum(lengths), len(spare_flops(netlist)), SPARE_PREFIX))


if __name__ == "__main__":
    main()
