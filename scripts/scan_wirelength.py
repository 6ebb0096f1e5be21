#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_wirelength.py
# Share of scan nets in routed signal wirelength
# ----------------------------------------------------------------------------

import re
import sys

LIMIT_PCT = 8.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(text, section):
    start = text.find("\n" + section + " ")
    end = text.find("\nEND " + section, start)
    if start < 0 or end < 0:
        sys.exit(f"scan-wirelength: FAIL no {section} section")
    body = text[text.find("\n", start + 1) + 1:end]
    return [item.strip() for item in body.split(";") if item.strip()]


def routed_length(statement):
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        previous = None
        for x, y in POINT.findall(segment):
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return total


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_wirelength.py FINAL.def")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Masters and scan-out gates
    masters = {}
    places = {}
    for component in statements(text, "COMPONENTS"):
        fields = component.lstrip("- ").split()
        masters[fields[0]] = fields[1]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", component)
        if placed:
            places[fields[0]] = (int(placed.group(1)), int(placed.group(2)))

    # Scan sinks: scan data and enable pins, lockup latches, scan-out gates and
    # scan ports.
    def scan_sink(instance, pin):
        if instance == "PIN":
            return pin.startswith("scan_")
        master = masters.get(instance, "")
        if pin in ("SCD", "SCE"):
            return True
        if master.startswith("sg13g2_dllrq") and pin == "D":
            return True
        return instance.startswith("scan_out_gate")

    # A net that serves scan alone counts whole. A functional net that also
    # feeds scan sinks counts with the Manhattan distance from its driver to
    # each scan sink, at most its own length, as an estimate of the scan
    # branch; counting it whole gives the upper bound.
    output_pins = {"Q", "X", "Y", "GCLK", "Q_N"}
    total = 0
    scan = 0.0
    upper = 0
    scan_nets = 0
    shared_nets = 0
    unrouted = 0
    for net in statements(text, "NETS"):
        head = net.split("+", 1)[0]
        connections = CONNECTION.findall(head)
        length = routed_length(net)
        if length == 0:
            if len(connections) > 1:
                unrouted += 1
            continue
        total += length
        sinks = [(i, p) for i, p in connections if not (i != "PIN" and p in output_pins)]
        scan_sinks = sum(1 for i, p in sinks if scan_sink(i, p))
        if scan_sinks == 0:
            continue
        upper += length
        if scan_sinks == len(sinks):
            scan += length
            scan_nets += 1
        else:
            drivers = [i for i, p in connections if i != "PIN" and p in output_pins]
            origin = places.get(drivers[0]) if drivers else None
            branch = 0
            for instance, pin in sinks:
                if scan_sink(instance, pin) and origin and instance in places:
                    target = places[instance]
                    branch += abs(target[0] - origin[0]) + abs(target[1] - origin[1])
            scan += min(length, branch) if origin else length
            shared_nets += 1

    if total == 0:
        sys.exit("scan-wirelength: FAIL no routed signal wire")
    share = 100.0 * scan / total
    print(f"scan-wirelength: {scan_nets} scan nets and {shared_nets} shared nets, "
          f"{scan / units:.0f} um of {total / units:.0f} um routed signal wire, "
          f"{share:.2f}% (limit {LIMIT_PCT:.1f}%; upper bound {100.0 * upper / total:.2f}%)")
    if unrouted:
        print(f"scan-wirelength: FAIL {unrouted} signal nets with several pins have no wire")
        sys.exit(1)
    if share >= LIMIT_PCT:
        print("scan-wirelength: FAIL")
        sys.exit(1)
    print("scan-wirelength: PASS")


main()
