#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Workload power by class, unit and register enable
# ----------------------------------------------------------------------------

import argparse
import heapq
import itertools
import json
import math
import os
import random
import re
import sys
import textwrap
from collections import Counter, defaultdict

CLASSES = ["clock", "sequential", "combinational", "macro"]
CLASS_TITLES = {"clock": "Clock network", "sequential": "Registers and latches",
                "combinational": "Combinational", "macro": "SRAM macros"}
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
CLASS_TOLERANCE_MW = 0.005

UNITS = ["u_ingest", "u_records", "u_pulse", "u_mac_array lanes", "u_mac_array pivot",
         "u_mac_array finish", "u_mac_array banks", "u_mac_array control", "u_weights",
         "u_seq", "u_axi_regs", "u_tap", "u_mbist", "clock tree", "other"]
TOP_UNITS = {"u_ingest", "u_records", "u_pulse", "u_weights", "u_seq", "u_axi_regs",
             "u_tap", "u_mbist"}
MAC_PARTS = {"g_lane": "lanes", "g_lane_gate": "lanes", "u_pivot": "pivot",
             "u_pivot_gate": "pivot", "u_finish": "finish", "g_bank": "banks"}

RTL_GATE = "sg13g2_slgcp_1"
MIN_GROUP_BITS = 4
GATE_FANOUT = 512
CONE_LEVELS = 6
CANDIDATE_LEVELS = 5
CONE_GATES = 300
EXHAUSTIVE_LEAVES = 14
PAIR_CANDIDATES = 10
TRIPLE_CANDIDATES = 8
RANDOM_PATTERNS = 4096
TOP_GROUPS = 6


def fail(message):
    sys.exit(f"power-breakdown: FAIL {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(?P<open>[\w.]+)\s*\(\s*(?P<args>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;', re.S)


class Function:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text, cell):
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text.strip()):
            self.tokens.append(("name", name) if name else ("const", constant) if constant
                               else ("op", symbol))
        self.position = 0
        self.inputs = []
        self.cell = cell
        body = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"can't read function '{text}' of {cell}")
        arguments = ", ".join(f"v{index}" for index in range(len(self.inputs)))
        self.evaluate = eval(f"lambda {arguments}{', ' if arguments else ''}mask: ({body}) & mask")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "*"), ("op", "&")) or self.peek()[0] in ("name", "const") \
                or self.peek() in (("op", "!"), ("op", "(")):
            if self.peek()[0] == "op" and self.peek()[1] in "*&":
                self.take()
            terms.append(self.parse_xor())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_unary())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            term = "(~" + self.parse_unary() + ")"
        elif (kind, value) == ("op", "("):
            term = self.parse_or()
            if self.take() != ("op", ")"):
                fail(f"unbalanced function of {self.cell}")
        elif kind == "name":
            if value not in self.inputs:
                self.inputs.append(value)
            term = f"v{self.inputs.index(value)}"
        elif kind == "const":
            term = "(-1)" if value == "1" else "0"
        else:
            fail(f"can't read function of {self.cell}")
        while self.peek() == ("op", "'"):
            self.take()
            term = "(~" + term + ")"
        return term


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.capacitance = {}
        self.buses = {}
        self.storage = None
        self.gate = False
        self.memory = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.buses.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(need(path)).read(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                kind, args = match.group("open"), match.group("args").strip('" ')
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(args, Cell(args))
                elif cell and kind in ("ff", "latch", "statetable"):
                    cell.storage = cell.storage or kind
                elif cell and kind == "memory":
                    cell.memory = True
                continue
            if match.group("close"):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                continue
            if not match.group("attr") or cell is None or not stack:
                continue
            attribute = match.group("attr")
            value = match.group("value").strip().strip('"')
            kind, args = stack[-1]
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            if kind == "pin" and len(stack) >= 3:
                if attribute == "direction":
                    cell.directions[args] = value
                elif attribute == "function":
                    cell.functions[args] = value
                elif attribute == "capacitance":
                    cell.capacitance[args] = float(value)
            elif kind == "bus" and attribute == "direction":
                cell.buses[args] = value
        if stack:
            fail(f"unbalanced braces in {path}")
    return cells


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

def read_instances(path):
    power = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: can't parse '{line.strip()[:80]}'")
            try:
                power[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: can't parse '{line.strip()[:80]}'")
    if not power:
        fail(f"{path}: no instances")
    return power


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(need(path)) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["GROUP"] and len(fields) == 3:
                groups.setdefault(fields[2], set()).add(fields[1])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
            elif fields[:1] in (["GROUP"], ["CLOCK"]):
                fail(f"{path}: can't parse '{line.strip()}'")
    if not finished or not groups or not clocks:
        fail(f"{path}: no GROUP or CLOCK section, or the script did not finish")
    return groups, clocks


def read_libraries(path):
    text = open(need(path)).read()
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", text)
    if not match:
        fail(f"{path}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    annotated = False
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            if line.startswith('set "::so::activity('):
                match = entry.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path}:{number}: can't parse '{line.strip()[:80]}'")
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)),
                                                                  float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: can't parse '{line.strip()[:80]}'")
            elif line.startswith("foreach {objects setter}"):
                annotated = True
    if not activity or not annotated:
        fail(f"{path}: no activity entries or no annotation loop (truncated?)")
    return activity


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.nets = {}
        self.clock_nets = set()
        self.ports = {}
        section = None
        net = None
        head = []
        with open(need(path)) as text:
            for line in text:
                stripped = line.strip()
                if section is None:
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if stripped.startswith(name + " "):
                            section = name
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                if section == "COMPONENTS":
                    if stripped.startswith("- "):
                        fields = stripped.split()
                        self.masters[fields[1].replace("\\", "")] = fields[2]
                elif section == "PINS":
                    match = re.match(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", stripped)
                    if match:
                        self.ports[match.group(1).replace("\\", "")] = match.group(2)
                elif section == "NETS":
                    if stripped.startswith("- "):
                        net = stripped.split()[1].replace("\\", "")
                        head = [stripped]
                    elif net is not None:
                        head.append(stripped)
                    if net is not None and ("+" in stripped or stripped.endswith(";")):
                        self.add_net(net, " ".join(head))
                        net = None
        if not self.masters or not self.nets:
            fail(f"{path}: no COMPONENTS or NETS section")

    def add_net(self, net, head):
        connections = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0]):
            instance, pin = instance.replace("\\", ""), pin.replace("\\", "")
            connections.append((instance, pin))
            if instance != "PIN":
                self.pins[instance][pin] = net
        self.nets[net] = connections
        if "+ USE CLOCK" in head:
            self.clock_nets.add(net)


class Design:
    def __init__(self, layout, cells, activity):
        self.layout = layout
        self.cells = cells
        self.activity = activity
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                cell = cells.get(layout.masters.get(instance))
                if cell is None:
                    fail(f"no Liberty cell {layout.masters.get(instance)} for {instance}")
                if cell.direction(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
        self.roots = {}

    def cell(self, instance):
        return self.cells[self.layout.masters[instance]]

    def combinational(self, instance):
        cell = self.cell(instance)
        return not (cell.storage or cell.gate or cell.memory) and bool(cell.functions)

    def follower(self, instance):
        """Single-input buffer or inverter: returns (input pin, inverting) or None."""
        cell = self.cell(instance)
        if not self.combinational(instance) or len(cell.functions) != 1:
            return None
        function = next(iter(cell.functions.values())).replace(" ", "")
        inputs = [pin for pin, way in cell.directions.items() if way == "input"]
        if len(inputs) != 1:
            return None
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return inputs[0], True
        return None

    def root(self, net):
        """Source of a net through buffers and inverters, with the inversion."""
        chain = []
        parity = False
        current = net
        while current not in self.roots:
            chain.append((current, parity))
            source = self.driver.get(current)
            step = None if source is None or source[0] == "PIN" else self.follower(source[0])
            upper = self.layout.pins[source[0]].get(step[0]) if step else None
            if upper is None or any(upper == link for link, _ in chain):
                self.roots[current] = (current, False)
                break
            parity ^= step[1]
            current = upper
        base, inverted = self.roots[current]
        inverted ^= parity
        for link, link_parity in chain:
            self.roots[link] = (base, inverted ^ link_parity)
        return self.roots[net]

    def constant(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "PIN":
            return False
        functions = self.cell(source[0]).functions
        return bool(functions) and all(text.strip() in ("0", "1") for text in functions.values())

    def net_activity(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        key = source[1] if source[0] == "PIN" else f"{source[0]}.{source[1]}"
        return self.activity.get(key)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def named_unit(name):
    head, _, rest = name.partition(".")
    if not rest:
        return None
    if head == "u_mac_array":
        part = re.sub(r"\[\d+\]$", "", rest.split(".")[0])
        return "u_mac_array " + MAC_PARTS.get(part, "control")
    return head if head in TOP_UNITS else "other"


# Registers and kept cells carry their unit's path. Cells that synthesis or the
# layout tool made up take the unit that most of their neighbours on signal
# nets belong to, and unnamed clock cells form the clock tree.
def assign_units(layout, classes):
    units = {}
    for name in layout.masters:
        unit = named_unit(name)
        if unit is None and classes.get(name) == "clock":
            unit = "clock tree"
        if unit is None and not layout.pins.get(name):
            unit = "other"
        if unit is None and name.startswith("scan_lockup"):
            unit = "other"
        units[name] = unit
    for _ in range(10):
        votes_by_net = defaultdict(Counter)
        for net, connections in layout.nets.items():
            if net in layout.clock_nets:
                continue
            for instance, _ in connections:
                if instance != "PIN" and units.get(instance) not in (None, "clock tree"):
                    votes_by_net[net][units[instance]] += 1
        changed = 0
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = Counter()
            for net in layout.pins[name].values():
                votes.update(votes_by_net.get(net, {}))
            if votes:
                units[name] = max(sorted(votes), key=lambda key: votes[key])
                changed += 1
        if changed == 0:
            break
    return {name: unit or "other" for name, unit in units.items()}


# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

def clock_source(design, net, memo):
    """Clock port and nearest RTL gate above a clock net."""
    if net in memo:
        return memo[net]
    gate = None
    seen = set()
    current = net
    port = None
    while current is not None and current not in seen:
        seen.add(current)
        source = design.driver.get(current)
        if source is None:
            break
        if source[0] == "PIN":
            port = source[1]
            break
        instance = source[0]
        if design.layout.masters[instance] == RTL_GATE:
            gate = gate or instance
            current = design.layout.pins[instance].get("CLK")
            continue
        step = design.follower(instance)
        if step is None:
            port = "logic " + design.layout.masters[instance]
            break
        current = design.layout.pins[instance].get(step[0])
    memo[net] = (port or "none", gate)
    return memo[net]


# ----------------------------------------------------------------------------
# Register enables
# ----------------------------------------------------------------------------

def truth_columns(count):
    size = 1 << count
    mask = (1 << size) - 1
    columns = []
    for index in range(count):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        columns.append(block * (mask // ((1 << period) - 1)))
    return columns, mask


class EnableFinder:
    """Nets that, held at one value, make a register's D equal its own Q."""

    def __init__(self, design):
        self.design = design
        self.random = random.Random(1)
        self.compiled = {}
        self.cones = {}
        self.sampled = 0

    def function(self, instance):
        master = self.design.layout.masters[instance]
        if master not in self.compiled:
            cell = self.design.cells[master]
            (pin, text), = cell.functions.items()
            self.compiled[master] = (pin, Function(text, master))
        return self.compiled[master]

    def cone(self, net):
        if net in self.cones:
            return self.cones[net]
        design = self.design
        gates = {}
        levels = {net: 0}
        leaves = set()
        pending = [(0, net)]
        while pending:
            level, current = heapq.heappop(pending)
            if current in gates or current in leaves or level > levels[current]:
                continue
            source = design.driver.get(current)
            if (source is None or source[0] == "PIN" or not design.combinational(source[0])
                    or len(design.cell(source[0]).functions) != 1
                    or level > CONE_LEVELS or len(gates) >= CONE_GATES):
                leaves.add(current)
                continue
            instance = source[0]
            _, function = self.function(instance)
            inputs = [design.layout.pins[instance].get(name) for name in function.inputs]
            if None in inputs:
                leaves.add(current)
                continue
            gates[current] = (instance, function, inputs)
            step = 0 if design.follower(instance) else 1
            for source_net in inputs:
                if source_net not in levels or levels[source_net] > level + step:
                    levels[source_net] = level + step
                    heapq.heappush(pending, (level + step, source_net))
        leaves -= set(gates)
        order = []
        placed = set(leaves)
        visiting = set()

        def place(current):
            stack = [(current, False)]
            while stack:
                item, expanded = stack.pop()
                if item in placed:
                    continue
                if expanded:
                    placed.add(item)
                    order.append(item)
                    continue
                if item in visiting:
                    fail(f"combinational loop at {item}")
                visiting.add(item)
                stack.append((item, True))
                for source_net in gates[item][2]:
                    if source_net not in placed:
                        stack.append((source_net, False))

        place(net)
        self.cones[net] = (order, gates, leaves, levels)
        return self.cones[net]

    @staticmethod
    def evaluate(order, gates, values, mask, forced=None):
        if not forced:
            for net in order:
                _, function, inputs = gates[net]
                values[net] = function.evaluate(*[values[source] for source in inputs], mask)
            return values
        values = dict(values)
        values.update(forced)
        changed = set(forced)
        for net in order:
            if net in forced:
                continue
            _, function, inputs = gates[net]
            if any(source in changed for source in inputs):
                values[net] = function.evaluate(*[values[source] for source in inputs], mask)
                changed.add(net)
        return values

    def holds(self, data_net, own_net):
        """Hold conditions of one register: tuples of (net, value), all of which
        together make D equal Q. Two or three nets are tried where one does not."""
        order, gates, leaves, levels = self.cone(data_net)
        if own_net not in leaves:
            return []
        names = sorted(leaves)
        if len(names) <= EXHAUSTIVE_LEAVES:
            columns, mask = truth_columns(len(names))
        else:
            self.sampled += 1
            mask = (1 << RANDOM_PATTERNS) - 1
            columns = [self.random.getrandbits(RANDOM_PATTERNS) for _ in names]
        values = self.evaluate(order, gates, dict(zip(names, columns)), mask)
        own = values[own_net]
        flipped = self.evaluate(order, gates, values, mask, {own_net: own ^ mask})
        if flipped[data_net] == values[data_net]:
            return []
        found = []
        near = []
        for net in list(order) + names:
            if net in (data_net, own_net) or levels.get(net, 99) > CANDIDATE_LEVELS:
                continue
            for level in (0, mask):
                trial = self.evaluate(order, gates, values, mask, {net: level})
                misses = (trial[data_net] ^ own).bit_count()
                if misses == 0:
                    found.append(((net, 1 if level else 0),))
                    break
                near.append((misses, net, level))
        if found:
            return found

        # Hold against clear, or several loads side by side, need two or
        # three nets at once.
        near.sort()
        best = []
        sources = set()
        for misses, net, level in near:
            source = self.design.root(net)[0]
            if source not in sources:
                sources.add(source)
                best.append((misses, net, level))
            if len(best) == PAIR_CANDIDATES:
                break
        for size in (2, 3):
            for chosen in itertools.combinations(best[:PAIR_CANDIDATES if size == 2 else
                                                      TRIPLE_CANDIDATES], size):
                forced = {net: level for _, net, level in chosen}
                trial = self.evaluate(order, gates, values, mask, forced)
                if trial[data_net] == own:
                    found.append(tuple((net, 1 if level else 0) for _, net, level in chosen))
            if found:
                break
        return found

    def upstream(self, data_net):
        order, gates, _, _ = self.cone(data_net)
        fanin = {}
        for net in order:
            sources = set()
            for source in gates[net][2]:
                sources.add(source)
                sources |= fanin.get(source, set())
            fanin[net] = sources
        return fanin


def word_of(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def choose_enables(design, finder, registers):
    """Pick one enable per register: the hold net shared by most bits of its word."""
    words = defaultdict(list)
    for name, record in registers.items():
        if record["holds"]:
            words[word_of(name)].append(name)
    for members in words.values():
        counts = Counter()
        for name in members:
            counts.update(set(registers[name]["holds"]))
        for name in members:
            record = registers[name]
            best = max(counts[key] for key in record["holds"])
            choices = sorted(key for key in record["holds"] if counts[key] == best)
            if len(choices) > 1:
                # Of hold conditions shared equally, keep one nearest D, since
                # the others only feed it (parts of an AND of enables).
                fanin = finder.upstream(record["data_net"])
                feeds = {key: {design.root(source)[0] for net in record["holds"][key]
                               for source in fanin.get(net, ())} for key in choices}
                nearest = [key for key in choices
                           if not any(all(base in feeds[other] for base, _ in key)
                                      for other in choices if other != key)]
                choices = nearest or choices
            record["enable"] = choices[0]


def find_registers(design, groups, units, power):
    finder = EnableFinder(design)
    registers = {}
    memo = {}
    for name, kinds in groups.items():
        if "sequential" not in kinds or "clock" in kinds or name not in design.layout.masters:
            continue
        cell = design.cell(name)
        if cell.memory or cell.storage != "ff":
            continue
        pins = design.layout.pins[name]
        if "D" not in pins or "CLK" not in pins:
            fail(f"register {name} has no D or CLK connection")
        port, gate = clock_source(design, pins["CLK"], memo)
        record = {"unit": units[name], "master": design.layout.masters[name],
                  "port": port, "gate": gate, "clock_net": pins["CLK"],
                  "data_net": pins["D"], "holds": {}, "enable": None,
                  "power": power[name][4], "internal": power[name][1],
                  "named_enable": "$_DFFE_" in name, "macro_data": False}
        own = pins.get("Q")
        if own is not None:
            found = finder.holds(pins["D"], own)
            holds = {}
            for condition in found:
                terms = []
                for net, level in condition:
                    base, inverted = design.root(net)
                    if base == design.root(own)[0] or design.constant(base):
                        break
                    terms.append((base, level ^ int(inverted)))
                else:
                    if len({base for base, _ in terms}) == len(terms):
                        holds[tuple(sorted(terms))] = tuple(net for net, _ in condition)
            record["holds"] = holds
        _, _, leaves, _ = finder.cone(pins["D"])
        for leaf in leaves:
            source = design.driver.get(leaf)
            if source and source[0] != "PIN" and design.cell(source[0]).memory:
                record["macro_data"] = True
        registers[name] = record
    choose_enables(design, finder, registers)
    return registers, finder.sampled


# ----------------------------------------------------------------------------
# Fits and shares for the estimate
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    scale = max(abs(value) for row in rows for value in row[:size]) or 1.0
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-9 * scale:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def fit_energy(samples):
    """Least squares of internal power on pin toggle rates, no intercept.

    Pins whose rates are not independent over the samples are dropped from the
    right, so a group clocked alike still gets an energy per CLK toggle."""
    width = len(samples[0][0])
    for used in range(width, 0, -1):
        rows = [(x[:used], y) for x, y in samples]
        matrix = [[sum(x[i] * x[j] for x, _ in rows) for j in range(used)] for i in range(used)]
        vector = [sum(x[i] * y for x, y in rows) for i in range(used)]
        energies = solve(matrix, vector)
        if energies is not None:
            break
    else:
        return None, 0.0
    energies += [0.0] * (width - used)
    mean = sum(y for _, y in samples) / len(samples)
    total = sum((y - mean) ** 2 for _, y in samples) or 1.0
    residual = sum((y - sum(e * v for e, v in zip(energies, x))) ** 2 for x, y in samples)
    return energies, 1.0 - residual / total


def rate(activity, key):
    entry = activity.get(key)
    return entry[0] if entry else 0.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows, formats, left=(0,)):
    widths = [len(title) for title in header]
    cells = []
    for row in rows:
        line = [fmt.format(value) if value is not None else "-" for fmt, value in zip(formats, row)]
        cells.append(line)
        widths = [max(width, len(text)) for width, text in zip(widths, line)]

    def align(texts):
        return "  ".join(text.ljust(width) if index in left else text.rjust(width)
                         for index, (text, width) in enumerate(zip(texts, widths))).rstrip()

    out = [align(header), "  ".join("-" * width for width in widths)]
    out += [align(line) for line in cells]
    return out


def ruled(title):
    return ["", title, "=" * len(title), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("layout_def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power_dir = os.path.join(args.signoff_dir, "power")
    for name in ("power.log", "power.tcl", "clocks.log", "instances.tsv"):
        need(os.path.join(power_dir, name))
    if "SCRIPT FINISHED" not in open(os.path.join(power_dir, "power.log")).read():
        fail("power.log: the power script did not finish")
    report_path = need(os.path.join(args.signoff_dir, "report.json"))
    try:
        figures = json.load(open(report_path))["figures"]
        signoff_mw = {key: float(figures[FIGURES[key]]) for key in CLASSES}
        signoff_mw["total"] = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no power figures ({error})")

    # Inputs
    libraries = read_libraries(os.path.join(power_dir, "power.tcl"))
    cells = read_liberty(libraries)
    power = read_instances(os.path.join(power_dir, "instances.tsv"))
    groups, clocks = read_groups(os.path.join(power_dir, "clocks.log"))
    activity = read_activity(need(os.path.join(args.signoff_dir, "activity", "activity.tcl")))
    layout = Layout(args.layout_def)
    missing = set(layout.masters) ^ set(power)
    if missing:
        fail(f"{len(missing)} instances differ between the DEF and instances.tsv "
             f"(first {sorted(missing)[0]})")

    # Classes, in sign-off's order: macro, clock, sequential, combinational
    classes = {}
    for name, (master, *_rest) in power.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"no Liberty cell {master}")
        if cell.memory:
            classes[name] = "macro"
        elif "clock" in groups.get(name, ()):
            classes[name] = "clock"
        elif "sequential" in groups.get(name, ()):
            classes[name] = "sequential"
        else:
            classes[name] = "combinational"
    class_mw = Counter()
    for name, values in power.items():
        class_mw[classes[name]] += values[4] * 1e3
    total_mw = sum(class_mw.values())
    mismatch = [key for key in CLASSES if abs(class_mw[key] - signoff_mw[key]) > CLASS_TOLERANCE_MW]
    if abs(total_mw - signoff_mw["total"]) > CLASS_TOLERANCE_MW:
        mismatch.append("total")

    design = Design(layout, cells, activity)
    units = assign_units(layout, classes)
    main_clock = max(clocks, key=lambda clock: clocks[clock][1])
    main_rate = rate(activity, main_clock)
    if main_rate <= 0:
        fail(f"no activity for clock {main_clock}")

    title = "Workload power breakdown"
    lines = [title, "=" * len(title), "",
             f"Sign-off outputs {os.path.abspath(args.signoff_dir)} and layout "
             f"{os.path.abspath(args.layout_def)}. The workload runs "
             f"{figures.get('workload_ns', 0.0):.0f} ns, {main_rate / 2 / 1e6:.2f} MHz on "
             f"{main_clock} ({clocks[main_clock][1]} registers), at the typical corner."]

    # 1 Classes
    lines += ruled("1 Workload power by class")
    rows = [(CLASS_TITLES[key], class_mw[key], signoff_mw[key], class_mw[key] - signoff_mw[key],
             100 * class_mw[key] / total_mw, sum(1 for c in classes.values() if c == key))
            for key in CLASSES]
    rows.append(("Total", total_mw, signoff_mw["total"], total_mw - signoff_mw["total"], 100.0,
                 len(classes)))
    lines += table(["Class", "mW", "sign-off mW", "diff mW", "%", "instances"], rows,
                   ["{}", "{:.3f}", "{:.3f}", "{:+.4f}", "{:.1f}", "{}"])
    counts = Counter(layout.masters[name] for name, group in classes.items() if group == "clock")
    lines += ["", "Classes as sign-off forms them: an SRAM macro by its Liberty memory group, then "
              "a cell with a clock on any output pin (clocks.log GROUP clock), then a register or "
              "latch (clocks.log GROUP sequential, all_registers), else combinational. Each "
              "instance's total_w of instances.tsv is summed. "
              f"{sum(1 for kinds in groups.values() if len(kinds) > 1)} instances are in both "
              "groups of clocks.log, so the order of clock and register does not change the "
              "result here.",
              "Clock cells: " + ", ".join(f"{count} {master}" for master, count
                                          in counts.most_common())]

    # 2 Units
    lines += ruled("2 Workload power by unit")
    unit_mw = defaultdict(Counter)
    unit_cells = Counter()
    unit_registers = Counter()
    for name, values in power.items():
        unit_mw[units[name]][classes[name]] += values[4] * 1e3
        unit_cells[units[name]] += 1
        if classes[name] == "sequential":
            unit_registers[units[name]] += 1
    rows = []
    for unit in UNITS:
        split = unit_mw[unit]
        rows.append([unit] + [split[key] for key in CLASSES] +
                    [sum(split.values()), 100 * sum(split.values()) / total_mw,
                     unit_cells[unit], unit_registers[unit]])
    rows.append(["Total"] + [class_mw[key] for key in CLASSES] + [total_mw, 100.0, len(power),
                                                                  sum(unit_registers.values())])
    lines += table(["Unit", "clock mW", "regs mW", "comb mW", "SRAM mW", "total mW", "%", "cells",
                    "regs+latches"], rows,
                   ["{}"] + ["{:.3f}"] * 5 + ["{:.1f}", "{}", "{}"])
    lines += ["", "A cell whose name holds a unit's path belongs to it (the lane gates to the "
              "lanes, the pivot gate to the pivot). Other cells take the unit of most of their "
              "neighbours on signal nets, except unnamed clock cells (the clock tree) and cells "
              "without signal pins, the scan lockup latches and the reset synchronizers "
              "(other)."]

    # Clock tree by branch
    memo = {}
    branch_mw = Counter()
    branch_cells = Counter()
    for name, group in classes.items():
        if group != "clock" or units[name] != "clock tree":
            continue
        output = next((net for pin, net in layout.pins[name].items()
                       if design.cell(name).direction(pin) == "output"), None)
        port, gate = clock_source(design, output, memo) if output else ("none", None)
        branch = f"{port} behind {named_unit(gate)} gates" if gate else f"{port} trunk"
        branch_mw[branch] += power[name][4] * 1e3
        branch_cells[branch] += 1
    lines += ["", "The clock tree's cells are split below by the clock port they hang from and "
              "by the unit of the RTL gate above them, if any.", ""]
    lines += table(["Branch", "cells", "mW"],
                   [(branch, branch_cells[branch], branch_mw[branch])
                    for branch in sorted(branch_mw, key=lambda key: -branch_mw[key])],
                   ["{}", "{}", "{:.3f}"])

    # 3 Enables
    registers, sampled = find_registers(design, groups, units, power)
    groups_by_key = defaultdict(list)
    for name, record in registers.items():
        if record["enable"] is None:
            continue
        gate = re.sub(r"_copy\d+$", "", record["gate"]) if record["gate"] else None
        groups_by_key[(record["unit"], record["port"], gate, record["enable"])].append(name)
    enable_groups = []
    unknown = 0
    raised = []
    for key, members in groups_by_key.items():
        unit, port, gate, condition = key
        entries = [design.net_activity(base) for base, _ in condition]
        clock_rate = rate(activity, port)
        if None in entries or clock_rate <= 0:
            fraction = runs = None
            unknown += len(members)
        else:
            # With two or three hold nets the register loads when any leaves
            # its hold value, so their sum is an upper bound, exact when they
            # never load together.
            fraction = min(1.0, sum(entry[1] if level == 0 else 1.0 - entry[1]
                                    for entry, (_, level) in zip(entries, condition)))
            runs = sum(1000.0 * entry[0] / clock_rate for entry in entries)

            # A register loads at least as often as its Q changes. Where the
            # enable's duty says less (an enable that does not follow the clock
            # edges), the Q changes stand in.
            changes = max(2.0 * rate(activity, f"{name}.Q") / clock_rate for name in members)
            if changes > fraction * 1.01 + 1e-6:
                raised.append((unit, condition, len(members)))
                fraction = min(1.0, changes)
        words = Counter(word_of(name) for name in members)
        enable_groups.append({
            "unit": unit, "port": port, "gate": gate,
            "net": " + ".join(base for base, _ in condition),
            "polarity": ",".join("high" if level == 0 else "low" for _, level in condition),
            "bound": len(condition) > 1, "bits": len(members),
            "fraction": fraction, "runs": runs, "members": members,
            "power": sum(registers[name]["power"] for name in members) * 1e3,
            "macro_data": sum(registers[name]["macro_data"] for name in members),
            "words": ", ".join(word.split(".", 1)[-1] + (f" ({count})" if count > 1 else "")
                               for word, count in words.most_common(3))
            + (f", +{len(words) - 3} more" if len(words) > 3 else ""),
            "all_words": ", ".join(f"{word.split('.', 1)[-1]} ({count})"
                                   for word, count in sorted(words.items()))})
    for group in enable_groups:
        for name in group["members"]:
            registers[name]["group"] = group

    lines += ruled("3 Registers with an enable")
    rows = []
    totals = Counter()
    for unit in UNITS:
        members = [record for record in registers.values() if record["unit"] == unit]
        if not members:
            continue
        enabled = [record for record in members if record["enable"]]
        gated = [record for record in members if record["gate"]]
        large = [record for record in enabled if record["group"]["bits"] >= MIN_GROUP_BITS]
        known = [record for record in large if record["group"]["fraction"] is not None]
        mean = sum(record["group"]["fraction"] for record in known) / len(known) if known else None
        row = [unit, len(members), len(enabled), len(members) - len(enabled), len(gated),
               sum(1 for record in enabled if record["gate"]), len(large),
               sum(record["power"] for record in large) * 1e3, mean]
        rows.append(row)
        for index, value in enumerate(row[1:8], 1):
            totals[index] += value
    known = [record for record in registers.values()
             if record["enable"] and record["group"]["bits"] >= MIN_GROUP_BITS
             and record["group"]["fraction"] is not None]
    mean = sum(record["group"]["fraction"] for record in known) / len(known) if known else None
    rows.append(["Total"] + [totals[index] for index in range(1, 8)] + [mean])
    lines += ["Registers are the flip-flops of the sequential class. The table counts, per unit, "
              "those with a hold net (with enable) and without, those behind an RTL gate and how "
              "many of these have an enable, the bits in enable groups of at least "
              f"{MIN_GROUP_BITS}, their workload power and their mean load fraction over those "
              "bits.", ""]
    lines += table(["Unit", "regs", "enable", "no enable", "RTL-gated", "gated+enable",
                    f"bits>={MIN_GROUP_BITS}", "their mW", "mean load"], rows,
                   ["{}", "{}", "{}", "{}", "{}", "{}", "{}", "{:.3f}", "{:.3f}"])

    named = Counter((record["named_enable"], record["enable"] is not None)
                    for record in registers.values())
    lines += ["",
              "A register has an enable when some net, held at one value, makes its D equal its "
              "own Q for every value of the other inputs of the D cone. Where no single net does, "
              f"pairs among the {PAIR_CANDIDATES} nets that come closest and triples among the "
              f"first {TRIPLE_CANDIDATES} are tried (a clear beside a load, for example). The cone "
              f"is taken back from D through combinational cells, {CONE_LEVELS} levels deep "
              f"(buffers and inverters not counted) and at most {CONE_GATES} cells, and the "
              f"candidate nets lie within {CANDIDATE_LEVELS} levels of D. Each candidate is held "
              f"at 0 and at 1 and the cone is simulated over all inputs (up to {EXHAUSTIVE_LEAVES} "
              f"cone inputs) or over {RANDOM_PATTERNS} random patterns ({sampled} registers). "
              "Hold nets are traced back through buffers and inverters to their source net, "
              "which sets the polarity: active high if the register holds with the source at 0. "
              "Where a register has several hold nets, the one shared by most bits of its RTL "
              "word is taken, then the one nearest D.",
              f"Names against structure: {named[(True, True)]} registers named as enable flops "
              f"have a hold net and {named[(True, False)]} have none, {named[(False, True)]} "
              f"plain flops have one and {named[(False, False)]} have none.",
              "The load fraction is the fraction of the workload's time that the enable's source "
              "net spends active, its duty (active high) or one less the duty (active low). In "
              "this zero-delay simulation a net that follows its clock's edges holds its value "
              "for whole cycles, so the duty is the fraction of that clock's cycles in which the "
              "enable is active, reset and idle time included. A condition of two or three nets "
              "is shown as their names joined by + with the active polarity of each. The "
              "register loads when any of them is active, so the sum of their load fractions is "
              "an upper bound (marked <=), exact when they are never active together. Runs per "
              "1000 cycles is half the net's toggle rate over the clock's cycle rate, the number "
              "of times the enable opens. Behind an RTL gate the register loads only while the "
              "gate is open too, so its true load rate can be lower."]
    unresolved = Counter(word_of(name) for name, record in registers.items()
                         if record["named_enable"] and record["enable"] is None)
    if unresolved:
        lines.append("Enable flops without a hold condition of at most three nets, by word: " +
                     ", ".join(f"{word} ({count})" for word, count in unresolved.most_common(10)) +
                     (f" and {len(unresolved) - 10} more words" if len(unresolved) > 10 else "") +
                     ". They count as registers without an enable.")
    if unknown:
        lines.append(f"{unknown} registers have an enable whose net has no activity.")
    if raised:
        lines.append(f"In {len(raised)} groups ({sum(bits for _, _, bits in raised)} registers) "
                     "a register's Q changes in more cycles than the enable's duty allows, so the "
                     "group's load fraction is raised to that rate: " +
                     ", ".join(f"{unit} {'+'.join(base for base, _ in condition)}"
                               for unit, condition, _ in raised[:8]) +
                     (" and more" if len(raised) > 8 else "") + ". Such an enable does not "
                     "follow its clock's edges, as with AXI inputs sampled on axi_aclk.")

    lines += ruled("3.1 Largest enable groups per unit")
    lines += [f"Groups are registers of one unit with the same enable source, polarity and clock "
              f"branch. Up to {TOP_GROUPS} groups per unit are listed by register power, and "
              "power_enables.tsv holds all of them.", ""]
    for unit in UNITS:
        members = sorted((group for group in enable_groups if group["unit"] == unit),
                         key=lambda group: -group["power"])
        if not members:
            continue
        lines += [f"{unit}: {len(members)} groups, "
                  f"{sum(group['bits'] for group in members)} registers", ""]
        lines += table(["Enable net", "pol", "clock", "bits", "load", "runs/kcyc", "mW",
                        "registers"],
                       [(group["net"], group["polarity"],
                         group["port"] + (" gated" if group["gate"] else ""), group["bits"],
                         None if group["fraction"] is None else
                         ("<=" if group["bound"] else "") + f"{group['fraction']:.4f}",
                         group["runs"], group["power"], group["words"])
                        for group in members[:TOP_GROUPS]],
                       ["{}", "{}", "{}", "{}", "{}", "{:.2f}", "{:.3f}", "{}"], left=(0, 1, 2, 7))
        lines.append("")

    # 4 Estimate
    lines += ruled("4 Estimate of synthesis clock gating")
    # Clock energy of a register is read from registers of its cell whose D and
    # Q never toggle, since a fit over all registers trades CLK against D
    # energy. The fit stands in for a cell without such registers.
    samples_by_master = defaultdict(list)
    quiet_by_master = defaultdict(list)
    for name, record in registers.items():
        clock, output, data = (rate(activity, f"{name}.{pin}") for pin in ("CLK", "Q", "D"))
        samples_by_master[record["master"]].append(((clock, output, data), record["internal"]))
        if clock > 0 and output == 0 and data == 0:
            quiet_by_master[record["master"]].append(record["internal"] / clock)
    clock_energy = {}
    fit_rows = []
    for master, samples in sorted(samples_by_master.items()):
        energy, quality = fit_energy(samples)
        if energy is None:
            fail(f"can't fit the internal power of {master}")
        quiet = sorted(quiet_by_master[master])
        clock_energy[master] = quiet[len(quiet) // 2] if quiet else energy[0]
        fit_rows.append((master, len(samples), len(quiet), clock_energy[master] * 1e15,
                         energy[0] * 1e15, energy[1] * 1e15, quality))
    gate_samples = []
    gate_leakage = []
    for name, master in layout.masters.items():
        if master == RTL_GATE and not name.startswith("spare_"):
            gate_samples.append(((rate(activity, f"{name}.CLK"), rate(activity, f"{name}.GCLK")),
                                 power[name][1]))
            gate_leakage.append(power[name][3])
    gate_energy, gate_quality = fit_energy(gate_samples)
    if gate_energy is None:
        fail("can't fit the internal power of the RTL gates")
    fit_rows.append((RTL_GATE, len(gate_samples), None, gate_energy[0] * 1e15,
                     gate_energy[0] * 1e15, gate_energy[1] * 1e15, gate_quality))
    mean_gate_leakage = sum(gate_leakage) / len(gate_leakage)

    # Leaf clock drivers
    leaf_share = {}
    for name, record in registers.items():
        net = record["clock_net"]
        source = design.driver.get(net)
        if source is None or source[0] == "PIN" or design.follower(source[0]) is None:
            continue
        load = 0.0
        for instance, pin in design.sinks[net]:
            load += design.cell(instance).capacitance.get(pin, 0.0)
        own = design.cell(name).capacitance.get("CLK", 0.0)
        if load > 0:
            leaf_share[name] = power[source[0]][4] * own / load

    def gating(behind_gates):
        rows = []
        grand = Counter()
        for unit in UNITS:
            figures_unit = Counter()
            for group in enable_groups:
                members = [name for name in group["members"] if registers[name]["named_enable"]]
                if (group["unit"] != unit or (group["gate"] is not None) != behind_gates
                        or group["port"] == "tck" or len(members) < MIN_GROUP_BITS
                        or group["fraction"] is None):
                    continue
                clock_rate = rate(activity, group["port"])
                rates = [rate(activity, f"{name}.CLK") for name in members]
                running = sum(rates) / len(rates) / clock_rate
                loads = min(1.0, group["fraction"] / running) if running > 0 else 1.0
                flops = sum(clock_energy[registers[name]["master"]] * clock
                            for name, clock in zip(members, rates))
                leaves = sum(leaf_share.get(name, 0.0) for name in members)
                gates = math.ceil(len(members) / GATE_FANOUT)
                cost = gates * (gate_energy[0] * running * clock_rate
                                + gate_energy[1] * loads * running * clock_rate
                                + mean_gate_leakage)
                saving = (flops + leaves) * (1.0 - loads) - cost
                figures_unit["groups"] += 1
                figures_unit["gates"] += gates
                figures_unit["bits"] += len(members)
                figures_unit["weighted"] += len(members) * group["fraction"]
                figures_unit["flops"] += flops * (1.0 - loads) * 1e3
                figures_unit["leaves"] += leaves * (1.0 - loads) * 1e3
                figures_unit["cost"] += cost * 1e3
                figures_unit["net"] += saving * 1e3
                figures_unit["losing"] += saving < 0
                if sum(registers[name]["macro_data"] for name in members) * 2 > len(members):
                    figures_unit["sram"] += saving * 1e3
            if figures_unit["groups"]:
                rows.append((unit, figures_unit["groups"], figures_unit["gates"],
                             figures_unit["bits"], figures_unit["weighted"] / figures_unit["bits"],
                             figures_unit["flops"], figures_unit["leaves"], figures_unit["cost"],
                             figures_unit["net"], figures_unit["sram"]))
                grand.update(figures_unit)
        rows.append(("Total", grand["groups"], grand["gates"], grand["bits"],
                     grand["weighted"] / grand["bits"] if grand["bits"] else 0.0, grand["flops"],
                     grand["leaves"], grand["cost"], grand["net"], grand["sram"]))
        return table(["Unit", "groups", "gates", "bits", "mean load", "flop clk mW",
                      "leaf clk mW", "gate mW", "saving mW"], [row[:9] for row in rows],
                     ["{}", "{}", "{}", "{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}",
                      "{:.3f}"]), grand

    body, grand = gating(False)
    lines += ["This is an estimate, not a measurement. It gates the registers that synthesis "
              f"names as enable flops in every enable group with at least {MIN_GROUP_BITS} of "
              f"them, not behind an RTL gate and not clocked by tck, with one new gate per "
              f"{GATE_FANOUT} bits.", ""]
    lines += body
    sram = [record for record in registers.values() if record["macro_data"]]
    lines += ["", f"Saving {grand['net']:.2f} mW of {total_mw:.2f} mW "
              f"({100 * grand['net'] / total_mw:.1f}%), leaving {total_mw - grand['net']:.2f} mW. "
              f"{grand['losing']} gated groups cost more than they save.",
              f"{len(sram)} registers take SRAM read data into their D cones, "
              f"{sum(1 for record in sram if record['gate'])} of them behind RTL gates and "
              f"{sum(1 for record in sram if record['enable'])} with an enable. Groups in which "
              f"they are the majority give {grand['sram']:.3f} mW of the saving."]
    body, behind = gating(True)
    lines += ["", "The same estimate for the enable groups behind RTL gates, each with a second "
              "gate below its RTL gate, is given below for comparison. There the load fraction "
              "is taken relative to the cycles in which the RTL gate is open (its registers' "
              "CLK toggle rate), which assumes the enable is active only while the gate is open.",
              ""]
    lines += body
    lines += ["", f"Second-level gates would save a further {behind['net']:.2f} mW.",
              "",
              "Method. A register's clock energy is its cell's internal energy per CLK toggle, "
              "the median over the registers of that cell whose D and Q never toggle in the "
              "workload (quiet), or else a least-squares fit of internal power on the CLK, Q and "
              "D toggle rates (table below). A gated register keeps its Q and D power and its "
              "clock energy scales with its group's load fraction. The leaf clock driver's power "
              "(internal and switching) is shared among its sinks by Liberty pin capacitance, "
              "and each register's share scales "
              "the same way, since the leaf level moves behind the new gate. Each new gate costs "
              f"the fitted {RTL_GATE} energy per CLK toggle at its clock's rate plus its GCLK "
              "energy at the gated rate, and the mean leakage of the RTL gates. A load fraction "
              "from two or three hold nets is their upper bound. The trunk above the leaf level, "
              "the wire from the trunk to each new gate, and the mux logic that the gates remove "
              "are not counted.", ""]
    lines += table(["Cell", "cells", "quiet", "fJ/CLK used", "fit fJ/CLK", "fit fJ/Q or GCLK",
                    "fit R2"], fit_rows,
                   ["{}", "{}", "{}", "{:.2f}", "{:.2f}", "{:.2f}", "{:.4f}"])

    # Check against sign-off
    lines += ruled("5 Check")
    if mismatch:
        lines.append("FAIL the classes differ from sign-off's figures by more than "
                     f"{CLASS_TOLERANCE_MW} mW: " + ", ".join(mismatch))
    else:
        lines.append(f"The four classes match sign-off's figures within {CLASS_TOLERANCE_MW} mW "
                     f"and sum to {total_mw:.3f} mW.")

    # Output files
    # Prose is wrapped here. Table rows always hold a double space, so they
    # are told apart by it and left whole.
    wrapped = []
    for line in lines:
        if len(line) > 100 and "  " not in line:
            wrapped += textwrap.wrap(line, 96, break_on_hyphens=False)
        else:
            wrapped.append(line)
    os.makedirs(args.out, exist_ok=True)
    text = "\n".join(wrapped).lstrip("\n") + "\n"
    with open(os.path.join(args.out, "power_breakdown.txt"), "w") as report:
        report.write(text)
    with open(os.path.join(args.out, "power_units.tsv"), "w") as out:
        out.write("unit\t" + "\t".join(f"{key}_mw" for key in CLASSES) + "\ttotal_mw\n")
        for unit in UNITS:
            split = unit_mw[unit]
            out.write(unit + "\t" + "\t".join(f"{split[key]:.6f}" for key in CLASSES) +
                      f"\t{sum(split.values()):.6f}\n")
    with open(os.path.join(args.out, "power_enables.tsv"), "w") as out:
        out.write("unit\tclock\trtl_gate\tenable_net\tpolarity\tbits\tload_fraction\t"
                  "upper_bound\truns_per_kcycle\tregister_mw\tsram_data_bits\tregisters\n")
        for group in sorted(enable_groups, key=lambda item: (UNITS.index(item["unit"]),
                                                              -item["power"])):
            fraction = "" if group["fraction"] is None else f"{group['fraction']:.6f}"
            runs = "" if group["runs"] is None else f"{group['runs']:.3f}"
            out.write(f"{group['unit']}\t{group['port']}\t{group['gate'] or ''}\t{group['net']}\t"
                      f"{group['polarity']}\t{group['bits']}\t{fraction}\t"
                      f"{'yes' if group['bound'] else 'no'}\t{runs}\t"
                      f"{group['power']:.6f}\t{group['macro_data']}\t{group['all_words']}\n")
    with open(os.path.join(args.out, "power_registers.tsv"), "w") as out:
        out.write("register\tunit\tcell\tclock\trtl_gate\tenable_net\tpolarity\tnamed_enable\t"
                  "sram_data\tpower_mw\n")
        for name in sorted(registers):
            record = registers[name]
            group = record.get("group")
            net, polarity = (group["net"], group["polarity"]) if group else ("", "")
            out.write(f"{name}\t{record['unit']}\t{record['master']}\t{record['port']}\t"
                      f"{record['gate'] or ''}\t{net}\t{polarity}\t"
                      f"{'yes' if record['named_enable'] else 'no'}\t"
                      f"{'yes' if record['macro_data'] else 'no'}\t{record['power'] * 1e3:.6f}\n")
    sys.stdout.write(text)
    if mismatch:
        sys.exit(1)


if __name__ == "__main__":
    main()
