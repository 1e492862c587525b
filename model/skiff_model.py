#!/usr/bin/env python3
# ==============================================================================
# skiff_model.py    Bit-exact model of the Skiff-BAQ datapath
# ==============================================================================

import argparse
import json
import math
import os
import sys

POINTS        = 1024
STAGES        = 10
OVERLAP       = 256
VALID         = 768
BAQ_SIZE      = 64
BAQ_PER_BLOCK = 12
MAX_BLOCKS    = 10
ONE           = 1 << 14
SYNC_BYTE     = 0xA5
WORD_BYTES    = 4
HEAD_WORDS    = 2
CODE_WORDS    = BAQ_SIZE * 6 // 32
BAQ_WORDS     = 1 + CODE_WORDS
FRAME_WORDS   = HEAD_WORDS + BAQ_PER_BLOCK * BAQ_WORDS
FRAME_BYTES   = FRAME_WORDS * WORD_BYTES
SUM_LIMIT     = 1 << 24
STATS_BIT     = 9
BANK_BITS     = 2
TABLE_BITS    = {6: "replica 0", 7: "replica 1", 8: "twiddle"}


# ------------------------------------------------------------------------------
# Part
# ------------------------------------------------------------------------------

def butterflies(design):
    """Butterfly count of a part, the bench define BUTTERFLIES of its description."""
    with open(design) as handle:
        defines = (json.load(handle).get("bench") or {}).get("defines") or {}
    count = int(defines.get("BUTTERFLIES", 1))
    if count not in (1, 2):
        raise ValueError(f"{design}: BUTTERFLIES {count}, expected 1 or 2")
    return count


def working_banks(count):
    """MBIST select bits of the working banks of a part."""
    return ((1 << 2 * count) - 1) << BANK_BITS


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def saturate16(x):
    return max(-32768, min(32767, x))


def round_shift(x, shift):
    if shift > 0:
        x = (x + (1 << (shift - 1))) >> shift
    return saturate16(x)


def bitreverse10(n):
    return int(format(n, "010b")[::-1], 2)


def parity10(n):
    return bin(n & 0x3FF).count("1") & 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------------------
# Words and hex files
# ------------------------------------------------------------------------------

def pack_complex(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_complex(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_pairs(values):
    return [pack_complex(values[2 * w + 1]) << 32 | pack_complex(values[2 * w])
            for w in range(len(values) // 2)]


def unpack_pairs(words):
    values = []
    for word in words:
        values.append(unpack_complex(word & 0xFFFFFFFF))
        values.append(unpack_complex(word >> 32))
    return values


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def read_hex(path, digits, count=None):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            values.append(int(text, 16))
    if count is not None and len(values) != count:
        raise ValueError(f"{path}: expected {count} lines, got {len(values)}")
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def twiddle(e):
    angle = -2.0 * math.pi * e / POINTS
    return (math.floor(ONE * math.cos(angle) + 0.5),
            math.floor(ONE * math.sin(angle) + 0.5))


def twiddle_table():
    return [twiddle(e) for e in range(POINTS // 2)]


def identity_replica():
    return [(ONE, 0)] * POINTS


# ------------------------------------------------------------------------------
# Bank layout
# ------------------------------------------------------------------------------

def bank_location(n, count):
    if count == 2:
        return parity10(n) << 1 | n >> 9, (n >> 1) & 0xFF
    return parity10(n), n >> 1


def bank_image(values, count):
    rows = POINTS // (2 * count)
    banks = [[0] * rows for _ in range(2 * count)]
    for n, value in enumerate(values):
        bank, row = bank_location(n, count)
        banks[bank][row] = pack_complex(value)
    return banks


# ------------------------------------------------------------------------------
# Transform engine
# ------------------------------------------------------------------------------

class Engine:

    def __init__(self, twiddles):
        self.twiddles = twiddles
        self.saturations = 0

    def round(self, x, shift):
        if shift > 0:
            x = (x + (1 << (shift - 1))) >> shift
        result = saturate16(x)
        self.saturations += result != x
        return result

    @staticmethod
    def exponent(n, s):
        return (n % (1 << s)) << (STAGES - 1 - s)

    def forward_butterfly(self, a, b, w, f):
        dr = a[0] - b[0]
        di = a[1] - b[1]
        lower = (self.round(a[0] + b[0], f), self.round(a[1] + b[1], f))
        upper = (self.round(dr * w[0] - di * w[1], 14 + f),
                 self.round(dr * w[1] + di * w[0], 14 + f))
        return lower, upper

    def inverse_butterfly(self, a, b, w, f):
        wr, wi = w[0], -w[1]
        pr = b[0] * wr - b[1] * wi
        pi = b[0] * wi + b[1] * wr
        lower = (self.round(a[0] * ONE + pr, 14 + f), self.round(a[1] * ONE + pi, 14 + f))
        upper = (self.round(a[0] * ONE - pr, 14 + f), self.round(a[1] * ONE - pi, 14 + f))
        return lower, upper

    def stage(self, values, s, f, butterfly):
        result = list(values)
        half = 1 << s
        for n in range(POINTS):
            if n & half:
                continue
            w = self.twiddles[self.exponent(n, s)]
            result[n], result[n + half] = butterfly(values[n], values[n + half], w, f)
        return result

    def forward(self, values, scale, trace=None):
        for s in range(STAGES - 1, -1, -1):
            values = self.stage(values, s, scale >> s & 1, self.forward_butterfly)
            if trace:
                trace(f"forward{s}", values)
        return values

    def multiply(self, values, coefficients, trace=None):
        result = []
        for (ar, ai), (hr, hi) in zip(values, coefficients):
            result.append((self.round(ar * hr - ai * hi, 14), self.round(ar * hi + ai * hr, 14)))
        if trace:
            trace("multiply", result)
        return result

    def inverse(self, values, scale, trace=None):
        for s in range(STAGES):
            values = self.stage(values, s, scale >> s & 1, self.inverse_butterfly)
            if trace:
                trace(f"inverse{s}", values)
        return values


# ------------------------------------------------------------------------------
# Quantizer and frames
# ------------------------------------------------------------------------------

def magnitude(value):
    return abs(value[0]) + abs(value[1])


def baq_sums(outputs):
    sums = []
    for j in range(BAQ_PER_BLOCK):
        start = OVERLAP + BAQ_SIZE * j
        sums.append(sum(magnitude(value) for value in outputs[start:start + BAQ_SIZE]))
    return sums


def thresholds(total, factors):
    return [total * factor >> 14 for factor in factors]


def component_code(x, limits):
    size = abs(x)
    if size >= limits[2]:
        level = 3
    elif size >= limits[1]:
        level = 2
    elif size >= limits[0]:
        level = 1
    else:
        level = 0
    return (4 if x < 0 else 0) | level


def sample_code(value, limits):
    return component_code(value[0], limits) << 3 | component_code(value[1], limits)


def pack_codes(codes):
    data = []
    for g in range(0, len(codes), 4):
        bits = codes[g] << 18 | codes[g + 1] << 12 | codes[g + 2] << 6 | codes[g + 3]
        data += [bits >> 16, bits >> 8 & 0xFF, bits & 0xFF]
    return data


def header(line, block, replica, previous_used):
    return [SYNC_BYTE, line & 0xFF, (block & 0xF) << 4 | replica & 1, previous_used]


def configuration(factors, forward_scale, inverse_scale):
    halvings = bin(forward_scale & 0x3FF).count("1") << 4 | bin(inverse_scale & 0x3FF).count("1")
    return [factors[0], factors[1], factors[2], halvings]


def scale_word(j, total):
    if not 0 <= total < SUM_LIMIT:
        raise ValueError(f"sum {total} of BAQ block {j} does not fit 24 bits")
    return [(j & 0xF) << 4, total >> 16, total >> 8 & 0xFF, total & 0xFF]


def code_block(outputs, current, previous, factors):
    """Scale and code words of one block; previous[j] is None where no previous sum exists."""
    data = []
    for j in range(BAQ_PER_BLOCK):
        total = 2 * current[j] if previous[j] is None else current[j] + previous[j]
        limits = thresholds(total, factors)
        start = OVERLAP + BAQ_SIZE * j
        codes = [sample_code(value, limits) for value in outputs[start:start + BAQ_SIZE]]
        data += scale_word(j, total) + pack_codes(codes)
    return data


def frame_words(frame):
    return [int.from_bytes(bytes(frame[k:k + WORD_BYTES]), "big")
            for k in range(0, len(frame), WORD_BYTES)]


def word_name(offset):
    """Name of the frame word that holds byte offset of a frame."""
    word = offset // WORD_BYTES
    if word == 0:
        return "header"
    if word == 1:
        return "configuration"
    j, index = divmod(word - HEAD_WORDS, BAQ_WORDS)
    return f"scale {j}" if index == 0 else f"code {j}.{index - 1}"


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

class Config:

    def __init__(self, line_blocks=10, fft_scale=0x000003FF, threshold=0x008C5428,
                 replica_select=0):
        if not 1 <= line_blocks <= MAX_BLOCKS:
            raise ValueError(f"LINE_BLOCKS {line_blocks} is refused by the chip")
        self.line_blocks = line_blocks
        self.forward_scale = fft_scale & 0x3FF
        self.inverse_scale = fft_scale >> 16 & 0x3FF
        self.factors = [threshold & 0xFF, threshold >> 8 & 0xFF, threshold >> 16 & 0xFF]
        self.replica_select = replica_select & 1

    @classmethod
    def from_words(cls, words):
        return cls(words[0] & 0xF, words[1], words[2], words[3])

    def words(self):
        factors = self.factors[0] | self.factors[1] << 8 | self.factors[2] << 16
        return [self.line_blocks, self.forward_scale | self.inverse_scale << 16, factors,
                self.replica_select]


# ------------------------------------------------------------------------------
# Input ring
# ------------------------------------------------------------------------------

class Ring:
    """Positions written before the line start read as zero, as the overlap of block 0."""

    def __init__(self):
        self.words = [0] * POINTS
        self.pointer = 0
        self.line_written = 0

    def start_line(self):
        self.line_written = 0

    def write(self, i, q):
        self.words[self.pointer] = pack_sample(i, q)
        self.pointer = (self.pointer + 1) % POINTS
        self.line_written += 1

    def block(self):
        zeros = max(0, POINTS - self.line_written)
        return [0 if m < zeros else self.words[(self.pointer + m) % POINTS]
                for m in range(POINTS)]


def load_words(words):
    loaded = []
    for word in words:
        i, q = unpack_sample(word & 0xFFFFFF)
        loaded.append((i * 4, q * 4))
    return loaded


# ------------------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------------------

class Chip:

    def __init__(self, twiddles, replicas, config, engine_class=Engine, settings=None):
        self.engine = engine_class(twiddles)
        self.replicas = replicas
        self.config = config
        self.settings = settings
        self.ring = Ring()
        self.stats = {}
        self.counts = [0, 0]
        self.owners = [None, None]
        self.frames = []

    def block_config(self):
        """FFT_SCALE and THRESHOLD latched for the next frame, where they change per frame."""
        if not self.settings:
            return self.config
        fft_scale, threshold = self.settings[len(self.frames)]
        base = self.config
        return Config(base.line_blocks, fft_scale, threshold, base.replica_select)

    def start_line(self, line):
        self.counts[line & 1] = 0
        self.owners[line & 1] = line
        self.ring.start_line()

    def block_summed(self, line, line_dropped):
        # The count of a parity belongs to the last line of that parity to
        # start, and grows only for that line's own blocks.
        if not line_dropped and self.owners[line & 1] == line:
            self.counts[line & 1] += BAQ_PER_BLOCK

    def has_previous(self, parity, b):
        return b < self.counts[1 - parity]

    def bist_run(self, select):
        """A BIST run on the macros of select, made between lines."""
        tables = [name for bit, name in TABLE_BITS.items() if select >> bit & 1]
        if tables:
            raise ValueError(f"BIST select {select:03x} overwrites {', '.join(tables)}, "
                             "which the model cannot load again")
        # The run overwrites every sum, and the counts clear while BIST owns
        # the statistics macro, so the next line has no previous sums.
        if select >> STATS_BIT & 1:
            self.counts = [0, 0]
            self.stats = {}

    def process_block(self, line, block, words, trace=None):
        config = self.block_config()
        parity = line & 1
        replica = config.replica_select

        def phase(name, values):
            if trace:
                trace(line, block, name, values)

        values = load_words(words)
        phase("load", values)
        values = self.engine.forward(values, config.forward_scale, phase)
        values = self.engine.multiply(values, self.replicas[replica], phase)
        outputs = self.engine.inverse(values, config.inverse_scale, phase)

        current = baq_sums(outputs)
        for j, total in enumerate(current):
            self.stats[parity, BAQ_PER_BLOCK * block + j] = total
        if trace:
            trace(line, block, "stats", current)

        previous = []
        for j in range(BAQ_PER_BLOCK):
            b = BAQ_PER_BLOCK * block + j
            previous.append(self.stats[1 - parity, b] if self.has_previous(parity, b) else None)
        used = sum(total is not None for total in previous)
        return (header(line, block, replica, used)
                + configuration(config.factors, config.forward_scale, config.inverse_scale)
                + code_block(outputs, current, previous, config.factors))

    def run(self, samples, runs, drops=(), trace=None, bist=None):
        """Codes every line; drops holds (line, block) pairs lost to overrun, and
        bist the MBIST select of a run made before each line (0 for none)."""
        if bist and len(bist) != len(runs):
            raise ValueError(f"{len(bist)} BIST selects for {len(runs)} lines")
        link = []
        position = 0
        for line, length in enumerate(runs):
            run = samples[position:position + length]
            position += length
            if bist and bist[line]:
                self.bist_run(bist[line])
            self.start_line(line)
            line_dropped = False
            for index, (i, q) in enumerate(run[:self.config.line_blocks * VALID]):
                self.ring.write(i, q)
                if (index + 1) % VALID:
                    continue
                block = index // VALID
                if (line, block) in drops:
                    line_dropped = True
                    continue
                frame = self.process_block(line, block, self.ring.block(), trace)
                self.block_summed(line, line_dropped)
                self.frames.append((line, block, frame))
                link += frame
        if position != len(samples):
            raise ValueError(f"runs cover {position} samples, the input holds {len(samples)}")
        return link


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def read_case(directory):
    path = lambda name: os.path.join(directory, name)
    twiddles = unpack_pairs(read_hex(path("twiddle.hex"), 16, 256))
    replicas = [unpack_pairs(read_hex(path(f"replica{r}.hex"), 16, 512)) for r in (0, 1)]
    samples = [unpack_sample(word) for word in read_hex(path("adc.hex"), 6)]
    runs = read_hex(path("runs.hex"), 8)
    config = Config.from_words(read_hex(path("config.hex"), 8, 4))
    return twiddles, replicas, samples, runs, config


def read_bist(directory):
    """MBIST select of the run made before each line, or None where the case has no runs."""
    path = os.path.join(directory, "bist.hex")
    if not os.path.exists(path):
        return None
    return read_hex(path, 8)


def read_settings(directory):
    """FFT_SCALE and THRESHOLD of each frame, or None where the case keeps config.hex."""
    path = os.path.join(directory, "settings.hex")
    if not os.path.exists(path):
        return None
    words = read_hex(path, 8)
    return list(zip(words[0::2], words[1::2]))


def write_dump(directory, count):
    os.makedirs(directory, exist_ok=True)

    def trace(line, block, name, values):
        path = os.path.join(directory, f"line{line:03d}_block{block}_{name}.hex")
        if name == "stats":
            write_hex(path, values, 6)
            return
        write_hex(path, [word for bank in bank_image(values, count) for word in bank], 8)

    return trace


def parse_drop(text):
    line, block = text.split(":")
    return int(line), int(block)


def main():
    parser = argparse.ArgumentParser(description="Skiff-BAQ datapath model")
    parser.add_argument("case", help="case directory with the hex files")
    parser.add_argument("--check", action="store_true", help="compare with expect.hex")
    parser.add_argument("--output", help="write the link bytes to this file")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--design", default=os.path.join(root, "design.json"),
                        help="design description of the part, which gives its butterfly count")
    parser.add_argument("--dump", metavar="DIRECTORY",
                        help="write each phase of each block as the part's working banks in order")
    parser.add_argument("--drop", action="append", default=[], type=parse_drop,
                        metavar="LINE:BLOCK", help="treat this block as lost to overrun")
    arguments = parser.parse_args()

    twiddles, replicas, samples, runs, config = read_case(arguments.case)
    chip = Chip(twiddles, replicas, config, settings=read_settings(arguments.case))
    trace = write_dump(arguments.dump, butterflies(arguments.design)) if arguments.dump else None
    link = chip.run(samples, runs, set(arguments.drop), trace, read_bist(arguments.case))
    print(f"{len(runs)} lines, {len(chip.frames)} frames, {len(link)} bytes, "
          f"{chip.engine.saturations} saturated results")
    if arguments.output:
        write_hex(arguments.output, link, 2)

    if arguments.check:
        expected = read_hex(os.path.join(arguments.case, "expect.hex"), 2)
        count = read_hex(os.path.join(arguments.case, "counts.hex"), 8, 1)[0]
        if count != len(expected):
            print(f"FAIL counts.hex holds {count}, expect.hex {len(expected)} bytes")
            return 1
        if expected != link:
            first = next((k for k, pair in enumerate(zip(expected, link)) if pair[0] != pair[1]),
                         min(len(expected), len(link)))
            print(f"FAIL link bytes differ from expect.hex at byte {first} "
                  f"(frame {first // FRAME_BYTES}, byte {first % FRAME_BYTES}, "
                  f"{word_name(first % FRAME_BYTES)} word)")
            return 1
        print("PASS link bytes equal expect.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
