#!/usr/bin/env python3
import argparse
import math
import re
import sys

# SPECIFICATION FIGURES
UTILIZATION = 0.60
ASPECT = 1.5
MACRO_HALO = 20.0
CORRIDOR_HALO = 10.0
SOUTH_GAP = 40.0
HISTORY_CHANNEL = 80.0
STACK_GAP = 20.0
PREDICTOR_CHANNEL = 120.0
NORTH_GAP = 80.16  # between the macros of a north row
WEST_CHANNEL = 20.16  # between the west core edge and the north rows
CORRIDOR_WIDTH = 120.0
CORRIDOR_MIN_WIDTH = 80.0
CHANNEL_DENSITY = 40.0
PASSTHROUGH_DENSITY = 40.0
SIGNAL_LAYERS = "Metal1-Metal5"
SIDE_PIN_LAYER = "Metal3"
BUS_PIN_LAYER = "Metal4"
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SIDE_PIN_PITCH = 1.68
EAST_PIN_PITCH = 3.36
PIN_SNAP = 0.42  # Metal3 track pitch that the pin latitudes are rounded to
SUPPLY_PIN_LAYER = "TopMetal1"
BUS_PITCHES = (0.48, 0.96)

# The single-port master comes from the settings. Release 3.1 stacks its four
# single-port macros; the derivative sets them in two north rows.
TWO_PORT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ORIENTATIONS = {
    "stack": {"u_segment_ram": "FS", "u_difference_ram": "FS", "u_history_phase_ram": "N",
              "u_history_timing_ram": "FS", "u_state_ram": "N", "u_gain_ram": "FS"},
    "rows": {"u_segment_ram": "FS", "u_difference_ram": "FS", "u_history_phase_ram": "N",
             "u_history_timing_ram": "N", "u_state_ram": "N", "u_gain_ram": "N"},
}
STACK = ("u_history_phase_ram", "u_history_timing_ram", "u_state_ram", "u_gain_ram")  # north to south
# macros whose east halo is the corridor's, and the rows' gaps under soft blockages, west macro first
NARROW_HALOS = {"stack": ("u_difference_ram",), "rows": ("u_gain_ram", "u_history_timing_ram")}
GAPS = {"stack": (("u_segment_ram", "u_difference_ram"),),
        "rows": (("u_segment_ram", "u_difference_ram"), ("u_state_ram", "u_gain_ram"),
                 ("u_history_phase_ram", "u_history_timing_ram"))}
WEST_PORTS = ("cfg_", "smp_in_", "scan_", "clk", "rst_n")
EAST_PORTS = ("smp_out_", "rec_")
EDGES = ("west", "east", "south", "north")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbp")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
SPARE_PREFIX = "spare_"  # the layout's spare flip-flops sit on no chain
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_GATE_DISTANCE = 20.0  # um along x plus y, cell centers
CLOCK_GATE_CLEARANCE = 1.0  # um outside a keep-out that holds the centroid
# instance names below the settings' core_prefix
SYNCHRONIZER = r"u_reset_synchronizer\W"
SYNCHRONIZER_FIRST = r"u_reset_synchronizer\Wstage1\b"
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.05
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
HISTORY_WRITERS = r"u_history_port\.(phase_write_data|timing_write_data|history_address)\W"
# 64 write data bits for each RAM and the address, whose width follows the single-port depth
HISTORY_WRITE_DATA = 128
HISTORY_WRITER_SLACK = 10.0  # um that legalization may move a register out of its box
STAGES = ("south_stage", "north_stage")
STAGE_BITS = 196  # soft bits across the pass-through
# groups on the 6 x 4 grid: 18 as in release 2.0 for the stack, and as the
# derivative's first placement (run 38) found for the rows
SPARE_REGIONS = {"stack": 18, "rows": 17}


class InputError(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_pins(paths):
    """Signal pins of every cell: name to direction."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            cell = pins.setdefault(match.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if direction and not (use and use.group(1) in ("POWER", "GROUND")):
                    cell[pin.group(1)] = direction.group(1)
    return pins


def read_lef_pin_centers(paths):
    """Each pin's mean rectangle centre in its cell's own frame, by cell and pin."""
    centers = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            cell = centers.setdefault(match.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                rects = [[float(value) for value in rect] for rect in
                         re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))]
                if rects:
                    cell[pin.group(1)] = (sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects)),
                                          sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects)))
    return centers


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path, sizes):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise InputError("%s has no units or die area" % path)
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            width = int(count_x) * int(step_x) / self.scale
            self.rows.append((int(x) / self.scale, int(y) / self.scale, width))
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            tokens = entry.split()
            if len(tokens) < 3 or tokens[0] != "-":
                continue
            name, master = tokens[1], tokens[2]
            component = {"master": master, "placed": None, "halo": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM") and tokens[index + 1] == "(":
                    x, y = int(tokens[index + 2]) / self.scale, int(tokens[index + 3]) / self.scale
                    component["placed"] = (x, y, tokens[index + 5])
                if token == "HALO":
                    values = [value for value in tokens[index + 1:index + 6] if value != "SOFT"]
                    component["halo"] = [int(value) / self.scale for value in values[:4]]
            if master not in sizes:
                raise InputError("no LEF size for %s" % master)
            component["size"] = sizes[master]
            self.components[name] = component
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            tokens = entry.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            pin = {"layer": None, "placed": None, "supply": "POWER" in tokens or "GROUND" in tokens}
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    pin["layer"] = tokens[index + 1]
                if token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                    pin["placed"] = (int(tokens[index + 2]) / self.scale, int(tokens[index + 3]) / self.scale)
            self.pins[tokens[1]] = pin
        self.blockages = []
        for entry in section(text, "BLOCKAGES").split(";"):
            match = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                box = [int(value) / self.scale for value in match.groups()[1:]]
                self.blockages.append((match.group(1).split(), box))
        self.regions = {}
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS")):
            self.regions[match.group(1)] = [int(value) / self.scale for value in match.groups()[1:]]
        self.groups = {}
        for entry in section(text, "GROUPS").split(";"):
            tokens = entry.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            region = tokens[tokens.index("REGION") + 1] if "REGION" in tokens else None
            members = [token for token in tokens[2:] if not token.startswith("+") and token != region and token != "REGION"]
            self.groups[tokens[1]] = (region, members)
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if match:
                self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        # the small patches that the grid adds beside narrow via stacks for
        # the minimum area rules (SHAPE DRCFILL) are no straps
        self.special_layers = {layer for layer, width, shape in
                               re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?",
                                          section(text, "SPECIALNETS"))
                               if int(width) > 0 and shape != "DRCFILL"}

    def box(self, name):
        x, y, orientation = self.components[name]["placed"]
        width, height = self.components[name]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]

    def pin_position(self, name, pin, centers):
        """A cell pin's mean position on the die, or None without its shape."""
        component = self.components[name]
        offset = centers.get(component["master"], {}).get(pin)
        if offset is None or component["placed"] is None or component["placed"][2] not in ("N", "S", "FN", "FS"):
            return None
        x, y, orientation = component["placed"]
        width, height = component["size"]
        px = width - offset[0] if orientation in ("S", "FN") else offset[0]
        py = height - offset[1] if orientation in ("S", "FS") else offset[1]
        return x + px, y + py

    def core(self, row_height):
        if not self.rows:
            raise InputError("no rows")
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] for row in self.rows)
        return x0, y0, x1, max(row[1] for row in self.rows) + row_height


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        self.failed += not passed


def near(a, b, tolerance=0.005):
    return abs(a - b) <= tolerance


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(x, y, box, tolerance=1.0):
    """The edge of box (x0, y0, x1, y1) that a pin stands on, or None."""
    for edge, position, extreme in zip(EDGES, (x, x, y, y), (box[0], box[2], box[1], box[3])):
        if near(position, extreme, tolerance):
            return edge
    return None


def find_macros(placed, macros, prefix):
    """Each macro by its wrapper's instance, with or without a generate block between."""
    found = {}
    for instance, (master, orientation) in macros.items():
        pattern = re.escape(prefix + instance) + r"\W(\w+\W)?u_macro$"
        names = [name for name, component in placed.components.items()
                 if component["master"] == master and re.match(pattern, name)]
        if len(names) != 1:
            raise InputError("expected one %s for %s, found %d" % (master, instance, len(names)))
        found[instance] = names[0]
    return found


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed design: one PASS or FAIL line a check, exit 1 on a FAIL, 2 on an unreadable input.")
    parser.add_argument("--settings", action="append", required=True, help="flow settings, later files win")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF right after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--pins-reference", help="table of the pins that the block keeps, from scripts/pin_table.py")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--site-width", type=float, default=0.48)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        lef_pins = read_lef_pins(arguments.lef)
        pin_centers = read_lef_pin_centers(arguments.lef)
        start = Def(arguments.floorplan, sizes)
        placed = Def(arguments.placed, sizes)
        arrangement = settings.get("macro_arrangement", "stack")
        if arrangement not in ORIENTATIONS:
            raise InputError("macro_arrangement %s is neither the stack nor the rows" % arrangement)
        one_port = settings.get("one_port_master")
        if one_port not in sizes:
            raise InputError("one_port_master %s has no LEF size" % one_port)
        MACROS = {instance: (TWO_PORT if instance in ("u_segment_ram", "u_difference_ram") else one_port, orientation)
                  for instance, orientation in ORIENTATIONS[arrangement].items()}
        prefix = settings.get("core_prefix", "")
        macros = find_macros(placed, MACROS, prefix)
    except (OSError, InputError) as error:
        print("ERROR %s" % error)
        return 2
    checks = Checks()
    synchronizer = re.compile("^" + re.escape(prefix) + SYNCHRONIZER)
    synchronizer_first = re.compile("^" + re.escape(prefix) + SYNCHRONIZER_FIRST)
    history_writers = re.compile("^" + re.escape(prefix) + HISTORY_WRITERS)

    # SETTINGS
    expected = {
        "utilization": UTILIZATION, "aspect": ASPECT, "macro_halo": MACRO_HALO,
        "corridor_halo": CORRIDOR_HALO, "south_gap": SOUTH_GAP, "history_channel": HISTORY_CHANNEL,
        "corridor_width": CORRIDOR_WIDTH,
        "corridor_min_width": CORRIDOR_MIN_WIDTH, "channel_density": CHANNEL_DENSITY,
        "passthrough_density": PASSTHROUGH_DENSITY, "side_pin_pitch": SIDE_PIN_PITCH,
        "east_pin_pitch": EAST_PIN_PITCH,
    }
    if arrangement == "stack":
        expected.update({"stack_gap": STACK_GAP, "predictor_channel": PREDICTOR_CHANNEL})
    else:
        expected.update({"north_gap": NORTH_GAP, "west_channel": WEST_CHANNEL})
    wrong = [name for name, value in expected.items()
             if name not in settings or not near(float(settings[name]), value, 1e-9)]
    checks.report("settings", not wrong, "wrong or missing: %s" % ", ".join(wrong) if wrong else "floorplan figures as specified")
    layers = (settings.get("signal_layers"), settings.get("side_pin_layer"), settings.get("bus_pin_layer"))
    checks.report("layers", layers == (SIGNAL_LAYERS, SIDE_PIN_LAYER, BUS_PIN_LAYER),
                  "signals %s, side pins %s, bus pins %s" % layers)

    # OUTLINE
    x0, y0, x1, y1 = start.core(arguments.row_height)
    width, height = x1 - x0, y1 - y0
    instance_area = sum(component["size"][0] * component["size"][1] for component in start.components.values())
    utilization = instance_area / (width * height)
    checks.report("utilization", abs(utilization - UTILIZATION) <= 0.005,
                  "%.4f of a %.2f x %.2f um core at the floorplan" % (utilization, width, height))
    checks.report("aspect", abs(width / height - ASPECT) <= 0.01, "width over height %.4f" % (width / height))
    two_port_width, two_port_height = sizes[TWO_PORT]
    # the narrowest corridor still takes every soft-bit pin at one Metal4 track
    bus_bits = sum(1 for name in start.pins if name.startswith("sb_in["))
    narrowest = max(CORRIDOR_MIN_WIDTH, bus_bits * BUS_PITCHES[0])
    least = 2 * two_port_width + SOUTH_GAP + CORRIDOR_HALO + narrowest
    widest = "the south row"
    if arrangement == "rows" and WEST_CHANNEL + 2 * sizes[one_port][0] + NORTH_GAP + CORRIDOR_HALO + narrowest > least:
        least = WEST_CHANNEL + 2 * sizes[one_port][0] + NORTH_GAP + CORRIDOR_HALO + narrowest
        widest = "a north row"
    checks.report("width", bus_bits > 0 and width >= least,
                  "core %.2f um against the %.2f um of %s, halo and narrowest corridor (%.2f um, %d soft-bit pins)" % (
                      width, least, widest, narrowest, bus_bits))
    west_pins = sum(1 for name, pin in start.pins.items() if not pin["supply"] and name.startswith(WEST_PORTS))
    if arrangement == "stack":
        north_height = 4 * sizes[one_port][1] + HISTORY_CHANNEL + STACK_GAP + PREDICTOR_CHANNEL
    else:
        north_height = 2 * sizes[one_port][1] + HISTORY_CHANNEL
    least = two_port_height + 2 * MACRO_HALO + west_pins * SIDE_PIN_PITCH + north_height
    checks.report("height", west_pins > 0 and height >= least,
                  "core %.2f um against the %.2f um of the south row, %d west pins at %.2f um and the %s, with two halos" % (
                      height, least, west_pins, SIDE_PIN_PITCH, "stack" if arrangement == "stack" else "north rows"))
    core = (x0, y0, x1, y1)

    # MACROS
    boxes = {instance: placed.box(name) for instance, name in macros.items()}
    bad = ["%s %s" % (instance, placed.components[name]["placed"][2]) for instance, name in macros.items()
           if placed.components[name]["placed"][2] != MACROS[instance][1]]
    checks.report("orientation", not bad, ", ".join(bad) if bad else "south row MX, %s" % (
        "stack R0 and MX in turn" if arrangement == "stack" else "north rows R0"))

    # the corridor starts east of the easternmost macro's halo, up to a site,
    # and the stack stands centred between the west edge and the corridor
    macros_east = max(box[2] for box in boxes.values())
    site = arguments.site_width
    planned_x0 = core[0] + math.ceil((macros_east + CORRIDOR_HALO - core[0]) / site - 1e-6) * site
    planned_x1 = min(planned_x0 + CORRIDOR_WIDTH, core[2])
    rows = [
        ("south row west", near(boxes["u_segment_ram"][0], core[0]) and near(boxes["u_segment_ram"][1], core[1])),
        ("south row gap", near(boxes["u_difference_ram"][0] - boxes["u_segment_ram"][2], SOUTH_GAP)),
        ("south row level", near(boxes["u_difference_ram"][1], core[1])),
    ]
    if arrangement == "stack":
        stack_x0 = core[0] + math.floor((planned_x0 - core[0] - sizes[one_port][0]) / 2 / site + 0.5) * site
        rows += [
            ("stack x", all(near(boxes[instance][0], stack_x0) for instance in STACK)),
            ("stack north", near(boxes["u_history_phase_ram"][3], core[3])),
            ("history channel", near(boxes["u_history_phase_ram"][1] - boxes["u_history_timing_ram"][3], HISTORY_CHANNEL)),
            ("stack gap", near(boxes["u_history_timing_ram"][1] - boxes["u_state_ram"][3], STACK_GAP)),
            ("predictor channel", near(boxes["u_state_ram"][1] - boxes["u_gain_ram"][3], PREDICTOR_CHANNEL)),
        ]
        placed_as = "south row, stack at x %.2f, gaps and channels as planned" % stack_x0
    else:
        rows += [
            ("north rows west", near(boxes["u_history_phase_ram"][0], core[0] + WEST_CHANNEL)
             and near(boxes["u_state_ram"][0], core[0] + WEST_CHANNEL)),
            ("outer row north", near(boxes["u_history_phase_ram"][3], core[3]) and near(boxes["u_history_timing_ram"][3], core[3])),
            ("outer row gap", near(boxes["u_history_timing_ram"][0] - boxes["u_history_phase_ram"][2], NORTH_GAP)),
            ("history channel", near(boxes["u_history_phase_ram"][1] - boxes["u_state_ram"][3], HISTORY_CHANNEL)
             and near(boxes["u_history_timing_ram"][1] - boxes["u_gain_ram"][3], HISTORY_CHANNEL)),
            ("inner row gap", near(boxes["u_gain_ram"][0] - boxes["u_state_ram"][2], NORTH_GAP)),
        ]
        placed_as = "south row, north rows beside the west channel and flush north, gaps and history channel as planned"
    bad = [name for name, passed in rows if not passed]
    checks.report("rows", not bad, "off: %s" % ", ".join(bad) if bad else placed_as)

    # HALOS AND KEEP-OUTS
    bad = []
    for instance, name in macros.items():
        halo = placed.components[name]["halo"]
        want = [MACRO_HALO, MACRO_HALO, CORRIDOR_HALO if instance in NARROW_HALOS[arrangement] else MACRO_HALO, MACRO_HALO]
        if halo is None or any(not near(a, b) for a, b in zip(halo, want)):
            bad.append("%s %s" % (instance, halo))
    checks.report("halos", not bad, ", ".join(bad) if bad else "20 um, 10 on the corridor side of %s" % (
        " and ".join(NARROW_HALOS[arrangement])))
    keep_outs = []
    for instance, name in macros.items():
        left, bottom, right, top = placed.components[name]["halo"] or [0, 0, 0, 0]
        box = boxes[instance]
        keep_outs.append((instance, [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]))
    intruders = []
    for name, component in placed.components.items():
        if name in macros.values() or component["placed"] is None:
            continue
        box = placed.box(name)
        intruders += ["%s in %s" % (name, instance) for instance, keep_out in keep_outs if overlaps(box, keep_out)]
    checks.report("keep_outs", not intruders, "%d cells inside macro halos%s" % (
        len(intruders), ": " + ", ".join(intruders[:5]) if intruders else ""))
    # the 20 um between the stack's backs lies inside both halos, so the
    # keep-out check above covers it
    bare = []
    for west, east in GAPS[arrangement]:
        gap = [boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3]]
        if not any(box[0] <= gap[0] + 0.005 and box[1] <= gap[1] + 0.005 and box[2] >= gap[2] - 0.005
                   and box[3] >= gap[3] - 0.005 for kind, box in placed.blockages if "SOFT" in kind):
            bare.append("%s to %s" % (west, east))
    checks.report("gap_blockage", not bare, "gaps without a soft blockage: %s" % ", ".join(bare) if bare else
                  "%d gap%s under a soft blockage" % (len(GAPS[arrangement]), "s" if len(GAPS[arrangement]) > 1 else ""))

    # CORRIDOR
    regions = [placed.regions.get(name) for name in STAGES]
    if None in regions:
        checks.report("corridor", False, "pass-through regions missing")
        corridor = None
    else:
        corridor = [min(r[0] for r in regions), core[1], max(r[2] for r in regions), core[3]]
        corridor_width = corridor[2] - corridor[0]
        clear = not any(overlaps(keep_out, corridor) for instance, keep_out in keep_outs)
        problems = []
        if not (near(corridor[0], planned_x0) and near(corridor[2], planned_x1)):
            problems.append("planned x %.2f to %.2f" % (planned_x0, planned_x1))
        if corridor_width < CORRIDOR_MIN_WIDTH - 0.005:
            problems.append("under %.0f um" % CORRIDOR_MIN_WIDTH)
        if not clear:
            problems.append("crossed by a macro or halo")
        checks.report("corridor", not problems, "%.2f um wide at x %.2f to %.2f, %s" % (
            corridor_width, corridor[0], corridor[2], ", ".join(problems) if problems else "clear of macros and halos"))

    # PINS
    die = placed.die
    bad = []
    for name, pin in placed.pins.items():
        if pin["supply"]:
            continue
        if pin["placed"] is None or pin["layer"] is None:
            bad.append("%s unplaced" % name)
            continue
        x, y = pin["placed"]
        if name.startswith(WEST_PORTS):
            side, layer = near(x, die[0], 1.0), SIDE_PIN_LAYER
        elif name.startswith(EAST_PORTS):
            side, layer = near(x, die[2], 1.0), SIDE_PIN_LAYER
        elif name.startswith("sb_in"):
            side, layer = near(y, die[1], 1.0), BUS_PIN_LAYER
        elif name.startswith("sb_out"):
            side, layer = near(y, die[3], 1.0), BUS_PIN_LAYER
        else:
            bad.append("%s on no planned edge" % name)
            continue
        if not side or pin["layer"] != layer:
            bad.append("%s at %.2f %.2f on %s" % (name, x, y, pin["layer"]))
    checks.report("pin_sides", not bad and placed.pins, "%d of %d pins off their edge or layer%s" % (
        len(bad), len(placed.pins), ": " + ", ".join(bad[:5]) if bad else ""))
    if arguments.pins_reference:
        # every pin keeps the reference's edge, layer and rank along the edge;
        # the reference's edges are the extremes of its own coordinates
        with open(arguments.pins_reference) as table:
            rows = [line.strip().split(",") for line in table if line.strip() and not line.startswith("#")]
        if rows[:1] != [["pin", "layer", "x_um", "y_um"]] or len(rows) < 2 or any(len(row) != 4 for row in rows):
            print("ERROR %s is not a pin table" % arguments.pins_reference)
            return 2
        reference = {row[0]: (row[1], float(row[2]), float(row[3])) for row in rows[1:]}
        xs = [x for layer, x, y in reference.values()]
        ys = [y for layer, x, y in reference.values()]
        reference_edges = {}
        for name, (layer, x, y) in reference.items():
            edge = pin_edge(x, y, (min(xs), min(ys), max(xs), max(ys)))
            if edge is None:
                print("ERROR %s: %s at %.3f %.3f is on no edge" % (arguments.pins_reference, name, x, y))
                return 2
            reference_edges[name] = (edge, layer, y if edge in ("west", "east") else x)
        placed_edges = {}
        for name, pin in placed.pins.items():
            if pin["supply"] or pin["placed"] is None:
                continue
            x, y = pin["placed"]
            edge = pin_edge(x, y, die)
            placed_edges[name] = (edge, pin["layer"], y if edge in ("west", "east") else x)
        problems = ["%s missing" % name for name in reference_edges if name not in placed_edges]
        problems += ["%s is new" % name for name in placed_edges if name not in reference_edges]
        for name, (edge, layer, position) in reference_edges.items():
            if name not in placed_edges:
                continue
            if placed_edges[name][0] != edge:
                problems.append("%s on %s, was on the %s edge" % (
                    name, "the %s edge" % placed_edges[name][0] if placed_edges[name][0] else "no edge", edge))
            if placed_edges[name][1] != layer:
                problems.append("%s on %s, was %s" % (name, placed_edges[name][1], layer))
        for edge in EDGES:
            now = [name for position, name in sorted((entry[2], name) for name, entry in placed_edges.items() if entry[0] == edge)]
            before = [name for position, name in sorted((entry[2], name) for name, entry in reference_edges.items() if entry[0] == edge)]
            # ranks among the pins that both put on this edge
            common = set(now) & set(before)
            now = [name for name in now if name in common]
            before = [name for name in before if name in common]
            rank = next((index for index, (a, b) in enumerate(zip(now, before)) if a != b), None)
            if rank is not None:
                problems.append("%s edge out of order from rank %d, %s where %s was" % (edge, rank, now[rank], before[rank]))
        counts = ", ".join("%d %s" % (sum(1 for entry in reference_edges.values() if entry[0] == edge), edge) for edge in EDGES)
        checks.report("release_pins", not problems, "%d pins against %s (%s)%s" % (
            len(reference_edges), arguments.pins_reference, counts,
            ": " + ", ".join(problems[:5]) if problems else ", each on its edge and layer in the same order"))

    # PIN PITCH
    # each side's pins stand at its own pitch, give or take the track snap of
    # each latitude
    problems = []
    spacing = []
    for edge, prefixes, pitch in (("west", WEST_PORTS, SIDE_PIN_PITCH), ("east", EAST_PORTS, EAST_PIN_PITCH)):
        ys = sorted(pin["placed"][1] for name, pin in placed.pins.items()
                    if not pin["supply"] and pin["placed"] is not None and name.startswith(prefixes))
        steps = [b - a for a, b in zip(ys, ys[1:])]
        if not steps:
            problems.append("%d %s pins" % (len(ys), edge))
            continue
        off = [step for step in steps if abs(step - pitch) > PIN_SNAP + 0.005]
        if off:
            problems.append("%d of %d %s steps off %.2f um, first %.2f" % (len(off), len(steps), edge, pitch, off[0]))
        spacing.append("%d %s pins %.2f to %.2f um apart" % (len(ys), edge, min(steps), max(steps)))
    checks.report("pin_pitch", not problems, ", ".join(problems) if problems else
                  "%s (%.2f and %.2f within %.2f)" % (", ".join(spacing), SIDE_PIN_PITCH, EAST_PIN_PITCH, PIN_SNAP))

    bits = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in placed.pins if name.startswith("sb_in["))
    problems = []
    xs = []
    for bit in bits:
        south = placed.pins.get("sb_in[%d]" % bit, {}).get("placed")
        north = placed.pins.get("sb_out[%d]" % bit, {}).get("placed")
        if south is None or north is None or not near(south[0], north[0]):
            problems.append("bit %d not aligned" % bit)
        if south is not None:
            xs.append(south[0])
    steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
    if len(steps) != 1 or not any(near(step, pitch) for step in steps for pitch in BUS_PITCHES):
        problems.append("steps %s" % sorted(steps))
    if corridor and xs and (min(xs) < corridor[0] or max(xs) > corridor[2]):
        problems.append("pins outside the corridor")
    checks.report("bus_order", len(bits) == 196 and not problems,
                  "%d bits, %s" % (len(bits), ", ".join(problems) if problems else "aligned, bit 0 westmost, in the corridor"))

    # SCAN
    plain = [name for name, component in placed.components.items()
             if PLAIN_FLOPS.match(component["master"]) and not synchronizer.match(name)]
    scan = sum(1 for component in placed.components.values() if SCAN_FLOPS.match(component["master"]))
    checks.report("scan_flops", not plain and scan > 0, "%d scan flip-flops, %d plain ones outside the synchronizer%s" % (
        scan, len(plain), ": " + ", ".join(plain[:5]) if plain else ""))

    # CHAINS
    # each scan flip-flop's scan data is traced back through buffers and
    # inverters to the flip-flop or port that drives it
    driver = {}
    net_of = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in OUTPUT_PINS:
                driver[net] = (inst, pin)

    def source(net):
        seen = 0
        while net in driver and seen < 100:
            inst, pin = driver[net]
            if inst == "PIN" or not PASS_CELLS.match(placed.components[inst]["master"]):
                return inst, pin
            net = net_of.get((inst, "A"))
            seen += 1
        return None

    scan_flops = {name for name, component in placed.components.items()
                  if SCAN_FLOPS.match(component["master"]) and not name.startswith(SPARE_PREFIX)}
    lengths = []
    problems = []
    visited = set()
    for chain in range(SCAN_CHAINS):
        net = next((net for net, pins in placed.nets.items() if ("PIN", "scan_out[%d]" % chain) in pins), None)
        head = source(net) if net else None
        ends = []
        length = 0
        while head and head[0] in scan_flops and head[0] not in visited:
            visited.add(head[0])
            ends = [ends[0] if ends else head[0], head[0]]
            length += 1
            head = source(net_of.get((head[0], "SCD")))
        if head != ("PIN", "scan_in[%d]" % chain):
            problems.append("chain %d ends at %s" % (chain, head))
        if any(synchronizer_first.match(end) for end in ends):
            problems.append("chain %d ends on the synchronizer" % chain)
        lengths.append(length)
    missing = len(scan_flops - visited)
    if missing:
        problems.append("%d scan flip-flops in no chain" % missing)
    if lengths and max(lengths) and (max(lengths) - min(lengths)) / max(lengths) > CHAIN_BALANCE:
        problems.append("lengths %d to %d" % (min(lengths), max(lengths)))
    spares = sum(1 for name, component in placed.components.items()
                 if SCAN_FLOPS.match(component["master"]) and name.startswith(SPARE_PREFIX))
    checks.report("chains", not problems, ", ".join(problems) if problems else
                  "%d chains of %d to %d flip-flops, %d spare flip-flops (%s*) left out" % (
                      SCAN_CHAINS, min(lengths), max(lengths), spares, SPARE_PREFIX))

    # CLOCK GATES
    # Each gate sits at the centroid of the clock pins its output drives.
    # Where that centroid falls inside a macro with its halo or inside a
    # pass-through region, the target is the nearest point 1 um outside that
    # box, as the placement moves the gate. Only the first box that holds the
    # centroid counts, in the placement's order (macros, then the regions).
    gate_keep_outs = []
    for name, component in placed.components.items():
        if name in macros.values():
            left, bottom, right, top = component["halo"] or [0, 0, 0, 0]
            box = placed.box(name)
            gate_keep_outs.append([box[0] - left, box[1] - bottom, box[2] + right, box[3] + top])
    gate_keep_outs += [placed.regions[stage] for stage in STAGES if stage in placed.regions]

    def gate_target(x, y):
        for x0, y0, x1, y1 in gate_keep_outs:
            if x0 < x < x1 and y0 < y < y1:
                moves = [(x0 - CLOCK_GATE_CLEARANCE, y), (x1 + CLOCK_GATE_CLEARANCE, y),
                         (x, y0 - CLOCK_GATE_CLEARANCE), (x, y1 + CLOCK_GATE_CLEARANCE)]
                return min(moves, key=lambda move: abs(move[0] - x) + abs(move[1] - y)), True
        return (x, y), False

    gates = [name for name, component in placed.components.items() if component["master"] == CLOCK_GATE]
    far = []
    worst = 0.0
    moved = 0
    if len(gate_keep_outs) != len(macros) + len(STAGES):
        far.append("pass-through regions missing")
    for net, pins in placed.nets.items():
        gate = next((inst for inst, pin in pins if inst in gates and pin == "GCLK"), None)
        if gate is None:
            continue
        loads = [(inst, pin) for inst, pin in pins if inst != gate and inst in placed.components]
        positions = [placed.pin_position(inst, pin, pin_centers) for inst, pin in loads]
        if not loads or None in positions:
            far.append("%s drives %s" % (gate, "nothing" if not loads else "a pin of no known place"))
            continue
        x = sum(position[0] for position in positions) / len(positions)
        y = sum(position[1] for position in positions) / len(positions)
        (x, y), outside = gate_target(x, y)
        moved += outside
        box = placed.box(gate)
        distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
        worst = max(worst, distance)
        if distance > CLOCK_GATE_DISTANCE:
            far.append("%s %.1f um from %.1f %.1f" % (gate, distance, x, y))
    checks.report("clock_gates", gates and not far, ", ".join(far[:5]) + ", worst %.1f um" % worst if far else
                  "%d gates within %.1f um of their targets (limit %.0f), %d of them moved out of a macro or region" % (
                      len(gates), worst, CLOCK_GATE_DISTANCE, moved))

    # SPARES
    # every region's group holds the settings' mix, each input on a tie cell
    # (a clock pin on clk), every output free; this also keeps the prefix
    # that the chain checks leave out from hiding a chain flip-flop
    mix = settings.get("spare_cells", "").split()
    wanted = dict(zip(mix[0::2], (int(count) for count in mix[1::2])))
    spares = {name: component["master"] for name, component in placed.components.items()
              if name.startswith(SPARE_PREFIX)}
    on_net = {}
    net_driver = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            on_net[(inst, pin)] = net
            if inst == "PIN" or spares.get(inst, "").startswith(TIE_CELLS):
                net_driver.setdefault(net, []).append(inst if inst == "PIN" else spares[inst])
    groups = {}
    problems = []
    for name, master in sorted(spares.items()):
        if master.startswith(TIE_CELLS):
            continue
        region = name[len(SPARE_PREFIX):].split("_")[:2]
        kinds = groups.setdefault("_".join(region), {})
        kinds[master] = kinds.get(master, 0) + 1
        for pin, direction in lef_pins.get(master, {}).items():
            net = on_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None:
                    problems.append("%s %s drives %s" % (name, pin, net))
                continue
            wanted_driver = {"CLK": "PIN", "RESET_B": "sg13g2_tiehi"}.get(pin, "sg13g2_tielo")
            if net is None or net_driver.get(net) != [wanted_driver] or (pin == "CLK" and ("PIN", "clk") not in placed.nets[net]):
                problems.append("%s %s on %s, not on %s" % (name, pin, net, "clk" if pin == "CLK" else wanted_driver))
    short = ["%s holds another mix" % region for region, kinds in sorted(groups.items()) if kinds != wanted]
    if not wanted or not groups:
        problems.append("no spare mix in the settings" if not wanted else "no spare cells")
    if len(groups) != SPARE_REGIONS[arrangement]:
        problems.append("%d regions, not %d" % (len(groups), SPARE_REGIONS[arrangement]))
    checks.report("spares", not problems and not short, ", ".join((problems + short)[:5]) if problems or short else
                  "%d regions of %d spares, inputs tied, outputs free" % (len(groups), sum(wanted.values())))

    # LAYERS
    supply_layers = {pin["layer"] for pin in placed.pins.values() if pin["supply"]}
    checks.report("grid_layers", placed.special_layers == GRID_LAYERS and supply_layers == {SUPPLY_PIN_LAYER},
                  "straps on %s, supply pins on %s" % (", ".join(sorted(placed.special_layers)), ", ".join(sorted(supply_layers))))

    # PASS-THROUGH REGIONS
    if corridor:
        problems = []
        stack_halo = boxes["u_gain_ram"][1] - MACRO_HALO
        planned_split = core[1] + math.floor((stack_halo - core[1]) / arguments.row_height + 1e-6) * arguments.row_height
        split = placed.regions["north_stage"][1]
        if not (near(split, planned_split) and near(placed.regions["south_stage"][3], split)):
            problems.append("split at %.2f and %.2f, planned at %.2f below the stack halo at %.2f" % (
                placed.regions["south_stage"][3], split, planned_split, stack_halo))
        for stage in STAGES:
            region = placed.regions[stage]
            group = placed.groups.get(stage)
            if group is None or not group[1]:
                problems.append("%s has no group" % stage)
                continue
            # a cell edge on the core's edge may differ by a rounding error
            outside = [name for name in group[1] if name in placed.components
                       and not (region[0] - 0.005 <= placed.box(name)[0] and placed.box(name)[2] <= region[2] + 0.005
                                and region[1] - 0.005 <= placed.box(name)[1] and placed.box(name)[3] <= region[3] + 0.005)]
            if outside:
                problems.append("%d of %s outside" % (len(outside), stage))
            area = 0.0
            for name, component in placed.components.items():
                if name in macros.values() or component["placed"] is None:
                    continue
                box = placed.box(name)
                center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if region[0] <= center[0] < region[2] and region[1] <= center[1] < region[3]:
                    area += (box[2] - box[0]) * (box[3] - box[1])
            density = 100 * area / ((region[2] - region[0]) * (region[3] - region[1]))
            print("      %s density %.1f%%" % (stage, density))
            if density >= PASSTHROUGH_DENSITY:
                problems.append("%s at %.1f%%" % (stage, density))
        checks.report("pass_through", not problems, ", ".join(problems) if problems else "both stages in their regions under 40%")

    # HISTORY WRITE REGISTERS
    # cell centres east of the stack's halo, about the history channel's
    # middle, in the box that the placement settings give
    spread = settings.get("history_write_spread", "").split()
    writers = [name for name, component in placed.components.items()
               if history_writers.match(name) and component["placed"] is not None]
    if len(spread) != 2:
        checks.report("history_writers", False, "no width and depth in history_write_spread")
    else:
        width, depth = float(spread[0]), float(spread[1])
        if arrangement == "stack":
            # east of the stack's halo, about the history channel's middle
            west = max(boxes[instance][2] for instance in STACK) + MACRO_HALO
            middle = (boxes["u_history_timing_ram"][3] + boxes["u_history_phase_ram"][1]) / 2
            box = (west, middle - depth / 2, west + width, middle + depth / 2)
        else:
            # about the inner row's gap, below the inner row's halo
            gap_x = (boxes["u_state_ram"][2] + boxes["u_gain_ram"][0]) / 2
            top = boxes["u_state_ram"][1] - MACRO_HALO
            box = (gap_x - width / 2, top - depth, gap_x + width / 2, top)
        area = (box[0] - HISTORY_WRITER_SLACK, box[1] - HISTORY_WRITER_SLACK,
                box[2] + HISTORY_WRITER_SLACK, box[3] + HISTORY_WRITER_SLACK)
        centers = {name: ((placed.box(name)[0] + placed.box(name)[2]) / 2, (placed.box(name)[1] + placed.box(name)[3]) / 2)
                   for name in writers}
        outside = [name for name, (x, y) in centers.items() if not (area[0] <= x <= area[2] and area[1] <= y <= area[3])]
        problems = []
        depth = int(re.search(r"_(\d+)x64_", one_port).group(1))
        count = HISTORY_WRITE_DATA + (depth - 1).bit_length()
        if len(writers) != count:
            problems.append("%d registers, not %d" % (len(writers), count))
        if outside:
            problems.append("%d outside x %.1f to %.1f, y %.1f to %.1f, first %s at %.1f %.1f" % (
                len(outside), area[0], area[2], area[1], area[3], outside[0], centers[outside[0]][0], centers[outside[0]][1]))
        checks.report("history_writers", not problems, ", ".join(problems) if problems else
                      "%d registers in x %.1f to %.1f, y %.1f to %.1f um" % (len(writers), area[0], area[2], area[1], area[3]))

    # SOFT-BIT STAGE ORDER
    # each stage stands in columns across the corridor, bit 0 at the top of the
    # westmost column and each column filled downwards, so that every bit
    # crosses each latitude on one straight wire (flow/place.tcl); a column is
    # a cell width, which the stagger inside it stays under
    problems = []
    columns = {}
    for stage in STAGES:
        pattern = re.compile("^" + re.escape(prefix) + r"u_softbit_passthrough\.%s\\?\[(\d+)\\?\]" % stage)
        bits = {int(match.group(1)): name for name, match in
                ((name, pattern.match(name)) for name, component in placed.components.items()
                 if component["placed"] is not None) if match}
        if sorted(bits) != list(range(STAGE_BITS)):
            problems.append("%s has %d placed bits, not 0 to %d" % (stage, len(bits), STAGE_BITS - 1))
            continue
        width = placed.components[bits[0]]["size"][0]
        west = min(placed.box(name)[0] for name in bits.values())
        keys = [(int((placed.box(bits[bit])[0] - west) / width + 1e-6), -placed.box(bits[bit])[1])
                for bit in range(STAGE_BITS)]
        breaks = [bit for bit in range(1, STAGE_BITS) if keys[bit] <= keys[bit - 1]]
        columns[stage] = keys[-1][0] + 1
        if breaks:
            bit = breaks[0]
            problems.append("%s: %d bits out of order, first bit %d at %.2f %.2f after bit %d at %.2f %.2f" % (
                stage, len(breaks), bit, placed.box(bits[bit])[0], placed.box(bits[bit])[1],
                bit - 1, placed.box(bits[bit - 1])[0], placed.box(bits[bit - 1])[1]))
    checks.report("stage_order", not problems, ", ".join(problems) if problems else
                  ", ".join("%s %d bits in %d columns in bit order" % (stage, STAGE_BITS, columns[stage])
                            for stage in STAGES))

    print("%d failed" % checks.failed)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
