#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_rc.py
# Layer and via parasitics fitted to sign-off extraction
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import re
import sys

import numpy

HOLDOUT_SHARE = 0.2
SEED = 1
MATCH_SHARE = 0.99
LONG_NET_UM = 100


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Technology LEF
# ============================================================================

def read_lef(path):
    """Layers in order with their type and sheet values, and the cuts of each via."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M | re.I)
        if not kind or kind.group(1).upper() not in ("ROUTING", "CUT"):
            continue
        layer = {"name": name, "type": kind.group(1).upper()}
        for key, pattern in (("width", r"^\s*WIDTH\s+([\d.eE+-]+)\s*;"),
                             ("sheet", r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)"),
                             ("area", r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)"),
                             ("edge", r"EDGECAPACITANCE\s+([\d.eE+-]+)")):
            found = re.search(pattern, body, re.M | re.I)
            if found:
                layer[key] = float(found.group(1))
        layers.append(layer)
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    cuts = [layer["name"] for layer in layers if layer["type"] == "CUT"]

    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        names = []
        current = None
        for line in body.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "LAYER":
                current = words[1]
                if current not in names:
                    names.append(current)
            elif words and words[0].upper() == "RECT" and current in cuts:
                vias.setdefault(name, {"cut": current, "count": 0})
                vias[name]["count"] += 1
        if name in vias:
            vias[name]["metals"] = [layer for layer in names if layer in routing]

    if not routing or not cuts or not vias:
        raise InputError(f"{path} holds no routing layers, cut layers or vias")
    return layers, vias


# ============================================================================
# Routed DEF
# ============================================================================

def def_section(lines, start, name):
    for index in range(start, len(lines)):
        if lines[index].startswith(name + " "):
            return index
    raise InputError(f"the DEF has no {name} section")


def read_def(path, routing, vias):
    """Per net: use, wire length per layer (um) and cuts per via layer."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    units = None
    for line in lines[:200]:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
            break
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")

    # Generated vias
    vias = dict(vias)
    if any(line.startswith("VIAS ") for line in lines[:5000]):
        start = def_section(lines, 0, "VIAS")
        for line in lines[start + 1:]:
            if line.startswith("END VIAS"):
                break
            found = re.match(r"\s*-\s+(\S+)(.*)", line)
            if not found:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", found.group(2))
            if not layers:
                continue
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", found.group(2))
            count = int(rows.group(1)) * int(rows.group(2)) if rows else 1
            vias[found.group(1)] = {"cut": layers.group(2), "count": count,
                                    "metals": [layers.group(1), layers.group(3)]}

    start = def_section(lines, 0, "NETS")
    nets = {}
    statement = []
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if line.rstrip().endswith(";"):
            name, net = parse_net(" ".join(statement), routing, vias, units)
            nets[name] = net
            statement = []
    else:
        raise InputError(f"{path} has no END NETS")
    if not nets:
        raise InputError(f"{path} holds no nets")
    return nets


def parse_net(text, routing, vias, units):
    words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"cannot read the net statement '{text[:80]}'")
    net = {"use": "SIGNAL", "length": {}, "cuts": {}, "pins": 0}
    index = 2
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(" and layer is None:
            net["pins"] += 1
            index += 4
            continue
        if word == "USE":
            net["use"] = words[index + 1]
            index += 2
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            if layer not in routing:
                raise InputError(f"net {words[1]} has wire on unknown layer {layer}")
            previous = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                previous = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                net["length"][layer] = net["length"].get(layer, 0.0) + step / units
                previous = point
            index = end + 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
            continue
        if word in vias:
            via = vias[word]
            net["cuts"][via["cut"]] = net["cuts"].get(via["cut"], 0.0) + 1.0 / via["count"]
            metals = via["metals"]
            if len(metals) == 2 and layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
            continue
        if word in ("TAPER", "VIRTUAL", "+"):
            index += 1
            continue
        if word.startswith("Via") or word.startswith("via"):
            raise InputError(f"net {words[1]} uses via {word}, which no LEF or DEF defines")
        index += 1
    return plain(words[1]), net


# ============================================================================
# SPEF
# ============================================================================

def read_spef(path):
    """Per net: total capacitance (pF) and the sum of its resistors (ohm)."""
    capacitance_units = {"PF": 1.0, "FF": 1e-3}
    resistance_units = {"OHM": 1.0, "KOHM": 1e3}
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    names = {}
    nets = {}
    capacitance_unit = None
    resistance_unit = None
    section = None
    current = None
    with source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                capacitance_unit = float(words[1]) * capacitance_units[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                resistance_unit = float(words[1]) * resistance_units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                if capacitance_unit is None or resistance_unit is None:
                    raise InputError(f"{path} has a net before its units")
                words = line.split()
                current = plain(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * capacitance_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
            elif section == "resistors":
                words = line.split()
                if len(words) >= 4:
                    nets[current][1] += float(words[3]) * resistance_unit
    if not nets:
        raise InputError(f"{path} holds no *D_NET")
    return nets


# ============================================================================
# Platform values
# ============================================================================

def read_platform(path):
    """Layer and via values and wire values of a set_layer_rc script, in ohm and pF per um."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    values = {"layer": {}, "via": {}, "wire": {}}
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        flags = set()
        index = 1
        while index < len(words):
            if words[index] in ("-signal", "-clock"):
                flags.add(words[index][1:])
                index += 1
            else:
                options[words[index][1:]] = words[index + 1]
                index += 2
        resistance = float(options.get("resistance", 0.0)) * 1e3
        capacitance = float(options.get("capacitance", 0.0))
        if words[0] == "set_layer_rc" and "via" in options:
            values["via"][options["via"]] = resistance
        elif words[0] == "set_layer_rc":
            values["layer"][options["layer"]] = (resistance, capacitance)
        else:
            for kind in flags or ("signal", "clock"):
                values["wire"][kind] = (resistance, capacitance)
    if not values["layer"] or "signal" not in values["wire"]:
        raise InputError(f"{path} sets no layer or signal wire values")
    return values


# ============================================================================
# Fit
# ============================================================================

def fit(matrix, target, offset=None, relative=True):
    """Least squares with no negative value, over a known offset.

    Of relative error, the solution sits low, so it is then scaled until the
    mean relative error over the fitted nets is zero.
    """
    offset = numpy.zeros(len(target)) if offset is None else offset
    scale = target if relative else numpy.ones(len(target))
    weighted = matrix / scale[:, None]
    wanted = (target - offset) / scale
    free = [column for column in range(matrix.shape[1]) if matrix[:, column].any()]
    while True:
        solution = numpy.zeros(matrix.shape[1])
        if free:
            solution[free] = numpy.linalg.lstsq(weighted[:, free], wanted, rcond=None)[0]
        negative = [column for column in free if solution[column] < 0]
        if not negative:
            break
        free.remove(min(negative, key=lambda column: solution[column]))
    predicted = (matrix @ solution) / target
    if relative and predicted.sum() > 0:
        solution *= ((target - offset) / target).sum() / predicted.sum()
    return solution


def errors(predicted, target):
    relative = (predicted - target) / target
    size = numpy.abs(relative)
    return {"mean": relative.mean(), "mean_abs": size.mean(), "median_abs": numpy.median(size),
            "p90_abs": numpy.percentile(size, 90), "p99_abs": numpy.percentile(size, 99)}


def split(names, seed=SEED, share=HOLDOUT_SHARE):
    """Names to fit on and names held out, the same on every call."""
    ordered = sorted(names)
    random.Random(seed).shuffle(ordered)
    count = int(round(len(ordered) * share))
    return sorted(ordered[count:]), sorted(ordered[:count])


def usable(nets, spef, kind):
    """Routed nets of a kind (signal or clock) with resistance and capacitance in the SPEF."""
    names = []
    for name, net in nets.items():
        if net["use"] in ("POWER", "GROUND") or (net["use"] == "CLOCK") != (kind == "clock"):
            continue
        if name not in spef or sum(net["length"].values()) <= 0:
            continue
        capacitance, resistance = spef[name]
        if capacitance > 0 and resistance > 0:
            names.append(name)
    return names


def pin_vias(layers, low, high):
    """Cut layers between two routing layers."""
    names = [layer["name"] for layer in layers]
    try:
        first, last = names.index(low), names.index(high)
    except ValueError:
        raise InputError(f"the signal layers {low}-{high} are not in the LEF")
    return [layer["name"] for layer in layers[first:last] if layer["type"] == "CUT"]


def scaled_layer(layers, fitted, source, target):
    """Values of a layer without signal wire, from a fitted one by the LEF's sheet values."""
    sheets = {layer["name"]: layer for layer in layers}
    base, other = sheets[source], sheets[target]
    try:
        resistance = (other["sheet"] / other["width"]) / (base["sheet"] / base["width"])
        capacitance = (other["area"] * other["width"] + 2 * other["edge"]) / \
                      (base["area"] * base["width"] + 2 * base["edge"])
    except KeyError as error:
        raise InputError(f"the LEF lacks {error} of {source} or {target}")
    return fitted[0] * resistance, fitted[1] * capacitance


def fit_corner(nets, spef, layers, platform, steiner, signal_layers):
    """Fitted values of one corner, and the lines of its report."""
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    cuts = [layer["name"] for layer in layers if layer["type"] == "CUT"]
    routed = [name for name, net in nets.items() if sum(net["length"].values()) > 0]
    matched = sum(1 for name in routed if name in spef)
    if matched < MATCH_SHARE * len(routed):
        raise InputError(f"only {matched} of {len(routed)} routed nets are in the SPEF")
    wired = [layer for layer in routing if any(nets[name]["length"].get(layer) for name in routed)]
    via_layers = [layer for layer in cuts if any(nets[name]["cuts"].get(layer) for name in routed)]

    def lengths(names):
        return numpy.array([[nets[name]["length"].get(layer, 0.0) for layer in wired] for name in names])

    def counts(names):
        return numpy.array([[nets[name]["cuts"].get(layer, 0.0) for layer in via_layers] for name in names])

    def truth(names, index):
        return numpy.array([spef[name][index] for name in names])

    values = {"layer": {}, "via": {}, "wire": {}}
    lines = []
    sizes = {}

    # Layer and via values, on signal nets
    names = usable(nets, spef, "signal")
    train, test = split(names)
    sizes["signal"] = (len(names), len(train))
    resistance = fit(numpy.hstack([lengths(train), counts(train)]), truth(train, 1))
    capacitance = fit(lengths(train), truth(train, 0))
    for position, layer in enumerate(wired):
        values["layer"][layer] = (resistance[position], capacitance[position])
    for position, layer in enumerate(via_layers):
        values["via"][layer] = resistance[len(wired) + position]

    platform_layer = numpy.array([platform["layer"].get(layer, (0.0, 0.0)) for layer in wired])
    platform_via = numpy.array([platform["via"].get(layer, 0.0) for layer in via_layers])
    before_r = lengths(test) @ platform_layer[:, 0] + counts(test) @ platform_via
    before_c = lengths(test) @ platform_layer[:, 1]
    after_r = numpy.hstack([lengths(test), counts(test)]) @ resistance
    after_c = lengths(test) @ capacitance
    lines.append(f"layer and via values, {len(test)} held-out signal nets (routed lengths and vias)")
    lines.append(error_row("R platform", errors(before_r, truth(test, 1))))
    lines.append(error_row("R fitted", errors(after_r, truth(test, 1))))
    lines.append(error_row("C platform", errors(before_c, truth(test, 0))))
    lines.append(error_row("C fitted", errors(after_c, truth(test, 0))))

    # A layer below the signal layers, which pin access and estimates still
    # reach, takes the values of the nearest signal layer scaled by the LEF's
    # sheet values. Layers above them are left out.
    highest = max(routing.index(layer) for layer in wired)
    for layer in routing[:highest]:
        if layer not in values["layer"]:
            nearest = min(wired, key=lambda other: abs(routing.index(other) - routing.index(layer)))
            values["layer"][layer] = scaled_layer(layers, values["layer"][nearest], nearest, layer)
            values.setdefault("scaled", {})[layer] = nearest
    values["layer"] = {layer: values["layer"][layer] for layer in routing if layer in values["layer"]}

    # Wire values per length of the placement estimate. The estimate adds, at
    # every pin, the mean resistance of the vias between the signal layers, so
    # the wire resistance is fitted to what remains.
    estimate_vias = pin_vias(layers, *signal_layers)
    fitted_pin = numpy.mean([values["via"].get(layer, 0.0) for layer in estimate_vias])
    platform_pin = numpy.mean([platform["via"].get(layer, 0.0) for layer in estimate_vias])
    basis = "Steiner lengths" if steiner is not None else "routed lengths"
    for kind in ("signal", "clock"):
        names = usable(nets, spef, kind)
        if steiner is not None:
            names = [name for name in names if steiner.get(name, (0.0, 0.0))[1] > 0]
        if len(names) < 20:
            raise InputError(f"only {len(names)} {kind} nets to fit")
        train, test = split(names)

        def wire(group):
            if steiner is None:
                return numpy.array([sum(nets[name]["length"].values()) for name in group])
            return numpy.array([steiner[name][1] for name in group])

        def pins(group):
            return numpy.array([nets[name]["pins"] for name in group], dtype=float)

        # Wire resistance counts on long nets alone, so it is fitted in ohms,
        # where they weigh most, and not by relative error.
        wire_resistance = fit(wire(train)[:, None], truth(train, 1), fitted_pin * pins(train), relative=False)[0]
        wire_capacitance = fit(wire(train)[:, None], truth(train, 0))[0]
        values["wire"][kind] = (wire_resistance, wire_capacitance)

        base_r, base_c = platform["wire"].get(kind, platform["wire"]["signal"])
        long_nets = [name for name in test if wire([name])[0] >= LONG_NET_UM]
        for group, title in ((test, f"{kind} wire values, {len(test)} held-out of {len(names)} {kind} nets ({basis})"),
                             (long_nets, f"{kind} wire values, {len(long_nets)} of them at {LONG_NET_UM} um or more")):
            if not group:
                continue
            lines.append(title)
            lines.append(error_row("R platform", errors(wire(group) * base_r + platform_pin * pins(group), truth(group, 1))))
            lines.append(error_row("R fitted", errors(wire(group) * wire_resistance + fitted_pin * pins(group), truth(group, 1))))
            lines.append(error_row("C platform", errors(wire(group) * base_c, truth(group, 0))))
            lines.append(error_row("C fitted", errors(wire(group) * wire_capacitance, truth(group, 0))))

    return values, lines, sizes


# ============================================================================
# Report and Tcl
# ============================================================================

STATISTICS = ("mean", "mean_abs", "median_abs", "p90_abs", "p99_abs")


def error_row(label, values):
    return f"    {label:<12}" + "".join(f"{100 * values[key]:>11.1f}" for key in STATISTICS)


def value_table(values, platform):
    lines = [f"  {'layer':<10}{'R platform':>12}{'R fitted':>12}{'C platform':>12}{'C fitted':>12}"]
    for layer, (resistance, capacitance) in values["layer"].items():
        base = platform["layer"].get(layer, (0.0, 0.0))
        note = f"  scaled from {values['scaled'][layer]}" if layer in values.get("scaled", {}) else ""
        lines.append(f"  {layer:<10}{base[0]:>12.4f}{resistance:>12.4f}{base[1] * 1e3:>12.4f}"
                     f"{capacitance * 1e3:>12.4f}{note}")
    for layer, resistance in values["via"].items():
        lines.append(f"  {layer:<10}{platform['via'].get(layer, 0.0):>12.4f}{resistance:>12.4f}")
    for kind, (resistance, capacitance) in values["wire"].items():
        base = platform["wire"].get(kind, platform["wire"]["signal"])
        lines.append(f"  {kind:<10}{base[0]:>12.4f}{resistance:>12.4f}{base[1] * 1e3:>12.4f}{capacitance * 1e3:>12.4f}")
    return lines


def write_tcl(path, corners, label, sources, sizes):
    rule = "# " + "-" * 76
    title = "# " + "=" * 76
    count, train = sizes
    lines = [
        rule,
        "# rc_fitted.tcl",
        "# Generated by scripts/fit_rc.py from sign-off parasitics",
        rule,
        "",
        f"# Fitted to {label} ({', '.join(sources)})",
        f"# on {train} of its {count} routed signal nets, chosen with seed {SEED}.",
        "# Resistance in kOhm and capacitance in pF, per um on layers and per cut on",
        "# vias. Wire values serve placement estimates, clock values the tree.",
    ]
    scaled = next(iter(corners.values())).get("scaled", {})
    for layer, source in scaled.items():
        lines.append(f"# {layer} carries no signal wire and takes the values of {source}, scaled by")
        lines.append("# the LEF's sheet resistance and capacitance.")
    for corner, values in corners.items():
        lines += ["", title, f"# Corner {corner}", title, ""]
        for layer, (resistance, capacitance) in values["layer"].items():
            lines.append(f"set_layer_rc -corner {corner} -layer {layer:<9} "
                         f"-resistance {resistance * 1e-3:.5E} -capacitance {capacitance:.5E}")
        lines.append("")
        for layer, resistance in values["via"].items():
            lines.append(f"set_layer_rc -corner {corner} -via {layer:<7} -resistance {resistance * 1e-3:.5E}")
        lines.append("")
        for kind in ("signal", "clock"):
            resistance, capacitance = values["wire"][kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind:<6} "
                         f"-resistance {resistance * 1e-3:.5E} -capacitance {capacitance:.5E}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def corner_argument(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("give a corner as NAME=SPEF")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description="Fit layer, via and wire RC to sign-off parasitics")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--corner", type=corner_argument, action="append", required=True,
                        help="NAME=SPEF, sign-off parasitics of that corner")
    parser.add_argument("--platform", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--steiner", help="SPEF of a placement estimate at 1 ohm and 1 fF per um, no vias")
    parser.add_argument("--signal-layers", default="Metal2-Metal5", help="LOW-HIGH, as the flow routes")
    parser.add_argument("--label", default="the routed layout", help="what the inputs are")
    parser.add_argument("--out", help="Tcl file to write")
    parser.add_argument("--report", help="text report to write")
    arguments = parser.parse_args()

    try:
        signal_layers = arguments.signal_layers.split("-")
        if len(signal_layers) != 2:
            raise InputError(f"--signal-layers {arguments.signal_layers} is not LOW-HIGH")
        layers, vias = read_lef(arguments.lef)
        routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
        nets = read_def(arguments.def_file, routing, vias)
        platform = read_platform(arguments.platform)
        steiner = read_spef(arguments.steiner) if arguments.steiner else None
        report = [f"fit-rc: {len(nets)} nets in {pathlib.Path(arguments.def_file).name}, "
                  f"{sum(1 for net in nets.values() if net['length'])} with wire"]
        fitted = {}
        for corner, path in arguments.corner:
            spef = read_spef(path)
            values, lines, sizes = fit_corner(nets, spef, layers, platform, steiner, signal_layers)
            fitted[corner] = values
            report += ["", f"Corner {corner} ({pathlib.Path(path).name}): ohm and fF per um, ohm per cut"]
            report += value_table(values, platform)
            report += ["", "  Relative error of net R (sum of resistors) and C (total) against sign-off, in %"]
            report.append(f"    {'':<12}" + "".join(f"{key:>11}" for key in STATISTICS))
            report += ["  " + line if not line.startswith(" ") else line for line in lines]
    except (InputError, ValueError, KeyError, IndexError, numpy.linalg.LinAlgError) as error:
        sys.exit(f"fit-rc: FAIL {error}")

    text = "\n".join(report)
    print(text)
    if arguments.report:
        pathlib.Path(arguments.report).write_text(text + "\n")
    if arguments.out:
        sources = [pathlib.Path(arguments.def_file).name] + [pathlib.Path(path).name for _, path in arguments.corner]
        write_tcl(arguments.out, fitted, arguments.label, sources, sizes["signal"])
        print(f"fit-rc: wrote {arguments.out}")


if __name__ == "__main__":
    main()
