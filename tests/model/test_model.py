#!/usr/bin/env python3
# ==============================================================================
# test_model.py    Unit checks of the Skiff-BAQ datapath model
# ==============================================================================

import os
import sys

# Keep numpy's thread pools to one thread, because the test hosts are shared.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

from checks import BUTTERFLIES, check, main
from mutants import PlainTwiddleInverse, PreAdderMissing
import skiff_model as model
from skiff_model import Engine, ONE, POINTS, VALID


def spectrum_by_bin(values):
    return numpy.array([complex(*values[model.bitreverse10(k)]) for k in range(POINTS)])


def as_complex(values):
    return numpy.array([complex(*value) for value in values])


# ------------------------------------------------------------------------------
# Arithmetic and tables
# ------------------------------------------------------------------------------

@check
def rounding(bad):
    function = (lambda x, h: model.saturate16(x >> h)) if bad else model.round_shift
    table = [
        (3,       1,  2),     (-3,      1, -1),     (1,      1,  1),
        (-1,      1,  0),     (-2,      1, -1),     (5,      2,  1),
        (6,       2,  2),     (-6,      2, -1),     (65535,  1,  32767),
        (-65538,  1, -32768), (40000,   0,  32767), (-40000, 0, -32768),
        (-32768,  0, -32768), (8191,   14,  0),     (8192,  14,  1),
    ]
    for x, shift, result in table:
        assert function(x, shift) == result, f"r({x}, {shift}) gave {function(x, shift)}"


@check
def twiddle_words(bad):
    table = model.twiddle_table()
    assert table[0] == (16384, 0) and table[256] == (0, -16384)
    assert table[128] == (11585, -11585) and table[384] == (-11585, -11585)
    assert table[1] == (16384, -101)

    words = model.pack_pairs(table)
    if bad:
        words = [word >> 32 | (word & 0xFFFFFFFF) << 32 for word in words]
    assert words[0] == 0x4000FF9B_40000000, f"word 0 is {words[0]:016x}"
    assert model.unpack_pairs(words) == table


@check
def bank_mapping(bad):
    # The words that one cycle reads or writes lie in different banks: two
    # words of one butterfly, or four with the second butterfly on bit t.
    def location(n):
        if bad:
            return (n & 1) << 1 | n >> 9, (n >> 1) & 0xFF
        return model.bank_location(n, BUTTERFLIES)

    rows = POINTS // (2 * BUTTERFLIES)
    assert len({location(n) for n in range(POINTS)}) == POINTS, "two words share a bank row"
    assert all(location(n)[1] < rows for n in range(POINTS)), f"row beyond {rows - 1}"
    for s in range(10):
        t = 9 if s < 9 else 0
        for n in range(POINTS):
            if n >> s & 1 or (BUTTERFLIES == 2 and n >> t & 1):
                continue
            words = [n, n + (1 << s)]
            if BUTTERFLIES == 2:
                words += [n + (1 << t), n + (1 << s) + (1 << t)]
            banks = {location(word)[0] for word in words}
            assert len(banks) == len(words), f"stage {s}, words {words} use banks {sorted(banks)}"


# ------------------------------------------------------------------------------
# Transforms
# ------------------------------------------------------------------------------

@check
def forward_impulse(bad):
    engine = (PreAdderMissing if bad else Engine)(model.twiddle_table())
    values = [(0, 0)] * POINTS
    values[37] = (8188, -4000)
    for scale, tolerance in ((0x000, 3.0), (0x3FF, 2.5), (0x155, 3.0)):
        result = spectrum_by_bin(engine.forward(values, scale))
        reference = numpy.fft.fft(as_complex(values)) / 2 ** bin(scale).count("1")
        error = numpy.abs(result - reference).max()
        assert error <= tolerance, f"scale {scale:03x}: error {error:.2f} over {tolerance}"


@check
def forward_tone(bad):
    table = model.twiddle_table()
    if bad:
        table = [(re, -im) for re, im in table]
    engine = Engine(table)
    angles = 2 * numpy.pi * 301 * numpy.arange(POINTS) / POINTS
    values = [(round(3000 * numpy.cos(angle)), round(3000 * numpy.sin(angle) + 500))
              for angle in angles]
    result = spectrum_by_bin(engine.forward(values, 0x3FF))
    reference = numpy.fft.fft(as_complex(values)) / POINTS
    error = numpy.abs(result - reference).max()
    assert error <= 1.5, f"error {error:.2f} over 1.5"
    assert abs(result[301]) > 2900 and abs(result[0]) > 450


@check
def round_trip(bad):
    engine = (PlainTwiddleInverse if bad else Engine)(model.twiddle_table())
    values = [(round(1500 * numpy.sin(0.05 * m * m)), round(-600 * numpy.cos(0.3 * m)))
              for m in range(POINTS)]
    scales = ((0x3FF, 0x000, 250), (0x155, 0x2AA, 16), (0x3FC, 0x003, 130))
    for forward, inverse, tolerance in scales:
        spectrum = engine.multiply(engine.forward(values, forward), model.identity_replica())
        result = as_complex(engine.inverse(spectrum, inverse))
        gain = POINTS / 2 ** (bin(forward).count("1") + bin(inverse).count("1"))

        # Position 0 is left out because it collects the bias of rounding half
        # up over all bins (about 700 with FORWARD 0x3FF). It lies in the overlap.
        error = numpy.abs(result - gain * as_complex(values))[1:].max()
        assert error <= tolerance, f"scales {forward:03x}/{inverse:03x}: error {error:.1f}"
    assert engine.saturations == 0


# ------------------------------------------------------------------------------
# Quantizer and frames
# ------------------------------------------------------------------------------

@check
def block_statistics(bad):
    outputs = [(30000, -30000)] * 256
    for j in range(12):
        outputs += [(i * (j + 1), -(j + 1)) for i in range(64)]
    outputs[1023] = (-32768, -32768)
    expected = [(j + 1) * 2080 for j in range(12)]
    expected[11] += 65536 - (63 * 12 + 12)

    sums = model.baq_sums(outputs[256 - 64:] + [(0, 0)] * 64 if bad else outputs)
    assert sums == expected, f"sums {sums}"


@check
def threshold_codes(bad):
    def code(x, limits):
        if not bad:
            return model.component_code(x, limits)
        level = sum(abs(x) >= limit for limit in limits)
        return (4 if x < 0 else 0) | level

    limits = model.thresholds(100000, [40, 84, 140])
    assert limits == [244, 512, 854], f"limits {limits}"
    for x, result in ((243, 0), (244, 1), (-244, 5), (511, 1), (512, 2), (853, 2), (854, 3),
                      (-32768, 7), (0, 0)):
        assert code(x, limits) == result, f"x = {x} coded {code(x, limits)}"

    limits = model.thresholds(100000, [80, 60, 120])
    assert limits == [488, 366, 732], f"limits {limits}"
    for x, result in ((300, 0), (400, 2), (500, 2), (-731, 6), (732, 3)):
        assert code(x, limits) == result, f"x = {x} coded {code(x, limits)} with F1 > F2"

    assert model.thresholds(0, [40, 84, 140]) == [0, 0, 0]
    assert code(0, [0, 0, 0]) == 3


@check
def frame_bytes(bad):
    assert model.header(0x1A3, 9, 1, 12) == [0xA5, 0xA3, 0x91, 0x0C]
    assert model.header(2, 0, 0, 0) == [0xA5, 0x02, 0x00, 0x00]
    assert model.configuration([40, 84, 140], 0x3FC, 0x007) == [0x28, 0x54, 0x8C, 0x83]
    assert model.configuration([255, 0, 1], 0x3FF, 0x3FF) == [0xFF, 0x00, 0x01, 0xAA]
    assert model.scale_word(11, 0x812345) == [0xB0, 0x81, 0x23, 0x45]

    codes = [0x3F, 0x00, 0x2A, 0x15]
    packed = model.pack_codes(codes[::-1] if bad else codes)
    assert packed == [0xFC, 0x0A, 0x95], f"packed {[hex(b) for b in packed]}"

    outputs = [(0, 0)] * 256 + [(-100, 100)] * VALID
    data = model.code_block(outputs, [12800] * 12, [None] * 12, [40, 84, 140])
    assert data == [word for j in range(12)
                    for word in model.scale_word(j, 25600) + [0xA6, 0x9A, 0x69] * 16], \
        "block coded from twice its own sums"
    data = model.code_block(outputs, [12800] * 12, [38400] * 12, [40, 84, 140])
    assert data == [word for j in range(12)
                    for word in model.scale_word(j, 51200) + [0x82, 0x08, 0x20] * 16], \
        "block coded with previous sums"
    assert len(data) + 8 == model.FRAME_BYTES == 632 and model.FRAME_WORDS == 158


@check
def frame_words(bad):
    chip = model.Chip(model.twiddle_table(), [model.identity_replica()] * 2,
                      model.Config(2, 0x000703FC, 0x00A06030))
    samples = [(t % 37 * 40 - 700, 500 - t % 23 * 45) for t in range(4 * VALID)]
    sums = {}
    chip.run(samples, [2 * VALID, 2 * VALID],
             trace=lambda line, block, name, values: sums.__setitem__((line, block), values)
             if name == "stats" else None)
    for line, block, frame in chip.frames:
        words = model.frame_words(frame)
        if bad:
            words = words[:1] + words[2:] + words[1:2]
        assert len(words) == model.FRAME_WORDS
        assert words[0] >> 24 == 0xA5 and words[0] >> 8 & 0xFF == block << 4
        assert words[1] == 0x3060A083, f"configuration word {words[1]:08x}"
        previous = words[0] & 0xFF
        for j in range(12):
            scale = words[2 + 13 * j]
            own = sums[line, block][j]
            other = sums.get((line - 1, block), [0] * 12)[j] if previous else own
            assert scale >> 24 == j << 4, f"line {line} block {block}: scale word {j} is {scale:08x}"
            assert scale & 0xFFFFFF == own + other, f"line {line} block {block}: sum of BAQ block {j}"
    assert [frame[3] for _, _, frame in chip.frames] == [0, 0, 12, 12]
    assert model.word_name(8) == "scale 0" and model.word_name(631) == "code 11.11"


# ------------------------------------------------------------------------------
# Lines and blocks
# ------------------------------------------------------------------------------

@check
def ring_framing(bad):
    ring = model.Ring()
    ring.start_line()
    for t in range(100):
        ring.write(t, -t)
    if not bad:
        ring.start_line()
    blocks = []
    for t in range(2 * VALID):
        ring.write(t % 2048 - 1024, t % 512)
        if (t + 1) % VALID == 0:
            blocks.append([model.unpack_sample(word) for word in ring.block()])
    assert blocks[0][:256] == [(0, 0)] * 256, "overlap of block 0 is not zero"
    assert blocks[0][256:] == [(t - 1024, t % 512) for t in range(VALID)]
    assert blocks[1] == [(t - 1024, t % 512) for t in range(512, 512 + POINTS)]


class StaleCount(model.Chip):

    def start_line(self, line):
        self.ring.start_line()


@check
def line_counts(bad):
    chip_class = StaleCount if bad else model.Chip
    lengths = [3 * VALID, 10 * VALID + 150, VALID + 500, 600, 2 * VALID]
    samples = [(t % 7 - 3, 2 - t % 5) for t in range(sum(lengths))]
    chip = chip_class(model.twiddle_table(), [model.identity_replica()] * 2, model.Config(10))
    chip.run(samples, lengths)
    used = [(line, block, frame[3]) for line, block, frame in chip.frames]
    expected = ([(0, k, 0) for k in range(3)] + [(1, k, 12 if k < 3 else 0) for k in range(10)]
                + [(2, 0, 12), (4, 0, 0), (4, 1, 0)])
    assert used == expected, f"previous sums used {used}"

    chip = chip_class(model.twiddle_table(), [model.identity_replica()] * 2, model.Config(4))
    chip.run(samples[:8 * VALID], [4 * VALID, 4 * VALID], drops={(0, 1)})
    used = [(line, block, frame[3]) for line, block, frame in chip.frames]
    expected = [(0, 0, 0), (0, 2, 0), (0, 3, 0), (1, 0, 12), (1, 1, 0), (1, 2, 0), (1, 3, 0)]
    assert used == expected, f"with block 0:1 dropped, previous sums used {used}"


class CountOfAnyLine(model.Chip):

    def block_summed(self, line, line_dropped):
        if not line_dropped:
            self.counts[line & 1] += model.BAQ_PER_BLOCK


@check
def count_owner(bad):
    # Lines 1 and 2 start while block 0 of line 0 is still in flight, so the
    # block is summed after line 2 has taken the count of its parity over.
    # The block counts for line 0 alone, and line 3 finds no previous sums.
    chip = (CountOfAnyLine if bad else model.Chip)(model.twiddle_table(),
                                                   [model.identity_replica()] * 2, model.Config(1))
    for line in range(3):
        chip.start_line(line)
    chip.block_summed(0, False)
    chip.start_line(3)
    assert chip.counts == [0, 0], f"counts {chip.counts} after a block summed for an ended line"
    assert not chip.has_previous(1, 0), "line 3 uses the sums of line 0"


if __name__ == "__main__":
    sys.exit(main())
