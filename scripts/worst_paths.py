# ----------------------------------------------------------------------------
# worst_paths.py
# Worst setup and hold path of each mode from sign-off reports
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CHECKS = {"setup": ("setup", "output_setup"), "hold": ("hold", "output_hold")}
REPORTS = {"setup": "setup.rpt", "hold": "hold.rpt"}

ROW = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+(.*)$")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
CLOCK_EDGES = ("clock source latency", "clock network delay (propagated)")
BUFFERS = re.compile(r"_(buf|dlygate)\w*_\d+$")


class ReportError(Exception):
    pass


# ============================================================================
# Sign-off items
# ============================================================================

def worst_items(report):
    slack = report["checks"].get("slack")
    if not slack or not slack.get("items"):
        raise ReportError("the report has no slack items")
    found = {}
    for item in slack["items"]:
        kind, mode, corner = item["name"].split("/")
        for group, kinds in CHECKS.items():
            if kind not in kinds:
                continue
            match = re.match(r"^([-\d.eE+]+) ns \(at least [-\d.]+\), (.+) to (.+)$", item["text"])
            if not match:
                raise ReportError(f"unparsed slack item: {item['name']}: {item['text']}")
            value = float(match.group(1))
            key = (mode, group)
            if key not in found or value < found[key]["slack"]:
                found[key] = {"slack": value, "corner": corner, "kind": kind,
                              "start": match.group(2), "end": match.group(3)}
    for mode in MODES:
        for group in CHECKS:
            if (mode, group) not in found:
                raise ReportError(f"no {group} item for mode {mode}")
    return found


# ============================================================================
# Path reports
# ============================================================================

def path_blocks(text):
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ReportError("no path in the report")
    return ["Startpoint: " + block for block in blocks]


def rows(lines):
    parsed = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        fanout, _cap, _slew, delay, time, text = match.groups()
        pin = PIN.match(text.strip())
        label = text.strip() if pin else re.sub(r"^[\^v] ", "", text.strip())
        parsed.append({"fanout": fanout is not None, "delay": float(delay), "time": float(time),
                       "text": label, "pin": pin.group(1) if pin else None,
                       "cell": pin.group(2) if pin else None})
    return parsed


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def breakdown(block, start, end):
    lines = block.splitlines()
    header = {line.split(":", 1)[0]: line.split(":", 1)[1].strip() for line in lines[:8] if ":" in line}
    start_name = header.get("Startpoint", "").split(" ")[0]
    end_name = header.get("Endpoint", "").split(" ")[0]
    if start_name != instance_of(start) or end_name != instance_of(end):
        return None
    arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
    arrival = rows(lines[:arrival_end])
    required = rows(lines[arrival_end + 1:required_end])
    pins = [row["pin"] for row in arrival if row["pin"]]
    if end not in pins:
        return None

    # Launch
    launch_at = None
    for index, row in enumerate(arrival):
        if row["text"] == "input external delay":
            launch_at = index
            break
        if row["pin"] and row["fanout"] and instance_of(row["pin"]) == start_name and row["pin"] != start_name:
            launch_at = index
            break
    if launch_at is None:
        raise ReportError(f"no launch point found on the path from {start}")
    edge = arrival[0]["time"]
    parts = {"launch clock": arrival[launch_at - 1]["time"] - edge if launch_at else 0.0}
    launch = arrival[launch_at]
    parts["input delay" if launch["text"] == "input external delay" else "clock to output"] = launch["delay"]

    # Data path
    logic = buffers = wires = 0.0
    logic_cells = buffer_cells = 0
    for row in arrival[launch_at + 1:]:
        if not row["pin"] or row["cell"] == "in":
            wires += row["delay"]
            continue
        if not row["fanout"]:
            wires += row["delay"]
        elif BUFFERS.search("_" + row["cell"]):
            buffers += row["delay"]
            buffer_cells += 1
        else:
            logic += row["delay"]
            logic_cells += 1
    parts["logic"] = logic
    parts["buffers"] = buffers
    parts["wires"] = wires

    # Capture
    capture_edge = required[0]["time"] if required else 0.0
    clock_rows = [row for row in required if row["pin"]]
    parts["capture clock"] = (clock_rows[-1]["time"] - capture_edge) if clock_rows else 0.0
    for row in required:
        if row["pin"] is None and row["text"] not in CLOCK_EDGES and not row["text"].endswith("(rise edge)") \
                and not row["text"].endswith("(fall edge)"):
            parts[row["text"]] = row["delay"]
    return {"parts": parts, "logic_cells": logic_cells, "buffer_cells": buffer_cells,
            "arrival": arrival[-1]["time"], "required": required[-1]["time"] if required else None}


def find_path(report_dir, item, group):
    path = report_dir / "timing" / item["mode"] / item["corner"] / REPORTS[group]
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    for block in path_blocks(path.read_text()):
        found = breakdown(block, item["start"], item["end"])
        if found:
            slack = re.search(r"([-\d.]+)\s+slack", block)
            if not slack:
                raise ReportError(f"no slack line in the path to {item['end']} in {path}")
            found["slack"] = float(slack.group(1))
            return found
    return None


# ============================================================================
# Table
# ============================================================================

def write(found, paths, out):
    out.write("The worst setup and hold path of each mode at its binding corner is listed below.\n")
    out.write("Times are in ns. The data path is split into logic cells, buffers and wires.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n   :widths: 8 7 9 7 30 39\n\n")
    out.write("   * - Mode\n     - Check\n     - Corner\n     - Slack\n     - Start and end\n     - Delay\n")
    for mode in MODES:
        for group in CHECKS:
            item = found[(mode, group)]
            path = paths[(mode, group)]
            if path is None:
                parts = "not among the paths of sign-off's report"
            else:
                parts = ", ".join(f"{name} {value:.3f}" for name, value in path["parts"].items())
                parts += f" ({path['logic_cells']} logic cells, {path['buffer_cells']} buffers)"
            out.write(f"   * - {mode}\n     - {group}\n     - {item['corner']}\n"
                      f"     - {item['slack']:+.3f}\n"
                      f"     - ``{item['start']}`` to ``{item['end']}``\n"
                      f"     - {parts}\n")


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode")
    parser.add_argument("run", nargs="?", default="build/signoff/grk", help="sign-off output folder")
    args = parser.parse_args()
    report_dir = pathlib.Path(args.run)
    try:
        report = json.loads((report_dir / "report.json").read_text())
        found = worst_items(report)
        paths = {}
        for (mode, group), item in found.items():
            item["mode"] = mode
            path = find_path(report_dir, item, group)
            if path is None:
                print(f"worst_paths: {mode} {group}: the path {item['start']} to {item['end']} is not in "
                      f"sign-off's {item['corner']} report, so its row has no delay split", file=sys.stderr)
            elif abs(path["slack"] - item["slack"]) > 0.0005:
                raise ReportError(f"{mode} {group}: report slack {path['slack']} against item {item['slack']}")
            paths[(mode, group)] = path
    except (OSError, ValueError, ReportError, StopIteration) as error:
        print(f"worst_paths: FAIL: {error}", file=sys.stderr)
        return 1
    write(found, paths, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
