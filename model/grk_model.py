#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grk_model.py
# Bit-accurate reference model of an update
# ----------------------------------------------------------------------------

import argparse
import decimal
import math
import os
import sys
from decimal import Decimal

try:
    from . import solver
except ImportError:
    import solver

# ============================================================================
# Sizes and formats
# ============================================================================

CARRIERS     = 2
ANTENNAS     = 2
FINGERS      = 28
PATHS        = 6
OFFSETS      = 17
TABLE_SIZE   = 256
TABLE_USED   = 193
TABLE_CENTRE = 96
ROLL_OFF     = 0.22
PEAK         = 32767

KIND_PATH     = 0
KIND_FINGER   = 1
KIND_NOISE    = 2
KIND_RESERVED = 3

EVENT_DESPREAD      = 0x0
EVENT_RECORD        = 0x1
EVENT_DESPREAD_IDLE = 0x2
EVENT_RECORD_IDLE   = 0x3
EVENT_END           = 0xF

# ============================================================================
# Integer helpers
# ============================================================================


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    return max(-32768, min(32767, x))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack_complex(value, width=16):
    mask = (1 << width) - 1
    return ((value[1] & mask) << width) | (value[0] & mask)


def unpack_complex(word, width=16):
    return (signed(word, width), signed(word >> width, width))

# ============================================================================
# Pulse table
# ============================================================================


def raised_cosine(t, roll_off=ROLL_OFF):
    if t == 0.0:
        return 1.0
    edge = 2.0 * roll_off * t
    if abs(abs(edge) - 1.0) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi * t) / (math.pi * t)
    sinc = math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * roll_off * t) / (1.0 - edge * edge)


def pulse_table():
    table = [0] * TABLE_SIZE
    for entry in range(TABLE_USED):
        chips = (entry - TABLE_CENTRE) / 8.0
        table[entry] = int(math.floor(PEAK * raised_cosine(chips) + 0.5))
    return table


def table_at(table, offset):
    if -TABLE_CENTRE <= offset <= TABLE_CENTRE:
        return signed(table[offset + TABLE_CENTRE], 16)
    return 0

# ============================================================================
# Parameter set and record intake
# ============================================================================


class ParameterSet:

    def __init__(self):
        self.path_delay     = [[0] * PATHS for _ in range(CARRIERS)]
        self.path_gain      = [[[None] * ANTENNAS for _ in range(PATHS)]
                               for _ in range(CARRIERS)]
        self.finger_present = [[False] * FINGERS for _ in range(CARRIERS)]
        self.finger_antenna = [[0] * FINGERS for _ in range(CARRIERS)]
        self.finger_delay   = [[0] * FINGERS for _ in range(CARRIERS)]
        self.noise          = [0] * CARRIERS


class RecordIntake:

    def __init__(self):
        self.current = ParameterSet()
        self.errors  = 0

    def accept(self, word):
        kind    = field(word, 47, 46)
        carrier = field(word, 45, 45)
        last    = field(word, 44, 44)
        params  = self.current

        if kind == KIND_PATH:
            path    = field(word, 43, 41)
            antenna = field(word, 40, 40)
            if path < PATHS:
                gain = (signed(field(word, 11, 0), 12), signed(field(word, 23, 12), 12))
                params.path_delay[carrier][path] = field(word, 39, 30)
                params.path_gain[carrier][path][antenna] = gain
            else:
                self.errors += 1
        elif kind == KIND_FINGER:
            finger = field(word, 43, 39)
            if finger < FINGERS:
                params.finger_present[carrier][finger] = True
                params.finger_antenna[carrier][finger] = field(word, 38, 38)
                params.finger_delay[carrier][finger] = field(word, 37, 28)
            else:
                self.errors += 1
        elif kind == KIND_NOISE:
            params.noise[carrier] = field(word, 15, 0)
        else:
            self.errors += 1

        if last:
            self.current = ParameterSet()
            return params
        return None


def path_record(carrier, path, antenna, delay, gain, last=False):
    return ((KIND_PATH << 46) | (carrier << 45) | (int(last) << 44) | (path << 41)
            | (antenna << 40) | (delay << 30) | ((gain[1] & 0xFFF) << 12)
            | (gain[0] & 0xFFF))


def finger_record(carrier, finger, antenna, delay, last=False):
    return ((KIND_FINGER << 46) | (carrier << 45) | (int(last) << 44) | (finger << 39)
            | (antenna << 38) | (delay << 28))


def noise_record(carrier, noise, last=False):
    return (KIND_NOISE << 46) | (carrier << 45) | (int(last) << 44) | noise


def reserved_record(carrier, payload, last=False):
    return ((KIND_RESERVED << 46) | (carrier << 45) | (int(last) << 44)
            | (payload & ((1 << 44) - 1)))

# ============================================================================
# Block exponent and scaling
# ============================================================================


def block_exponent(params, carrier):
    sums = [0] * ANTENNAS
    for path in range(PATHS):
        for antenna in range(ANTENNAS):
            gain = params.path_gain[carrier][path][antenna]
            if gain is not None:
                sums[antenna] += abs(gain[0]) + abs(gain[1])
    bound = max(sums) ** 2 + (params.noise[carrier] << 6)
    if bound == 0:
        return 11
    for k in range(11, -5, -1):
        if k >= 0 and bound << (2 * k) <= 1 << 21:
            return k
        if k < 0 and bound <= 1 << (21 - 2 * k):
            return k
    return -4


def scaled_gains(params, carrier, k):
    gains = [[(0, 0)] * ANTENNAS for _ in range(PATHS)]
    for path in range(PATHS):
        for antenna in range(ANTENNAS):
            gain = params.path_gain[carrier][path][antenna]
            if gain is not None:
                gains[path][antenna] = (sat16(gain[0] << (4 + k)),
                                        sat16(gain[1] << (4 + k)))
    return gains


def scaled_noise(noise, k):
    shift = 2 * k - 1
    if shift >= 0:
        value = noise << shift
    else:
        value = rnd(noise, -shift)
    return min(value, 32767)

# ============================================================================
# Pulse vectors and noise entries
# ============================================================================


def pulse_vectors(table, params, carrier, gains):
    vectors = []
    for m in range(-(OFFSETS // 2), OFFSETS // 2 + 1):
        vector = []
        for finger in range(FINGERS):
            if not params.finger_present[carrier][finger]:
                vector.append((0, 0))
                continue
            antenna = params.finger_antenna[carrier][finger]
            delay = params.finger_delay[carrier][finger]
            real = 0
            imag = 0
            for path in range(PATHS):
                pulse = table_at(table, delay - params.path_delay[carrier][path] - 8 * m)
                real += gains[path][antenna][0] * pulse
                imag += gains[path][antenna][1] * pulse
            vector.append((sat16(rnd(real, 15)), sat16(rnd(imag, 15))))
        vectors.append(vector)
    return vectors


def noise_entries(table, params, carrier, noise):
    present = params.finger_present[carrier]
    antenna = params.finger_antenna[carrier]
    delay = params.finger_delay[carrier]
    entries = []
    for row in range(FINGERS):
        for column in range(row + 1):
            if present[row] and present[column] and antenna[row] == antenna[column]:
                entries.append(rnd(noise * table_at(table, delay[row] - delay[column]), 15))
            else:
                entries.append(0)
    return entries

# ============================================================================
# Slot history and net response
# ============================================================================


class SlotHistory:

    SYMBOLS = 10

    def __init__(self):
        self.filling   = [{} for _ in range(CARRIERS)]
        self.completed = [[] for _ in range(CARRIERS)]
        self.errors    = 0

    def despread(self, carrier, finger, symbol, data, last):
        if finger < FINGERS and symbol < self.SYMBOLS:
            self.filling[carrier][(finger, symbol)] = unpack_complex(data, 12)
        else:
            self.errors += 1
        if last:
            self.completed[carrier] = (self.completed[carrier] + [self.filling[carrier]])[-2:]
            self.filling[carrier] = {}

    def short(self):
        return any(len(slots) < 2 for slots in self.completed)

    def responses(self, carrier):
        result = []
        for finger in range(FINGERS):
            real = 0
            imag = 0
            for slot in self.completed[carrier]:
                for symbol in range(self.SYMBOLS):
                    value = slot.get((finger, symbol), (0, 0))
                    real += value[0]
                    imag += value[1]
            result.append((sat16(rnd(real, 1)), sat16(rnd(imag, 1))))
        return result

# ============================================================================
# Update
# ============================================================================


class CarrierInput:

    def __init__(self, table, params, history, carrier):
        self.carrier  = carrier
        self.exponent = block_exponent(params, carrier)
        self.gains    = scaled_gains(params, carrier, self.exponent)
        self.noise    = scaled_noise(params.noise[carrier], self.exponent)
        self.present  = list(params.finger_present[carrier])
        self.vectors  = pulse_vectors(table, params, carrier, self.gains)
        self.entries  = noise_entries(table, params, carrier, self.noise)
        self.response = history.responses(carrier)


class CarrierResult:

    def __init__(self, inputs, clamp_floor):
        solution = solver.solve(inputs.vectors, inputs.entries, inputs.present,
                                inputs.response, inputs.exponent, clamp_floor)
        self.weights, self.exponent, self.clamps = solution
        self.inputs = inputs

    def words(self):
        return [((self.exponent & 0x3F) << 32) | pack_complex(weight)
                for weight in self.weights]


def run_update(table, params, history, clamp_floor):
    results = []
    for carrier in range(CARRIERS):
        inputs = CarrierInput(table, params, history, carrier)
        results.append(CarrierResult(inputs, clamp_floor))
    return results

# ============================================================================
# Reference solve
# ============================================================================

# A clamped pivot of a covariance that rounding has left indefinite makes the
# later pivots more negative, and the clamped factorization then grows past
# the range of a double within a few columns. The reference therefore runs in
# decimal floating point, whose exponent reaches 10**18.
REFERENCE = decimal.Context(prec=40, Emax=decimal.MAX_EMAX, Emin=decimal.MIN_EMIN)

# Largest weight component, a full-scale mantissa at the highest exponent
WEIGHT_LIMIT = int(2.0 ** solver.EXPONENT_MAX * solver.WEIGHT_SCALE)

ZERO = (Decimal(0), Decimal(0))


def product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def difference(a, b):
    return (a[0] - b[0], a[1] - b[1])


def scaled(a, factor):
    return (a[0] * factor, a[1] * factor)


def conjugate(a):
    return (a[0], -a[1])


def magnitude(values):
    return sum(value[0] ** 2 + value[1] ** 2 for value in values).sqrt()


def reference_covariance(inputs, exact):
    # Lower triangle in units of 2**-15, as the solver stores it
    if not exact:
        return [(Decimal(real), Decimal(imag))
                for real, imag in solver.accumulate(inputs.vectors, inputs.entries)]
    lower = []
    position = 0
    for row in range(FINGERS):
        for column in range(row + 1):
            real = sum(solver.times_conj(vector[row], vector[column])[0] for vector in inputs.vectors)
            imag = sum(solver.times_conj(vector[row], vector[column])[1] for vector in inputs.vectors)
            lower.append((Decimal(real) / 2 ** 15 + inputs.entries[position],
                          Decimal(imag) / 2 ** 15))
            position += 1
    return lower


# The largest magnitude that an entry takes on during the factorization is
# returned as well, each entry being updated column by column as in the solver.
def clamped_solve(covariance, response, floor):
    size = len(response)
    lower = [[ZERO] * size for _ in range(size)]
    pivots = []
    clamps = 0
    largest = Decimal(0)
    for column in range(size):
        pivot = covariance[column][column][0]
        largest = max(largest, abs(pivot))
        for inner in range(column):
            pivot -= (lower[column][inner][0] ** 2 + lower[column][inner][1] ** 2) * pivots[inner]
            largest = max(largest, abs(pivot))
        if pivot < floor:
            pivot = floor
            clamps += 1
        pivots.append(pivot)
        for row in range(column + 1, size):
            total = covariance[row][column]
            largest = max(largest, abs(total[0]), abs(total[1]))
            for inner in range(column):
                term = product(lower[row][inner], conjugate(lower[column][inner]))
                total = difference(total, scaled(term, pivots[inner]))
                largest = max(largest, abs(total[0]), abs(total[1]))
            lower[row][column] = scaled(total, 1 / pivot)

    forward = []
    for row in range(size):
        total = response[row]
        for column in range(row):
            total = difference(total, product(lower[row][column], forward[column]))
        forward.append(total)

    solution = [ZERO] * size
    for row in reversed(range(size)):
        total = scaled(forward[row], 1 / pivots[row])
        for column in range(row + 1, size):
            total = difference(total, product(conjugate(lower[column][row]), solution[column]))
        solution[row] = total
    return solution, clamps, largest


def reference_weights(inputs, clamp_floor, exact=False):
    weights = [ZERO] * FINGERS
    rows = [row for row in range(FINGERS) if inputs.present[row]]
    if not rows:
        return weights, 0, Decimal(0)
    with decimal.localcontext(REFERENCE):
        lower = reference_covariance(inputs, exact)
        diagonal = max(round(lower[solver.index(row, row)][0]) for row in rows)
        shift = 15 - min(diagonal, 32767).bit_length() if diagonal > 0 else 0
        unit = Decimal(2 ** shift) / 2 ** 15
        covariance = [[scaled(lower[solver.index(row, column)], unit) for column in rows[:place + 1]]
                      for place, row in enumerate(rows)]
        response = [(Decimal(inputs.response[row][0]), Decimal(inputs.response[row][1]))
                    for row in rows]
        floor = Decimal(max(1, min(32767, clamp_floor))) / 2 ** 15
        solution, clamps, largest = clamped_solve(covariance, response, floor)
        factor = Decimal(2) ** (2 * inputs.exponent + shift)
        for row, value in zip(rows, solution):
            weights[row] = scaled(value, factor)
    return weights, clamps, largest


def fixed_weights(result):
    with decimal.localcontext(REFERENCE):
        factor = Decimal(2) ** (result.exponent - 15) * Decimal(solver.WEIGHT_SCALE)
        return [(real * factor, imag * factor) for real, imag in result.weights]


def relative_error(result, reference):
    fixed = fixed_weights(result)
    with decimal.localcontext(REFERENCE):
        norm = magnitude(reference)
        if norm == 0:
            return float(magnitude(fixed) != 0)
        return float(magnitude(map(difference, fixed, reference)) / norm)


# Relative error of one carrier, or None and a note where it is not checked,
# and the failures
def check_result(result, clamp_floor, tolerance):
    carrier = result.inputs.carrier
    reference, clamps, largest_entry = reference_weights(result.inputs, clamp_floor)
    failures = []
    if clamps != result.clamps:
        failures.append("carrier %d: %d clamps, the reference %d" % (carrier, result.clamps, clamps))

    # An entry beyond the 16-bit format saturates in the solver, which then no
    # longer follows the reference.
    if largest_entry > 1:
        note = "carrier {}: an entry of the reference reaches {:.2e} of full scale, weights not " \
               "compared".format(carrier, largest_entry)
        return None, note, failures

    # A weight beyond the weight format must come out at its limit
    with decimal.localcontext(REFERENCE):
        largest = max(max(abs(value[0]), abs(value[1])) for value in reference)
    if largest > WEIGHT_LIMIT:
        full_scale = any(abs(part) >= 32767 for weight in result.weights for part in weight)
        if result.exponent != solver.EXPONENT_MAX or not full_scale:
            failures.append("carrier {}: reference reaches {:.2e}, beyond {:.2e}, but the weights "
                            "stop below the limit".format(carrier, largest, WEIGHT_LIMIT))
        note = "carrier %d: reference beyond the weight format, weights held to the limit" % carrier
        return None, note, failures

    error = relative_error(result, reference)
    if error > tolerance:
        failures.append("carrier %d: relative error %.2e above %.2e" % (carrier, error, tolerance))
    return error, None, failures


def check_results(results, clamp_floor, tolerance):
    worst = 0.0
    overall = 0.0
    notes = []
    failures = []
    for result in results:
        error, note, carrier_failures = check_result(result, clamp_floor, tolerance)
        failures += carrier_failures
        if error is None:
            notes.append(note)
        else:
            worst = max(worst, error)
            exact = reference_weights(result.inputs, clamp_floor, exact=True)[0]
            overall = max(overall, relative_error(result, exact))
    return worst, overall, notes, failures

# ============================================================================
# Event schedule
# ============================================================================

# Earliest and latest cycle counts of the design that the case schedules must
# tolerate. A slot completing near an update start would make the net response
# depend on the design's latency, so replay refuses such a schedule.
START_LATENCY = (1, 40)
PARAMS_DONE   = (300, 30000)
DURATION      = (5000, 30000)
GUARD         = 1000



def despread_times(events):
    time = 0
    timed = []
    for kind, payload in events:
        if kind == EVENT_DESPREAD_IDLE:
            time += payload
        elif kind == EVENT_DESPREAD:
            timed.append((time, payload))
            time += 1
    return timed


def update_starts(events, bound):
    time = 0
    reopen = 0
    previous_end = None
    starts = []
    for kind, payload in events:
        if kind == EVENT_RECORD_IDLE:
            time += payload
        elif kind == EVENT_RECORD:
            time = max(time, reopen)
            if field(payload, 44, 44):
                start = time + START_LATENCY[bound]
                if previous_end is not None:
                    start = max(start, previous_end)
                starts.append(start)
                reopen = start + PARAMS_DONE[bound]
                previous_end = start + DURATION[bound]
            time += 1
    return starts


def replay(table, events, clamp_floor):
    despreads = despread_times(events)
    earliest = update_starts(events, 0)
    latest = update_starts(events, 1)
    completions = [time for time, payload in despreads if field(payload, 34, 34)]
    for first, last in zip(earliest, latest):
        low = first - GUARD
        high = last + GUARD
        for time in completions:
            if low <= time <= high:
                raise ValueError("slot completes at %d, inside the update start window %d..%d"
                                 % (time, low, high))

    intake = RecordIntake()
    history = SlotHistory()
    updates = []
    short = False
    position = 0
    parameter_sets = []
    for kind, payload in events:
        if kind == EVENT_RECORD:
            params = intake.accept(payload)
            if params is not None:
                parameter_sets.append(params)

    for params, start in zip(parameter_sets, earliest):
        while position < len(despreads) and despreads[position][0] < start:
            payload = despreads[position][1]
            history.despread(field(payload, 33, 33), field(payload, 28, 24),
                             field(payload, 32, 29), field(payload, 23, 0),
                             field(payload, 34, 34))
            position += 1
        short = short or history.short()
        updates.append(run_update(table, params, history, clamp_floor))
    return updates, short

# ============================================================================
# Case files
# ============================================================================


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def read_events(path):
    events = []
    for word in read_hex(path):
        kind = word >> 48
        if kind == EVENT_END:
            break
        events.append((kind, word & ((1 << 48) - 1)))
    return events


def check_case(directory, tolerance):
    name = os.path.basename(os.path.normpath(directory))
    table = read_hex(os.path.join(directory, "table.hex"))
    events = read_events(os.path.join(directory, "events.hex"))
    expected = read_hex(os.path.join(directory, "expected.hex"))
    config = read_hex(os.path.join(directory, "config.hex"))
    failures = []

    if table != [value & 0xFFFF for value in pulse_table()]:
        failures.append("pulse table differs from the raised-cosine table")

    updates, short = replay(table, events, config[0])
    words = [word for results in updates for result in results for word in result.words()]
    clamps = sum(result.clamps for results in updates for result in results)
    if len(updates) != config[1]:
        failures.append("%d updates, config says %d" % (len(updates), config[1]))
    if words != expected:
        mismatches = sum(1 for a, b in zip(words, expected) if a != b)
        mismatches += abs(len(words) - len(expected))
        failures.append("%d weights differ from expected.hex" % mismatches)
    if clamps != config[2]:
        failures.append("clamp count %d, config says %d" % (clamps, config[2]))
    if int(short) != config[3]:
        failures.append("history_short %d, config says %d" % (short, config[3]))

    results = [result for results in updates for result in results]
    worst, overall, notes, reference_failures = check_results(results, config[0], tolerance)
    return name, worst, overall, clamps, notes, failures + reference_failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--tolerance", type=float, default=1e-2)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    if not arguments.check:
        parser.print_usage()
        return 2

    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    cases = arguments.cases or sorted(
        os.path.join(root, name) for name in os.listdir(root)
        if os.path.isdir(os.path.join(root, name)))
    worst = 0.0
    failed = 0
    for directory in cases:
        name, error, overall, clamps, notes, failures = check_case(directory, arguments.tolerance)
        worst = max(worst, error)
        verdict = "FAIL" if failures else "pass"
        print("%-10s %s  relative error %.2e  against exact covariance %.2e  clamps %d"
              % (name, verdict, error, overall, clamps))
        for line in notes + failures:
            print("           %s" % line)
        failed += bool(failures)
    print("worst relative error %.2e over %d cases" % (worst, len(cases)))
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
