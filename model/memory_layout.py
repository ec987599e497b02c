#!/usr/bin/env python3
# Memory layout of the join engine

import sys

GROUPS = 128
COLUMNS = 8
CORRELATION_WORDS = 8
SLICES = 4
MACRO_WORDS = 256
LEGAL_LANES = (4, 2)


def inverse_macros(lanes):
    return [("inverse", lane, slice_index, bank)
            for lane in range(lanes)
            for slice_index in range(SLICES)
            for bank in range(4 // lanes)]


def correlation_macros(lanes):
    return [("correlation", lane, half, bank)
            for lane in range(lanes)
            for half in range(2)
            for bank in range(4 // lanes)]


def built_macros(lanes):
    return inverse_macros(lanes) + correlation_macros(lanes)


def local_address(group, offset, lanes):
    lane = group % lanes
    address = (group // lanes) * 8 + offset
    return lane, address


# Place one group column
# Slice s of the group's lane holds rows 2s and 2s+1. The top bit of the
# 9-bit local address at two lanes selects the bank.
def inverse_cells(group, column, lanes):
    lane, address = local_address(group, column, lanes)
    bank, word = divmod(address, MACRO_WORDS)
    return [(("inverse", lane, slice_index, bank), word)
            for slice_index in range(SLICES)]


# Place one correlation word
# Half h holds entries 2h and 2h+1 of the 128-bit word.
def correlation_cells(group, word_index, lanes):
    lane, address = local_address(group, word_index, lanes)
    bank, word = divmod(address, MACRO_WORDS)
    return [(("correlation", lane, half, bank), word) for half in range(2)]


# Name the correlation entry of C and R
# Words 0 to 3 hold C for lines 2w and 2w+1 and both slots, words 4 to 7
# hold R for one slot and four lines.
def column_entry(line, slot):
    return line // 2, (line % 2) * 2 + slot


def row_entry(slot, line):
    return 4 + 2 * slot + line // 4, line % 4


class Memories:

    def __init__(self, lanes):
        if lanes not in LEGAL_LANES:
            raise ValueError("LANES must be 4 or 2, not %d" % lanes)
        self.lanes = lanes
        self.words = {macro: [0] * MACRO_WORDS for macro in built_macros(lanes)}

    # Read and write one 256-bit column
    def read_column(self, group, column):
        value = 0
        for slice_index, (macro, word) in enumerate(inverse_cells(group, column, self.lanes)):
            value |= self.words[macro][word] << (64 * slice_index)
        return value

    def write_column(self, group, column, value):
        for slice_index, (macro, word) in enumerate(inverse_cells(group, column, self.lanes)):
            self.words[macro][word] = (value >> (64 * slice_index)) & ((1 << 64) - 1)

    # Read and write one 128-bit correlation word
    def read_correlation(self, group, word_index):
        value = 0
        for half, (macro, word) in enumerate(correlation_cells(group, word_index, self.lanes)):
            value |= self.words[macro][word] << (64 * half)
        return value

    def write_correlation(self, group, word_index, value):
        for half, (macro, word) in enumerate(correlation_cells(group, word_index, self.lanes)):
            self.words[macro][word] = (value >> (64 * half)) & ((1 << 64) - 1)

    def clear_correlations(self):
        for macro in correlation_macros(self.lanes):
            self.words[macro] = [0] * MACRO_WORDS


# Check that every macro word is used once
def check_layout(lanes):
    macros = built_macros(lanes)
    owner = {}
    problems = []

    # Collect the cells of every column and word
    for group in range(GROUPS):
        for column in range(COLUMNS):
            for cell in inverse_cells(group, column, lanes):
                owner.setdefault(cell, []).append(("column", group, column))
        for word_index in range(CORRELATION_WORDS):
            for cell in correlation_cells(group, word_index, lanes):
                owner.setdefault(cell, []).append(("correlation", group, word_index))

    # Find collisions, strays and unused words
    for cell, users in owner.items():
        macro, word = cell
        if macro not in macros or not 0 <= word < MACRO_WORDS:
            problems.append("%s word %d is outside the built macros" % (macro, word))
        if len(users) > 1:
            problems.append("%s word %d is shared by %s" % (macro, word, users))
    for macro in macros:
        for word in range(MACRO_WORDS):
            if (macro, word) not in owner:
                problems.append("%s word %d is unused" % (macro, word))

    # Check that each lane holds its own groups
    for group in range(GROUPS):
        for macro, _ in inverse_cells(group, 0, lanes) + correlation_cells(group, 0, lanes):
            if macro[1] != group % lanes:
                problems.append("group %d lies in lane %d" % (group, macro[1]))

    print("layout at LANES = %d: %d macros (%d inverse, %d correlation), %d words used, %d problems"
          % (lanes, len(macros), len(inverse_macros(lanes)), len(correlation_macros(lanes)),
             len(owner), len(problems)))
    for problem in problems[:10]:
        print("  " + problem)
    return not problems and len(macros) == 24 and len(owner) == 24 * MACRO_WORDS


def main():
    passed = all([check_layout(lanes) for lanes in LEGAL_LANES])
    print("layout check %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
