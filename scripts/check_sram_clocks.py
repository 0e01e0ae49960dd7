#!/usr/bin/env python3
import argparse
import heapq
import re
import sys


class ParseError(Exception):
    pass


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.origin = (0.0, 0.0)
        self.directions = {}
        self.shapes = {}


def read_lef(paths, masters, routing_layers, vias):
    for path in paths:
        with open(path) as stream:
            lines = stream.read().splitlines()
        master = None
        pin = None
        via = None
        layer = None
        in_port = False
        in_obstruction = False
        in_definitions = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            try:
                if in_definitions:
                    in_definitions = [key] + words[1:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if key == "PROPERTYDEFINITIONS":
                    in_definitions = True
                    continue
                if via is not None:
                    if key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    elif key == "LAYER":
                        vias.setdefault(via, set()).add(words[1])
                    continue
                if master is None:
                    if key == "LAYER" and len(words) > 1:
                        layer = words[1]
                    elif key == "TYPE" and layer is not None and words[1] == "ROUTING":
                        if layer not in routing_layers:
                            routing_layers.append(layer)
                    elif key == "VIA" and len(words) > 1:
                        via = words[1]
                        vias[via] = set()
                    elif key == "MACRO":
                        master = Master(words[1])
                        masters[master.name] = master
                    continue
                if key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif in_obstruction:
                    if key == "END" and len(words) == 1:
                        in_obstruction = False
                elif pin is not None:
                    if in_port:
                        if key == "END" and len(words) == 1:
                            in_port = False
                        elif key == "LAYER":
                            layer = words[1]
                        elif key == "RECT":
                            x0, y0, x1, y1 = (float(word) for word in words[1:5])
                            master.shapes.setdefault(pin, []).append(
                                (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        elif key == "POLYGON":
                            values = [float(word) for word in words[1:words.index(";")]]
                            xs, ys = values[0::2], values[1::2]
                            master.shapes.setdefault(pin, []).append((layer, min(xs), min(ys), max(xs), max(ys)))
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        master.directions[pin] = words[1]
                    elif key == "PORT":
                        in_port = True
                elif key == "CLASS":
                    master.kind = words[1]
                elif key == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    master.origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    in_obstruction = True
            except (IndexError, ValueError):
                raise ParseError("%s:%d: unparsed LEF line %r" % (path, number, line.strip()))


# DEF

def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ParseError("no %s section" % name)
    return match.group(1)


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s+\S+\s+\S+\s+\))*)")


class Design:
    def __init__(self, path, masters, routing_layers, vias):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise ParseError("no distance units")
        self.scale = float(units.group(1))
        self.masters = masters
        self.routing_layers = routing_layers
        self.vias = dict(vias)
        if re.search(r"^VIAS\s+\d+\s*;", text, re.M):
            for words in statements(section(text, "VIAS")):
                if words[0] != "-":
                    raise ParseError("unparsed via %s" % " ".join(words[:4]))
                self.vias[words[1]] = {word for word in words if word in routing_layers}

        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-" or len(words) < 3:
                raise ParseError("unparsed component %s" % " ".join(words[:6]))
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                        raise ParseError("unparsed placement of %s" % words[1])
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            self.components[words[1]] = (words[2], place)

        self.port_directions = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                raise ParseError("unparsed pin %s" % " ".join(words[:6]))
            if "DIRECTION" in words:
                self.port_directions[words[1]] = words[words.index("DIRECTION") + 1]

        self.nets = {}
        self.net_of = {}
        self.routes = {}
        for statement in section(text, "NETS").split(";"):
            head = NET_HEAD.match(statement)
            if not head:
                if statement.strip():
                    raise ParseError("unparsed net %s" % " ".join(statement.split()[:6]))
                continue
            name = head.group(1)
            words = head.group(2).split()
            if len(words) % 4 or any(words[index] != "(" or words[index + 3] != ")" for index in range(0, len(words), 4)):
                raise ParseError("unparsed connections of net %s" % name)
            connections = [(words[index + 1], words[index + 2]) for index in range(0, len(words), 4)]
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name
            rest = statement[head.end():].strip()
            if rest and not rest.startswith("+"):
                raise ParseError("unparsed connections of net %s" % name)
            self.routes[name] = rest

    def master(self, instance):
        if instance not in self.components:
            raise ParseError("no component %s" % instance)
        name = self.components[instance][0]
        if name not in self.masters:
            raise ParseError("no LEF macro %s for %s" % (name, instance))
        return self.masters[name]

    def direction(self, connection):
        instance, pin = connection
        if instance == "PIN":
            if pin not in self.port_directions:
                raise ParseError("no direction for port %s" % pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.port_directions[pin], "INOUT")
        master = self.master(instance)
        if pin not in master.directions:
            raise ParseError("no pin %s on %s" % (pin, master.name))
        return master.directions[pin]

    def driver(self, net):
        drivers = [connection for connection in self.nets[net] if self.direction(connection) == "OUTPUT"]
        if len(drivers) != 1:
            raise ParseError("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0]

    def pin_shapes(self, instance, pin):
        """Shapes of an instance's pin on the die, in database units."""
        master = self.master(instance)
        place = self.components[instance][1]
        if place is None or master.size is None:
            raise ParseError("%s is not placed" % instance)
        x, y, orientation = place
        width, height = master.size
        shapes = []
        for layer, x0, y0, x1, y1 in master.shapes.get(pin, []):
            corners = []
            for u, v in ((x0, y0), (x1, y1)):
                u += master.origin[0]
                v += master.origin[1]
                u, v = {
                    "N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
                    "W": (height - v, u), "E": (v, width - u), "FW": (v, u), "FE": (height - v, width - u),
                }[orientation]
                corners.append((x + u * self.scale, y + v * self.scale))
            (a, b), (c, d) = corners
            shapes.append((layer, min(a, c), min(b, d), max(a, c), max(b, d)))
        if not shapes:
            raise ParseError("no shape for %s/%s" % (instance, pin))
        return shapes


# ROUTE GRAPH

def route_geometry(design, net):
    """Wire segments, vias and patch points of a routed net."""
    words = design.routes[net].split()
    segments = []
    vias = []
    points = []
    index = 0
    layer = None
    last = None
    routed = False
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                layer = words[index + 2]
                last = None
                index += 3
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN"):
                index += 3
            else:
                raise ParseError("net %s: unparsed keyword %s" % (net, keyword))
        elif word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise ParseError("net %s: unparsed point %s" % (net, " ".join(values)))
            x = last[0] if values[0] == "*" and last else float(values[0])
            y = last[1] if values[1] == "*" and last else float(values[1])
            if layer not in design.routing_layers:
                raise ParseError("net %s: unknown layer %s" % (net, layer))
            if last is not None:
                segments.append((layer, last[0], last[1], x, y))
            points.append((layer, x, y))
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                raise ParseError("net %s: unparsed patch" % net)
            index += 7
        elif word == "MASK" or word == "TAPERRULE" or word == "STYLE":
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in design.vias:
            if last is None:
                raise ParseError("net %s: via %s without a point" % (net, word))
            layers = sorted((name for name in design.vias[word] if name in design.routing_layers),
                            key=design.routing_layers.index)
            if len(layers) != 2 or layer not in layers:
                raise ParseError("net %s: via %s does not join %s to another layer" % (net, word, layer))
            other = layers[1] if layers[0] == layer else layers[0]
            vias.append((last[0], last[1], layer, other))
            points.append((other, last[0], last[1]))
            layer = other
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
        else:
            raise ParseError("net %s: unparsed route word %s" % (net, word))
    if not routed:
        raise ParseError("net %s has no route" % net)
    return segments, vias, points


def on_segment(segment, x, y):
    _, x0, y0, x1, y1 = segment
    if x0 == x1:
        return x == x0 and min(y0, y1) <= y <= max(y0, y1)
    if y0 == y1:
        return y == y0 and min(x0, x1) <= x <= max(x0, x1)
    raise ParseError("diagonal wire at %s %s" % (x0, y0))


def crossings(a, b):
    """Points where two wires of one layer meet without a shared end."""
    found = []
    for first, second in ((a, b), (b, a)):
        _, x0, y0, x1, y1 = first
        for x, y in ((x0, y0), (x1, y1)):
            if on_segment(second, x, y):
                found.append((x, y))
    _, ax0, ay0, ax1, ay1 = a
    _, bx0, by0, bx1, by1 = b
    if ax0 == ax1 and by0 == by1 and on_segment(a, ax0, by0) and on_segment(b, ax0, by0):
        found.append((ax0, by0))
    if ay0 == ay1 and bx0 == bx1 and on_segment(a, bx0, ay0) and on_segment(b, bx0, ay0):
        found.append((bx0, ay0))
    return found


def clamp(value, low, high):
    return min(max(value, low), high)


def path_length(design, net, source, sink):
    """Length in um of the shortest routed path from one pin to another."""
    segments, vias, points = route_geometry(design, net)
    nodes = set(points)
    for index, a in enumerate(segments):
        for b in segments[index + 1:]:
            if a[0] == b[0]:
                nodes.update((a[0], x, y) for x, y in crossings(a, b))

    # the point of each wire on a pin's layer nearest to the middle of a pin shape joins that shape
    terminals = []
    for instance, pin in (source, sink):
        shapes = design.pin_shapes(instance, pin)
        for layer, x0, y0, x1, y1 in shapes:
            for segment in segments:
                if segment[0] != layer:
                    continue
                _, sx0, sy0, sx1, sy1 = segment
                x = clamp((x0 + x1) / 2, min(sx0, sx1), max(sx0, sx1))
                y = clamp((y0 + y1) / 2, min(sy0, sy1), max(sy0, sy1))
                if x0 <= x <= x1 and y0 <= y <= y1:
                    nodes.add((layer, x, y))
        terminals.append({node for node in nodes if any(
            node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for layer, x0, y0, x1, y1 in shapes)})
    for (instance, pin), found in zip((source, sink), terminals):
        if not found:
            raise ParseError("the route of %s does not reach %s/%s" % (net, instance, pin))

    edges = {}
    for segment in segments:
        layer, x0, y0, x1, y1 = segment
        along = sorted((node for node in nodes if node[0] == layer and on_segment(segment, node[1], node[2])),
                       key=lambda node: (node[1], node[2]))
        for a, b in zip(along, along[1:]):
            length = abs(a[1] - b[1]) + abs(a[2] - b[2])
            edges.setdefault(a, []).append((b, length))
            edges.setdefault(b, []).append((a, length))
    for x, y, lower, upper in vias:
        a, b = (lower, x, y), (upper, x, y)
        edges.setdefault(a, []).append((b, 0.0))
        edges.setdefault(b, []).append((a, 0.0))

    distance = {node: 0.0 for node in terminals[0]}
    queue = [(0.0, node) for node in terminals[0]]
    heapq.heapify(queue)
    while queue:
        length, node = heapq.heappop(queue)
        if node in terminals[1]:
            return length / design.scale
        if length > distance.get(node, float("inf")):
            continue
        for neighbour, step in edges.get(node, []):
            if length + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = length + step
                heapq.heappush(queue, (length + step, neighbour))
    raise ParseError("the route of %s does not join %s/%s to %s/%s" % (net, source[0], source[1], sink[0], sink[1]))


def clock_source(design, driver, buffers, clock):
    """Walks from a buffer back to the clock port through buffers alone.
    Returns None, or the cell that stops the walk."""
    seen = set()
    instance = driver
    while instance != "PIN":
        master = design.master(instance)
        if not buffers.match(master.name):
            return "%s (%s)" % (instance, master.name)
        if instance in seen:
            return "a loop through %s" % instance
        seen.add(instance)
        inputs = [pin for pin, direction in master.directions.items() if direction == "INPUT"]
        if len(inputs) != 1 or (instance, inputs[0]) not in design.net_of:
            return "%s (%s) with no single connected input" % (instance, master.name)
        instance, pin = design.driver(design.net_of[(instance, inputs[0])])
    if pin != clock:
        return "the port %s" % pin
    return None


def main():
    parser = argparse.ArgumentParser(description="Routed wire from the last clock buffer to every SRAM clock pin "
                                     "of a DEF: a table, and exit 1 with a FAIL line on a pin over the limit, on a "
                                     "driver that is not a clock buffer fed from the clock port through buffers, "
                                     "or on anything unread.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--clock-pins", default=r"^[A-Z]_CLK$", help="SRAM clock pin names")
    parser.add_argument("--buffers", default=r"^sg13g2_buf_\d+$", help="clock buffer cells")
    parser.add_argument("--limit", type=float, required=True, help="um of routed wire")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    rows = []
    faults = []
    try:
        masters = {}
        routing_layers = []
        vias = {}
        read_lef(arguments.lef, masters, routing_layers, vias)
        if not routing_layers:
            raise ParseError("no routing layer in the LEF files")
        design = Design(arguments.def_file, masters, routing_layers, vias)
        clock_pins = re.compile(arguments.clock_pins)
        buffers = re.compile(arguments.buffers)
        macros = sorted(name for name, (master, _) in design.components.items()
                        if design.master(name).kind == "BLOCK")
        if not macros:
            raise ParseError("no SRAM in %s" % arguments.def_file)
        for macro in macros:
            master = design.master(macro)
            pins = sorted(pin for pin in master.directions if clock_pins.match(pin))
            if not pins:
                raise ParseError("no clock pin on %s (%s)" % (macro, master.name))
            for pin in pins:
                if (macro, pin) not in design.net_of:
                    raise ParseError("%s/%s is not connected" % (macro, pin))
                net = design.net_of[(macro, pin)]
                instance, driver_pin = design.driver(net)
                if instance == "PIN":
                    rows.append((macro, pin, "port", driver_pin, None, net))
                    faults.append("%s/%s is driven by the port %s, not by a clock buffer" % (macro, pin, driver_pin))
                    continue
                cell = design.master(instance).name
                stop = clock_source(design, instance, buffers, arguments.clock)
                if stop is not None:
                    faults.append("%s/%s is driven by %s (%s), which is not a clock buffer fed from %s through "
                                  "buffers: the walk stops at %s" % (macro, pin, instance, cell, arguments.clock, stop))
                try:
                    length = path_length(design, net, (instance, driver_pin), (macro, pin))
                except ParseError as error:
                    rows.append((macro, pin, cell, instance, None, net))
                    faults.append("%s/%s: %s" % (macro, pin, error))
                    continue
                rows.append((macro, pin, cell, instance, length, net))
                if length > arguments.limit:
                    faults.append("%s/%s takes %.1f um of routed wire from %s, over %.0f um" % (
                        macro, pin, length, instance, arguments.limit))
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("FAIL sram clocks: %s" % error)
        return 1

    print("%-28s %-6s %-14s %-28s %10s  %s" % ("macro", "pin", "driver cell", "driver", "wire um", "net"))
    for macro, pin, cell, instance, length, net in rows:
        print("%-28s %-6s %-14s %-28s %10s  %s" % (
            macro, pin, cell, instance, "-" if length is None else "%.1f" % length, net))
    for fault in faults:
        print("FAIL sram clocks: %s" % fault)
    if faults:
        return 1
    print("PASS sram clocks: %d clock pins of %d SRAMs, each at most %.0f um of routed wire from a clock buffer "
          "fed from %s" % (len(rows), len(macros), arguments.limit, arguments.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
