#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py
# Standalone constraints of each mode for the hand-off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import textwrap

RULE_LENGTH = 78
SOURCE_LOCAL = re.compile(r'^\s*source\s+\[file join \$sdc_dir (\S+)\]\s*$')
SOURCE_OTHER = re.compile(r'^\s*source\s+\S+')
AT_MEAN = re.compile(r'^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$')
TREE_BUILT = re.compile(r'^\s*if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$')
LEFT_OVER = [r'^\s*source\s', r'::env', r'/opt/', r'at_mean_arrival', r'mean_clock_arrival',
             r'clock_tree_built', r'sdc_dir', r'GRK_ROOT', r'info script']


def fail(text):
    sys.exit(f'handoff_sdc: {text}')


# ============================================================================
# Reference registers
# ============================================================================

def read_arrivals(path):
    means, chosen, arrivals = {}, {}, {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'mean':
                means[fields[1]] = float(fields[2])
            elif fields[0] == 'chosen':
                chosen[fields[1]] = fields[2]
            elif fields[0] == 'arrival':
                arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3])
    if not means:
        fail(f'{path} holds no clock')
    return means, chosen, arrivals


# Ranks as the helper does: smallest offset from the mean, then name.
def nearest(offsets):
    return min(offsets, key=lambda pin: (offsets[pin], pin))


# One register for every corner, the one whose largest offset from the
# corner's mean is least. Each corner's own choice is recomputed first and
# must equal the helper's, so the ranking here stays the helper's ranking.
def choose(mode, corners, arrival_dir, summary):
    sessions = {corner: read_arrivals(os.path.join(arrival_dir, f'{mode}_{corner}.tsv'))
                for corner in corners}
    clocks = sorted(set.intersection(*(set(means) for means, _, _ in sessions.values())))
    references = {}
    for clock in clocks:
        offsets = {}
        for corner, (means, chosen, arrivals) in sessions.items():
            own = {pin: abs(time - means[clock]) for pin, time in arrivals[clock].items()}
            if nearest(own) != chosen[clock]:
                fail(f'{mode} {corner} {clock}: nearest register {nearest(own)} is not '
                     f'the helper\'s {chosen[clock]}')
            offsets[corner] = own
        common = set.intersection(*(set(own) for own in offsets.values()))
        worst = {pin: max(offsets[corner][pin] for corner in corners) for pin in common}
        pin = nearest(worst)
        references[clock] = pin
        for corner, (means, chosen, arrivals) in sessions.items():
            shift = arrivals[clock][pin] - arrivals[clock][chosen[clock]]
            summary.append([mode, clock, corner, f'{means[clock]:.4f}', chosen[clock],
                            f'{offsets[corner][chosen[clock]] * 1000:.2f}', pin,
                            f'{offsets[corner][pin] * 1000:.2f}', f'{shift * 1000:+.2f}'])
    return references


# ============================================================================
# Inlining
# ============================================================================

def read_lines(path):
    with open(path) as source:
        return source.read().split('\n')


# Lines after the file's ruled banner
def body(lines):
    rules = [index for index, line in enumerate(lines[:8]) if line.startswith('# ----')]
    if len(rules) < 2:
        fail('a constraint file has no ruled banner')
    return lines[rules[1] + 1:]


# Removes the comment lines directly above index and returns the new index.
def drop_comment_above(lines, index):
    start = index
    while start > 0 and lines[start - 1].startswith('#'):
        start -= 1
    del lines[start:index]
    return start


def expand(path, references, depth):
    original = read_lines(path)
    lines = body(original)
    output = []

    # A shared file that opens without a section of its own gets one, named
    # by its banner.
    first = next((line for line in lines if line.strip()), '')
    if depth > 0 and not first.startswith('# ===='):
        rule = '# ' + '-' * (RULE_LENGTH - 2)
        output.extend(['', rule, '# ' + original[2][2:].strip(), rule, ''])
    index = 0
    pending_note = False
    while index < len(lines):
        line = lines[index]

        # File finding
        if line.startswith('set sdc_dir'):
            drop_comment_above(output, len(output))
            index += 1
            if index < len(lines) and lines[index].startswith('if {'):
                while not lines[index].startswith('}'):
                    index += 1
            index += 1
            continue

        # Shared files, with their sections one level down
        match = SOURCE_LOCAL.match(line)
        if match:
            name = os.path.join(os.path.dirname(path), match.group(1))
            output.extend(expand(name, references, depth + 1))
            index += 1
            continue

        # The arrival helper, replaced by the registers that it chose
        if SOURCE_OTHER.match(line):
            drop_comment_above(output, len(output))
            pending_note = True
            index += 1
            continue
        match = AT_MEAN.match(line)
        if match:
            clock = match.group(2)
            if clock not in references:
                fail(f'no reference register was found for {clock}')
            if pending_note:
                while output and output[-1] == '':
                    output.pop()
                output.append('')
                output.append('# Budgets count from the mean clock arrival at the registers, so each clock')
                output.append('# refers to the register nearest that mean at every corner of the final')
                output.append('# layout.')
                pending_note = False
            output.append(f'{match.group(1)}[list -clock {clock} -reference_pin '
                          f'[get_pins {{{references[clock]}}}]]')
            index += 1
            continue

        # The delivered layout has its trees built.
        if TREE_BUILT.match(line):
            index += 1
            while not lines[index].startswith('}'):
                output.append(lines[index].strip())
                index += 1
            index += 1
            continue

        if depth > 0 and line.startswith('# ===='):
            line = '# ' + '-' * (len(line) - 2)
        output.append(line)
        index += 1
    return output


def squeeze(lines):
    result = []
    for line in lines:
        if line == '' and result and result[-1] == '':
            continue
        result.append(line)
    while result and result[0] == '':
        result.pop(0)
    while result and result[-1] == '':
        result.pop()
    return result


def commit(root):
    try:
        head = subprocess.run(['git', '-C', root, 'rev-parse', '--short', 'HEAD'],
                              capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(['git', '-C', root, 'status', '--porcelain', '--', 'constraints'],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return head + (' with uncommitted constraint changes' if changed else '')


def write_mode(root, mode, references, out_dir):
    path = os.path.join(root, 'constraints', f'grk_{mode}.sdc')
    original = read_lines(path)
    description = original[2][2:].strip()
    name = f'grk_{mode}.sdc'
    origin = commit(root)
    sentence = (f'Written by flow/handoff_sdc.py from constraints/{name} and the files it reads'
                + (f', at commit {origin}.' if origin else '.')
                + ' Port budgets name the reference registers of the final layout in place of the'
                + ' arrival helper.')
    note = ['# ' + line for line in textwrap.wrap(sentence, RULE_LENGTH - 2)]
    banner = ['# ' + '-' * (RULE_LENGTH - 2), f'# {name}',
              f'# {description}, hand-off copy', '# ' + '-' * (RULE_LENGTH - 2), '']
    lines = squeeze(banner + note + [''] + expand(path, references, 0))
    text = '\n'.join(lines) + '\n'
    for pattern in LEFT_OVER:
        if re.search(pattern, text, re.MULTILINE):
            fail(f'{name} still holds {pattern}')
    with open(os.path.join(out_dir, name), 'w') as target:
        target.write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--arrivals', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    arguments = parser.parse_args()

    summary = []
    os.makedirs(arguments.out, exist_ok=True)
    for mode in arguments.modes:
        references = choose(mode, arguments.corners, arguments.arrivals, summary)
        write_mode(arguments.root, mode, references, arguments.out)

    heading = ['mode', 'clock', 'corner', 'mean_ns', 'corner_register', 'offset_ps',
               'chosen_register', 'chosen_offset_ps', 'shift_ps']
    with open(arguments.summary, 'w') as target:
        for row in [heading] + summary:
            target.write('\t'.join(row) + '\n')
    for row in summary:
        print(f'{row[0]:8} {row[1]:9} {row[2]:5} chosen offset {row[7]:>7} ps, '
              f'shift from the corner\'s own register {row[8]:>7} ps')


if __name__ == '__main__':
    main()
