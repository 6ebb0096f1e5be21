#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_correlation.py
# Table of flow estimates against sign-off parasitics
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy

import fit_rc

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow", "fast"]
ESTIMATES = ["placement_platform", "placement_fitted", "placement_corner_free",
             "global_route_platform", "global_route_fitted", "global_route_corner_free"]
HEADINGS = {"signoff": "sign-off", "placement_platform": "place plat", "placement_fitted": "place fit",
            "placement_corner_free": "place free", "global_route_platform": "groute plat",
            "global_route_fitted": "groute fit", "global_route_corner_free": "groute free"}


class MissingResult(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_timing(path):
    if not path.exists():
        raise MissingResult(f"{path} is missing")
    figures = {"slew": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "slew_ns":
            figures["slew"][words[1]] = float(words[2])
        elif words[0] == "worst_slew_slack_ns":
            figures["worst_slew_slack_ns"] = float(words[1])
        elif len(words) == 2:
            figures[words[0]] = float(words[1])
    for key in ("setup_ns", "hold_ns", "clk_min_ns", "clk_max_ns", "worst_slew_slack_ns"):
        if key not in figures:
            raise MissingResult(f"{path} has no {key}")
    if len(figures["slew"]) < 20:
        raise MissingResult(f"{path} has {len(figures['slew'])} slews, not 20")
    return figures


# ============================================================================
# Tables
# ============================================================================

def net_table(nets, signoff, estimates, corner):
    lines = []
    for kind in ("signal", "clock"):
        names = fit_rc.usable(nets, signoff, kind)
        _, test = fit_rc.split(names)
        lines.append(f"  {kind} nets held out of the fit: {len(test)}")
        lines.append(f"  {'parasitics':<26}{'nets':>7}{'R mean':>9}{'R |mean|':>9}{'R median':>9}{'R p90':>8}"
                     f"{'C mean':>9}{'C |mean|':>9}{'C median':>9}{'C p90':>8}")
        for name in ESTIMATES:
            estimate = estimates[name]
            found = [net for net in test if net in estimate and estimate[net][1] > 0]
            reference_r = numpy.array([signoff[net][1] for net in found])
            reference_c = numpy.array([signoff[net][0] for net in found])
            resistance = fit_rc.errors(numpy.array([estimate[net][1] for net in found]), reference_r)
            capacitance = fit_rc.errors(numpy.array([estimate[net][0] for net in found]), reference_c)
            lines.append(f"  {name:<26}{len(found):>7}"
                         + "".join(f"{100 * resistance[key]:>9.1f}" if key != "p90_abs" else f"{100 * resistance[key]:>8.1f}"
                                   for key in ("mean", "mean_abs", "median_abs", "p90_abs"))
                         + "".join(f"{100 * capacitance[key]:>9.1f}" if key != "p90_abs" else f"{100 * capacitance[key]:>8.1f}"
                                   for key in ("mean", "mean_abs", "median_abs", "p90_abs")))
    return lines


def figure_table(results, key, title):
    columns = ["signoff"] + ESTIMATES
    lines = [title, f"  {'mode':<9}{'corner':<7}" + "".join(f"{HEADINGS[column]:>12}" for column in columns)]
    for mode in MODES:
        for corner in CORNERS:
            row = f"  {mode:<9}{corner:<7}"
            for column in columns:
                value = results[(mode, corner, column)].get(key)
                row += f"{value:>12.3f}" if value is not None else f"{'-':>12}"
            lines.append(row)
    return lines


def slew_table(results):
    lines = ["Slew at the 20 pins of least slew slack under sign-off parasitics, in ns",
             "  (maximum over the pins, then mean relative error against sign-off in %)",
             f"  {'mode':<9}{'corner':<7}{'sign-off':>10}" + "".join(f"{HEADINGS[column]:>20}" for column in ESTIMATES)]
    for mode in MODES:
        for corner in CORNERS:
            reference = results[(mode, corner, "signoff")]["slew"]
            pins = sorted(reference)
            row = f"  {mode:<9}{corner:<7}{max(reference.values()):>10.3f}"
            for column in ESTIMATES:
                slews = results[(mode, corner, column)]["slew"]
                error = numpy.mean([(slews[pin] - reference[pin]) / reference[pin] for pin in pins])
                row += f"{max(slews[pin] for pin in pins):>12.3f}{100 * error:>8.1f}"
            lines.append(row)
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Correlation of flow estimates with sign-off parasitics")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--signoff", type=fit_rc.corner_argument, action="append", required=True,
                        help="CORNER=SPEF of sign-off")
    parser.add_argument("--estimates", required=True, help="folder of the estimate SPEFs")
    parser.add_argument("--timing", required=True, help="folder of the timing sessions' figures")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()

    lines = []
    try:
        layers, vias = fit_rc.read_lef(arguments.lef)
        routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
        nets = fit_rc.read_def(arguments.def_file, routing, vias)
        signoff_spefs = dict(arguments.signoff)
        if sorted(signoff_spefs) != sorted(CORNERS):
            raise fit_rc.InputError(f"give sign-off SPEFs of {', '.join(CORNERS)}")

        lines.append("Net resistance (sum of resistors) and capacitance, estimate against sign-off, relative error in %")
        lines.append(f"Estimates from {arguments.estimates}, where nets that the mode holds constant have none")
        for corner in CORNERS:
            signoff = fit_rc.read_spef(signoff_spefs[corner])
            estimates = {name: fit_rc.read_spef(pathlib.Path(arguments.estimates) / f"{name}_{corner}.spef")
                         for name in ESTIMATES}
            lines += ["", f"Corner {corner}"]
            lines += net_table(nets, signoff, estimates, corner)

        results = {}
        for mode in MODES:
            for corner in CORNERS:
                for column in ["signoff"] + ESTIMATES:
                    path = pathlib.Path(arguments.timing) / f"{mode}_{corner}_{column}.txt"
                    results[(mode, corner, column)] = read_timing(path)
    except (fit_rc.InputError, MissingResult, ValueError, KeyError) as error:
        sys.exit(f"rc-correlation: FAIL {error}")

    lines.append("")
    lines += figure_table(results, "setup_ns", "Worst setup slack, ns")
    lines.append("")
    lines += figure_table(results, "hold_ns", "Worst hold slack, ns")
    lines.append("")
    lines += figure_table(results, "clk_max_ns", "Latest clk arrival at a sink (insertion delay), ns")
    lines.append("")
    lines += figure_table(results, "clk_min_ns", "Earliest clk arrival at a sink, ns")
    lines.append("")
    lines += figure_table(results, "worst_slew_slack_ns", "Worst slew slack over all pins, ns")
    lines.append("")
    lines += slew_table(results)

    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
