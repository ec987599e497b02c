# Channels and error samples for the join model

import math
import random

from join_model import (GROUPS, LINES, SYMBOLS, PAIRS, pack_error_beat, pilot_chip)

# Only IEEE basic operations are used below, never the platform's libm, so
# the generated cases come out the same on every machine.


def disk_point(rng, radius):
    while True:
        point = complex(2 * rng.random() - 1, 2 * rng.random() - 1)
        if point.real * point.real + point.imag * point.imag <= 1:
            return radius * point


def unit_rotation(rng, step):
    # Square a point of small angle and divide by its squared magnitude,
    # which gives a unit number without sine or cosine.
    base = complex(1, step * (2 * rng.random() - 1))
    square = base * base
    return square / (base.real * base.real + base.imag * base.imag)


def identity(size=LINES):
    return [[complex(1 if row == column else 0) for column in range(size)] for row in range(size)]


# Draw an independent channel for every group
def random_channels(rng, crosstalk=0.1):
    channels = []
    for _ in range(GROUPS):
        matrix = identity()
        for row in range(LINES):
            for column in range(LINES):
                if row != column:
                    matrix[row][column] = disk_point(rng, crosstalk)
        channels.append(matrix)
    return channels


# Draw a channel that varies smoothly across the groups
# Crosstalk grows with frequency and each entry turns by a fixed phase step
# per group.
def smooth_channels(rng, crosstalk=0.1):
    start = {}
    turn = {}
    for row in range(LINES):
        for column in range(LINES):
            if row != column:
                start[row, column] = disk_point(rng, crosstalk)
                turn[row, column] = unit_rotation(rng, 0.05)
    channels = []
    for group in range(GROUPS):
        growth = 0.4 + 0.6 * group / (GROUPS - 1)
        matrix = identity()
        for (row, column), value in start.items():
            matrix[row][column] = growth * value
            start[row, column] = value * turn[row, column]
        channels.append(matrix)
    return channels


# Keep only the lines that the inverse already cancels
def restrict(channel, lines):
    return [[channel[row][column] if row in lines and column in lines
             else complex(1 if row == column else 0)
             for column in range(LINES)] for row in range(LINES)]


# Invert by Gaussian elimination with partial pivoting
def invert(matrix):
    size = len(matrix)
    work = [list(row) + [complex(1 if row_index == column else 0) for column in range(size)]
            for row_index, row in enumerate(matrix)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs2(work[row][pivot]))
        work[pivot], work[best] = work[best], work[pivot]
        scale = 1 / work[pivot][pivot]
        work[pivot] = [value * scale for value in work[pivot]]
        for row in range(size):
            if row != pivot and work[row][pivot] != 0:
                factor = work[row][pivot]
                work[row] = [value - factor * lead for value, lead in zip(work[row], work[pivot])]
    return [row[size:] for row in work]


def abs2(value):
    return value.real * value.real + value.imag * value.imag


def quantize_part(value, bits=16):
    level = math.floor(value * 16384 + 0.5)
    limit = 1 << (bits - 1)
    if not -limit <= level < limit:
        raise ValueError("coefficient %f out of Q2.14 range" % value)
    return level


def quantize(matrix):
    return [[(quantize_part(value.real), quantize_part(value.imag)) for value in row] for row in matrix]


def dequantize(matrix):
    return [[complex(value[0], value[1]) / 16384 for value in row] for row in matrix]


def sample_part(value):
    level = math.floor(value + 0.5)
    if not -2048 <= level <= 2047:
        raise ValueError("error sample %f out of 12-bit range" % value)
    return level


# Form the error samples of the measurement model
# The pilot symbols are not precoded, so line i sees every other active
# line's pilot through its own channel row. Idle lines send no pilot.
def error_samples(channels, active, pilots, scale, rng=None, noise=0.0):
    amplitude = 1 << (10 + scale)
    samples = {}
    for line in active:
        per_group = []
        for group in range(GROUPS):
            row = channels[group][line]
            per_symbol = []
            for symbol in range(SYMBOLS):
                value = sum(row[other] * pilot_chip(pilots[other], symbol)
                            for other in active if other != line) * amplitude
                if noise and rng is not None:
                    value += complex(noise * (rng.random() + rng.random() - 1),
                                     noise * (rng.random() + rng.random() - 1))
                per_symbol.append((sample_part(value.real), sample_part(value.imag)))
            per_group.append(per_symbol)
        samples[line] = per_group
    return samples


# Build each line's beats in delivery order
def line_beats(samples, line):
    per_group = samples[line]
    return [pack_error_beat(line, 2 * pair, symbol, per_group[2 * pair][symbol], per_group[2 * pair + 1][symbol])
            for symbol in range(SYMBOLS) for pair in range(PAIRS)]


# Interleave the lines' beats, mostly in turn
def interleave(streams, rng, irregularity=0.25, weights=None):
    position = {line: 0 for line in streams}
    turn = 0
    result = []
    while True:
        waiting = [line for line in sorted(streams) if position[line] < len(streams[line])]
        if not waiting:
            return result
        if weights:
            pool = [line for line in waiting for _ in range(weights.get(line, 1))]
            line = pool[turn % len(pool)] if rng.random() >= irregularity else pool[int(rng.random() * len(pool))]
        elif rng.random() < irregularity:
            line = waiting[int(rng.random() * len(waiting))]
        else:
            line = waiting[turn % len(waiting)]
        turn += 1
        result.append(streams[line][position[line]])
        position[line] += 1


def new_rng(seed):
    return random.Random(seed)
