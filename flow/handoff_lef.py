#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_lef.py
# Supply pins cut out of the top-layer obstruction
# ----------------------------------------------------------------------------

import argparse
import decimal
import os
import sys

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


# ============================================================================
# Abstract lines
# ============================================================================

# The abstract writer puts one statement on a line, so the file is read line
# by line and every line that is not cut can be written back unchanged.
def read_abstract(lines, layer):
    scale, pins, sections = None, {}, []
    state, pin, port_layer, section = "library", None, None, None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"line {number + 1}"

        if words[:2] == ["DATABASE", "MICRONS"]:
            scale = int(words[2])
        elif state == "library":
            if words[0] == "MACRO":
                state = "macro"
        elif state == "macro":
            if words[0] == "PIN":
                state, pin = "pin", words[1]
                pins[pin] = {"use": "SIGNAL", "rects": [], "other": []}
            elif words == ["OBS"]:
                state, section = "obs", None
            elif words[0] == "END":
                state = "library"
        elif state == "pin":
            if words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words == ["PORT"]:
                state, port_layer = "port", None
            elif words == ["END", pin]:
                state = "macro"
        elif state == "port":
            if words == ["END"]:
                state = "pin"
            elif words[0] == "LAYER":
                port_layer = words[1]
            elif port_layer == layer and words[0] == "RECT" and words[-1] == ";":
                pins[pin]["rects"].append(rectangle(words[1:-1], scale, where))
            elif port_layer == layer:
                pins[pin]["other"].append(f"{where}: {line.strip()}")
        elif state == "obs":
            if words == ["END"]:
                state, section = "macro", None
            elif words[0] == "LAYER":
                section = None
                if words[1:] == [layer, ";"]:
                    section = {"layer_line": number, "lines": [], "rects": []}
                    sections.append(section)
                elif words[1:2] == [layer]:
                    raise LefError(f"{where}: unparsed obstruction layer: {line.strip()}")
            elif section is not None:
                if words[0] != "RECT" or words[-1] != ";":
                    raise LefError(f"{where}: only rectangles can be cut: {line.strip()}")
                section["lines"].append(number)
                section["rects"].append(rectangle(words[1:-1], scale, where))

    if scale is None:
        raise LefError("no DATABASE MICRONS in UNITS")
    if state != "library":
        raise LefError(f"the file ends inside a {state.upper()}")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    for name, pin in supplies.items():
        if pin["other"]:
            raise LefError(f"supply pin {name} has a {layer} shape that is not a rectangle, "
                           f"{pin['other'][0]}")
    return scale, supplies, sections


def rectangle(words, scale, where):
    if scale is None:
        raise LefError(f"{where}: RECT before UNITS")
    if words[:1] == ["MASK"]:
        raise LefError(f"{where}: masked rectangle")
    if len(words) != 4:
        raise LefError(f"{where}: unparsed RECT {' '.join(words)}")
    values = []
    for word in words:
        try:
            value = decimal.Decimal(word) * scale
        except decimal.InvalidOperation:
            raise LefError(f"{where}: '{word}' is not a number")
        if value != value.to_integral_value():
            raise LefError(f"{where}: {word} is off the database grid")
        values.append(int(value))
    left, right = sorted(values[0::2])
    bottom, top = sorted(values[1::2])
    return (left, bottom, right, top)


# ============================================================================
# Rectangle cut
# ============================================================================

def covered(rects, bottom, top):
    spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= bottom and rect[3] >= top)
    merged = []
    for left, right in spans:
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    return merged


def subtract(spans, holes):
    result = []
    for left, right in spans:
        for hole_left, hole_right in holes:
            if hole_right <= left or hole_left >= right:
                continue
            if hole_left > left:
                result.append((left, hole_left))
            left = max(left, hole_right)
            if left >= right:
                break
        if left < right:
            result.append((left, right))
    return result


# Horizontal bands between every edge height, each band's spans merged with
# the band below when they are the same.
def cut(obstructions, holes):
    heights = sorted({value for rect in obstructions + holes for value in (rect[1], rect[3])})
    active, done = {}, []
    for bottom, top in zip(heights, heights[1:]):
        spans = subtract(covered(obstructions, bottom, top), covered(holes, bottom, top))
        following = {span: active.pop(span, bottom) for span in spans}
        done += [(span[0], start, span[1], bottom) for span, start in active.items()]
        active = following
    done += [(span[0], start, span[1], heights[-1]) for span, start in active.items()]
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2] and
            first[1] < second[3] and second[1] < first[3])


def microns(value, scale):
    return format((decimal.Decimal(value) / scale).normalize(), "f")


# ============================================================================
# Checks of the result
# ============================================================================

def blocked_pins(lines, layer):
    scale, supplies, sections = read_abstract(lines, layer)
    found = []
    for name, pin in sorted(supplies.items()):
        for rect in pin["rects"]:
            if any(overlaps(rect, obstruction) for section in sections for obstruction in section["rects"]):
                found.append(f"{name} at {' '.join(microns(value, scale) for value in rect)}")
    return found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--grid", type=decimal.Decimal, default=decimal.Decimal("0.005"))
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as source:
            lines = source.readlines()
        scale, supplies, sections = read_abstract(lines, arguments.layer)
        if not any(section["rects"] for section in sections):
            raise LefError(f"no {arguments.layer} obstruction")
        holes = [rect for pin in supplies.values() for rect in pin["rects"]]
        if not holes:
            raise LefError(f"no supply pin on {arguments.layer}")

        # Replacement rectangles
        obstructions = [rect for section in sections for rect in section["rects"]]
        rects = cut(obstructions, holes)
        grid = arguments.grid * scale
        for rect in rects:
            if any(value % grid for value in rect):
                corners = " ".join(microns(value, scale) for value in rect)
                raise LefError(f"cut rectangle {corners} is off the {arguments.grid} um grid")
        first = lines[min(number for section in sections for number in section["lines"])]
        indent = first[:len(first) - len(first.lstrip())]
        new_lines = [f"{indent}RECT  {' '.join(microns(value, scale) for value in rect)} ;\n"
                     for rect in rects]

        # Same file with the sections replaced
        dropped = {number for section in sections for number in section["lines"]}
        dropped |= {section["layer_line"] for section in sections[1:]}
        if not rects:
            dropped.add(sections[0]["layer_line"])
        text = []
        for number, line in enumerate(lines):
            if number in dropped:
                continue
            text.append(line)
            if number == sections[0]["layer_line"] and rects:
                text += new_lines

        blocked = blocked_pins(text, arguments.layer)
        if blocked:
            raise LefError(f"supply pins still under the {arguments.layer} obstruction: " + ", ".join(blocked))
    except (LefError, OSError) as error:
        print(f"handoff-lef: FAIL {arguments.lef}: {error}")
        sys.exit(1)

    temporary = arguments.out + ".tmp"
    with open(temporary, "w") as target:
        target.writelines(text)
    os.replace(temporary, arguments.out)
    print(f"handoff-lef: {arguments.layer} obstruction of {len(obstructions)} rectangles "
          f"cut at {len(holes)} supply pin shapes into {len(rects)} rectangles")


if __name__ == "__main__":
    main()
