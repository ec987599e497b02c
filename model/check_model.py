#!/usr/bin/env python3
# Floating-point check of the join model

import argparse
import sys
import time

from channel import (dequantize, error_samples, interleave, invert, line_beats, new_rng,
                     quantize, random_channels, restrict)
from join_model import (GROUPS, LINES, JoinEngine, beat_groups, group_beats, pilot_register,
                        slot_register)

# Hold the result to 2^-10, as derived in the model's README
TOLERANCE = 2.0 ** -10

# Trials as (slot 0 line, slot 1 line, ACTIVE, SCALE, noise, disabled slot line)
# Idle lines copy the pilot of an active line that is not joining, so a
# row estimate at an idle line is as large as a real one.
TRIALS = [
    (5, None, 0xFF, 1, 0.0, None),
    (None, 2, 0x3F, 1, 1.0, None),
    (1, 6, 0xFF, 1, 1.0, None),
    (0, 4, 0xDB, 1, 1.0, None),
    (3, 1, 0x0F, 2, 1.0, None),
    (2, None, 0x07, 2, 0.0, None),
    (7, 5, 0xB6, 1, 1.0, None),
    (4, None, 0x7E, 1, 1.0, 2),
]


def run_trial(index, trial, mask_inactive):
    slot0_line, slot1_line, active_mask, scale, noise, disabled_line = trial
    rng = new_rng(1000 + index)
    active = [line for line in range(LINES) if active_mask >> line & 1]
    joiners = [line for line in (slot0_line, slot1_line) if line is not None]
    in_service = [line for line in active if line not in joiners]

    # Assign pilots, with idle lines sharing one
    rows = list(range(16))
    rng.shuffle(rows)
    pilots = [0] * LINES
    for line in active:
        pilots[line] = rows.pop()
    for number, line in enumerate(line for line in range(LINES) if line not in active):
        pilots[line] = pilots[in_service[number % len(in_service)]] if in_service else 0

    # Build the loaded inverse and the target
    channels = random_channels(rng, 0.1)
    loaded = [quantize(invert(restrict(channel, in_service))) for channel in channels]
    targets = [invert(restrict(channel, active)) for channel in channels]

    # Run the bit-exact model
    samples = error_samples(channels, active, pilots, scale, rng, noise)
    beats = interleave({line: line_beats(samples, line) for line in active}, rng)
    engine = JoinEngine(mask_inactive=mask_inactive)
    engine.load(group_beats(loaded))
    slot0 = slot_register(slot0_line is not None, slot0_line if slot0_line is not None else (disabled_line or 0))
    slot1 = slot_register(slot1_line is not None, slot1_line if slot1_line is not None else (disabled_line or 0))
    engine.configure(slot0, slot1, active_mask, scale, pilot_register(pilots))
    engine.acquire()
    for word in beats:
        engine.accept(word)
    results = [dequantize(matrix) for matrix in beat_groups(engine.start())]

    # Compare every entry with the exact inverse
    worst = (0.0, 0, 0, 0)
    for group in range(GROUPS):
        for row in range(LINES):
            for column in range(LINES):
                difference = results[group][row][column] - targets[group][row][column]
                error = max(abs(difference.real), abs(difference.imag))
                if error > worst[0]:
                    worst = (error, group, row, column)
    idle = [line for line in range(LINES) if line not in active]
    passed = worst[0] <= TOLERANCE and not engine.flags
    print("trial %d: joiners %s, ACTIVE 0x%02X, idle %s, SCALE %d, noise %.1f: worst %.2e (%.1f LSB) "
          "at group %d P[%d][%d], flags 0x%02X %s"
          % (index, joiners, active_mask, idle or "none", scale, noise, worst[0], worst[0] * 16384,
             worst[1], worst[2], worst[3], engine.flags, "PASS" if passed else "FAIL"))
    return passed, worst[0]


def main():
    parser = argparse.ArgumentParser(description="Compare the join model with exact inverses.")
    parser.add_argument("--no-active-mask", action="store_true",
                        help="leave w unmasked outside ACTIVE, which must make the check fail")
    options = parser.parse_args()

    started = time.time()
    outcomes = [run_trial(index, trial, not options.no_active_mask) for index, trial in enumerate(TRIALS)]
    passed = all(outcome[0] for outcome in outcomes)
    print("worst over %d trials %.2e (%.1f LSB) against a tolerance of %.2e, %.1f s"
          % (len(TRIALS), max(outcome[1] for outcome in outcomes),
             max(outcome[1] for outcome in outcomes) * 16384, TOLERANCE, time.time() - started))
    print("float check %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
