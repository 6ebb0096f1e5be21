#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py
# Spare-cell clusters of a placed or final DEF
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter, defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SRAM_LEFS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")

COVER_BOUND      = 250.0
PORT_BOUND       = 100.0
TIE_FANOUT       = 8
SPARE_SHARE      = 1.0
CENTRE_TOLERANCE = 0.01

# Cell word of the instance name, master and count in every cluster
CLUSTER_MIX = {
    "inv":   ("sg13g2_inv_2",         2),
    "buf":   ("sg13g2_buf_4",         1),
    "nand":  ("sg13g2_nand2_1",       2),
    "nor":   ("sg13g2_nor2_1",        2),
    "and":   ("sg13g2_and2_1",        1),
    "or":    ("sg13g2_or2_1",         1),
    "aoi":   ("sg13g2_a21oi_1",       1),
    "oai":   ("sg13g2_o21ai_1",       1),
    "xor":   ("sg13g2_xor2_1",        1),
    "mux":   ("sg13g2_mux2_1",        1),
    "flop":  ("sg13g2_sdfrbpq_1",     2),
    "latch": ("sg13g2_dllrq_1",       1),
    "gate":  ("sg13g2_slgcp_1",       1),
    "delay": ("sg13g2_dlygate4sd3_1", 1),
    "diode": ("sg13g2_antennanp",     1),
    "high":  ("sg13g2_tiehi",         1),
}
TIE_CELL = "tielo"
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
# The diode's pin is an input in the LEF but stays unconnected.
FREE_CELLS = ("diode", "high")

PURPOSES = ("grid", "ingest", "weights", "control", "lanes")
RECORD_COLUMNS = ["cluster", "purpose", "centre_x", "centre_y", "instance", "master", "x", "y", "orient"]
UNIT_PORTS = [
    ("ingest",  ["dsp_*"]),
    ("weights", ["wgt_*"]),
    ("control", ["s_axi_*", "scan_*", "tck", "tms", "tdi", "tdo", "trst_n"]),
]
LANE_BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LANE_BANK_ORIENT = "FS"

SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_([a-z]+)(\d+)$")
TIE_NET = re.compile(r"^tie_(spare_\d+_\d+)_\d+$")
FILLERS = re.compile(r"^sg13g2_(fill|decap)_")
DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS"}
READ_SECTIONS = {None, "COMPONENTS", "PINS", "NETS"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# odb orientation names as DEF writes them
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error.strerror))
        name = None
        pin = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO":
                        name = words[1]
                        masters[name] = {"class": None, "size": None, "pins": {}}
                    elif name is None:
                        continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        name = None
                    elif words[0] == "PIN":
                        pin = words[1]
                        masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif pin and words[0] in ("DIRECTION", "USE"):
                        masters[name]["pins"][pin][words[0].lower()] = words[1].rstrip(";")
                    elif pin is None and words[0] == "CLASS" and masters[name]["class"] is None:
                        masters[name]["class"] = words[1].rstrip(";")
                    elif pin is None and words[0] == "SIZE":
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
    return masters


def def_statements(handle):
    words = (word for line in handle for word in line.split())
    section = None
    statement = []
    for word in words:
        if word.endswith(";") and word != ";":
            statement.append(word[:-1])
            word = ";"
        if word == ";":
            if section is None and len(statement) == 2 and statement[0] in DEF_SECTIONS:
                section = statement[0]
            else:
                yield section, statement
            statement = []
        elif word == "END" and not statement:
            yield "END", [next(words, "")]
            section = None
        elif section in READ_SECTIONS or not statement:
            statement.append(word)
    if statement:
        raise InputError("the DEF ends inside a statement starting '%s'" % " ".join(statement[:4]))


def point(words, i):
    if words[i] != "(" or words[i + 3] != ")":
        raise ValueError
    return int(words[i + 1]), int(words[i + 2])


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    design = {"scale": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    readers = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net}
    ended = False
    with handle:
        for section, words in def_statements(handle):
            try:
                if section == "END":
                    ended = ended or words == ["DESIGN"]
                elif section is None:
                    read_header(design, words)
                elif section in readers and words and words[0] == "-":
                    readers[section](design, words)
            except (IndexError, ValueError):
                raise InputError("%s: cannot read the %s statement '%s'" %
                                 (path, section or "header", " ".join(words[:12])))
    if not ended:
        raise InputError("%s has no END DESIGN" % path)
    if design["scale"] is None or design["die"] is None:
        raise InputError("%s has no UNITS or no DIEAREA" % path)
    if not design["components"] or not design["nets"]:
        raise InputError("%s has no COMPONENTS or no NETS" % path)
    return design


def read_header(design, words):
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design["scale"] = float(words[3])
    elif words and words[0] == "DIEAREA":
        corners = [point(words, i) for i in range(1, len(words), 4)]
        design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                         max(x for x, _ in corners), max(y for _, y in corners))


def read_component(design, words):
    component = {"master": words[2], "status": "UNPLACED", "origin": None, "orient": "N"}
    for i, word in enumerate(words):
        if word in PLACEMENTS and words[i - 1] == "+":
            component["status"] = word
            component["origin"] = point(words, i + 1)
            component["orient"] = words[i + 5]
    design["components"][words[1]] = component


def read_pin(design, words):
    pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "places": []}
    rectangle = None
    for i, word in enumerate(words):
        if words[i - 1] != "+":
            continue
        if word == "NET":
            pin["net"] = words[i + 1]
        elif word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[i + 1]
        elif word == "LAYER":
            start = words.index("(", i)
            (x0, y0), (x1, y1) = point(words, start), point(words, start + 4)
            rectangle = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif word in PLACEMENTS:
            x, y = point(words, i + 1)
            dx, dy = TURNS[words[i + 5]](*(rectangle or (0, 0)))
            pin["places"].append((x + dx, y + dy))
            rectangle = None
    design["pins"][words[1]] = pin


def read_net(design, words):
    connections = []
    i = 2
    while i < len(words) and words[i] == "(":
        connections.append((words[i + 1], words[i + 2]))
        i = words.index(")", i) + 1
    use = "SIGNAL"
    for j in range(i, len(words) - 1):
        if words[j] == "USE" and words[j - 1] == "+":
            use = words[j + 1]
    design["nets"][words[1]] = {"connections": connections, "use": use}


def read_record(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != RECORD_COLUMNS:
            raise InputError("%s: header is not %s" % (path, " ".join(RECORD_COLUMNS)))
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(RECORD_COLUMNS) or fields[1] not in PURPOSES or fields[8] not in ORIENTS:
                    raise ValueError
                row = dict(zip(RECORD_COLUMNS, fields))
                for column in ("centre_x", "centre_y", "x", "y"):
                    row[column] = float(row[column])
            except ValueError:
                raise InputError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
            rows.append(row)
    return rows


# ============================================================================
# Design view
# ============================================================================

class Design:
    def __init__(self, design, masters):
        self.scale = design["scale"]
        self.components = design["components"]
        self.pins = design["pins"]
        self.nets = design["nets"]
        self.masters = masters
        for name, component in self.components.items():
            if component["master"] not in masters:
                raise InputError("component %s has the master %s, which no LEF holds" % (name, component["master"]))
            if masters[component["master"]]["size"] is None:
                raise InputError("the LEF gives no size for %s" % component["master"])

        self.net_of = {}
        for name, net in self.nets.items():
            for instance, pin in net["connections"]:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = name

        self.clusters = defaultdict(list)
        self.odd_spares = []
        for name in self.components:
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if match:
                    self.clusters[match.group(1)].append(name)
                else:
                    self.odd_spares.append(name)

    def master(self, instance):
        return self.masters[self.components[instance]["master"]]

    def pin_info(self, instance, pin):
        info = self.master(instance)["pins"].get(pin)
        if info is None:
            raise InputError("the DEF connects %s pin %s, which %s lacks" %
                             (instance, pin, self.components[instance]["master"]))
        return info

    def is_macro(self, instance):
        return self.master(instance)["class"] == "BLOCK"

    def is_design_cell(self, instance):
        return not (instance.startswith("spare_") or self.is_macro(instance) or
                    FILLERS.match(self.components[instance]["master"]))

    def drives(self, instance, pin):
        if instance == "PIN":
            port = self.pins.get(pin)
            return port is None or port["direction"] in ("INPUT", "INOUT")
        return self.pin_info(instance, pin)["direction"] in ("OUTPUT", "INOUT")

    def signal_pins(self, instance, directions):
        return [pin for pin, info in self.master(instance)["pins"].items()
                if info["direction"] in directions and info["use"] in ("SIGNAL", "CLOCK")]

    def box(self, instance):
        component = self.components[instance]
        width, height = self.master(instance)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / self.scale for value in component["origin"])
        return (x, y, x + width, y + height)

    def centre(self, instance):
        x0, y0, x1, y1 = self.box(instance)
        return ((x0 + x1) / 2, (y0 + y1) / 2)


def cell_word(instance):
    match = SPARE_NAME.match(instance)
    return match.group(2) if match else None


def cluster_of(instance):
    match = SPARE_NAME.match(instance)
    return match.group(1) if match else None


def listed(items, limit=4):
    items = list(items)
    text = "; ".join(items[:limit])
    if len(items) > limit:
        text += "; and %d more" % (len(items) - limit)
    return text


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Checks
# ============================================================================

def check(design, rows):
    results = []

    def record(name, faults, detail):
        if faults and detail not in faults:
            detail = "%s; %s" % (listed(faults), detail)
        results.append((name, not faults, detail))

    spares = [name for members in design.clusters.values() for name in members if cell_word(name) != TIE_CELL]
    ties = [name for members in design.clusters.values() for name in members if cell_word(name) == TIE_CELL]
    recorded = defaultdict(list)
    for row in rows:
        recorded[row["cluster"]].append(row)
    clusters = sorted(set(design.clusters) | set(recorded))

    # Count
    faults = ["%s is no spare_<column>_<row>_<cell><n> name" % name for name in design.odd_spares]
    if not clusters:
        faults.append("no spare cluster in the DEF or the record")
    expected = Counter({master: count for master, count in CLUSTER_MIX.values()})
    spare_area = 0.0
    tie_area = 0.0
    for cluster in clusters:
        members = design.clusters.get(cluster, [])
        if not members:
            faults.append("%s is in the record but has no cell in the DEF" % cluster)
            continue
        found = Counter()
        tied = 0
        tie_count = 0
        for name in members:
            word = cell_word(name)
            master = design.components[name]["master"]
            width, height = design.master(name)["size"]
            if word == TIE_CELL:
                tie_count += 1
                tie_area += width * height
                if master != TIE_MASTER:
                    faults.append("%s is a %s" % (name, master))
                continue
            spare_area += width * height
            found[master] += 1
            if word not in CLUSTER_MIX or CLUSTER_MIX[word][0] != master:
                faults.append("%s is a %s" % (name, master))
            if word not in FREE_CELLS:
                tied += len(design.signal_pins(name, ("INPUT",)))
        for master in sorted(set(expected) | set(found)):
            if found[master] != expected[master]:
                faults.append("%s has %d %s, not %d" % (cluster, found[master], master, expected[master]))
        if tie_count * TIE_FANOUT < tied:
            faults.append("%s has %d tie cells for %d tied inputs" % (cluster, tie_count, tied))
    detail = "%d clusters, %d spares, %d tie cells, spare area %.1f um2 (%.1f um2 with the tie cells)" % (
        len(design.clusters), len(spares), len(ties), spare_area, spare_area + tie_area)
    record("count", faults, detail)

    # Share
    cells = sum(1 for name in design.components if design.is_design_cell(name))
    share = 100.0 * len(spares) / cells if cells else 0.0
    faults = [] if share >= SPARE_SHARE else ["under %.0f%%" % SPARE_SHARE]
    record("share", faults, "%d spares are %.2f%% of %d cells" % (len(spares), share, cells))

    # Inputs
    faults = []
    inputs = 0
    for name in spares:
        if cell_word(name) in FREE_CELLS:
            continue
        for pin in sorted(design.signal_pins(name, ("INPUT",))):
            inputs += 1
            net = design.net_of.get((name, pin))
            if net is None:
                faults.append("%s %s is open" % (name, pin))
                continue
            drivers = [connection for connection in design.nets[net]["connections"] if design.drives(*connection)]
            own = [(instance, driver_pin) for instance, driver_pin in drivers
                   if cluster_of(instance) == cluster_of(name) and cell_word(instance) == TIE_CELL
                   and driver_pin == TIE_PIN]
            if len(drivers) != 1 or len(own) != 1:
                faults.append("%s %s is on %s, driven by %s" %
                              (name, pin, net, ", ".join(" ".join(d) for d in drivers) or "nothing"))
    heaviest = 0
    for name in ties:
        net = design.net_of.get((name, TIE_PIN))
        loads = len(design.nets[net]["connections"]) - 1 if net else 0
        heaviest = max(heaviest, loads)
        if loads > TIE_FANOUT:
            faults.append("%s drives %d inputs" % (name, loads))
    record("inputs", faults, "%d tied inputs, at most %d on a tie cell" % (inputs, heaviest))

    # Outputs
    faults = []
    free = 0
    for name in spares:
        pins = design.signal_pins(name, ("OUTPUT", "INOUT"))
        if cell_word(name) == "diode":
            pins = design.signal_pins(name, ("INPUT", "OUTPUT", "INOUT"))
        for pin in sorted(pins):
            free += 1
            net = design.net_of.get((name, pin))
            if net and len(design.nets[net]["connections"]) > 1:
                others = [" ".join(c) for c in design.nets[net]["connections"] if c != (name, pin)]
                faults.append("%s %s is on %s with %s" % (name, pin, net, ", ".join(others[:3])))
    record("outputs", faults, "%d outputs and diode pins" % free)

    # Isolation
    faults = []
    touched = set(net for (instance, _), net in design.net_of.items() if instance.startswith("spare_"))
    touched |= set(net for net in design.nets if net.startswith("tie_spare_"))
    spare_nets = 0
    for net in sorted(touched):
        connections = design.nets[net]["connections"]
        spare_pins = [c for c in connections if c[0].startswith("spare_")]
        others = [c for c in connections if not c[0].startswith("spare_")]
        owners = sorted(set(cluster_of(instance) or instance for instance, _ in spare_pins))
        first = " ".join(spare_pins[0]) if spare_pins else "no spare pin"
        tie = TIE_NET.match(net)
        spare_nets += bool(spare_pins)
        if design.nets[net]["use"] == "CLOCK":
            faults.append("%s is on the clock net %s" % (first, net))
        if others:
            scan = [pin for instance, pin in others if instance == "PIN" and pin.startswith("scan_")]
            reach = ("the port %s" % scan[0]) if scan else " ".join(others[0])
            faults.append("%s is on %s, which reaches %s" % (first, net, reach))
        elif len(owners) > 1:
            faults.append("net %s joins %s" % (net, " and ".join(owners)))
        elif spare_pins and (not tie or owners[0] != tie.group(1)):
            faults.append("%s is on %s, no tie net of its own cluster" % (first, net))
    record("isolation", faults, "%d nets on spare pins" % spare_nets)

    # Place
    faults = []
    seen = Counter(row["instance"] for row in rows)
    faults += ["%s is in the record %d times" % (name, count) for name, count in seen.items() if count > 1]
    for row in rows:
        name = row["instance"]
        component = design.components.get(name)
        if component is None:
            faults.append("%s is in the record, not in the DEF" % name)
            continue
        origin = tuple(int(round(value * design.scale)) for value in (row["x"], row["y"]))
        if cluster_of(name) != row["cluster"]:
            faults.append("%s is recorded in the cluster %s" % (name, row["cluster"]))
        if component["master"] != row["master"]:
            faults.append("%s is a %s, recorded as %s" % (name, component["master"], row["master"]))
        if component["status"] != "FIXED":
            faults.append("%s is %s" % (name, component["status"]))
        elif component["origin"] != origin or component["orient"] != ORIENTS[row["orient"]]:
            faults.append("%s is at %.3f %.3f %s, recorded at %.3f %.3f %s" % (
                name, component["origin"][0] / design.scale, component["origin"][1] / design.scale,
                component["orient"], row["x"], row["y"], ORIENTS[row["orient"]]))
    faults += ["%s is not in the record" % name for name in sorted(design.components)
               if name.startswith("spare_") and name not in seen]
    spare_cells = sum(len(members) for members in design.clusters.values()) + len(design.odd_spares)
    record("place", faults, "%d record rows, %d spare and tie cells in the DEF" % (len(rows), spare_cells))

    # Cluster centres
    centres = {}
    moved = []
    for cluster, members in sorted(design.clusters.items()):
        boxes = [design.box(name) for name in members if design.components[name]["origin"] is not None]
        if len(boxes) != len(members):
            moved.append("%s has unplaced cells" % cluster)
            continue
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        centres[cluster] = centre
        wanted = set((row["centre_x"], row["centre_y"]) for row in recorded.get(cluster, []))
        if len(wanted) > 1:
            moved.append("%s has %d centres in the record" % (cluster, len(wanted)))
        for x, y in wanted:
            if abs(x - centre[0]) > CENTRE_TOLERANCE or abs(y - centre[1]) > CENTRE_TOLERANCE:
                moved.append("%s has its centre at %.3f %.3f, recorded at %.3f %.3f" %
                             (cluster, centre[0], centre[1], x, y))

    # Cover
    beyond = []
    unplaced = []
    farthest = (-1.0, None)
    for name in design.components:
        if not centres or not design.is_design_cell(name):
            continue
        if design.components[name]["origin"] is None:
            unplaced.append(name)
            continue
        x, y = design.centre(name)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        if nearest > COVER_BOUND:
            beyond.append((nearest, name))
        if nearest > farthest[0]:
            farthest = (nearest, name)
    faults = []
    if beyond:
        worst = ", ".join("%s at %.1f um" % (name, far) for far, name in sorted(beyond, reverse=True)[:3])
        faults.append("%d cells lie beyond %.0f um of every cluster centre (%s)" % (len(beyond), COVER_BOUND, worst))
    if unplaced:
        faults.append("%d cells are unplaced, such as %s" % (len(unplaced), unplaced[0]))
    faults += moved
    if farthest[1] is None:
        detail = "no cluster centre or no cell to measure"
        faults = faults or [detail]
    else:
        where = design.centre(farthest[1])
        cluster = min(centres, key=lambda key: distance(where, centres[key]))
        detail = "farthest cell %s at %.1f um from %s" % (farthest[1], farthest[0], cluster)
    record("cover", faults, detail)

    # Ports
    faults = []
    reached = []
    targets = []
    for unit, patterns in UNIT_PORTS:
        places = [(x / design.scale, y / design.scale) for name, pin in design.pins.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                  for x, y in pin["places"]]
        targets.append((unit, places))
    banks = sorted((design.box(name) for name, component in design.components.items()
                    if component["master"] == LANE_BANK and component["orient"] == LANE_BANK_ORIENT))
    if len(banks) == 2:
        targets.append(("lanes", [((banks[0][2] + banks[1][0]) / 2, max(banks[0][3], banks[1][3]))]))
    else:
        faults.append("%d %s macros are %s, not 2" % (len(banks), LANE_BANK, LANE_BANK_ORIENT))
    if not centres:
        faults.append("no cluster centre")
        targets = []
    for unit, places in targets:
        if not places:
            faults.append("no placed pin of the %s unit" % unit)
            continue
        nearest = min((distance(place, centre), cluster) for cluster, centre in centres.items() for place in places)
        reached.append("%s %s at %.1f um" % (unit, nearest[1], nearest[0]))
        if nearest[0] > PORT_BOUND:
            faults.append("the nearest cluster to the %s ports is %s at %.1f um" % (unit, nearest[1], nearest[0]))
    record("ports", faults, ", ".join(reached) or "no unit measured")
    return results


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a DEF against their record.")
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("record", help="spare record (TSV) that the flow writes")
    arguments = parser.parse_args()

    try:
        sram_lefs = sorted(glob.glob(SRAM_LEFS))
        if not sram_lefs:
            raise InputError("no SRAM LEF matches %s" % SRAM_LEFS)
        masters = read_lef([CELL_LEF] + sram_lefs)
        rows = read_record(arguments.record)
        design = Design(read_def(arguments.def_file), masters)
        results = check(design, rows)
    except InputError as error:
        print("FAIL input: %s" % error)
        print("spare check: could not run")
        return 2

    failed = 0
    for name, passed, detail in results:
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        failed += not passed
    print("spare check: %s" % ("passed" if not failed else "%d of %d items failed" % (failed, len(results))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
