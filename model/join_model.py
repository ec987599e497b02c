# Join engine reference model

from memory_layout import (GROUPS, COLUMNS, Memories, column_entry, row_entry)

LINES = 8
SYMBOLS = 16
PAIRS = 64
BEATS_PER_LINE = SYMBOLS * PAIRS
ONE = 1 << 14

FLAG_SINGULAR = 1 << 3
FLAG_SATURATION = 1 << 4
FLAG_DISCARD_PHASE = 1 << 5
FLAG_DISCARD_TAG = 1 << 6
FLAG_DISCARD_ORDER = 1 << 7
DISCARD_FLAGS = (FLAG_DISCARD_PHASE, FLAG_DISCARD_TAG, FLAG_DISCARD_ORDER)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pilot_chip(row, symbol):
    return -1 if bin(row & symbol).count("1") & 1 else 1


def rnd(value):
    return (value + 8192) >> 14


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# Pack and unpack the port words
def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_complex(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_column(entries):
    beat = 0
    for row, value in enumerate(entries):
        beat |= pack_complex(value) << (32 * row)
    return beat


def unpack_column(beat):
    return [unpack_complex(beat >> (32 * row)) for row in range(COLUMNS)]


def pack_error_beat(line, group, symbol, sample0, sample1):
    data = ((sample0[0] & 0xFFF) | ((sample0[1] & 0xFFF) << 12)
            | ((sample1[0] & 0xFFF) << 24) | ((sample1[1] & 0xFFF) << 36))
    return data | ((group & 0x7F) << 48) | ((symbol & 0xF) << 55) | ((line & 0x7) << 59)


def unpack_error_beat(word):
    samples = [(signed(word >> shift, 12), signed(word >> (shift + 12), 12)) for shift in (0, 24)]
    return (word >> 59) & 0x7, (word >> 48) & 0x7F, (word >> 55) & 0xF, samples


def slot_register(enable, line):
    return (1 if enable else 0) | ((line & 7) << 4)


def pilot_register(rows):
    return sum((row & 0xF) << (4 * line) for line, row in enumerate(rows))


# Convert between matrices and beats
def group_beats(matrices):
    return [pack_column([matrices[group][row][column] for row in range(COLUMNS)])
            for group in range(GROUPS) for column in range(COLUMNS)]


def beat_groups(beats):
    matrices = []
    for group in range(GROUPS):
        columns = [unpack_column(beats[group * COLUMNS + column]) for column in range(COLUMNS)]
        matrices.append([[columns[column][row] for column in range(COLUMNS)] for row in range(COLUMNS)])
    return matrices


class JoinEngine:

    def __init__(self, lanes=4, clamp=True, mask_inactive=True):
        self.memories = Memories(lanes)
        self.clamp = clamp
        self.mask_inactive = mask_inactive
        self.flags = 0
        self.singular_count = 0
        self.saturation_count = 0
        self.discards = [0, 0, 0]
        self.loaded = False
        self.phase = "idle"
        self.registers = (0, 0, 0, 0, 0)
        self.updates = []
        self.clamps = 0

    # Load the current inverse
    def load(self, beats):
        if self.phase in ("updating", "unloading"):
            raise RuntimeError("LOAD while updating")
        for index, beat in enumerate(beats):
            self.memories.write_column(index // COLUMNS, index % COLUMNS, beat)
        self.loaded = len(beats) == GROUPS * COLUMNS

    def configure(self, slot0, slot1, active, scale, pilot):
        self.registers = (slot0, slot1, active, scale, pilot)

    # Latch the configuration and open acquisition
    def acquire(self):
        if self.phase in ("acquiring", "acquired"):
            raise RuntimeError("ACQUIRE while acquiring")
        slot0, slot1, active, scale, pilot = self.registers
        self.enabled = [bool(slot0 & 1), bool(slot1 & 1)]
        self.slot_lines = [(slot0 >> 4) & 7, (slot1 >> 4) & 7]
        self.active = active & 0xFF
        self.scale = scale & 0xF
        self.pilots = [(pilot >> (4 * line)) & 0xF for line in range(LINES)]
        joiners = [self.slot_lines[slot] for slot in (0, 1) if self.enabled[slot]]
        legal = (joiners and len(set(joiners)) == len(joiners)
                 and all(self.active >> line & 1 for line in joiners))
        if not legal:
            raise ValueError("illegal configuration %s" % (self.registers,))
        self.memories.clear_correlations()
        self.discards = [0, 0, 0]
        self.expected = [0] * LINES
        self.phase = "acquiring"

    def line_complete(self, line):
        return self.expected[line] >= BEATS_PER_LINE

    def discard(self, kind):
        self.discards[kind] = min(255, self.discards[kind] + 1)
        self.flags |= DISCARD_FLAGS[kind]
        return ("phase", "tag", "order")[kind]

    # Classify and take one error beat
    def accept(self, word):
        line, group, symbol, samples = unpack_error_beat(word)
        if self.phase != "acquiring":
            return self.discard(0)
        if not self.active >> line & 1 or group & 1:
            return self.discard(1)
        if self.line_complete(line) or symbol * PAIRS + group // 2 != self.expected[line]:
            return self.discard(2)
        for offset, sample in enumerate(samples):
            self.correlate(line, group + offset, symbol, self.clamp_sample(sample))
        self.expected[line] += 1
        if all(self.line_complete(other) for other in range(LINES) if self.active >> other & 1):
            self.phase = "acquired"
        return "accumulated"

    def clamp_sample(self, sample):
        if not self.clamp:
            return sample
        return tuple(max(-2047, part) for part in sample)

    # Accumulate one sample into C and R
    # Both slots are correlated whether enabled or not, because the update
    # never reads the entries of a disabled slot.
    def correlate(self, line, group, symbol, sample):
        changes = {}
        for slot in (0, 1):
            chip = pilot_chip(self.pilots[self.slot_lines[slot]], symbol)
            changes.setdefault(column_entry(line, slot)[0], []).append(
                (column_entry(line, slot)[1], chip))
            if self.slot_lines[slot] == line:
                for other in range(LINES):
                    word_index, entry = row_entry(slot, other)
                    changes.setdefault(word_index, []).append(
                        (entry, pilot_chip(self.pilots[other], symbol)))
        for word_index, entries in changes.items():
            word = self.memories.read_correlation(group, word_index)
            for entry, chip in entries:
                old = unpack_complex(word >> (32 * entry))
                new = pack_complex((old[0] + chip * sample[0], old[1] + chip * sample[1]))
                word = (word & ~(0xFFFFFFFF << (32 * entry))) | (new << (32 * entry))
            self.memories.write_correlation(group, word_index, word)

    # Read the correlations of one group
    def correlations(self, group):
        words = [self.memories.read_correlation(group, index) for index in range(8)]
        entry = lambda place: unpack_complex(words[place[0]] >> (32 * place[1]))
        column = [[entry(column_entry(line, slot)) for slot in (0, 1)] for line in range(LINES)]
        row = [[entry(row_entry(slot, line)) for line in range(LINES)] for slot in (0, 1)]
        return column, row

    def est(self, value):
        if self.scale == 0:
            return value
        half = 1 << (self.scale - 1)
        return tuple((part + half) >> self.scale for part in value)

    def clip(self, part, low, high):
        if part < low or part > high:
            self.flags |= FLAG_SATURATION
            self.clamps += 1
            return max(low, min(high, part))
        return part

    def sat(self, value):
        return tuple(self.clip(part, -32768, 32767) for part in value)

    def rnd_sum(self, products):
        return (rnd(sum(p[0] for p in products)), rnd(sum(p[1] for p in products)))

    # Run every enabled update and unload
    def start(self):
        if not self.loaded or self.phase != "acquired":
            raise RuntimeError("START before load and acquisition")
        self.phase = "updating"
        self.singular_count = 0
        self.saturation_count = 0
        self.updates = []
        for group in range(GROUPS):
            matrix = [unpack_column(self.memories.read_column(group, column)) for column in range(COLUMNS)]
            matrix = [[matrix[column][row] for column in range(COLUMNS)] for row in range(COLUMNS)]
            column_corr, row_corr = self.correlations(group)
            for slot in (0, 1):
                if self.enabled[slot]:
                    self.column_update(group, matrix, slot, column_corr)
                    self.row_update(group, matrix, slot, row_corr)
            for column in range(COLUMNS):
                self.memories.write_column(group, column, pack_column([matrix[row][column] for row in range(COLUMNS)]))
        self.singular_count = min(self.singular_count, 511)
        self.phase = "done"
        return self.unload()

    def unload(self):
        return [self.memories.read_column(index // COLUMNS, index % COLUMNS)
                for index in range(GROUPS * COLUMNS)]

    # Update the joiner's column
    def column_update(self, group, matrix, slot, column_corr):
        line = self.slot_lines[slot]
        clamps = self.clamps
        u = [(0, 0) if i == line else self.est(column_corr[i][slot]) for i in range(LINES)]
        x = [self.sat(self.rnd_sum([cmul(matrix[i][k], u[k]) for k in range(LINES)])) for i in range(LINES)]
        y = list(matrix[line])
        self.rank_one(group, "column", slot, matrix, x, y, x[line], clamps)

    # Update the joiner's row
    def row_update(self, group, matrix, slot, row_corr):
        line = self.slot_lines[slot]
        joiners = [self.slot_lines[other] for other in (0, 1) if self.enabled[other]]
        clamps = self.clamps
        w = []
        for k in range(LINES):
            inside = self.active >> k & 1 or not self.mask_inactive
            w.append(self.est(row_corr[slot][k]) if inside and k not in joiners else (0, 0))
        x = [matrix[i][line] for i in range(LINES)]
        y = [self.sat(self.rnd_sum([cmul(w[i], matrix[i][k]) for i in range(LINES)])) for k in range(LINES)]
        self.rank_one(group, "row", slot, matrix, x, y, y[line], clamps)

    # Apply P - x z with z = y / (1 + a)
    def rank_one(self, group, kind, slot, matrix, x, y, a, clamps):
        real = ONE + a[0]
        imag = a[1]
        magnitude = real * real + imag * imag
        record = {"group": group, "kind": kind, "slot": slot, "m": magnitude,
                  "vector_clamps": self.clamps - clamps, "singular": magnitude < 1 << 20}
        self.updates.append(record)

        # Skip a singular update
        # A clamp in the vector pass before the test still sets SATURATION
        # and still counts in SATURATION_COUNT.
        if record["singular"]:
            self.flags |= FLAG_SINGULAR
            self.singular_count += 1
            self.saturation_count += record["vector_clamps"] > 0
            return
        r = self.reciprocal(real, imag, magnitude)
        z = [self.sat(self.rnd_sum([cmul(y_k, r)])) for y_k in y]
        for i in range(LINES):
            for k in range(LINES):
                product = cmul(x[i], z[k])
                matrix[i][k] = self.sat((matrix[i][k][0] - rnd(product[0]), matrix[i][k][1] - rnd(product[1])))
        record["reciprocal"] = r
        record["clamps"] = self.clamps - clamps

        # Count the update once however many parts it clamped
        self.saturation_count += record["clamps"] > 0

    # Take the reciprocal by table and one Newton step
    def reciprocal(self, real, imag, magnitude):
        exponent = magnitude.bit_length() - 1
        mantissa = (magnitude << (32 - exponent)) >> 16
        index = (mantissa >> 10) & 63
        divisor = 66048 + 1024 * index
        first = ((1 << 33) + divisor) // (2 * divisor)
        error = (1 << 33) - mantissa * first
        second = (first * error + (1 << 31)) >> 32
        half = 1 << (exponent - 13)
        shift = exponent - 12
        result_real = self.clip((real * second + half) >> shift, -524288, 524287)
        result_imag = self.clip((-imag * second + half) >> shift, -524288, 524287)
        return (result_real, result_imag)
