#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py
# Cell count and area per top-level unit
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);',
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r'\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def read_areas(liberty_paths):
    areas = {}
    for path in liberty_paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_instances(netlist_path):
    with open(netlist_path) as netlist:
        text = netlist.read()
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        nets = [net.strip() for net in CONNECTION.findall(body)]
        instances.append((master, name, nets))
    return instances


# Registers and kept cells carry their unit's path. Cells that synthesis made
# up are given the unit that most of their neighbours on shared nets belong to.
def assign_units(instances):
    units = [name.split('.')[0] if '.' in name else None for _, name, _ in instances]
    for _ in range(8):
        net_units = defaultdict(Counter)
        for (_, _, nets), unit in zip(instances, units):
            if unit:
                for net in nets:
                    net_units[net][unit] += 1
        changed = 0
        for index, (_, _, nets) in enumerate(instances):
            if units[index] or not nets:
                continue
            votes = Counter()
            for net in nets:
                votes.update(net_units.get(net, {}))
            if votes:
                units[index] = votes.most_common(1)[0][0]
                changed += 1
        if changed == 0:
            break
    return [unit or '(top)' for unit in units]


def main():
    netlist_path, report_path = sys.argv[1], sys.argv[2]
    areas = read_areas(sys.argv[3:])
    instances = read_instances(netlist_path)
    units = assign_units(instances)

    # Sums per unit
    counts = defaultdict(int)
    registers = defaultdict(int)
    macros = defaultdict(int)
    cell_area = defaultdict(float)
    for (master, _, _), unit in zip(instances, units):
        if master.startswith('RM_'):
            macros[unit] += 1
        else:
            counts[unit] += 1
            if re.match(r'sg13g2_(s?dfr|dl)', master):
                registers[unit] += 1
        cell_area[unit] += areas.get(master, 0.0)

    # Table
    lines = [f'{"unit":<16} {"cells":>8} {"registers":>10} {"macros":>7} {"area_um2":>12}']
    for unit in sorted(set(counts) | set(macros)):
        lines.append(f'{unit:<16} {counts[unit]:>8} {registers[unit]:>10} {macros[unit]:>7} '
                     f'{cell_area[unit]:>12.1f}')
    lines.append(f'{"total":<16} {sum(counts.values()):>8} {sum(registers.values()):>10} '
                 f'{sum(macros.values()):>7} {sum(cell_area.values()):>12.1f}')
    text = '\n'.join(lines) + '\n'
    with open(report_path, 'w') as report:
        report.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
