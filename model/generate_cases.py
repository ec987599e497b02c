#!/usr/bin/env python3
# Test case generator of the join engine

import argparse
import os
import sys
import time

from channel import (dequantize, error_samples, interleave, invert, line_beats, new_rng,
                     quantize, restrict, smooth_channels)
from join_model import (BEATS_PER_LINE, FLAG_DISCARD_ORDER, FLAG_DISCARD_PHASE, FLAG_DISCARD_TAG,
                        FLAG_SATURATION, FLAG_SINGULAR, GROUPS, LINES, PAIRS, SYMBOLS, JoinEngine,
                        beat_groups, group_beats, pack_error_beat, pilot_chip, pilot_register,
                        slot_register, unpack_error_beat)

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Case:

    def __init__(self, name, slots, active, scale, pilots, loaded, beats, stale=0):
        self.name = name
        self.registers = (slot_register(*slots[0]), slot_register(*slots[1]), active, scale,
                          pilot_register(pilots))
        self.loaded = loaded
        self.beats = beats
        self.stale = stale
        self.expected_outcomes = None
        self.target = None


def lines_of(mask):
    return [line for line in range(LINES) if mask >> line & 1]


# Give active lines distinct pilots and idle lines a shared one
def assign_pilots(rng, active, joiners):
    rows = list(range(16))
    rng.shuffle(rows)
    pilots = [0] * LINES
    for line in active:
        pilots[line] = rows.pop()
    in_service = [line for line in active if line not in joiners] or active
    for number, line in enumerate(line for line in range(LINES) if line not in active):
        pilots[line] = pilots[in_service[number % len(in_service)]]
    return pilots


# Build a join of a smooth channel from the measurement model
def realistic(name, seed, active_mask, slots, scale, noise=1.0, weights=None, channels=None):
    rng = new_rng(seed)
    active = lines_of(active_mask)
    joiners = [line for enable, line in slots if enable]
    pilots = assign_pilots(rng, active, joiners)
    channels = channels or smooth_channels(rng, 0.1)
    in_service = [line for line in active if line not in joiners]
    loaded = group_beats([quantize(invert(restrict(channel, in_service))) for channel in channels])
    samples = error_samples(channels, active, pilots, scale, rng, noise)
    beats = interleave({line: line_beats(samples, line) for line in active}, rng, weights=weights)
    case = Case(name, slots, active_mask, scale, pilots, loaded, beats)
    case.target = [invert(restrict(channel, active)) for channel in channels]
    return case


def workload():
    return realistic("workload", 11, 0xFF, [(True, 3), (True, 6)], 1)


# Slot 0 is disabled but names active line 2, whose row entry must stay
def one_joiner():
    return realistic("one_joiner", 12, 0x0F, [(False, 2), (True, 1)], 2)


def six_lines():
    return realistic("six_lines", 13, 0x3F, [(True, 4), (True, 0)], 1)


def garbage(rng):
    return [(int(rng.random() * 4000) - 2000, int(rng.random() * 4000) - 2000) for _ in range(2)]


# Insert faulty beats into an ordinary join
# Line 3 gets twice the turns, so it completes while the others still send.
def beat_faults():
    case = realistic("beat_faults", 14, 0x1B, [(True, 4), (False, 0)], 1, weights={3: 2})
    rng = new_rng(140)
    beat = lambda line, index: pack_error_beat(line, 2 * (index % PAIRS), index // PAIRS, *garbage(rng))
    streams = {}
    for word in case.beats:
        streams.setdefault(unpack_error_beat(word)[0], []).append(word)

    # Send stale beats before ACQUIRE
    stale = [(beat(0, 0), "phase"), (beat(3, BEATS_PER_LINE - 1), "phase"), (beat(2, 0), "phase")]

    # Place faults after a line's n-th accumulated beat
    odd = lambda line, index: pack_error_beat(line, 2 * (index % PAIRS) + 1, index // PAIRS, *garbage(rng))
    faults = {
        (1, 150): [(streams[1][149], "order")],
        (0, 299): [(beat(0, 300), "order")],
        (4, 200): [(beat(4, 64), "order")],
        (0, 555): [(beat(0, 555 + PAIRS), "order")],
        (1, 400): [(odd(1, 400), "tag")],
        (4, 700): [(pack_error_beat(4, 127, 10, *garbage(rng)), "tag")],
        (0, 100): [(beat(2, 5), "tag"), (beat(2, 6), "tag")],
        (4, 500): [(odd(2, 7), "tag"), (beat(5, 0), "tag"), (beat(2, 8), "tag")],
        (3, BEATS_PER_LINE): [(streams[3][-1], "order"), (beat(3, 0), "order"), (odd(3, 1), "tag")],
    }
    beats = [word for word, _ in stale]
    outcomes = [outcome for _, outcome in stale]
    sent = {line: 0 for line in streams}
    for word in case.beats:
        line = unpack_error_beat(word)[0]
        beats.append(word)
        outcomes.append("accumulated")
        sent[line] += 1
        for fault_word, outcome in faults.pop((line, sent[line]), []):
            beats.append(fault_word)
            outcomes.append(outcome)
    if faults:
        raise RuntimeError("faults left unplaced: %s" % sorted(faults))
    case.beats = beats
    case.stale = len(stale)
    case.expected_outcomes = outcomes
    return case


# Match every chip with full-scale samples
# The loaded inverse is one eighth of a real one, so that estimates near 2.0
# at SCALE 0 do not saturate the update.
def full_scale():
    rng = new_rng(15)
    pilots = [6, 0, 9, 0, 5, 10, 12, 15]
    channels = smooth_channels(rng, 0.1)
    loaded = []
    for channel in channels:
        inverse = invert(restrict(channel, [1, 2]))
        loaded.append(quantize([[value / 8 for value in row] for row in inverse]))

    # Choose the chip patterns of each group
    def matched(line, sign, symbol):
        return -2048 if pilot_chip(pilots[line], symbol) * sign < 0 else 2047

    samples = {line: [] for line in (0, 1, 2)}
    for group in range(GROUPS):
        signs = [1 if group >> bit & 1 else -1 for bit in range(4)]
        for line in (0, 1, 2):
            samples[line].append([])
        for symbol in range(SYMBOLS):
            line1 = (matched(0, signs[0], symbol), matched(0, signs[1], symbol))
            line2 = (matched(0, signs[2], symbol), -2048)
            line0 = (-2048, matched(2, signs[3], symbol))
            if group & 16:
                line0 = (line0[1], line0[0])
            samples[0][group].append(line0)
            samples[1][group].append(line1)
            samples[2][group].append(line2)
    beats = interleave({line: line_beats(samples, line) for line in (0, 1, 2)}, rng)
    return Case("full_scale", [(True, 0), (False, 1)], 0x07, 0, pilots, group_beats(loaded), beats)


# Craft singular and saturating groups among ordinary ones
# Each group lists loaded entries by (row, column) and error components by
# (line, pilot line) in sample steps. With u or w of -1.0 at one line and a
# loaded entry X, the denominator comes out as 1 - X exactly.
CRAFTED = {
    5: ({(1, 0): (16384, 0)}, {(0, 1): -1024, (1, 2): 512}),
    6: ({(1, 0): (15360, 0)}, {(0, 1): -1024}),
    9: ({(1, 0): (15361, 0)}, {(0, 1): -1024}),
    10: ({(1, 0): (15384, 200)}, {(0, 1): -1024}),
    45: ({(1, 0): (15584, 700)}, {(0, 1): -1024}),
    66: ({(0, 3): (16384, 0)}, {(3, 0): -1024}),
    100: ({(1, 0): (16384, 0), (2, 1): (16384, 0), (3, 2): (16384, 0), (0, 3): (16384, 0)},
          {(0, 1): -1024, (1, 2): -1024, (2, 3): -1024, (3, 0): -1024}),
    77: ({(0, 2): (32767, 0)}, {(2, 1): 2047}),
    127: ({(0, 0): (-32000, 0), (1, 0): (8192, 0), (0, 2): (16384, 0)}, {(2, 1): 1024}),
}


def saturation_singular():
    rng = new_rng(16)
    active = [0, 1, 2, 3]
    pilots = [3, 5, 10, 12, 3, 5, 10, 12]
    channels = smooth_channels(rng, 0.1)
    samples = error_samples(channels, active, pilots, 0, rng, 1.0)
    loaded = [quantize(invert(restrict(channel, [0, 2]))) for channel in channels]

    # Replace the crafted groups
    for group, (entries, components) in CRAFTED.items():
        matrix = [[(16384 if row == column else 0, 0) for column in range(LINES)] for row in range(LINES)]
        for place, value in entries.items():
            matrix[place[0]][place[1]] = value
        loaded[group] = matrix
        for line in active:
            samples[line][group] = [
                (sum(amount * pilot_chip(pilots[other], symbol)
                     for (owner, other), amount in components.items() if owner == line), 0)
                for symbol in range(SYMBOLS)]
    beats = interleave({line: line_beats(samples, line) for line in active}, rng)
    return Case("saturation_singular", [(True, 1), (True, 3)], 0x0F, 0, pilots, group_beats(loaded), beats)


# Skip every update of every group
# Each group repeats the pattern of group 100 above with its own loaded
# entries X near 1.0, so that every denominator 1 - X lies below 1/16. The
# 512 skipped updates take SINGULAR_COUNT to its limit of 511.
def all_singular():
    rng = new_rng(18)
    active = [0, 1, 2, 3]
    pilots = [3, 5, 10, 12, 3, 5, 10, 12]
    components = {(0, 1): -1024, (1, 2): -1024, (2, 3): -1024, (3, 0): -1024}
    loaded = []
    for group in range(GROUPS):
        matrix = [[(16384 if row == column else 0, 0) for column in range(LINES)] for row in range(LINES)]
        for place in ((1, 0), (2, 1), (3, 2), (0, 3)):
            matrix[place[0]][place[1]] = (16384 + int(rng.random() * 1400) - 700,
                                          int(rng.random() * 1400) - 700)
        loaded.append(matrix)
    samples = {line: [[(sum(amount * pilot_chip(pilots[other], symbol)
                            for (owner, other), amount in components.items() if owner == line), 0)
                       for symbol in range(SYMBOLS)] for _ in range(GROUPS)] for line in active}
    beats = interleave({line: line_beats(samples, line) for line in active}, rng)
    return Case("all_singular", [(True, 1), (True, 3)], 0x0F, 0, pilots, group_beats(loaded), beats)


# Craft denominators of magnitude 2 and more among ordinary groups
# Each kind lists a loaded entry of 1.0 by (row, column) and one error
# component by (line, pilot line) in sample steps. The update it drives gets
# a = 16 x component, so d = 1 + a, and the group's other updates see zero
# vectors. Every kind fills four neighbouring groups, one in each lane at
# four lanes.
LARGE = [
    ((0, 1), (1, 0), (1229, 0)),
    ((0, 1), (1, 0), (1229, 1229)),
    ((3, 0), (0, 3), (1945, 0)),
    ((2, 3), (3, 2), (-2037, 1900)),
    ((1, 2), (2, 1), (512, 1945)),
    ((0, 1), (1, 0), (2040, 2040)),
]


def large_denominator():
    rng = new_rng(19)
    active = [0, 1, 2, 3]
    pilots = [6, 9, 5, 15, 6, 9, 5, 15]
    channels = smooth_channels(rng, 0.1)
    samples = error_samples(channels, active, pilots, 0, rng, 1.0)
    loaded = [quantize(invert(restrict(channel, [1, 3]))) for channel in channels]

    # Replace the crafted groups
    for kind, (place, (owner, other), amount) in enumerate(LARGE):
        for group in range(4 * kind, 4 * kind + 4):
            matrix = [[(16384 if row == column else 0, 0) for column in range(LINES)] for row in range(LINES)]
            matrix[place[0]][place[1]] = (16384, 0)
            loaded[group] = matrix
            for line in active:
                samples[line][group] = [
                    tuple(part * pilot_chip(pilots[other], symbol) if line == owner else 0 for part in amount)
                    for symbol in range(SYMBOLS)]
    beats = interleave({line: line_beats(samples, line) for line in active}, rng)
    return Case("large_denominator", [(True, 0), (True, 2)], 0x0F, 0, pilots, group_beats(loaded), beats)


# Join line 2, then line 3, on one channel
def two_joins():
    rng = new_rng(17)
    channels = smooth_channels(rng, 0.1)
    first = realistic("two_joins_a", 171, 0x07, [(True, 2), (False, 0)], 1, channels=channels)
    pilots = [(first.registers[4] >> (4 * line)) & 0xF for line in range(LINES)]
    if pilots[3] != pilots[0]:
        raise RuntimeError("idle line 3 must share the pilot of line 0")

    # Give line 3 a pilot of its own for the second join
    pilots[3] = [row for row in range(16) if row not in pilots[:3]][5]
    samples = error_samples(channels, [0, 1, 2, 3], pilots, 2, rng, 1.0)
    beats = interleave({line: line_beats(samples, line) for line in (0, 1, 2, 3)}, rng)
    second = Case("two_joins_b", [(False, 2), (True, 3)], 0x0F, 2, pilots, None, beats)
    second.target = [invert(restrict(channel, [0, 1, 2, 3])) for channel in channels]
    return [first, second]


# Run one case on an engine and collect its expected results
def run_case(engine, case):
    if case.loaded is not None:
        engine.load(case.loaded)
    engine.configure(*case.registers)
    outcomes = [engine.accept(word) for word in case.beats[:case.stale]]
    engine.acquire()
    outcomes += [engine.accept(word) for word in case.beats[case.stale:-1]]

    # Complete acquisition with the last beat
    # A beat sent after that would be discarded as out of phase or out of
    # order depending on when the block leaves acquisition.
    if engine.phase != "acquiring":
        raise RuntimeError("%s: acquisition completed before the last beat" % case.name)
    outcomes.append(engine.accept(case.beats[-1]))
    if engine.phase != "acquired":
        raise RuntimeError("%s: acquisition did not complete" % case.name)
    coef_out = engine.start()
    discards = engine.discards[0] | engine.discards[1] << 8 | engine.discards[2] << 16
    header = [len(case.beats), *case.registers, engine.flags & 0xF8, engine.singular_count, discards,
              1 if case.loaded is not None else 0, case.stale] + [0] * 5
    return header, coef_out, outcomes


def worst_error(coef_out, target):
    worst = 0.0
    for result, exact in zip((dequantize(matrix) for matrix in beat_groups(coef_out)), target):
        for row in range(LINES):
            for column in range(LINES):
                difference = result[row][column] - exact[row][column]
                worst = max(worst, abs(difference.real), abs(difference.imag))
    return worst


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))
    print("  wrote %s (%d words)" % (os.path.relpath(path), len(words)))


def write_case(folder, case, header, coef_out):
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "header.hex"), header, 8)
    coef_in = os.path.join(folder, "coef_in.hex")
    if case.loaded is not None:
        write_words(coef_in, case.loaded, 64)
    elif os.path.exists(coef_in):
        os.remove(coef_in)
    write_words(os.path.join(folder, "err.hex"), case.beats, 16)
    write_words(os.path.join(folder, "coef_out.hex"), coef_out, 64)


# Check what each case is meant to show
def check_case(case, header, coef_out, outcomes, engine):
    flags, singular, discards = header[6], header[7], header[8]
    problems = []
    if case.name in ("workload", "one_joiner", "six_lines", "two_joins_a", "two_joins_b", "full_scale"):
        if flags or singular or discards:
            problems.append("flags 0x%02x, %d singular, discards 0x%06x" % (flags, singular, discards))
    if case.target is not None:
        worst = worst_error(coef_out, case.target)
        print("  worst deviation from the exact inverse %.2e (%.1f LSB)" % (worst, worst * 16384))
        if worst > 2.0 ** -10:
            problems.append("deviation beyond 2^-10")
    if case.expected_outcomes is not None and outcomes != case.expected_outcomes:
        wrong = [index for index, (got, want) in enumerate(zip(outcomes, case.expected_outcomes)) if got != want]
        problems.append("beats %s classified differently" % wrong[:5])
    if case.name == "beat_faults":
        if flags != FLAG_DISCARD_PHASE | FLAG_DISCARD_TAG | FLAG_DISCARD_ORDER:
            problems.append("flags 0x%02x" % flags)
    if case.name == "saturation_singular":
        if flags != FLAG_SINGULAR | FLAG_SATURATION:
            problems.append("flags 0x%02x" % flags)
        for record in engine.updates:
            if record["group"] in CRAFTED and (record["singular"] or record.get("clamps")):
                print("  group %3d %-6s update of slot %d: m = %d, %s"
                      % (record["group"], record["kind"], record["slot"], record["m"],
                         "skipped as singular" if record["singular"] else "%d clamps" % record["clamps"]))
            if record["singular"] and record["vector_clamps"]:
                problems.append("a singular update of group %d also clamps" % record["group"])
            if record["group"] not in CRAFTED and (record["singular"] or record.get("clamps")):
                problems.append("ordinary group %d is not ordinary" % record["group"])
    if case.name == "all_singular":
        if flags != FLAG_SINGULAR or singular != 511:
            problems.append("flags 0x%02x, SINGULAR_COUNT %d" % (flags, singular))
        skipped = sum(record["singular"] for record in engine.updates)
        print("  %d of %d updates skipped as singular" % (skipped, len(engine.updates)))
        if skipped != len(engine.updates) or skipped != 4 * GROUPS:
            problems.append("only %d updates skipped" % skipped)
        if coef_out != case.loaded:
            problems.append("the inverse changed")
    if case.name == "large_denominator":
        if flags or singular or discards:
            problems.append("flags 0x%02x, %d singular, discards 0x%06x" % (flags, singular, discards))
        crafted = 4 * len(LARGE)
        large = [record for record in engine.updates if record["m"] >= 1 << 30]
        for record in large:
            print("  group %3d %-6s update of slot %d: m = %d = 0x%08x"
                  % (record["group"], record["kind"], record["slot"], record["m"], record["m"]))
        if sorted(record["group"] for record in large) != list(range(crafted)):
            problems.append("the crafted groups are not exactly the large denominators")
        if not any(record["m"] >> 30 == 1 for record in large) or not any(record["m"] >> 30 == 3 for record in large):
            problems.append("no denominator with m in [2^30, 2^31) or in [3 x 2^30, 2^32)")
    if case.name == "full_scale":
        extremes = set()
        for group in range(GROUPS):
            column, row = engine.correlations(group)
            extremes.update(part for entry in column + row for value in entry for part in value)
        print("  correlations range from %d to %d" % (min(extremes), max(extremes)))
        if min(extremes) != -32752 or max(extremes) != 32752:
            problems.append("correlations miss the extremes")
        unclamped = JoinEngine(clamp=False)
        changed = sum(a != b for a, b in zip(run_case(unclamped, case)[1], coef_out))
        print("  a model without the clamp changes %d of 1024 beats" % changed)
        if not changed:
            problems.append("the clamp makes no difference")
    return problems


def build(names):
    cases = []
    makers = {"workload": workload, "one_joiner": one_joiner, "six_lines": six_lines,
              "beat_faults": beat_faults, "full_scale": full_scale,
              "saturation_singular": saturation_singular}
    for name, maker in makers.items():
        if name in names:
            cases.append([maker()])
    if "two_joins_a" in names or "two_joins_b" in names:
        cases.append(two_joins())
    for name, maker in {"all_singular": all_singular, "large_denominator": large_denominator}.items():
        if name in names:
            cases.append([maker()])
    return cases


CASE_NAMES = ["workload", "one_joiner", "six_lines", "beat_faults", "full_scale",
              "saturation_singular", "two_joins_a", "two_joins_b", "all_singular", "large_denominator"]


def main():
    parser = argparse.ArgumentParser(description="Write the join engine's test cases.")
    parser.add_argument("names", nargs="+", help="case names, or all")
    parser.add_argument("--folder", default=CASES_FOLDER, help="where the case folders go")
    options = parser.parse_args()
    names = CASE_NAMES if "all" in options.names else options.names
    unknown = [name for name in names if name not in CASE_NAMES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    failures = 0
    for run in build(names):
        started = time.time()

        # Run the cases of one run in order, at four and at two lanes
        engines = {lanes: JoinEngine(lanes=lanes) for lanes in (4, 2)}
        for case in run:
            print("case %s" % case.name)
            header, coef_out, outcomes = run_case(engines[4], case)
            twin = run_case(engines[2], case)
            problems = check_case(case, header, coef_out, outcomes, engines[4])
            print("  %d error beats, FLAGS 0x%02x, SINGULAR_COUNT %d, DISCARD_COUNT 0x%06x"
                  % (header[0], header[6], header[7], header[8]))
            if twin[:2] != (header, coef_out):
                problems.append("the two-lane model disagrees")
            else:
                print("  two-lane model agrees")
            for problem in problems:
                print("  FAIL %s" % problem)
            failures += len(problems)
            if case.name in names:
                write_case(os.path.join(options.folder, case.name), case, header, coef_out)
        print("  %.1f s" % (time.time() - started))
    print("cases %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
