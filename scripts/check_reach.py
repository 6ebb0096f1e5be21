#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reach.py
# Supply pins of the abstract reachable from outside
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db

RING_UM = 40.0
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE",
                    "SOURCE", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ("north", "south", "east", "west")


class LefError(Exception):
    pass


# ============================================================================
# Abstract reader
# ============================================================================

class Tokens:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"#[^\n]*", "", text)
        self.words = text.replace(";", " ; ").split()
        self.index = 0

    def next(self, context):
        if self.index >= len(self.words):
            raise LefError(f"file ends inside {context}")
        word = self.words[self.index]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)


class Abstract:
    def __init__(self, path):
        self.tokens = Tokens(path)
        self.scale = None
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.read_library()
        if self.macro is None:
            raise LefError("no MACRO")
        if self.size is None:
            raise LefError(f"macro {self.macro} has no SIZE")

    def number(self, word, context):
        try:
            value = float(word) * self.scale
        except ValueError:
            raise LefError(f"{context}: '{word}' is not a number")
        if abs(value - round(value)) > 1e-6:
            raise LefError(f"{context}: {word} is off the database grid")
        return round(value)

    def read_library(self):
        tokens = self.tokens
        while tokens.peek() is not None:
            word = tokens.next("the library")
            if word == "END" and tokens.peek() == "LIBRARY":
                tokens.next("the library")
                return
            if word == "UNITS":
                self.read_units()
            elif word == "MACRO":
                if self.macro is not None:
                    raise LefError("more than one MACRO")
                self.macro = tokens.next("MACRO")
                self.read_macro()
            elif word in HEADER_STATEMENTS:
                tokens.statement(word)
            else:
                raise LefError(f"unknown statement {word} in the library")

    def read_units(self):
        tokens = self.tokens
        while tokens.peek() != "END":
            words = tokens.statement("UNITS")
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                self.scale = int(words[2])
        tokens.next("UNITS")
        if tokens.next("UNITS") != "UNITS":
            raise LefError("UNITS is not closed")
        if self.scale is None:
            raise LefError("UNITS has no DATABASE MICRONS")

    def read_macro(self):
        tokens = self.tokens
        if self.scale is None:
            raise LefError("MACRO comes before UNITS")
        while True:
            word = tokens.next(f"macro {self.macro}")
            if word == "END":
                name = tokens.next(f"macro {self.macro}")
                if name != self.macro:
                    raise LefError(f"END {name} closes macro {self.macro}")
                return
            if word == "PIN":
                self.read_pin(tokens.next("PIN"))
            elif word == "OBS":
                self.obstructions += self.read_geometry("OBS")
            elif word == "SIZE":
                words = tokens.statement("SIZE")
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"unparsed SIZE {' '.join(words)}")
                self.size = (self.number(words[0], "SIZE"), self.number(words[2], "SIZE"))
            elif word == "ORIGIN":
                words = tokens.statement("ORIGIN")
                if [self.number(value, "ORIGIN") for value in words] != [0, 0]:
                    raise LefError(f"ORIGIN {' '.join(words)} is not 0 0")
            elif word in MACRO_STATEMENTS:
                tokens.statement(word)
            else:
                raise LefError(f"unknown statement {word} in macro {self.macro}")

    def read_pin(self, name):
        tokens = self.tokens
        pin = {"use": "SIGNAL", "ports": []}
        self.pins[name] = pin
        while True:
            word = tokens.next(f"pin {name}")
            if word == "END":
                closing = tokens.next(f"pin {name}")
                if closing != name:
                    raise LefError(f"END {closing} closes pin {name}")
                return
            if word == "PORT":
                pin["ports"].append(self.read_geometry(f"PORT of pin {name}"))
            elif word == "USE":
                words = tokens.statement("USE")
                if len(words) != 1:
                    raise LefError(f"unparsed USE {' '.join(words)} in pin {name}")
                pin["use"] = words[0]
            elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                tokens.statement(word)
            else:
                raise LefError(f"unknown statement {word} in pin {name}")

    # Layer options, paths and vias are refused rather than skipped, because
    # each of them can change the blocked area.
    def read_geometry(self, context):
        tokens = self.tokens
        shapes, layer = [], None
        while True:
            word = tokens.next(context)
            if word == "END":
                return shapes
            words = tokens.statement(context)
            if word == "LAYER":
                if len(words) != 1:
                    raise LefError(f"{context}: unparsed LAYER {' '.join(words)}")
                layer = words[0]
            elif word == "CLASS" and context.startswith("PORT"):
                continue
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{context}: {word} before any LAYER")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = [self.number(value, context) for value in words]
                if word == "RECT" and len(values) != 4:
                    raise LefError(f"{context}: unparsed RECT {' '.join(words)}")
                if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    raise LefError(f"{context}: unparsed POLYGON {' '.join(words)}")
                shapes.append((layer, word, values))
            else:
                raise LefError(f"{context}: unknown statement {word}")


def minimum_width(path, layer):
    tokens = Tokens(path)
    inside, previous = False, ";"
    while tokens.peek() is not None:
        word = tokens.next("the technology LEF")
        if word == "LAYER" and tokens.peek() == layer and not inside:
            tokens.next("LAYER")
            inside = tokens.peek() != ";"
        elif inside and word == "END" and tokens.peek() == layer:
            break
        elif inside and word == "WIDTH" and previous == ";":
            words = tokens.statement("WIDTH")
            try:
                return float(words[0])
            except (IndexError, ValueError):
                raise LefError(f"unparsed WIDTH {' '.join(words)} of {layer}")
        previous = word
    raise LefError(f"{path} gives no WIDTH for layer {layer}")


# ============================================================================
# Reach
# ============================================================================

def region(shapes):
    result = klayout.db.Region()
    for _, kind, values in shapes:
        if kind == "RECT":
            left, right = sorted(values[0::2])
            bottom, top = sorted(values[1::2])
            result.insert(klayout.db.Box(left, bottom, right, top))
        else:
            points = [klayout.db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
            result.insert(klayout.db.Polygon(points))
    return result


def nearest_edge(box, size):
    gaps = {"north": size[1] - box.top, "south": box.bottom,
            "east": size[0] - box.right, "west": box.left}
    return min(EDGES, key=gaps.get)


def reach(abstract, layer, width, ring):
    die = klayout.db.Box(0, 0, *abstract.size)
    outside = klayout.db.Region(die.enlarged(ring, ring)) - klayout.db.Region(die)
    blocked = region([shape for shape in abstract.obstructions if shape[0] == layer])

    supplies = {name: pin for name, pin in abstract.pins.items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        raise LefError("no pin with USE POWER or USE GROUND")

    results = {}
    for name, pin in sorted(supplies.items()):
        ports = [[shape for shape in port if shape[0] == layer] for port in pin["ports"]]
        ports = [port for port in ports if port]
        if not ports:
            raise LefError(f"supply pin {name} has no port on {layer}")

        # Free area for this rail, then the centre line of a minimum wire.
        # One database unit is left, so a gap of exactly the width stays open.
        others = [shape for other, other_pin in abstract.pins.items() if other != name
                  for port in other_pin["ports"] for shape in port if shape[0] == layer]
        free = klayout.db.Region(die.enlarged(ring, ring)) - blocked - region(others)
        centres = free.sized(1 - width // 2)
        reached = centres.overlapping(outside)

        results[name] = []
        for port in ports:
            shapes = region(port)
            edge = nearest_edge(shapes.bbox(), abstract.size)
            results[name].append((edge, not (reached & shapes).is_empty()))
    return results


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layer", default="TopMetal2")
    widths = parser.add_mutually_exclusive_group()
    widths.add_argument("--tech-lef")
    widths.add_argument("--min-width", type=float, default=2.0)
    parser.add_argument("--minimum", type=int, default=3)
    parser.add_argument("--edges", nargs="+", choices=EDGES, default=["north", "south"])
    arguments = parser.parse_args()

    try:
        abstract = Abstract(arguments.lef)
        width_um = arguments.min_width
        if arguments.tech_lef:
            width_um = minimum_width(arguments.tech_lef, arguments.layer)
        width = round(width_um * abstract.scale)
        results = reach(abstract, arguments.layer, width, round(RING_UM * abstract.scale))
    except LefError as error:
        print(f"check-reach: FAIL {arguments.lef}: {error}")
        sys.exit(1)

    # Table by rail and edge
    rows, failures = [], []
    for name, ports in results.items():
        for edge in EDGES:
            found = sum(1 for side, _ in ports if side == edge)
            reachable = sum(1 for side, reached in ports if side == edge and reached)
            if found or edge in arguments.edges:
                rows.append((name, edge, found, reachable))
            if edge in arguments.edges and reachable < arguments.minimum:
                failures.append(f"{name} has {reachable} reachable pins on the {edge} edge, "
                                f"at least {arguments.minimum} are needed")
    total_found = sum(len(ports) for ports in results.values())
    total_reachable = sum(reached for ports in results.values() for _, reached in ports)

    print(f"{arguments.lef}: {arguments.layer}, path width {width_um:g} um")
    print(f"{'rail':<8}{'edge':<8}{'found':>7}{'reachable':>11}")
    for name, edge, found, reachable in rows:
        print(f"{name:<8}{edge:<8}{found:>7}{reachable:>11}")
    print(f"{'total':<16}{total_found:>7}{total_reachable:>11}")
    print(f"FIGURE reachable_supply_pins {total_reachable}")
    for name, ports in results.items():
        print(f"FIGURE reachable_{name} {sum(reached for _, reached in ports)}")

    for failure in failures:
        print(f"check-reach: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check-reach: PASS")


if __name__ == "__main__":
    main()
