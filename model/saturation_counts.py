#!/usr/bin/env python3
# Expected SATURATION_COUNT of the cases

import argparse
import collections
import os
import random
import sys
import time

from channel import interleave, line_beats
from generate_cases import (CASE_NAMES, CASES_FOLDER, Case, build, run_case, write_case)
from join_model import GROUPS, LINES, SYMBOLS, JoinEngine, pilot_chip

COUNT_FOLDER = os.path.join(CASES_FOLDER, "eco_saturation_count")
GENERATOR = "model/saturation_counts.py"

# Configuration of the crafted cases
# The four active lines have distinct Walsh rows, so a correlation over the
# 16 symbols is exactly 16 times the amount of a component.
PILOTS = [3, 5, 10, 12, 3, 5, 10, 12]
ACTIVE = [0, 1, 2, 3]
SLOT_LINES = [1, 3]
SEARCH_TRIALS = 6000


# Name what one update clamped
# E: vector pass only (x or y), L: z or the write pass only, B: both,
# S: skipped as singular, S+: skipped after a clamp in its vector pass.
def update_kind(record):
    vector = record["vector_clamps"]
    if record["singular"]:
        return "S+" if vector else "S"
    late = record["clamps"] - vector
    return {(False, False): "-", (True, False): "E", (False, True): "L", (True, True): "B"}[(vector > 0, late > 0)]


def counts(kind):
    return kind in ("E", "L", "B", "S+")


# Run the four updates of one group on the model
def group_kinds(matrix, components):
    engine = JoinEngine()
    engine.enabled = [True, True]
    engine.slot_lines = SLOT_LINES
    engine.active = sum(1 << line for line in ACTIVE)
    engine.scale = 0
    column = [[(0, 0), (0, 0)] for _ in range(LINES)]
    row = [[(0, 0)] * LINES for _ in range(2)]
    for (owner, other), amount in components.items():
        for slot in (0, 1):
            if other == SLOT_LINES[slot]:
                column[owner][slot] = (16 * amount[0], 16 * amount[1])
            if owner == SLOT_LINES[slot]:
                row[slot][other] = (16 * amount[0], 16 * amount[1])
    matrix = [list(entries) for entries in matrix]
    for slot in (0, 1):
        engine.column_update(0, matrix, slot, column)
        engine.row_update(0, matrix, slot, row)
    return tuple(update_kind(record) for record in engine.updates)


def identity():
    return [[(16384 if row == column else 0, 0) for column in range(LINES)] for row in range(LINES)]


# Draw a group with a few large entries and small components
# Each line's components sum to at most 2047 in each part, so no sample clips.
def draw_sparse(rng):
    matrix = identity()
    for _ in range(rng.choice([0, 1, 2, 3, 5])):
        row, column = rng.randrange(LINES), rng.randrange(4)
        size = rng.choice([8192, 16384, 24000, 32767])
        matrix[row][column] = (rng.randint(-size, size), rng.randint(-size, size) if rng.random() < 0.5 else 0)
    components = {}
    budget = {line: 2047 for line in ACTIVE}
    for _ in range(rng.choice([1, 2, 3, 4])):
        owner, other = rng.choice(ACTIVE), rng.choice(ACTIVE)
        if owner == other or (owner, other) in components or budget[owner] < 64:
            continue
        limit = budget[owner]
        amount = (rng.randint(-limit, limit), rng.randint(-limit, limit) if rng.random() < 0.4 else 0)
        budget[owner] -= max(abs(amount[0]), abs(amount[1]))
        components[(owner, other)] = amount
    return matrix, components


# Draw a group with entries near 2.0 off the diagonal and two components per line
def draw_dense(rng):
    matrix = identity()
    for _ in range(rng.choice([2, 3, 4, 6])):
        row, column = rng.randrange(LINES), rng.randrange(LINES)
        if row != column and row not in SLOT_LINES:
            matrix[row][column] = (rng.choice([-1, 1]) * rng.randint(20000, 32767), 0)
    components = {}
    for owner in ACTIVE:
        others = [other for other in ACTIVE if other != owner]
        rng.shuffle(others)
        for other in others[:2]:
            components[(owner, other)] = (rng.choice([-1, 1]) * rng.randint(600, 1023), 0)
    return matrix, components


# Collect groups by the kinds of their four updates
def search_groups():
    rng = random.Random(21)
    library = collections.defaultdict(list)
    for trial in range(SEARCH_TRIALS):
        for draw in (draw_sparse, draw_dense):
            matrix, components = draw(rng)
            kinds = group_kinds(matrix, components)
            if len(library[kinds]) < 4:
                library[kinds].append((matrix, components))
    return library


# Order the kinds so that the rare ones come first
# A late clamp followed by a counted update comes first, because a late
# clamp counted in the wrong update would then be lost.
def ranking(kinds):
    late_then_counted = sum(kinds[index] == "L" and counts(kinds[index + 1]) for index in range(3))
    return (-("S+" in kinds), -late_then_counted, -sum(counts(kind) for kind in kinds), kinds)


def crafted_case(name, seed, plan):
    rng = random.Random(seed)
    samples = {line: [] for line in ACTIVE}
    loaded = []
    for matrix, components in plan:
        loaded.append(matrix)
        for line in ACTIVE:
            samples[line].append([
                tuple(sum(amount[part] * pilot_chip(PILOTS[other], symbol)
                          for (owner, other), amount in components.items() if owner == line) for part in (0, 1))
                for symbol in range(SYMBOLS)])
    beats = interleave({line: line_beats(samples, line) for line in ACTIVE}, rng)
    loaded_beats = [0] * (GROUPS * LINES)
    for group, matrix in enumerate(loaded):
        for column in range(LINES):
            beat = 0
            for row in range(LINES):
                value = matrix[row][column]
                beat |= ((value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)) << (32 * row)
            loaded_beats[group * LINES + column] = beat
    slots = [(True, SLOT_LINES[0]), (True, SLOT_LINES[1])]
    case = Case(name, slots, 0x0F, 0, PILOTS, loaded_beats, beats)
    case.plan_kinds = [group_kinds(*entry) for entry in plan]
    return case


# Mix every kind found, with late clamps at the end of the update phase
# The last group of every lane at four and at two lanes ends with a late
# clamp, which is reported while the lanes drain.
def saturation_mixed(library):
    ordered = sorted(library, key=ranking)
    drain = [kinds for kinds in ordered if kinds[3] == "L"]
    plan = []
    for group in range(GROUPS):
        if group >= GROUPS - 4:
            kinds = drain[group % len(drain)]
        else:
            kinds = ordered[group % len(ordered)]
        entries = library[kinds]
        plan.append(entries[(group // len(ordered)) % len(entries)])
    return crafted_case("saturation_mixed", 22, plan)


# Clamp in every update of every group, which takes the count to 512
def saturation_every_update(library):
    full = [kinds for kinds in sorted(library, key=ranking) if all(kind in ("E", "L", "B") for kind in kinds)]
    plan = []
    for group in range(GROUPS):
        entries = library[full[group % len(full)]]
        plan.append(entries[(group // len(full)) % len(entries)])
    return crafted_case("saturation_every_update", 23, plan)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def write_count(folder, name, count, singular):
    path = os.path.join(folder, "%s.hex" % name)
    with open(path, "w") as handle:
        handle.write("// Written by %s, do not edit: expected SATURATION_COUNT of case %s,\n" % (GENERATOR, name))
        handle.write("// then its SINGULAR_COUNT\n")
        handle.write("%08x\n%08x\n" % (count, singular))
    print("  wrote %s" % os.path.relpath(path))


# Hold a stimulus from the case generator to the committed case
def compare_locked(case, header, coef_out):
    folder = os.path.join(CASES_FOLDER, case.name)
    problems = []
    if read_words(os.path.join(folder, "header.hex")) != header:
        problems.append("header differs from %s" % os.path.relpath(folder))
    if read_words(os.path.join(folder, "err.hex")) != case.beats:
        problems.append("error beats differ from %s" % os.path.relpath(folder))
    if read_words(os.path.join(folder, "coef_out.hex")) != coef_out:
        problems.append("coefficient-out beats differ from %s" % os.path.relpath(folder))
    return problems


# Check that a crafted case clamps where it was planned to
def check_crafted(case, engine):
    problems = []
    kinds = [update_kind(record) for record in engine.updates]
    planned = [kind for group in case.plan_kinds for kind in group]
    if kinds != planned:
        wrong = [index // 4 for index, (got, want) in enumerate(zip(kinds, planned)) if got != want]
        problems.append("groups %s clamp other than planned" % sorted(set(wrong))[:5])
    tally = collections.Counter(kinds)
    print("  update kinds: %s" % ", ".join("%s %d" % (kind, tally[kind]) for kind in sorted(tally)))
    if case.name == "saturation_mixed":
        if not tally["S+"] or not tally["L"] or not tally["S"]:
            problems.append("a kind of update is missing")
        late_then_counted = sum(kinds[index] == "L" and counts(kinds[index + 1]) for index in range(len(kinds) - 1))
        print("  %d late clamps followed by a counted update" % late_then_counted)
        if late_then_counted < 16:
            problems.append("too few late clamps before a counted update")
    if case.name == "saturation_every_update" and engine.saturation_count != 4 * GROUPS:
        problems.append("count %d, expected %d" % (engine.saturation_count, 4 * GROUPS))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the expected SATURATION_COUNT of every case.")
    parser.add_argument("--folder", default=COUNT_FOLDER, help="where the counts and crafted cases go")
    options = parser.parse_args()
    failures = 0
    started = time.time()

    # Take the committed cases' stimulus from their generator
    runs = build(CASE_NAMES)
    print("searching %d groups of each draw for update kinds" % SEARCH_TRIALS)
    library = search_groups()
    print("  %d kinds found in %.1f s" % (len(library), time.time() - started))
    runs += [[saturation_mixed(library)], [saturation_every_update(library)]]

    for run in runs:
        for lanes in (4, 2):
            engine = JoinEngine(lanes=lanes)
            results = []
            for case in run:
                header, coef_out, _ = run_case(engine, case)
                results.append((header, coef_out, engine.saturation_count))
                if lanes == 4:
                    print("case %s" % case.name)
                    problems = []
                    if hasattr(case, "plan_kinds"):
                        problems += check_crafted(case, engine)
                    else:
                        problems += compare_locked(case, header, coef_out)
                    print("  SATURATION_COUNT %d, SINGULAR_COUNT %d, FLAGS 0x%02x"
                          % (engine.saturation_count, header[7], header[6]))
                    for problem in problems:
                        print("  FAIL %s" % problem)
                    failures += len(problems)
            if lanes == 4:
                four_lanes = results
            elif results != four_lanes:
                print("  FAIL the two-lane model disagrees")
                failures += 1

        # Write the counts, and the stimulus of the crafted cases
        os.makedirs(options.folder, exist_ok=True)
        for case, (header, coef_out, count) in zip(run, four_lanes):
            if hasattr(case, "plan_kinds"):
                write_case(os.path.join(options.folder, case.name), case, header, coef_out)
            write_count(options.folder, case.name, count, header[7])

    print("  %.1f s" % (time.time() - started))
    print("saturation counts %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
