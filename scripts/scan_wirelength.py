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
REPEATER = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "Q_N"}


def fail(message):
    print(f"scan-wirelength: FAIL {message}")
    sys.exit(1)


def statements(text, section):
    start = text.find("\n" + section + " ")
    end = text.find("\nEND " + section, start)
    if start < 0 or end < 0:
        fail(f"no {section} section")
    declared = re.match(r"\s*(\d+)\s*;", text[start + len(section) + 1:])
    body = text[text.find("\n", start + 1) + 1:end]
    items = [item.strip() for item in body.split(";") if item.strip()]
    if not declared or int(declared.group(1)) != len(items):
        fail(f"{section} declares {declared.group(1) if declared else 'no count'}, {len(items)} read")
    return items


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
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]} ({error.strerror})")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))

    # ========================================================================
    # Cells, ports and nets
    # ========================================================================

    masters = {}
    places = {}
    for component in statements(text, "COMPONENTS"):
        fields = component.lstrip("- ").split()
        masters[fields[0]] = fields[1]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", component)
        if placed:
            places[fields[0]] = (int(placed.group(1)), int(placed.group(2)))

    inputs = set()
    for pin in statements(text, "PINS"):
        if re.search(r"\+ DIRECTION INPUT\b", pin):
            inputs.add(pin.lstrip("- ").split()[0])

    # Macro outputs are their read data pins
    def is_output(instance, pin):
        if instance == "PIN":
            return pin in inputs
        return pin in OUTPUT_PINS or "DOUT" in pin

    lengths = {}
    drivers = {}
    loads = {}
    net_at = {}
    unrouted = 0
    for net in statements(text, "NETS"):
        head = net.split("+", 1)[0]
        name = head.lstrip("- ").split()[0]
        connections = CONNECTION.findall(head)
        lengths[name] = routed_length(net)
        if lengths[name] == 0 and len(connections) > 1:
            unrouted += 1
        drivers[name] = [c for c in connections if is_output(*c)]
        loads[name] = [c for c in connections if not is_output(*c)]
        for connection in connections:
            net_at[connection] = name

    def output_net(instance):
        for pin in ("X", "Y"):
            if (instance, pin) in net_at:
                return net_at[(instance, pin)]
        return None

    def is_repeater(instance):
        return instance != "PIN" and REPEATER.match(masters.get(instance, "")) is not None

    # ========================================================================
    # Scan port trees
    # ========================================================================

    # Every net that a scan port reaches through buffers, inverters and delay
    # cells counts whole, from the port net to the leaf nets.
    def repeater_tree(root):
        tree = [root]
        for name in tree:
            for instance, _ in loads[name]:
                following = output_net(instance) if is_repeater(instance) else None
                if following and following not in tree:
                    tree.append(following)
        return tree

    def port_tree(port):
        root = net_at.get(("PIN", port))
        if root is None:
            fail(f"no net on port {port}")
        return repeater_tree(root)

    ports = [pin for instance, pin in net_at if instance == "PIN"]
    scan_in_ports = sorted(p for p in ports if re.fullmatch(r"scan_in\[\d+\]", p))
    scan_out_ports = sorted(p for p in ports if re.fullmatch(r"scan_out\[\d+\]", p))
    if not scan_in_ports or len(scan_in_ports) != len(scan_out_ports):
        fail(f"{len(scan_in_ports)} scan_in and {len(scan_out_ports)} scan_out ports found")

    enable_tree = set(port_tree("scan_en"))
    enable_pins = sum(1 for name in enable_tree for _, pin in loads[name] if pin == "SCE")
    if enable_pins == 0:
        fail("scan_en reaches no scan-enable pin")
    input_trees = {name for port in scan_in_ports for name in port_tree(port)}

    # Scan-out paths, from each port back to its scan-out gate
    output_paths = []
    for port in scan_out_ports:
        name = net_at[("PIN", port)]
        while name not in output_paths:
            output_paths.append(name)
            source = [instance for instance, _ in drivers[name] if is_repeater(instance)]
            if len(source) != 1 or (source[0], "A") not in net_at:
                break
            name = net_at[(source[0], "A")]

    output_paths = set(output_paths)

    # Scan-mode tree, from the register that drives the scan-out gates' mode
    # input, through its repeaters, to every test-mode load
    def tree_root(name):
        while True:
            source = [instance for instance, _ in drivers[name] if is_repeater(instance)]
            if len(source) != 1 or (source[0], "A") not in net_at:
                return name
            name = net_at[(source[0], "A")]

    mode_roots = {tree_root(net_at[(instance, "B")]) for instance in masters
                  if instance.startswith("scan_out_gate") and (instance, "B") in net_at}
    if len(mode_roots) != 1:
        fail(f"the scan-out gates take their mode input from {len(mode_roots)} sources")
    mode_root = mode_roots.pop()
    mode_tree = set(repeater_tree(mode_root))
    tree_nets = enable_tree | input_trees | output_paths | mode_tree

    # ========================================================================
    # Chain nets and repeater branches
    # ========================================================================

    # Chain sinks: scan data pins, lockup latches, scan-out gates and scan-out
    # ports. Enable sinks: the scan-enable pins and the scan-mode input of the
    # scan-out gates. Spare registers join no chain, and their tied pins are
    # no scan sinks.
    def chain_sink(instance, pin):
        if instance == "PIN":
            return pin.startswith("scan_")
        if instance.startswith("spare_"):
            return False
        if pin == "SCD":
            return True
        if masters.get(instance, "").startswith("sg13g2_dllrq") and pin == "D":
            return True
        return instance.startswith("scan_out_gate") and pin == "A"

    def enable_sink(instance, pin):
        if instance == "PIN" or instance.startswith("spare_"):
            return False
        return pin == "SCE" or instance.startswith("scan_out_gate")

    def scan_sink(instance, pin):
        return chain_sink(instance, pin) or enable_sink(instance, pin)

    # A repeater is on a scan path when every load of its output net is a
    # chain sink or another such repeater. Hold repair puts delay cells there,
    # and timing repair buffers and inverter pairs. The net into the first
    # repeater is a repeater branch.
    path_repeater = {}

    def on_scan_path(instance):
        if instance in path_repeater:
            return path_repeater[instance]
        path_repeater[instance] = False
        following = output_net(instance)
        if following is None or following in tree_nets or not loads[following]:
            return False
        path_repeater[instance] = all(
            chain_sink(*load) or (is_repeater(load[0]) and on_scan_path(load[0]))
            for load in loads[following])
        return path_repeater[instance]

    # A net that serves scan alone counts whole. A functional net that also
    # feeds scan sinks counts with the Manhattan distance from its driver to
    # each scan sink, at most its own length, as an estimate of the scan
    # branch. Counting it whole gives the upper bound.
    labels = ["chain nets", "scan-enable tree", "scan-in trees", "scan-out paths",
              "scan-mode tree", "repeater branches", "other enable nets"]
    classes = {label: {"nets": 0, "shared": 0, "estimate": 0.0, "whole": 0} for label in labels}
    total = 0
    for name, length in lengths.items():
        total += length
        if length == 0:
            continue
        if name in enable_tree:
            label = "scan-enable tree"
        elif name in input_trees:
            label = "scan-in trees"
        elif name in output_paths:
            label = "scan-out paths"
        elif name in mode_tree:
            label = "scan-mode tree"
        else:
            label = None
        if label:
            record = classes[label]
            record["nets"] += 1
            record["estimate"] += length
            record["whole"] += length
            continue

        sinks = [load for load in loads[name] if scan_sink(*load)]
        branches = [load for load in loads[name]
                    if not scan_sink(*load) and is_repeater(load[0]) and on_scan_path(load[0])]
        if not sinks and not branches:
            continue
        if branches:
            record = classes["repeater branches"]
        elif any(chain_sink(*load) for load in sinks):
            record = classes["chain nets"]
        else:
            record = classes["other enable nets"]
        record["nets"] += 1
        record["whole"] += length
        if len(sinks) + len(branches) == len(loads[name]):
            record["estimate"] += length
            continue
        record["shared"] += 1
        origin = places.get(drivers[name][0][0]) if drivers[name] else None
        if origin is None:
            record["estimate"] += length
            continue
        branch = 0
        for instance, _ in sinks + branches:
            if instance in places:
                target = places[instance]
                branch += abs(target[0] - origin[0]) + abs(target[1] - origin[1])
        record["estimate"] += min(length, branch)

    # ========================================================================
    # Figure
    # ========================================================================

    if total == 0:
        fail("no routed signal wire")
    scan = sum(record["estimate"] for record in classes.values())
    upper = sum(record["whole"] for record in classes.values())
    nets = sum(record["nets"] for record in classes.values())
    shared = sum(record["shared"] for record in classes.values())
    for label, record in classes.items():
        print(f"scan-wirelength: {label:<20} {record['nets']:6d} nets {record['shared']:5d} shared "
              f"{record['estimate'] / units:9.0f} um {100.0 * record['estimate'] / total:5.2f}% "
              f"(whole {record['whole'] / units:.0f} um)")
    print(f"scan-wirelength: scan_en reaches {enable_pins} scan-enable pins through "
          f"{len(enable_tree)} nets")
    share = 100.0 * scan / total
    print(f"scan-wirelength: {nets} scan nets, {shared} of them shared, "
          f"{scan / units:.0f} um of {total / units:.0f} um routed signal wire, "
          f"{share:.2f}% (limit {LIMIT_PCT:.1f}%; upper bound {100.0 * upper / total:.2f}%)")
    if unrouted:
        fail(f"{unrouted} signal nets with several pins have no wire")
    if share >= LIMIT_PCT:
        fail(f"{share:.2f}% is not under {LIMIT_PCT:.1f}%")
    print("scan-wirelength: PASS")


main()
