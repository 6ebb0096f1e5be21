#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Writes the bench's test cases from the model
# ----------------------------------------------------------------------------

import cmath
import math
import os
import sys

import numpy as np

import grk_model as model

ROOT        = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES       = os.path.join(ROOT, "tests", "cases")
MAX_EVENTS  = 8192
CLAMP_FLOOR = 0x0010
AMPLITUDE   = 1024.0
TOLERANCE   = 1e-2

# ============================================================================
# Scenario parameters
# ============================================================================


class Carrier:

    def __init__(self):
        self.paths   = {}
        self.fingers = {}
        self.noise   = 0

    def add_path(self, path, delay, gains):
        self.paths[path] = (delay, gains)

    def add_finger(self, finger, antenna, delay):
        self.fingers[finger] = (antenna, delay)

    def records(self, carrier):
        words = []
        for path, (delay, gains) in sorted(self.paths.items()):
            for antenna, gain in enumerate(gains):
                if gain is not None:
                    words.append(model.path_record(carrier, path, antenna, delay,
                                                   quantize_gain(gain)))
        for finger, (antenna, delay) in sorted(self.fingers.items()):
            words.append(model.finger_record(carrier, finger, antenna, delay))
        words.append(model.noise_record(carrier, self.noise))
        return words

    def channel(self, finger):
        antenna, delay = self.fingers[finger]
        total = 0j
        for path_delay, gains in self.paths.values():
            gain = gains[antenna]
            if gain is not None:
                total += complex_gain(gain) * model.raised_cosine((delay - path_delay) / 8.0)
        return total


def quantize_gain(gain):
    return (max(-2048, min(2047, int(round(gain.real * 2048)))),
            max(-2048, min(2047, int(round(gain.imag * 2048)))))


def complex_gain(gain):
    real, imag = quantize_gain(gain)
    return complex(real, imag) / 2048.0


def noise_floor(power):
    return max(0, min(65535, int(round(power * 65536))))


def fading_carrier(rng, base_delay, profile, scale, noise_power):
    carrier = Carrier()
    delays = []
    for path, (offset, power_db) in enumerate(profile):
        delay = base_delay + offset
        amplitude = scale * 10.0 ** (power_db / 20.0)
        gains = [amplitude * complex(*rng.normal(0.0, math.sqrt(0.5), 2))
                 for _ in range(model.ANTENNAS)]
        carrier.add_path(path, delay, gains)
        delays.append(delay)

    # Extra fingers on a chip grid from the first path
    chosen = list(delays)
    for step in (-1, 1, -2, 2, -3, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12):
        candidate = delays[0] + 8 * step
        spacing = min(abs(candidate - delay) for delay in chosen)
        if spacing >= 6 and 0 <= candidate < 1024 and len(chosen) < model.FINGERS // 2:
            chosen.append(candidate)

    # Both antennas use the same delays, under shuffled finger numbers
    numbers = rng.permutation(model.FINGERS)
    for index, finger in enumerate(numbers):
        carrier.add_finger(int(finger), index % 2, chosen[index // 2])
    carrier.noise = noise_floor(noise_power)
    return carrier

# ============================================================================
# Case builder
# ============================================================================


class Case:

    def __init__(self, name, seed, clamp_floor=CLAMP_FLOOR):
        self.name        = name
        self.rng         = np.random.default_rng(seed)
        self.clamp_floor = clamp_floor
        self.despreads   = []
        self.records     = []
        self.dsp_time    = 0
        self.record_time = 0

    def despread_idle(self, cycles):
        if cycles > 0:
            self.despreads.append((self.dsp_time, model.EVENT_DESPREAD_IDLE, cycles))
            self.dsp_time += cycles

    def despread_until(self, time):
        self.despread_idle(time - self.dsp_time)

    def record_idle(self, cycles):
        if cycles > 0:
            self.records.append((self.record_time, model.EVENT_RECORD_IDLE, cycles))
            self.record_time += cycles

    def despread(self, carrier, finger, symbol, value, last=False):
        real = max(-2048, min(2047, int(round(value.real))))
        imag = max(-2048, min(2047, int(round(value.imag))))
        payload = ((int(last) << 34) | (carrier << 33) | (symbol << 29) | (finger << 24)
                   | ((imag & 0xFFF) << 12) | (real & 0xFFF))
        self.despreads.append((self.dsp_time, model.EVENT_DESPREAD, payload))
        self.dsp_time += 1

    def symbol(self, carriers, symbol, closing=(True, True)):
        for number, carrier in enumerate(carriers):
            if carrier is None:
                continue
            spread = math.sqrt(carrier.noise / 65536.0 / 2.0)
            fingers = sorted(carrier.fingers)
            for finger in fingers:
                sample = carrier.channel(finger) + complex(
                    *self.rng.normal(0.0, spread, 2))
                last = closing[number] and symbol == 9 and finger == fingers[-1]
                self.despread(number, finger, symbol, AMPLITUDE * sample, last)

    def slot(self, carriers, gap=20, closing=(True, True)):
        for symbol in range(10):
            self.symbol(carriers, symbol, closing=closing)
            self.despread_idle(gap)

    def update(self, words, shuffle=True):
        order = list(words)
        if shuffle:
            order = [order[i] for i in self.rng.permutation(len(order))]
        order[-1] |= 1 << 44
        for word in order:
            self.records.append((self.record_time, model.EVENT_RECORD, word))
            self.record_time += 1

    def events(self):
        merged = sorted(self.despreads + self.records, key=lambda event: event[0])
        return [(kind, payload) for _, kind, payload in merged]

    def write(self, table):
        events = self.events()
        if len(events) + 1 > MAX_EVENTS:
            raise ValueError("%s: %d events" % (self.name, len(events) + 1))
        updates, short = model.replay(table, events, self.clamp_floor)
        words = [word for results in updates for result in results for word in result.words()]
        clamps = sum(result.clamps for results in updates for result in results)

        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        write_lines(os.path.join(directory, "table.hex"), ["%04x" % (v & 0xFFFF) for v in table])
        write_lines(os.path.join(directory, "events.hex"),
                    ["%013x" % ((kind << 48) | payload) for kind, payload in events]
                    + ["%013x" % (model.EVENT_END << 48)])
        write_lines(os.path.join(directory, "expected.hex"), ["%010x" % word for word in words])
        write_lines(os.path.join(directory, "config.hex"),
                    ["%04x" % value for value in
                     (self.clamp_floor, len(updates), min(clamps, 0xFFFF), int(short))])
        return updates, short, clamps


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def two_slots_then_updates(case, carriers, updates, record_idle=3000):
    case.slot(carriers)
    case.slot(carriers)
    case.record_idle(record_idle)
    for words in updates:
        case.update(words)

# ============================================================================
# Cases
# ============================================================================

PROFILE = [(0, 0.0), (10, -1.0), (22, -9.0), (34, -10.0), (53, -15.0), (77, -20.0)]


def workload():
    case = Case("workload", 1001)
    first = [fading_carrier(case.rng, 120, PROFILE, 0.45, 0.05),
             fading_carrier(case.rng, 300, PROFILE, 0.45, 0.08)]
    second = [fading_carrier(case.rng, 121, PROFILE, 0.45, 0.05),
              fading_carrier(case.rng, 302, PROFILE, 0.45, 0.08)]
    second[0].fingers = dict(first[0].fingers)
    second[1].fingers = dict(first[1].fingers)
    two_slots_then_updates(case, first, [
        first[0].records(0) + first[1].records(1),
        second[0].records(0) + second[1].records(1)])

    # Third slot completes between the two update starts
    case.despread_until(1900)
    for symbol in range(10):
        case.symbol(second, symbol)
        case.despread_idle(380 - 56)

    # Fourth slot stays open across the second update
    case.despread_until(6500)
    for symbol in range(8):
        case.symbol(second, symbol)
        case.despread_idle(1000 - 56)
    return case


def coherent_carrier(scale, phase, noise_power, base_delay):
    carrier = Carrier()
    for path in range(model.PATHS):
        gain = scale * 2047.0 / 2048.0 * cmath.exp(1j * phase)
        carrier.add_path(path, base_delay + 8 * path, [gain, gain])
    for finger in range(model.FINGERS):
        antenna = finger % 2
        carrier.add_finger(finger, antenna, base_delay - 16 + 8 * (finger // 2))
    carrier.noise = noise_floor(noise_power)
    return carrier


def imbalance():
    case = Case("imbalance", 1002)
    strong = coherent_carrier(1.0, math.pi / 6, 0.1, 200)
    weak_24 = coherent_carrier(10 ** (-24 / 20), -math.pi / 3, 0.1 * 10 ** (-24 / 10), 400)
    weak_36 = coherent_carrier(10 ** (-36 / 20), 2.0, 0.1 * 10 ** (-36 / 10), 400)
    two_slots_then_updates(case, [strong, weak_24], [
        strong.records(0) + weak_24.records(1),
        weak_36.records(0) + strong.records(1)])

    # Carriers swap roles for the second update
    case.despread_until(1900)
    for symbol in range(10):
        case.symbol([weak_36, strong], symbol)
        case.despread_idle(380 - 56)
    return case


def sparse():
    case = Case("sparse", 1003)
    active = Carrier()
    active.add_path(0, 500, [0.6 * cmath.exp(0.4j), 0.3 * cmath.exp(-1.1j)])
    active.add_path(2, 509, [0.25 * cmath.exp(2.0j), None])
    active.add_path(5, 531, [None, 0.2 * cmath.exp(-2.5j)])
    for finger, antenna, delay in ((3, 0, 500), (4, 0, 509), (9, 1, 500), (10, 1, 531),
                                   (17, 0, 496), (22, 1, 504), (27, 0, 531)):
        active.add_finger(finger, antenna, delay)
    active.noise = noise_floor(0.03)

    # The despreader still delivers carrier 1 from an older finger set
    older = Carrier()
    older.add_path(0, 100, [0.5, 0.5])
    for finger in (0, 1, 2):
        older.add_finger(finger, finger % 2, 100 + finger)
    case.slot([active, older])
    case.despread(0, 30, 3, complex(291, -1110))
    case.slot([active, older])

    words = active.records(0)
    words.insert(0, model.path_record(0, 0, 0, 490, (100, -100)))
    words.append(model.path_record(0, 7, 1, 12, (1000, 1000)))
    words.append(model.finger_record(0, 30, 1, 531))
    words.append(model.reserved_record(1, 0x123456789))
    words.append(model.noise_record(1, 0))
    case.record_idle(3000)
    case.update(words, shuffle=False)
    return case


def clamp():
    case = Case("clamp", 1004)

    # Both antennas see one path, so half of the fingers are dependent
    single = Carrier()
    single.add_path(0, 300, [0.7 * cmath.exp(0.3j), 0.5 * cmath.exp(-0.9j)])
    for finger in range(model.FINGERS):
        single.add_finger(finger, finger % 2, 252 + 8 * (finger // 2))
    single.noise = 0

    # Fingers an eighth chip apart
    crowded = Carrier()
    crowded.add_path(0, 600, [0.5, 0.4j])
    crowded.add_path(1, 603, [0.3j, -0.3])
    crowded.add_path(2, 640, [0.1, 0.1])
    for finger in range(model.FINGERS):
        crowded.add_finger(finger, finger % 2, 596 + finger // 2)
    crowded.noise = noise_floor(1e-4)
    two_slots_then_updates(case, [single, crowded],
                           [single.records(0) + crowded.records(1)])
    return case


def antenna():
    case = Case("antenna", 1005)
    carriers = []
    for weak in (0, 1):
        carrier = Carrier()
        gains = [0.9, 0.9]
        gains[weak] = 0.09
        carrier.add_path(0, 256, gains)
        carrier.add_finger(0, 0, 256)
        carrier.add_finger(1, 1, 256)
        carrier.noise = noise_floor(0.002)
        carriers.append(carrier)
    two_slots_then_updates(case, carriers, [carriers[0].records(0) + carriers[1].records(1)])
    return case


def history():
    case = Case("history", 1006)
    carriers = [fading_carrier(case.rng, 150, PROFILE, 0.45, 0.05),
                fading_carrier(case.rng, 350, PROFILE, 0.45, 0.05)]
    case.slot([carriers[0], None])
    case.slot(carriers)
    case.slot(carriers, closing=(True, False))
    case.record_idle(4000)
    case.update(carriers[0].records(0) + carriers[1].records(1))
    return case


def stale():
    case = Case("stale", 1007)
    carriers = [fading_carrier(case.rng, 180, PROFILE, 0.45, 0.04),
                fading_carrier(case.rng, 420, PROFILE, 0.45, 0.06)]
    words = carriers[0].records(0) + carriers[1].records(1)
    two_slots_then_updates(case, carriers, [words])

    # Half a slot between the updates, with a slot still open
    case.record_idle(46667)
    case.update(words)
    case.despread_until(4000)
    for symbol in range(6):
        case.symbol(carriers, symbol)
        case.despread_idle(7000)
    return case

# ============================================================================
# Main
# ============================================================================


def main():
    table = model.pulse_table()
    worst = 0.0
    failed = 0
    for build in (workload, imbalance, sparse, clamp, antenna, history, stale):
        case = build()
        updates, short, clamps = case.write(table)
        results = [result for update in updates for result in update]
        error, overall, notes, failures = model.check_results(results, case.clamp_floor, TOLERANCE)
        worst = max(worst, error)
        exponents = " ".join("%d/%d" % (result.inputs.exponent, result.exponent)
                             for result in results)
        verdict = "FAIL" if failures else "pass"
        print("%-10s %s  updates %d  clamps %3d  short %d  error %.2e  exact %.2e  exponents %s"
              % (case.name, verdict, len(updates), clamps, short, error, overall, exponents))
        for line in notes + failures:
            print("           %s" % line)
        failed += bool(failures)
        if case.name == "stale" and updates[0][0].words() + updates[0][1].words() != \
                updates[1][0].words() + updates[1][1].words():
            raise ValueError("stale: the two updates give different weights")
    print("worst relative error %.2e" % worst)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
