#!/usr/bin/env python3
# ==============================================================================
# test_cases.py    Checks of the committed test cases against the model
# ==============================================================================

import os
import sys

from checks import BUTTERFLIES, ROOT, check, main
from mutants import DATAPATH_MUTANTS, WrappingRound
import skiff_model as model
from skiff_model import BAQ_PER_BLOCK, BAQ_SIZE, Chip, Engine, OVERLAP

CASES = os.path.join(ROOT, "tests", "cases")
NAMES = ["workload", "impulse", "stats", "lines", "stall", "saturation"]
ALL_NAMES = NAMES + ["retune", "config", "scale", "bist"]


def run_case(name, engine_class=Engine, chip_class=Chip, tables=None, trace=None, zero=False):
    path = os.path.join(CASES, name)
    twiddles, replicas, samples, runs, config = model.read_case(path)
    if zero:
        samples = [(0, 0)] * len(samples)
    if tables:
        twiddles, replicas = tables(twiddles, replicas)
    chip = chip_class(twiddles, replicas, config, engine_class, settings=model.read_settings(path))
    return chip.run(samples, runs, trace=trace, bist=model.read_bist(path)), chip


def codes_only(data):
    """Code bytes of the BAQ part of a frame, without the scale words."""
    size = 4 * model.BAQ_WORDS
    return [byte for j in range(BAQ_PER_BLOCK) for byte in data[size * j + 4:size * (j + 1)]]


def datapath_mutants(name):
    """The replica word order cannot show with the identity replica, whose halves are equal."""
    config = model.read_hex(os.path.join(CASES, name, "config.hex"), 8, 4)
    if config[3] == 1:
        return {k: v for k, v in DATAPATH_MUTANTS.items() if k != "replica word halves swapped"}
    return DATAPATH_MUTANTS


def undetected(name, mutants, zero=False):
    link, _ = run_case(name, zero=zero)
    return [mutant for mutant, options in mutants.items()
            if run_case(name, zero=zero, **options)[0] == link]


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

@check
def case_files(bad):
    tables = (model.pack_pairs(model.twiddle_table()),
              model.pack_pairs(model.identity_replica()))
    chirp = None
    for name in ALL_NAMES:
        path = os.path.join(CASES, name)
        twiddles = model.read_hex(os.path.join(path, "twiddle.hex"), 16, 256)
        replica0 = model.read_hex(os.path.join(path, "replica0.hex"), 16, 512)
        replica1 = model.read_hex(os.path.join(path, "replica1.hex"), 16, 512)
        assert (twiddles, replica1) == tables, f"{name}: twiddle or identity replica differs"
        chirp = chirp or replica0
        assert replica0 == chirp, f"{name}: chirp replica differs from the other cases"

        link, chip = run_case(name)
        expected = model.read_hex(os.path.join(path, "expect.hex"), 2)
        if bad and name == "lines":
            expected[12 + 9 * model.FRAME_BYTES] ^= 0x04
        count = model.read_hex(os.path.join(path, "counts.hex"), 8, 1)[0]
        assert count == len(expected) == len(chip.frames) * model.FRAME_BYTES, f"{name}: byte count"
        assert link == expected, f"{name}: expect.hex differs from the model"


@check
def workload_content(bad):
    _, chip = run_case("stall" if bad else "workload")
    frames = [(line, block, frame[3]) for line, block, frame in chip.frames]
    first = [block for line, block, _ in frames if line == 0]
    assert first == list(range(len(first))) and len(first) >= 4, f"line 0 has blocks {first}"
    assert any(line == 1 and used == 12 for line, _, used in frames), "no previous-line sums used"


# ------------------------------------------------------------------------------
# Sensitivity of the directed cases
# ------------------------------------------------------------------------------

PASS_MUTANTS = ["forward in DIT order", "pre-adder missing", "post-adder missing",
                "inverse in DIF order", "forward stages reversed", "inverse stages reversed"]


@check
def impulse_detects_pass_mutants(bad):
    _, chip = run_case("impulse", zero=bad)
    for mutant in PASS_MUTANTS:
        _, changed = run_case("impulse", zero=bad, **DATAPATH_MUTANTS[mutant])
        same = [block for (_, block, frame), (_, _, other) in zip(chip.frames, changed.frames)
                if frame == other]
        assert not same, f"{mutant} leaves the frames of blocks {same} unchanged"


@check
def every_case_detects_datapath_mutants(bad):
    for name in NAMES:
        silent = undetected(name, datapath_mutants(name), zero=bad)
        assert not silent, f"{name} output unchanged by: {', '.join(silent)}"


def block_records(name, flat=False):
    outputs = {}

    def trace(line, block, phase, values):
        if phase == f"inverse{model.STAGES - 1}":
            outputs[line, block] = ([(700, -700)] * len(values)) if flat else values

    _, chip = run_case(name, trace=trace)
    records = []
    for line, block, frame in chip.frames:
        values = outputs[line, block]
        current = model.baq_sums(values)
        parity = line & 1
        previous = [chip.stats[1 - parity, BAQ_PER_BLOCK * block + j] if j < frame[3] else None
                    for j in range(BAQ_PER_BLOCK)]
        records.append((values, current, previous))
    return records


@check
def stats_detects_wrong_updates(bad):
    factors = model.Config.from_words(
        model.read_hex(os.path.join(CASES, "stats", "config.hex"), 8, 4)).factors
    missed = []
    for number, (values, current, previous) in enumerate(block_records("stats", flat=bad)):
        frame = codes_only(model.code_block(values, current, previous, factors))
        for j in range(BAQ_PER_BLOCK):
            start = OVERLAP + BAQ_SIZE * j
            partner = j + 8 if j < 4 else j - 8 if j >= 8 else j ^ 1
            updates = [sum(model.magnitude(value) for value in values[first:first + 4])
                       for first in range(start, start + BAQ_SIZE, 4)]
            wrong = [current[j] - update for update in updates] + [current[partner]]
            for total in wrong:
                changed = list(current)
                changed[j] = total
                if codes_only(model.code_block(values, changed, previous, factors)) == frame:
                    missed.append((number, j, total))
    assert not missed, f"{len(missed)} wrong sums leave the frame unchanged, first {missed[:3]}"


class StaleEntries(Chip):

    def has_previous(self, parity, b):
        return (1 - parity, b) in self.stats


class ClearAtFirstBlock(Chip):

    def start_line(self, line):
        self.ring.start_line()
        self.pending = True

    def block_summed(self, line, line_dropped):
        if self.pending:
            self.counts[line & 1] = 0
            self.pending = False
        super().block_summed(line, line_dropped)


class CountNeverCleared(Chip):

    def start_line(self, line):
        self.ring.start_line()


COUNT_MUTANTS = {
    "stale entries used":             dict(chip_class=StaleEntries),
    "count cleared at first block":   dict(chip_class=ClearAtFirstBlock),
    "count never cleared":            dict(chip_class=CountNeverCleared),
}


@check
def lines_detect_count_mutants(bad):
    silent = undetected("stall" if bad else "lines", COUNT_MUTANTS)
    assert not silent, f"output unchanged by: {', '.join(silent)}"


class CountsKeptThroughBist(Chip):

    def bist_run(self, select):
        pass


@check
def bist_clears_counts(bad):
    banks = model.working_banks(BUTTERFLIES)
    selects = model.read_bist(os.path.join(CASES, "bist"))
    assert all(select & banks == banks for select in selects if select), \
        f"BIST selects {[f'{select:03x}' for select in selects]} leave out working banks {banks:03x}"
    _, chip = run_case("bist", chip_class=CountsKeptThroughBist if bad else Chip)
    used = [(line, block, frame[3]) for line, block, frame in chip.frames]
    expected = [(line, block, 0 if line in (0, 2) else 12) for line in range(4) for block in range(2)]
    assert used == expected, f"previous sums used {used}"

    # line 2 repeats the samples of line 1, so only the previous sums differ
    frames = [frame for _, _, frame in chip.frames]
    for block in range(2):
        assert codes_only(frames[2 + block][8:]) != codes_only(frames[4 + block][8:]), \
            f"block {block} codes the same with and without previous sums"


# ------------------------------------------------------------------------------
# Configuration and scale words
# ------------------------------------------------------------------------------

@check
def config_words(bad):
    settings = model.read_settings(os.path.join(CASES, "config"))
    _, chip = run_case("config")
    latched = settings[1:] + settings[-1:] if bad else settings
    words = []
    for (line, block, frame), (fft_scale, threshold) in zip(chip.frames, latched):
        config = model.Config(1, fft_scale, threshold)
        expected = model.configuration(config.factors, config.forward_scale, config.inverse_scale)
        assert frame[4:8] == expected, f"line {line} block {block}: configuration {frame[4:8]}"
        words.append(bytes(frame[4:8]))
    assert len(chip.frames) == len(settings) == 6
    assert all(a != b for a, b in zip(words, words[1:])), "two frames in a row share a configuration"
    assert words[4] == bytes([0x28, 0x54, 0x8C, 0xA0]), "reset values"


@check
def scale_exact_at_2x(bad):
    _, chip = run_case("scale")
    half = len(chip.frames) // 2
    pairs = 0
    for (_, block, first), (_, other, second) in zip(chip.frames[:half], chip.frames[half:]):
        assert block == other
        if block == 0 and not bad:
            continue
        size = 4 * model.BAQ_WORDS
        for j in range(BAQ_PER_BLOCK):
            start = 8 + size * j
            low = int.from_bytes(bytes(first[start + 1:start + 4]), "big")
            high = int.from_bytes(bytes(second[start + 1:start + 4]), "big")
            assert high == 2 * low, f"block {block}, BAQ block {j}: sums {low} and {high}"
            assert first[start + 4:start + size] == second[start + 4:start + size], \
                f"block {block}, BAQ block {j}: codes differ at 2x"
            pairs += 1
        assert first[4:8] == second[4:8] and first[3] == second[3]
    assert pairs == 48 and chip.engine.saturations == 0
    levels = {code >> shift & 3 for byte in codes_only(chip.frames[1][2][8:])
              for code in (byte,) for shift in (0, 3, 6)}
    assert levels == {0, 1, 2, 3}, f"magnitude indices {levels}"


class ConfigAtFrameEnd(Chip):

    def process_block(self, line, block, words, trace=None):
        frame = super().process_block(line, block, words, trace)
        if self.settings and len(self.frames) + 1 < len(self.settings):
            fft_scale, threshold = self.settings[len(self.frames) + 1]
            config = model.Config(1, fft_scale, threshold)
            frame[4:8] = model.configuration(config.factors, config.forward_scale,
                                             config.inverse_scale)
        return frame


class HalvingsSwapped(Chip):

    def process_block(self, line, block, words, trace=None):
        frame = super().process_block(line, block, words, trace)
        frame[7] = (frame[7] & 0xF) << 4 | frame[7] >> 4
        return frame


class ScaleFromOwnSum(Chip):

    def process_block(self, line, block, words, trace=None):
        frame = super().process_block(line, block, words, trace)
        parity = line & 1
        for j in range(BAQ_PER_BLOCK):
            start = 8 + 4 * model.BAQ_WORDS * j
            frame[start:start + 4] = model.scale_word(j, 2 * self.stats[parity, 12 * block + j])
        return frame


class ScaleIndexFromBlock(Chip):

    def process_block(self, line, block, words, trace=None):
        frame = super().process_block(line, block, words, trace)
        for j in range(BAQ_PER_BLOCK):
            frame[8 + 4 * model.BAQ_WORDS * j] = (block & 0xF) << 4
        return frame


FRAME_MUTANTS = {
    "configuration latched at the frame end": dict(chip_class=ConfigAtFrameEnd),
    "halving counts swapped":                 dict(chip_class=HalvingsSwapped),
    "scale word from the own sum alone":      dict(chip_class=ScaleFromOwnSum),
    "scale word index from the block":        dict(chip_class=ScaleIndexFromBlock),
}


@check
def config_and_scale_detect_frame_mutants(bad):
    names = ["impulse"] if bad else ["config", "scale"]
    silent = set(FRAME_MUTANTS)
    for name in names:
        silent &= set(undetected(name, FRAME_MUTANTS))
    assert not silent, f"output unchanged by: {', '.join(sorted(silent))}"


@check
def saturation_in_every_pass(bad):
    counts = {}

    class Counting(Engine):

        def round(self, x, shift):
            before = self.saturations
            result = super().round(x, shift)
            counts[self.phase] = counts.get(self.phase, 0) + self.saturations - before
            return result

        def forward(self, values, scale, trace=None):
            self.phase = "forward"
            return super().forward(values, scale, trace)

        def multiply(self, values, coefficients, trace=None):
            self.phase = "multiply"
            return super().multiply(values, coefficients, trace)

        def inverse(self, values, scale, trace=None):
            self.phase = "inverse"
            return super().inverse(values, scale, trace)

    name = "workload" if bad else "saturation"
    run_case(name, engine_class=Counting)
    assert all(counts.get(phase) for phase in ("forward", "multiply", "inverse")), \
        f"{name}: saturated results per pass {counts}"
    assert not undetected(name, {"wrapping": dict(engine_class=WrappingRound)}), \
        "saturation not visible in the link bytes"


if __name__ == "__main__":
    sys.exit(main())
