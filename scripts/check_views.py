#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Read-back check of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

import klayout.db

CELL_CORNERS = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
MACRO_CORNERS = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m55C'}
REFERENCE = re.compile(r'-reference_pin \[get_pins \{[^}]*\}\]')
SPEF_MISS = re.compile(r'^Warning \d+: \S+\.spef line \d+, .* not found')
# Spare registers and latches have their clock pins tied low.
SPARE_PIN = re.compile(r'^spare_\w+/\w+$')

misses = []


def miss(text):
    misses.append(text)
    print(f'MISS  {text}')


# ============================================================================
# Timing sessions
# ============================================================================

def run_session(arguments, mode, corner):
    work = os.path.abspath(os.path.join(arguments.work, f'{mode}_{corner}'))
    os.makedirs(work, exist_ok=True)
    libraries = [os.path.join(arguments.kit_dir, 'lib', f'sg13g2_stdcell_{CELL_CORNERS[corner]}.lib')]
    libraries += [os.path.join(arguments.sram_dir, 'lib', f'{macro}_{MACRO_CORNERS[corner]}.lib')
                  for macro in arguments.macros]
    environment = dict(os.environ, GRK_VIEWS=os.path.abspath(arguments.views), GRK_MODE=mode,
                       GRK_CORNER=corner, GRK_LIBERTY=' '.join(libraries),
                       GRK_RESULT=os.path.join(work, 'result.tsv'),
                       GRK_EFFECTIVE=os.path.join(work, 'effective.sdc'))
    for name in ('result.tsv', 'effective.sdc'):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'check_views.tcl')
    with open(os.path.join(work, 'sta.log'), 'w') as log:
        status = subprocess.run([arguments.sta, '-no_splash', '-threads', '1', '-exit', script],
                                cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    return work, status


def read_result(path):
    result = {'worst': {}, 'ends': {}, 'unconstrained': [], 'warnings': [], 'unannotated': [],
              'items': {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'worst':
                result['worst'][fields[1]] = float(fields[2])
            elif fields[0] == 'end':
                result['ends'][(fields[1], fields[2], fields[5])] = (float(fields[4]), fields[3])
            elif fields[0] == 'unconstrained':
                result['unconstrained'].append(fields[1])
            elif fields[0] == 'setup_warning':
                result['warnings'].append(fields[1])
            elif fields[0] == 'setup_item' and len(fields) > 2:
                result['items'].setdefault(fields[1], []).append(fields[2])
            elif fields[0] == 'unannotated' and int(fields[2]) > 0:
                result['unannotated'].append(fields[1])
    return result


# Sign-off's facts of the same mode and corner: every endpoint's slack and
# the worst of each side.
def read_signoff(path):
    result = {'worst': {}, 'ends': {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'worst':
                result['worst'][fields[1]] = float(fields[2])
            elif fields[0] == 'slack':
                result['ends'][(fields[1], fields[2], fields[5])] = (float(fields[4]), fields[3])
    return result


def worst_by_kind(ends):
    kinds = {}
    for (side, role, _), (slack, port) in ends.items():
        key = (side, role, port)
        kinds[key] = min(kinds.get(key, slack), slack)
    return kinds


def normalized_sdc(path):
    with open(path) as source:
        return [REFERENCE.sub('-reference_pin REF', line) for line in source]


def compare_timing(arguments, mode, corner, work, status, rows):
    label = f'{mode} {corner}'
    result_path = os.path.join(work, 'result.tsv')
    if status != 0 or not os.path.exists(result_path):
        miss(f'{label}: the timing session failed (exit {status}), see {work}/sta.log')
        return
    fresh = read_result(result_path)

    with open(os.path.join(work, 'sta.log')) as log:
        unmatched = [line.strip() for line in log if SPEF_MISS.match(line)]
    if unmatched:
        miss(f'{label}: {len(unmatched)} SPEF names not in the netlist, first: {unmatched[0]}')
    for pin in fresh['unconstrained']:
        miss(f'{label}: unconstrained endpoint {pin}')
    for warning in fresh['warnings']:
        items = fresh['items'].get(warning, [])
        if items and all(SPARE_PIN.match(item) for item in items):
            print(f'NOTE  {label}: check_setup: {warning} All are spare-cell pins.')
            continue
        miss(f'{label}: check_setup: {warning}')
    for driver in fresh['unannotated']:
        miss(f'{label}: driver {driver} has loads and no parasitics')

    folders = glob.glob(os.path.join(arguments.signoff, 'timing', mode, corner + '_*'))
    if len(folders) != 1:
        miss(f'{label}: no sign-off timing of this mode and corner under {arguments.signoff}')
        return
    signoff = read_signoff(os.path.join(folders[0], 'sta.tsv'))
    if not signoff['ends'] or len(signoff['worst']) != 2:
        miss(f'{label}: sign-off facts of this mode and corner are incomplete')
        return

    # Constraints as both sessions held them, reference registers aside
    if normalized_sdc(os.path.join(work, 'effective.sdc')) != normalized_sdc(os.path.join(folders[0], 'effective.sdc')):
        miss(f'{label}: constraints as read differ from those sign-off timed')

    # Endpoints one by one
    tolerance = arguments.tolerance_ps / 1000
    only_fresh = sorted(set(fresh['ends']) - set(signoff['ends']))
    only_signoff = sorted(set(signoff['ends']) - set(fresh['ends']))
    if only_fresh or only_signoff:
        miss(f'{label}: {len(only_signoff)} endpoints timed only at sign-off, {len(only_fresh)} only here, '
             f'first: {(only_signoff or only_fresh)[0]}')
    largest, where, beyond = 0.0, None, 0
    for key in sorted(set(fresh['ends']) & set(signoff['ends'])):
        difference = fresh['ends'][key][0] - signoff['ends'][key][0]
        if abs(difference) > abs(largest):
            largest, where = difference, key
        if abs(difference) > tolerance:
            beyond += 1
    if beyond:
        miss(f'{label}: {beyond} endpoints differ from sign-off by more than {arguments.tolerance_ps} ps, '
             f'largest {largest * 1000:+.2f} ps at {where[2]} ({where[1]})')

    for side in ('max', 'min'):
        difference = fresh['worst'][side] - signoff['worst'][side]
        if abs(difference) > tolerance:
            miss(f'{label}: worst {side} slack {fresh["worst"][side]:.4f} ns, sign-off {signoff["worst"][side]:.4f} ns')
    fresh_kinds, signoff_kinds = worst_by_kind(fresh['ends']), worst_by_kind(signoff['ends'])
    for key in sorted(set(fresh_kinds) | set(signoff_kinds)):
        here, there = fresh_kinds.get(key), signoff_kinds.get(key)
        if here is None or there is None:
            miss(f'{label}: check kind {key} found on one side only')
        rows.append([mode, corner, key[0], key[1] + (' (port)' if key[2] == '1' else ''),
                     f'{here:.4f}' if here is not None else '-', f'{there:.4f}' if there is not None else '-',
                     f'{(here - there) * 1000:+.2f}' if None not in (here, there) else '-'])
    rows.append([mode, corner, 'all', 'largest endpoint difference', '', '', f'{largest * 1000:+.2f}'])
    rows.append([mode, corner, 'all', 'unconstrained endpoints', str(len(fresh['unconstrained'])), '', ''])


# ============================================================================
# Abstract against the layout and the timing models
# ============================================================================

def read_lef(path, top):
    pins, size = {}, None
    with open(path) as source:
        words = source.read().replace(';', ' ; ').split()
    inside, pin, port, layer = False, None, False, None
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else None
        if word == 'MACRO':
            inside = following == top
        elif not inside:
            continue
        elif word == 'SIZE' and pin is None:
            size = (float(following), float(words[index + 3]))
        elif word == 'PIN' and pin is None:
            pin = following
            pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
        elif word == 'PORT' and pin is not None:
            port = True
        elif word == 'END' and port:
            port = False
        elif word == 'END' and pin is not None and following == pin:
            pin = None
        elif word == 'DIRECTION' and pin is not None:
            pins[pin]['direction'] = following
        elif word == 'USE' and pin is not None:
            pins[pin]['use'] = following
        elif word == 'LAYER' and port:
            layer = following
        elif word == 'RECT' and port:
            box = tuple(round(float(value) * 1000) for value in words[index + 1:index + 5])
            pins[pin]['shapes'].add((layer, box))
    return pins, size


# Pin and label layers of each routing layer, from the kit's stream map
def read_map(path):
    pin_layers, label_layers = {}, {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 4 and fields[1] == 'PIN,LEFPIN':
                pin_layers[fields[0]] = (int(fields[2]), int(fields[3]))
            elif len(fields) == 4 and fields[0] == 'NAME' and fields[1].endswith('/PIN'):
                label_layers[fields[1].split('/')[0]] = (int(fields[2]), int(fields[3]))
    return pin_layers, label_layers


def read_gds(path, top, layers, pin_layers, label_layers):
    layout = klayout.db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        miss(f'GDS has no cell {top}')
        return {}, None
    pins, stray = {}, []
    scale = layout.dbu * 1000
    for layer in layers:
        if layer not in pin_layers or layer not in label_layers:
            miss(f'the stream map has no pin or label layer for {layer}')
            continue
        boxes = [shape.box for shape in cell.shapes(layout.layer(*pin_layers[layer])).each() if shape.is_box()]
        for shape in cell.shapes(layout.layer(*label_layers[layer])).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = klayout.db.Point(text.x, text.y)
            found = [box for box in boxes if box.contains(point)]
            if not found:
                stray.append(f'{text.string} on {layer}')
            for box in found:
                corners = (box.left, box.bottom, box.right, box.top)
                pins.setdefault(text.string, set()).add((layer, tuple(round(value * scale) for value in corners)))
    for label in stray:
        miss(f'GDS label {label} lies on no pin shape')
    box = cell.bbox()
    return pins, (round(box.width() * scale), round(box.height() * scale))


def side(box, size):
    left, bottom, right, top = box
    gaps = {'west': left, 'south': bottom, 'east': size[0] - right, 'north': size[1] - top}
    return min(gaps, key=gaps.get)


def read_liberty_pins(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(top), text)
    if not start:
        miss(f'{path} has no cell {top}')
        return {}
    pins, stack, depth = {}, [], 0
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*"?([\w.]+)"?\s*;',
                             text[start.end():]):
        group, name, attribute, value = match.groups()
        token = match.group(0)
        if group is not None or token == '{':
            depth += 1
            stack.append((group, name))
            if group in ('pin', 'pg_pin'):
                pins[name] = None
        elif token == '}':
            if depth == 0:
                break
            depth -= 1
            stack.pop()
        elif attribute in ('direction', 'pg_type') and stack and stack[-1][0] in ('pin', 'pg_pin'):
            pins[stack[-1][1]] = value
    return pins


def check_abstract(arguments, rows):
    lef_pins, lef_size = read_lef(os.path.join(arguments.views, 'grk.lef'), arguments.top)
    if not lef_pins or lef_size is None:
        miss(f'the LEF has no macro {arguments.top} with pins and a size')
        return
    pin_layers, label_layers = read_map(arguments.stream_map)
    layers = sorted({layer for pin in lef_pins.values() for layer, _ in pin['shapes']})
    gds_pins, gds_size = read_gds(os.path.join(arguments.views, 'grk.gds'), arguments.top, layers,
                                  pin_layers, label_layers)
    if gds_size is None:
        return
    size = (round(lef_size[0] * 1000), round(lef_size[1] * 1000))
    if size != gds_size:
        miss(f'LEF size {size} differs from the GDS outline {gds_size} (nm)')

    # Same pins, shapes, layers and sides
    for name in sorted(set(lef_pins) - set(gds_pins)):
        miss(f'LEF pin {name} has no labelled shape in the GDS')
    for name in sorted(set(gds_pins) - set(lef_pins)):
        miss(f'GDS pin {name} is not in the LEF')
    sides = {}
    for name in sorted(set(lef_pins) & set(gds_pins)):
        lef_shapes, gds_shapes = lef_pins[name]['shapes'], gds_pins[name]
        if lef_shapes != gds_shapes:
            miss(f'pin {name}: LEF shapes {sorted(lef_shapes)} differ from GDS shapes {sorted(gds_shapes)}')
        lef_sides = {side(box, size) for _, box in lef_shapes}
        gds_sides = {side(box, size) for _, box in gds_shapes}
        if lef_sides != gds_sides:
            miss(f'pin {name}: LEF side {sorted(lef_sides)} differs from GDS side {sorted(gds_sides)}')
        if lef_pins[name]['use'] == 'SIGNAL':
            for edge in lef_sides:
                sides[edge] = sides.get(edge, 0) + 1
    signals = sum(1 for pin in lef_pins.values() if pin['use'] == 'SIGNAL')
    rows.append(['LEF against GDS', f'{len(lef_pins)} LEF pins, {len(gds_pins)} labelled in the GDS; '
                 f'{signals} signal pins: ' + ', '.join(f'{count} {edge}' for edge, count in sorted(sides.items()))])

    # Same names and directions in every timing model
    directions = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
    supplies = {'POWER': 'primary_power', 'GROUND': 'primary_ground'}
    for path in sorted(glob.glob(os.path.join(arguments.views, 'lib', '*.lib'))):
        liberty = read_liberty_pins(path, arguments.top)
        model = os.path.basename(path)
        for name in sorted(set(lef_pins) - set(liberty)):
            miss(f'{model}: LEF pin {name} is not in the model')
        for name in sorted(set(liberty) - set(lef_pins)):
            miss(f'{model}: model pin {name} is not in the LEF')
        for name in sorted(set(lef_pins) & set(liberty)):
            pin = lef_pins[name]
            wanted = supplies.get(pin['use']) or directions.get(pin['direction'])
            if liberty[name] != wanted:
                miss(f'{model}: pin {name} is {liberty[name]} in the model and {wanted} in the LEF')
        rows.append([f'LEF against {model}', f'{len(liberty)} model pins'])
    if not glob.glob(os.path.join(arguments.views, 'lib', '*.lib')):
        miss('no timing model in the views')


# ============================================================================
# Main
# ============================================================================

def table(rows, heading):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    lines = ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [heading] + rows]
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--kit-dir', required=True)
    parser.add_argument('--sram-dir', required=True)
    parser.add_argument('--stream-map', required=True)
    parser.add_argument('--macros', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--top', default='grk_top')
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--tolerance-ps', type=float, default=5.0)
    parser.add_argument('--skip-timing', action='store_true')
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    timing_rows = []
    if not arguments.skip_timing:
        sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {session: pool.submit(run_session, arguments, *session) for session in sessions}
            for mode, corner in sessions:
                work, status = futures[(mode, corner)].result()
                compare_timing(arguments, mode, corner, work, status, timing_rows)
    else:
        miss('timing was skipped')

    abstract_rows = []
    check_abstract(arguments, abstract_rows)

    text = table(timing_rows, ['mode', 'corner', 'side', 'check', 'fresh (ns)', 'sign-off (ns)', 'difference (ps)'])
    text += '\n\n' + table(abstract_rows, ['check', 'result'])
    text += f'\n\n{len(misses)} misses, tolerance {arguments.tolerance_ps} ps\n'
    text += ''.join(f'MISS  {line}\n' for line in misses)
    with open(os.path.join(arguments.work, 'report.txt'), 'w') as target:
        target.write(text)
    print(text)
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
