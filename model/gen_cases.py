#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py    Test case generator for the Skiff-BAQ testbench
# ==============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import skiff_model as model
from skiff_model import POINTS, VALID, BAQ_SIZE, Config

CHIRP_LENGTH    = 256
CHIRP_BANDWIDTH = 0.7
REPLICA_PEAK    = 1.9


# ------------------------------------------------------------------------------
# Replica
# ------------------------------------------------------------------------------

def chirp():
    middle = CHIRP_LENGTH / 2
    return [cmath.exp(1j * math.pi * CHIRP_BANDWIDTH * (m - middle) ** 2 / CHIRP_LENGTH)
            for m in range(CHIRP_LENGTH)]


def chirp_replica():
    # The chirp sits at the end of the block, so the matched filter has lags
    # 1 to 256 and the 256 overlap samples make the convolution linear.
    start = POINTS - CHIRP_LENGTH
    rotation = [cmath.exp(-2j * math.pi * k / POINTS) for k in range(POINTS)]
    pulse = chirp()
    spectrum = []
    for bin_ in range(POINTS):
        total = sum(value * rotation[bin_ * (start + m) % POINTS] for m, value in enumerate(pulse))
        spectrum.append(total.conjugate())

    peak = max(max(abs(value.real), abs(value.imag)) for value in spectrum)
    gain = model.ONE * REPLICA_PEAK / peak
    by_bin = [(math.floor(value.real * gain + 0.5), math.floor(value.imag * gain + 0.5))
              for value in spectrum]
    return [by_bin[model.bitreverse10(n)] for n in range(POINTS)]


# ------------------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------------------

def quantize(values):
    limit = lambda x: max(-2048, min(2047, math.floor(x + 0.5)))
    return [(limit(value.real), limit(value.imag)) for value in values]


def echo_line(length, targets, noise, seed):
    generator = random.Random(seed)
    pulse = chirp()
    line = [complex(generator.gauss(0, noise), generator.gauss(0, noise)) for _ in range(length)]
    for start, amplitude in targets:
        for m, value in enumerate(pulse):
            if 0 <= start + m < length:
                line[start + m] += amplitude * value
    return quantize(line)


def random_targets(length, count, low, high, seed):
    generator = random.Random(seed)
    targets = []
    for _ in range(count):
        amplitude = generator.uniform(low, high)
        angle = generator.uniform(0, 2 * math.pi)
        start = generator.randrange(-CHIRP_LENGTH, length)
        targets.append((start, cmath.rect(amplitude, angle)))
    return targets


def tone(length, start, bin_, amplitude):
    return [amplitude * cmath.exp(2j * math.pi * bin_ * t / POINTS) if t >= start else 0j
            for t in range(length)]


def impulses(length, positions):
    line = [0j] * length
    for position, value in positions:
        line[position] += value
    return line


def level_line(length, line, seed):
    # Entries b, b + 1 and b + 8 get levels at least a factor of 1.6 apart,
    # and odd lines are 1.45 times louder than even ones. The line step stays
    # small so that thresholds from two lines' sums still fall inside the
    # magnitudes of either line. Inside a BAQ block the component magnitudes
    # form an even grid up to the level, and each update (four samples) takes
    # one magnitude from every eighth of the grid, so a sum that misses one
    # update moves a threshold across grid points.
    levels = [40 * 1.6 ** k * (1.45 if line & 1 else 1.0) for k in range(7)]
    generator = random.Random(seed)
    values = []
    for start in range(0, length, BAQ_SIZE):
        level = levels[5 * (start // BAQ_SIZE) % len(levels)]
        grid = [level * (2 * k + 1) / (4 * BAQ_SIZE) for k in range(2 * BAQ_SIZE)]
        strata = [grid[16 * s:16 * s + 16] for s in range(8)]
        for stratum in strata:
            generator.shuffle(stratum)
        magnitudes = []
        for update in range(16):
            picks = [stratum[update] for stratum in strata]
            generator.shuffle(picks)
            magnitudes += picks
        signed = [size if generator.random() < 0.5 else -size for size in magnitudes]
        values += [complex(signed[2 * k], signed[2 * k + 1]) for k in range(BAQ_SIZE)]
    return quantize(values[:length])


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

THRESHOLD_RESET = 0x008C5428
FFT_SCALE_RESET = 0x000003FF
CHIRP_SELECT    = 0
IDENTITY_SELECT = 1


def case_workload():
    lengths = [5 * VALID + 200, 2 * VALID + 100]
    samples = []
    for line, length in enumerate(lengths):
        targets = random_targets(length, 14, 80, 500, 10 + line)
        samples += echo_line(length, targets, 50, 20 + line)
    return Config(5, 0x000703FC, THRESHOLD_RESET, CHIRP_SELECT), lengths, samples


def case_impulse():
    length = 5 * VALID
    line = impulses(length, [(700, 1800 - 900j), (VALID + 300, -1200 + 1600j)])
    for t, value in enumerate(tone(length, 2 * VALID, 301, 200)):
        line[t] += value
    return Config(5, 0x02AA0155, THRESHOLD_RESET, IDENTITY_SELECT), [length], quantize(line)


def case_stats():
    lengths = [2 * VALID, 2 * VALID]
    samples = []
    for line, length in enumerate(lengths):
        samples += level_line(length, line, 30 + line)
    return Config(2, 0x015502AA, THRESHOLD_RESET, IDENTITY_SELECT), lengths, samples


def case_lines():
    lengths = [3 * VALID, 10 * VALID + 150, VALID + 500, 600, 2 * VALID]
    samples = []
    for line, length in enumerate(lengths):
        samples += level_line(length, line, 40 + line)
    return Config(10, 0x000101FE, 0x00783C20, IDENTITY_SELECT), lengths, samples


def case_stall():
    length = 6 * VALID
    samples = echo_line(length, random_targets(length, 16, 80, 500, 50), 50, 51)
    return Config(6, 0x000703FC, THRESHOLD_RESET, CHIRP_SELECT), [length], samples


def case_saturation():
    length = 2 * VALID
    samples = echo_line(length, random_targets(length, 10, 1500, 3000, 60), 300, 61)
    return Config(2, 0x000300F0, 0x00783C50, CHIRP_SELECT), [length], samples


def case_retune():
    # FFT_SCALE changes for block 1 and THRESHOLD for block 2. Each setting is
    # written while the block before it is in flight.
    length = 3 * VALID
    samples = echo_line(length, random_targets(length, 12, 80, 500, 70), 50, 71)
    settings = [(0x015502AA, THRESHOLD_RESET), (0x000300F0, THRESHOLD_RESET),
                (0x000300F0, 0x00A06030)]
    config = Config(3, *settings[0], IDENTITY_SELECT)
    return config, [length], samples, settings


def case_config():
    # Line 0 changes both settings at every block. rst_n follows it, so the
    # 500-sample line 1 and block 0 of line 2 run with the reset values. The
    # short line also clears the count that line 2 would read, as rst_n does.
    lengths = [4 * VALID + 100, 500, 2 * VALID]
    samples = []
    for line, length in enumerate(lengths):
        samples += echo_line(length, random_targets(length, 10, 80, 500, 80 + line), 50, 90 + line)
    settings = [(0x000703FC, THRESHOLD_RESET), (0x000301FF, 0x00A06030),
                (0x000F00FF, 0x00783C20), (0x001F007F, 0x00FF8010),
                (FFT_SCALE_RESET, THRESHOLD_RESET), (0x000701FE, 0x00603C50)]
    config = Config(4, *settings[0], CHIRP_SELECT)
    return config, lengths, samples, settings


# The scale case passes only signals whose transform uses the twiddles 1 and
# -j alone, so every rounding is exact and doubling the samples doubles every
# result. Such a signal repeats every four samples, plus spikes every
# 32, 64, 128 and 256 samples at a quarter of that period. Block 0 of a line
# starts with 256 zero samples, which breaks the pattern, so its results round.
SCALE_LINES = [
    ([40 - 24j, -100 + 60j, 160 + 8j, -8 - 200j], {32: 64 - 128j, 64: -192 + 64j,
                                                   128: 320 + 256j, 256: -448 - 320j}),
    ([-72 + 96j, 24 - 36j, -136 - 12j, 200 + 52j], {32: -128 + 192j, 64: 256 + 128j,
                                                    128: -320 - 384j, 256: 512 - 192j}),
]
SCALE_BLOCKS = 3
SCALE_GAP    = 400


def exact_line(background, spikes, length, gain):
    line = []
    for t in range(length):
        value = background[t % 4]
        for period, spike in spikes.items():
            if t % period == period // 4:
                value += spike
        line.append(gain * value)
    return quantize(line)


def case_scale():
    # Scene 1 at 1x, a short line that clears the count of its parity, and
    # scene 2 at 2x. Each scene's second line uses the first one's sums.
    length = SCALE_BLOCKS * VALID
    lengths = [length, length, SCALE_GAP, length, length]
    samples = []
    for gain in (1, 2):
        for background, spikes in SCALE_LINES:
            samples += exact_line(background, spikes, length, gain)
        if gain == 1:
            samples += [(0, 0)] * SCALE_GAP
    config = Config(SCALE_BLOCKS, 0x000003FF, THRESHOLD_RESET, IDENTITY_SELECT)
    return config, lengths, samples


# MBIST selects of the bist case: the ring, working bank and output buffer
# macros with and without the statistics macro. The tables stay out of both
# runs, so they need not be loaded again. The selects name all four working
# banks, because bits 4 and 5 (bank2, bank3) select nothing on skiff_baq, so
# one case serves both parts.
RING_MACROS        = 0x003
OUTBUF_MACRO       = 0x400
BIST_WITHOUT_STATS = RING_MACROS | model.working_banks(2) | OUTBUF_MACRO
BIST_WITH_STATS    = BIST_WITHOUT_STATS | 1 << model.STATS_BIT


def case_bist():
    # Lines 0 and 1, a BIST run with the statistics macro, line 2 (line 1
    # again, now coded from its own sums), a run without the statistics
    # macro, and line 3, coded against the sums of line 2.
    length = 2 * VALID
    first, second, last = (level_line(length, line, 100 + line) for line in range(3))
    samples = first + second + second + last
    config = Config(2, 0x015502AA, THRESHOLD_RESET, IDENTITY_SELECT)
    return config, [length] * 4, samples, None, [0, 0, BIST_WITH_STATS, BIST_WITHOUT_STATS]


CASES = {
    "workload":   (case_workload,
                   "a 5-block chirp echo line cut by LINE_BLOCKS, then 2 blocks of a second "
                   "line cut inside its third block"),
    "impulse":    (case_impulse,
                   "impulses in the valid and the overlap part, then a tone at bin 301 that "
                   "gives a single nonzero bin"),
    "stats":      (case_stats,
                   "two 2-block lines whose BAQ block levels differ from entries b + 1 and "
                   "b + 8 and from the other line"),
    "lines":      (case_lines,
                   "lines of 3, 10, 1 (cut), 0 and 2 blocks, so that stale and unwritten "
                   "statistics entries lie beyond the count"),
    "stall":      (case_stall,
                   "one 6-block line of chirp echoes for runs with a slowed link or a fast "
                   "ADC"),
    "saturation": (case_saturation,
                   "clipped echoes with little scaling, so that every pass saturates, and "
                   "thresholds with F1 above F2"),
    "retune":     (case_retune,
                   "a 3-block line of chirp echoes through the identity replica, whose "
                   "FFT_SCALE changes at block 1 and THRESHOLD at block 2"),
    "config":     (case_config,
                   "a 4-block line with new FFT_SCALE and THRESHOLD at every block, then "
                   "after rst_n a line without a block and a 2-block line, whose block 0 "
                   "runs with the reset values"),
    "scale":      (case_scale,
                   "two 3-block lines with exact transforms, a line without a block, and "
                   "the same two lines at twice the amplitude"),
    "bist":       (case_bist,
                   "four 2-block lines with a BIST run on the statistics macro before "
                   "line 2, which repeats line 1, and a run without it before line 3"),
}


def check_scale(chip):
    """Blocks 1 and on of scene 2 must code like scene 1 from twice its sums."""
    half = len(chip.frames) // 2
    for (_, block, first), (_, _, second) in zip(chip.frames[:half], chip.frames[half:]):
        if block == 0:
            continue
        for j in range(model.BAQ_PER_BLOCK):
            start = 4 * model.HEAD_WORDS + 4 * model.BAQ_WORDS * j
            sums = [int.from_bytes(bytes(frame[start + 1:start + 4]), "big")
                    for frame in (first, second)]
            codes = [frame[start + 4:start + 4 * model.BAQ_WORDS] for frame in (first, second)]
            if sums[1] != 2 * sums[0] or codes[0] != codes[1]:
                raise ValueError(f"scale: block {block}, BAQ block {j} not exact at 2x "
                                 f"(sums {sums[0]} and {sums[1]})")
    if chip.engine.saturations:
        raise ValueError(f"scale: {chip.engine.saturations} saturated results")


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

README_HEAD = """\
# Skiff-BAQ test cases

Generated by `model/gen_cases.py` (run by `make cases`) from the bit-exact model
in `model/skiff_model.py`. Do not edit these files by hand.

## 1. Files

Every case directory holds the files below, all read with `$readmemh`.

| File         | Lines              | Content                                                  |
|--------------|--------------------|----------------------------------------------------------|
| twiddle.hex  | 256                | twiddle word w as 16 hex digits, {W(2w+1), W(2w)}        |
| replica0.hex | 512                | chirp matched filter, two positions a word               |
| replica1.hex | 512                | identity replica (every coefficient 1.0)                 |
| adc.hex      | one a sample       | {I[11:0], Q[11:0]} as 6 hex digits, all runs in order    |
| runs.hex     | one a run          | samples in the run, 8 hex digits                         |
| config.hex   | 4                  | LINE_BLOCKS, FFT_SCALE, THRESHOLD, REPLICA_SELECT        |
| expect.hex   | one a byte         | link bytes of all frames in order, 2 hex digits          |
| counts.hex   | 1                  | number of expected bytes, 8 hex digits                   |
| settings.hex | two a frame        | FFT_SCALE and THRESHOLD of each frame, retune and config |
| bist.hex     | one a run          | MBIST select of a run made before the line, 0 for none   |

The twiddle table and both replicas are the same in every case, so a testbench
can load them once and separate the cases with `rst_n`, which keeps them.

The chirp is a linear FM pulse of 256 samples with a bandwidth of 0.7 of the
sample rate. Its matched filter is placed so that the compressed peak of an echo
starting at line sample t appears at output sample t + 256.

## 2. Cases

The cases are listed below with their sizes. Each run of `adc.hex` is one line,
numbered from 0, so every case starts with the first line after reset.

| Case       | Samples | Runs | Frames | Bytes  | Content |
|------------|--------:|-----:|-------:|-------:|---------|
"""

README_TAIL = """
## 3. Running a case

Every run must start with `adc_valid` low after ENABLE is set, and the gap
between two runs must be at least 15,000 core clock cycles (1,570 `adc_clk`
cycles at 12 MHz), which covers a block with one butterfly. A shorter gap lets
a line start while the previous line's last block is still being coded, and the
expected frames assume that this never happens.

In `stall` all frames belong to one line, so a frame does not depend on any
earlier block being dropped. With overrun, every frame received must equal the
frame of `expect.hex` that has the same block index in its header, and the
frames that are missing must match the OVERRUN_COUNT. For any other case, the
stream for an observed set of dropped blocks is written by the model:

    python3 model/skiff_model.py tests/cases/workload --drop 0:2 --output FILE

In `retune` and `config`, the setting of each frame after the first must be
written while the block before it is in flight and before its own block is
ready. In `config`, `rst_n` comes between line 0 and line 1 and the settings
are not written again until block 1 of line 2, so block 0 of line 2 runs with
the reset values. The chip numbers line 1 as line 0 after `rst_n`.

In `scale`, lines 3 and 4 are lines 0 and 1 with every sample doubled. From
block 1 on, every rounding of the transform is exact, so their frames carry
the same code words as those of lines 0 and 1 and twice their sums. Block 0
starts with the 256 zero samples of the overlap, so its results are rounded
and its frames are not related in this way. The generator checks both points
on the model.

In `bist`, the chip is idle with ENABLE clear for each BIST run, and ENABLE
is set again without a soft reset. The first run includes the statistics
macro (select 0x63F), so the counts are cleared and line 2 is coded from its
own sums. The second run leaves it out (select 0x43F), so line 3 is coded
against the sums of line 2. Neither run includes a table macro, so the
tables stay loaded. Select bits 4 and 5 name bank2 and bank3 of skiff_baq2
and select nothing on skiff_baq, so both parts run the same case.

Both parts have one function, so the frames do not depend on the butterfly
count and every case serves both. `make cases-check` runs the generator from
each part's design description, which checks that the BIST runs of `bist`
select every working bank of the part.
"""


def write_case(directory, name, build, text, tables, count):
    config, runs, samples, *extra = build()
    settings = extra[0] if extra else None
    bist = extra[1] if len(extra) > 1 else None
    banks = model.working_banks(count)
    if bist and any(select and select & banks != banks for select in bist):
        raise ValueError(f"{name}: a BIST run leaves out working banks of a part with "
                         f"{count} butterflies (select bits {banks:03x})")
    twiddle_words, replica_words = tables
    twiddles = model.unpack_pairs(twiddle_words)
    replicas = [model.unpack_pairs(words) for words in replica_words]
    chip = model.Chip(twiddles, replicas, config, settings=settings)
    link = chip.run(samples, runs, bist=bist)
    if name == "scale":
        check_scale(chip)

    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    model.write_hex(os.path.join(path, "twiddle.hex"), twiddle_words, 16)
    for r, words in enumerate(replica_words):
        model.write_hex(os.path.join(path, f"replica{r}.hex"), words, 16)
    model.write_hex(os.path.join(path, "adc.hex"), [model.pack_sample(*s) for s in samples], 6)
    model.write_hex(os.path.join(path, "runs.hex"), runs, 8)
    model.write_hex(os.path.join(path, "config.hex"), config.words(), 8)
    model.write_hex(os.path.join(path, "expect.hex"), link, 2)
    model.write_hex(os.path.join(path, "counts.hex"), [len(link)], 8)
    if settings:
        model.write_hex(os.path.join(path, "settings.hex"),
                        [word for pair in settings for word in pair], 8)
    if bist:
        model.write_hex(os.path.join(path, "bist.hex"), bist, 8)

    print(f"{name:<11} {len(samples):6} samples {len(runs):2} runs {len(chip.frames):3} frames "
          f"{len(link):6} bytes {chip.engine.saturations:6} saturated")
    return (f"| {name:<10} | {len(samples):7,} | {len(runs):4} | {len(chip.frames):6} "
            f"| {len(link):6,} | {text} |\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the Skiff-BAQ test cases")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("directory", nargs="?", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="generate only this case (the README lists all)")
    parser.add_argument("--design", default=os.path.join(root, "design.json"),
                        help="design description of the part, which gives its butterfly count")
    arguments = parser.parse_args()
    count = model.butterflies(arguments.design)

    tables = (model.pack_pairs(model.twiddle_table()),
              [model.pack_pairs(chirp_replica()), model.pack_pairs(model.identity_replica())])
    rows = []
    for name, (build, text) in CASES.items():
        if arguments.case and name not in arguments.case:
            continue
        rows.append(write_case(arguments.directory, name, build, text, tables, count))
    if not arguments.case:
        with open(os.path.join(arguments.directory, "README.md"), "w") as handle:
            handle.write(README_HEAD + "".join(rows) + README_TAIL)
    return 0


if __name__ == "__main__":
    sys.exit(main())
