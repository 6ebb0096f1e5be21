#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SRAM_LEFS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")

UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.02
CHAIN_COUNT = 8
SUPPLY_PINS = 3
SUPPLY_BAND = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antennanp)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|inv)")
GATE_COPY = re.compile(r"_copy\d+$")
CLOCK_BUFFERS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")
# Repair resizes scan registers and gates, so cells are matched by family.
SCAN_REGISTERS = re.compile(r"^sg13g2_sdfrbpq_\d+$")
LOCKUP_LATCHES = re.compile(r"^sg13g2_dllrq_\d+$")
SCAN_OUT_GATES = re.compile(r"^sg13g2_and2_\d+$")
TIE_HIGH = re.compile(r"^sg13g2_tiehi$")
# Spare cells have every input tied low and join no chain or clock.
SPARES = re.compile(r"^spare_")
ASYNCHRONOUS_PORTS = ("rst_n", "axi_aresetn")


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size in microns and signal pin centres of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use in ("SIGNAL", "CLOCK"):
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    masters[name]["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(text):
    statement = []
    for word in text.split():
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale, y / scale))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for words in def_statements(section("COMPONENTS")):
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "place": None, "orient": "N"}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["place"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
                component["orient"] = words[i + 5]
        design["components"][words[1]] = component

    for words in def_statements(section("PINS")):
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "layers": [], "places": [], "direction": None}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["places"].append((int(words[i + 2]) / scale, int(words[i + 3]) / scale))
        design["pins"][words[1]] = pin

    for words in def_statements(section("NETS")):
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        layers = set()
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                layers.add(words[j + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


# ============================================================================
# Geometry
# ============================================================================

def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def pin_edge(master, orient):
    """Edge of the placed macro that holds its signal pins."""
    width, height = master["size"]
    sides = defaultdict(int)
    for x, y in master["pins"]:
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        sides[min(distances, key=distances.get)] += 1
    edge = max(sides, key=sides.get)
    flips = {
        "N": {},
        "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
        "FN": {"west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
    }
    return flips.get(orient, {}).get(edge, edge)


def clearance(box, edge, others, core):
    """Free distance in front of one edge of a box, to other boxes or the core edge."""
    x0, y0, x1, y1 = box
    if edge == "south":
        free = y0 - core[1]
        for ox0, oy0, ox1, oy1 in others:
            if ox0 < x1 and ox1 > x0 and oy1 <= y0:
                free = min(free, y0 - oy1)
    elif edge == "north":
        free = core[3] - y1
        for ox0, oy0, ox1, oy1 in others:
            if ox0 < x1 and ox1 > x0 and oy0 >= y1:
                free = min(free, oy0 - y1)
    elif edge == "west":
        free = x0 - core[0]
        for ox0, oy0, ox1, oy1 in others:
            if oy0 < y1 and oy1 > y0 and ox1 <= x0:
                free = min(free, x0 - ox1)
    else:
        free = core[2] - x1
        for ox0, oy0, ox1, oy1 in others:
            if oy0 < y1 and oy1 > y0 and ox0 >= x1:
                free = min(free, ox0 - x1)
    return free


# ============================================================================
# Netlist tracing
# ============================================================================

class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.net_of = {}
        self.members = {}
        self.ports = defaultdict(list)
        for name, net in design["nets"].items():
            self.members[name] = net["connections"]
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = name
                if instance == "PIN":
                    self.ports[name].append(pin)

    def master(self, instance):
        return self.components[instance]["master"]

    def output(self, instance):
        return self.net_of.get((instance, "X")) or self.net_of.get((instance, "Y"))

    def loads(self, net, with_parity=False):
        """(instance, pin) loads of a net, seen through buffers and inverter pairs."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            for instance, pin in self.members.get(current, []):
                if instance == "PIN":
                    continue
                master = self.master(instance)
                if BUFFERS.match(master) and pin == "A":
                    pending.append((self.output(instance), parity ^ master.startswith("sg13g2_inv")))
                elif pin not in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                    found.append((instance, pin, parity) if with_parity else (instance, pin))
        return found

    def ports_reached(self, net):
        reached = []
        pending = [net]
        while pending:
            current = pending.pop()
            reached.extend(self.ports.get(current, []))
            for instance, pin in self.members.get(current, []):
                if instance != "PIN" and BUFFERS.match(self.master(instance)) and pin == "A":
                    pending.append(self.output(instance))
        return reached

    def driver(self, net):
        for instance, pin in self.members.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                return (instance, pin)
        return None

    def source(self, net, through):
        """Driver of a net after stepping back over the cells that through matches."""
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not through.match(self.master(driver[0])):
                return driver
            net = self.net_of.get((driver[0], "A"))

    def branch(self, instance):
        """Top-level clock branch of a register or a latch.

        A branch is the clock port, or the first clock gate below the trunk,
        whether the RTL or synthesis placed it. A gate behind another gate
        belongs to the upper gate's branch. Copies that the clock tree step
        makes of a gate share its enable and its clock, so they count as the
        gate's own branch.
        """
        net = self.net_of.get((instance, "CLK")) or self.net_of.get((instance, "GATE_N"))
        branch = None
        while True:
            driver = self.source(net, CLOCK_BUFFERS)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return branch or driver[1]
            if not CLOCK_GATES.match(self.master(driver[0])):
                return branch or GATE_COPY.sub("", driver[0])
            branch = GATE_COPY.sub("", driver[0])
            net = self.net_of.get((driver[0], "CLK"))

    def root(self, instance):
        """Clock port behind a register, through gates and buffers."""
        net = self.net_of.get((instance, "CLK"))
        while net is not None:
            driver = self.source(net, CLOCK_BUFFERS)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not CLOCK_GATES.match(self.master(driver[0])):
                return driver[0]
            net = self.net_of.get((driver[0], "CLK"))
        return None


def scan_mode_source(netlist, problems):
    """Register behind the test enables of the RTL clock gates, through buffers.

    The gates that synthesis adds take scan_en as test enable instead, and
    none of them may sit on tck.
    """
    sources = set()
    for instance, component in netlist.components.items():
        if not CLOCK_GATES.match(component["master"]) or SPARES.match(instance):
            continue
        source = netlist.source(netlist.net_of.get((instance, "SCE")), BUFFERS)
        if source == ("PIN", "scan_en"):
            if netlist.root(instance) == "tck":
                problems.append("the synthesis clock gate %s is on tck" % instance)
            continue
        sources.add(source)
    sources.discard(None)
    return sources.pop() if len(sources) == 1 else None


def trace_chains(netlist, problems):
    scan_mode = scan_mode_source(netlist, problems)
    if scan_mode is None or scan_mode[0] == "PIN":
        problems.append("the clock gates' test enables do not come from one scan-mode register")
    chains = []
    for c in range(CHAIN_COUNT):
        port = "scan_in[%d]" % c
        net = netlist.net_of.get(("PIN", port))
        if net is None:
            problems.append("chain %d: %s drives nothing" % (c, port))
            chains.append(None)
            continue
        elements = []
        ended = False
        while not ended:
            loads = netlist.loads(net, with_parity=True)
            steps = [(i, p, odd) for i, p, odd in loads
                     if (SCAN_REGISTERS.match(netlist.master(i)) and p == "SCD")
                     or (LOCKUP_LATCHES.match(netlist.master(i)) and p == "D")]
            gates = [(i, p) for i, p, odd in loads if SCAN_OUT_GATES.match(netlist.master(i)) and p in ("A", "B")]
            if len(steps) > 1:
                problems.append("chain %d forks after %d elements" % (c, len(elements)))
                break
            if steps:
                instance = steps[0][0]
                if steps[0][2]:
                    problems.append("chain %d inverts ahead of %s" % (c, instance))
                if instance in elements:
                    problems.append("chain %d loops at %s" % (c, instance))
                    break
                elements.append(instance)
                net = netlist.net_of.get((instance, "Q"))
                continue
            for gate, pin in gates:
                if "scan_out[%d]" % c in netlist.ports_reached(netlist.net_of.get((gate, "X"))):
                    ended = True
                    enable = netlist.net_of.get((gate, "B" if pin == "A" else "A"))
                    if netlist.source(enable, BUFFERS) != scan_mode:
                        problems.append("scan_out[%d] is not gated by the scan-mode register" % c)
            if not ended:
                problems.append("chain %d stops after %d elements without reaching scan_out[%d]" % (c, len(elements), c))
                break
        chains.append(elements if ended else None)
    return chains


def first_stage(netlist, instance):
    """True for the first register of a synchronizer: it samples an asynchronous
    reset port or a register of another clock, and only the second stage reads it."""
    source = netlist.source(netlist.net_of.get((instance, "D")), BUFFERS)
    if source is None:
        return False
    if source[0] == "PIN":
        foreign = source[1] in ASYNCHRONOUS_PORTS
    else:
        foreign = bool(netlist.net_of.get((source[0], "CLK"))) and netlist.root(source[0]) != netlist.root(instance)
    if not foreign:
        return False
    readers = []
    for reader, pin in netlist.loads(netlist.net_of.get((instance, "Q"))):
        master = netlist.master(reader)
        if pin == "SCD" or LOCKUP_LATCHES.match(master):
            continue
        if SCAN_OUT_GATES.match(master) and any(port.startswith("scan_out") for port in netlist.ports_reached(netlist.net_of.get((reader, "X")))):
            continue
        readers.append((reader, pin))
    return len(readers) == 1 and readers[0][1] == "D"


# ============================================================================
# Checks
# ============================================================================

def check(design, settings, masters):
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + masters_row_height(design, masters))
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    record("views", not missing, "every master has a LEF size" if not missing else "no LEF for " + ", ".join(missing[:5]))
    if missing:
        return results

    # Utilization
    area = 0.0
    for component in components.values():
        if PHYSICAL_CELLS.match(component["master"]):
            continue
        width, height = masters[component["master"]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = float(settings.get("GRK_UTILIZATION", "52"))
    record("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           "%.1f%% of %.0f um2, target %.0f%% +-%.0f" % (utilization, core_area, target, UTILIZATION_TOLERANCE))

    # Aspect ratio
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings.get("GRK_ASPECT", "1.4"))
    record("aspect", abs(aspect - target) <= ASPECT_TOLERANCE * target,
           "die %.1f x %.1f um, %.3f:1, target %.2f:1" % (die[2] - die[0], die[3] - die[1], aspect, target))

    # Macros inside the core and apart
    halo = float(settings.get("GRK_HALO", "10"))
    channel = float(settings.get("GRK_CHANNEL", "60"))
    macros = {name: c for name, c in components.items() if masters[c["master"]]["pins"] and c["master"].startswith("RM_")}
    boxes = {}
    faults = []
    for name, component in macros.items():
        if component["place"] is None:
            faults.append("%s is not placed" % name)
            continue
        box = placed_box(component, masters)
        boxes[name] = box
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append("%s lies outside the core" % name)
    record("macros", not faults and len(macros) > 0, "%d macros placed in the core" % len(boxes) if not faults else "; ".join(faults[:5]))

    # Orientation: the pin edge faces a channel, never a macro or the core edge
    faults = []
    for name, box in boxes.items():
        edge = pin_edge(masters[macros[name]["master"]], macros[name]["orient"])
        others = [b for n, b in boxes.items() if n != name]
        free = clearance(box, edge, others, core)
        if free < channel - 1e-3:
            faults.append("%s (%s) has its pins on the %s edge with %.1f um in front" % (name, macros[name]["orient"], edge, free))
    record("orientation", not faults, "every macro's pins face at least %.0f um of free core" % channel if not faults else "; ".join(faults[:5]))

    # Channels: facing macros are a channel apart, or back to back with two halos
    faults = []
    names = sorted(boxes)
    narrowest = None
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                faults.append("%s overlaps %s" % (first, second))
                continue
            if overlap_x > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                lower, upper = (first, second) if a[1] < b[1] else (second, first)
                facing = [pin_edge(masters[macros[lower]["master"]], macros[lower]["orient"]) == "north",
                          pin_edge(masters[macros[upper]["master"]], macros[upper]["orient"]) == "south"]
            elif overlap_y > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                left, right = (first, second) if a[0] < b[0] else (second, first)
                facing = [pin_edge(masters[macros[left]["master"]], macros[left]["orient"]) == "east",
                          pin_edge(masters[macros[right]["master"]], macros[right]["orient"]) == "west"]
            else:
                continue
            if gap >= channel - 1e-3:
                narrowest = gap if narrowest is None else min(narrowest, gap)
            elif any(facing) or gap < 2 * halo - 1e-3:
                faults.append("%s and %s are %.1f um apart" % (first, second, gap))
    for name, box in boxes.items():
        for gap in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            if 1e-3 < gap < channel - 1e-3:
                faults.append("%s leaves a %.1f um strip at the core edge" % (name, gap))
    detail = "channels at least %.1f um, back-to-back pairs at least %.0f um" % (narrowest or 0.0, 2 * halo)
    record("channels", not faults, detail if not faults else "; ".join(faults[:5]))

    # Keep-outs: no standard cell within a halo of a macro
    intruders = []
    for name, component in components.items():
        if name in macros or component["place"] is None:
            continue
        x0, y0, x1, y1 = placed_box(component, masters)
        for macro, box in boxes.items():
            if x1 > box[0] - halo + 1e-3 and x0 < box[2] + halo - 1e-3 and y1 > box[1] - halo + 1e-3 and y0 < box[3] + halo - 1e-3:
                intruders.append("%s by %s" % (name, macro))
                break
    record("keepouts", not intruders,
           "no cell within %.0f um of a macro" % halo if not intruders else "%d cells, such as %s" % (len(intruders), "; ".join(intruders[:3])))

    # Pin sides, and three supply pins of each rail on the north and south edges
    faults = []
    sides = defaultdict(int)
    supplies = defaultdict(int)
    tolerance = 6.0
    for name, pin in design["pins"].items():
        if not pin["places"]:
            faults.append("%s is not placed" % name)
            continue
        supply = pin["use"] in ("POWER", "GROUND")
        for x, y in pin["places"]:
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            if supply:
                # Supply pins sit on the edge straps, inside the core ring.
                edge = "south" if distances["south"] < distances["north"] else "north"
                if distances[edge] > SUPPLY_BAND:
                    edge = "inside"
                supplies[(name, edge)] += 1
                continue
            if distances[edge] > tolerance:
                faults.append("%s lies inside the die" % name)
                continue
            if re.match(r"^(dsp|path)_", name):
                wanted = "west"
            elif name.startswith("wgt_"):
                wanted = "east"
            else:
                wanted = "south"
            sides[edge] += 1
            if edge != wanted:
                faults.append("%s is on the %s edge, not the %s" % (name, edge, wanted))
        if not supply:
            for layer in pin["layers"]:
                if layer not in SIGNAL_LAYERS:
                    faults.append("%s is on %s" % (name, layer))
    rails = sorted({name for name, edge in supplies})
    for rail in rails or ["VDD", "VSS"]:
        for edge in ("north", "south", "inside"):
            wanted = SUPPLY_PINS if edge in ("north", "south") else 0
            if supplies[(rail, edge)] != wanted:
                faults.append("%s has %d pins on the %s edge, not %d" % (rail, supplies[(rail, edge)], edge, wanted))
    detail = "signals %s; supply %s" % (
        ", ".join("%s %d" % (edge, sides[edge]) for edge in ("west", "east", "south", "north")),
        ", ".join("%s %d north %d south" % (rail, supplies[(rail, "north")], supplies[(rail, "south")]) for rail in rails))
    record("pins", not faults and len(design["pins"]) > 0, detail if not faults else "; ".join(faults[:5]))

    # Routing layers
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    faults = []
    if lowest not in SIGNAL_LAYERS or highest not in SIGNAL_LAYERS:
        faults.append("flow routes signals on %s to %s" % (lowest or "?", highest or "?"))
    routed = 0
    for name, net in design["nets"].items():
        if net["layers"]:
            routed += 1
        above = net["layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"}
        above = {layer for layer in above if not layer.startswith("Via") and not layer.startswith("via")}
        if above:
            faults.append("net %s uses %s" % (name, ", ".join(sorted(above))))
    detail = "flow routes signals on %s to %s, %d nets with wires checked" % (lowest, highest, routed)
    record("layers", not faults, detail if not faults else "; ".join(faults[:5]))

    # Scan chains
    netlist = Netlist(design)
    problems = []
    chains = trace_chains(netlist, problems)
    registers = {name for name, c in components.items()
                 if SCAN_REGISTERS.match(c["master"]) and not SPARES.match(name)}
    lengths = []
    lockups = 0
    for c, chain in enumerate(chains):
        if chain is None:
            continue
        flops = [i for i in chain if SCAN_REGISTERS.match(netlist.master(i))]
        lengths.append(len(flops))
        previous = None
        crossing = False
        for instance in chain:
            if LOCKUP_LATCHES.match(netlist.master(instance)):
                crossing = True
                lockups += 1
                reset = netlist.source(netlist.net_of.get((instance, "RESET_B")), BUFFERS)
                if reset is None or reset[0] == "PIN" or not TIE_HIGH.match(netlist.master(reset[0])):
                    problems.append("lockup latch %s has RESET_B not tied high" % instance)
                if previous is not None and netlist.branch(instance) != netlist.branch(previous):
                    problems.append("lockup latch %s is not clocked with %s" % (instance, previous))
                continue
            if previous is not None and netlist.branch(previous) != netlist.branch(instance) and not crossing:
                problems.append("chain %d passes from %s to %s with no lockup latch" % (c, netlist.branch(previous), netlist.branch(instance)))
            previous = instance
            crossing = False
        if flops and first_stage(netlist, flops[-1]):
            problems.append("chain %d ends on the synchronizer stage %s" % (c, flops[-1]))
    covered = set(i for chain in chains if chain for i in chain)
    loose = registers - covered
    if loose:
        problems.append("%d scan registers on no chain, such as %s" % (len(loose), sorted(loose)[0]))
    if len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) > 1:
        problems.append("chain lengths %s differ by more than one" % lengths)
    detail = "%d chains of %s registers, %d lockup latches" % (len(lengths), "/".join(str(n) for n in lengths), lockups)
    record("chains", not problems and len(lengths) == CHAIN_COUNT, detail if not problems else "; ".join(problems[:5]))
    return results


def masters_row_height(design, masters):
    heights = {masters[c["master"]]["size"][1] for c in design["components"].values()
               if c["master"] in masters and not c["master"].startswith("RM_")}
    return min(heights) if heights else 0.0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/config.mk", help="flow settings (make file)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef([CELL_LEF] + sorted(glob.glob(SRAM_LEFS)) + arguments.lef)
    design = read_def(arguments.def_file)

    failed = 0
    for name, passed, detail in check(design, settings, masters):
        print("%-4s  %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
        failed += not passed
    print("floorplan check: %s" % ("passed" if not failed else "%d of the checks failed" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
