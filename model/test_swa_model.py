# ----------------------------------------------------------------------------
# test_swa_model.py : unit tests of the reference model
# ----------------------------------------------------------------------------

import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import swa_model as model  # noqa: E402
from swa_tables import EXP2_TABLE  # noqa: E402

ONE = 0x38
TWO = 0x40
THREE = 0x44
FOUR = 0x48
FORTY = 0x62
NINETY_SIX = 0x6C
MINUS_ONE = 0xB8
MAX_E4M3 = 0x7E


def unit_row(first, rest=0x00):
    return [first] + [rest] * (model.HEAD_DIM - 1)


def random_fp8(rng, low, high):
    exponent = rng.randint(low, high)
    return (rng.randint(0, 1) << 7) | (exponent << 3) | rng.randint(0, 7)


def random_sequence(rng, length, query_range, value_range):
    queries = [[random_fp8(rng, *query_range) for _ in range(model.HEAD_DIM)] for _ in range(length)]
    keys = [[random_fp8(rng, *query_range) for _ in range(model.HEAD_DIM)] for _ in range(length)]
    values = [[random_fp8(rng, *value_range) for _ in range(model.HEAD_DIM)] for _ in range(length)]
    return queries, keys, values


def run_keys(query, keys, values):
    """Row sum, accumulators and (shift, weight) per key for one unmasked row."""
    running_max = model.MAX_FLOOR
    row_sum = 0
    accumulators = [0] * model.HEAD_DIM
    trace = []
    for order, (key, value) in enumerate(zip(keys, values)):
        first = order == 0
        total = model.score(query, key)
        running_max, row_sum, shift, weight = model.softmax_step(running_max, row_sum, total, False, first)
        accumulators = model.accumulate(accumulators, shift, weight, value, first)
        trace.append((shift, weight, row_sum, accumulators[0]))
    return row_sum, accumulators, trace


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

class NumberTests(unittest.TestCase):

    def test_nan_reads_as_zero(self):
        for nan in (0x7F, 0xFF):
            self.assertEqual(model.decode_fp8(nan)[1], 0)
            self.assertEqual(model.fp8_to_float(nan), 0.0)
            self.assertEqual(model.product(nan, MAX_E4M3), 0)
            self.assertEqual(model.product(MAX_E4M3, nan), 0)
            self.assertEqual(model.weighted_value(4095, nan), 0)

        query = [0x7F, 0xFF] + [ONE] * 62
        zeroed = [0x00, 0x00] + [ONE] * 62
        key = [MAX_E4M3] * model.HEAD_DIM
        self.assertEqual(model.score(query, key), model.score(zeroed, key))

    def test_largest_finite_is_not_nan(self):
        self.assertEqual(model.fp8_to_float(MAX_E4M3), 448.0)
        self.assertEqual(model.fp8_to_float(0xFE), -448.0)

    def test_subnormals(self):
        self.assertEqual(model.fp8_to_float(0x01), 2.0 ** -9)
        self.assertEqual(model.fp8_to_float(0x07), 7 * 2.0 ** -9)
        self.assertEqual(model.fp8_to_float(0x08), 2.0 ** -6)
        self.assertEqual(model.fp8_to_float(0x80), 0.0)
        self.assertEqual(model.product(0x01, 0x01), 1)
        self.assertEqual(model.product(0x07, 0x08), 56)
        self.assertEqual(model.product(0x81, 0x01), -1)
        self.assertEqual(model.weighted_value(2048, 0x01), 16)
        self.assertEqual(model.weighted_value(2048, 0x81), -16)
        self.assertEqual(model.weighted_value(127, 0x01), 0)

    def test_largest_product_and_score(self):
        self.assertEqual(model.product(MAX_E4M3, MAX_E4M3), 196 << 28)
        self.assertEqual(model.product(MAX_E4M3, MAX_E4M3) * 2.0 ** -18, 448.0 * 448.0)
        self.assertEqual(model.product(MAX_E4M3, 0xFE), -(196 << 28))

        top = model.score([MAX_E4M3] * 64, [MAX_E4M3] * 64)
        self.assertEqual(model.score_integer(top), 64 * 448 * 448)
        self.assertEqual(model.score_frac6(top), 0)
        bottom = model.score([MAX_E4M3] * 64, [0xFE] * 64)
        self.assertEqual(model.score_integer(bottom), -64 * 448 * 448)
        self.assertGreater(model.score_integer(bottom), model.MAX_FLOOR)

    def test_score_floor_and_fraction(self):
        # -0.75 has integer part -1 and fraction 0.25
        total = model.score(unit_row(0xB4), unit_row(ONE))
        self.assertEqual(total, -3 << 16)
        self.assertEqual(model.score_integer(total), -1)
        self.assertEqual(model.score_frac6(total), 16)

    def test_products_match_float(self):
        for query_byte in range(256):
            for key_byte in range(0, 256, 7):
                expected = model.fp8_to_float(query_byte) * model.fp8_to_float(key_byte)
                self.assertEqual(model.product(query_byte, key_byte) * 2.0 ** -18, expected)

    def test_weighted_value_matches_float(self):
        for value_byte in range(256):
            expected = model.fp8_to_float(value_byte) * 2 ** 13
            self.assertEqual(model.weighted_value(2048, value_byte), math.trunc(expected))


# ----------------------------------------------------------------------------
# Online softmax and accumulators
# ----------------------------------------------------------------------------

class SoftmaxTests(unittest.TestCase):

    def test_first_key_resets_state(self):
        total = model.score(unit_row(ONE), unit_row(ONE))
        running_max, row_sum, shift, weight = model.softmax_step(500, 7777, total, False, True)
        self.assertEqual((running_max, row_sum, shift, weight), (1, 2048, 63, 2048))

        running_max, row_sum, shift, weight = model.softmax_step(500, 7777, total, True, True)
        self.assertEqual((running_max, row_sum, shift, weight), (model.MAX_FLOOR, 0, 0, 0))

    def test_first_key_clears_accumulators(self):
        # a masked first key has shift 0 and weight 0, so only the reset clears
        self.assertEqual(model.accumulate([5] * 64, 0, 0, [ONE] * 64, True), [0] * 64)
        self.assertEqual(model.accumulate([5] * 64, 0, 0, [ONE] * 64, False), [5] * 64)

    def test_masked_key_keeps_state(self):
        total = model.score(unit_row(FORTY), unit_row(ONE))
        self.assertEqual(model.softmax_step(3, 4000, total, True, False), (3, 4000, 0, 0))

    def test_weight_from_table_and_cutoff(self):
        # score 0.75 against a max of 2
        total = model.score(unit_row(0x34), unit_row(ONE))
        self.assertEqual(model.softmax_step(2, 2048, total, False, False),
                         (2, 2048 + (EXP2_TABLE[48] >> 2), 0, EXP2_TABLE[48] >> 2))

        # 11 below the max still weighs 1 LSB, 12 below weighs nothing
        total = model.score(unit_row(ONE), unit_row(ONE))
        self.assertEqual(model.softmax_step(12, 2048, total, False, False)[3], 1)
        self.assertEqual(model.softmax_step(13, 2048, total, False, False)[3], 0)

    def test_max_rises_on_every_key(self):
        query = unit_row(ONE)
        keys = [unit_row(ONE), unit_row(TWO), unit_row(THREE), unit_row(FOUR)]
        values = [unit_row(ONE), unit_row(TWO), unit_row(THREE), unit_row(FOUR)]
        row_sum, accumulators, trace = run_keys(query, keys, values)

        self.assertEqual(trace, [(63, 2048, 2048, 8192),
                                 (1, 2048, 3072, 20480),
                                 (1, 2048, 3584, 34816),
                                 (1, 2048, 3840, 50176)])
        self.assertEqual(accumulators[1:], [0] * 63)

        # 6.125 / 1.875, rounded to BF16
        codes = model.normalize_row(row_sum, accumulators)
        self.assertEqual(codes[0], 0x4051)
        self.assertEqual(codes[1], 0x0000)

    def test_large_shift_fills_sign(self):
        query = unit_row(ONE)
        keys = [unit_row(0x00), unit_row(FORTY)]
        values = [unit_row(MINUS_ONE, ONE), unit_row(0x00)]
        row_sum, accumulators, trace = run_keys(query, keys, values)
        self.assertEqual(trace[0], (63, 2048, 2048, -8192))
        self.assertEqual(trace[1][:3], (40, 2048, 2048))
        self.assertEqual(accumulators[0], -1)
        self.assertEqual(accumulators[1], 0)

        keys = [unit_row(0x00), unit_row(NINETY_SIX)]
        row_sum, accumulators, trace = run_keys(query, keys, values)
        self.assertEqual(trace[1][0], 63)
        self.assertEqual(accumulators[0], -1)
        self.assertEqual(row_sum, 2048)

    def test_accumulator_extremes_fit(self):
        query = [MAX_E4M3] * 64
        keys = [[MAX_E4M3] * 64] * 151
        values = [[0xFE] * 64] * 151
        row_sum, accumulators, _ = run_keys(query, keys, values)
        self.assertEqual(row_sum, 151 * 2048)
        self.assertEqual(accumulators[0], -151 * 2048 * 14 * 128)
        self.assertEqual(model.bf16_to_float(model.normalize_row(row_sum, accumulators)[0]), -448.0)


# ----------------------------------------------------------------------------
# Normalizer
# ----------------------------------------------------------------------------

def bf16_nearest_even(value):
    """Independent BF16 rounding through the float64 significand."""
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0
    fraction, exponent = math.frexp(abs(value))
    scaled = fraction * 256
    whole = math.floor(scaled)
    rest = scaled - whole
    if rest > 0.5 or (rest == 0.5 and whole % 2 == 1):
        whole += 1
    if whole == 256:
        whole = 128
        exponent += 1
    return sign | ((exponent - 1 + 127) << 7) | (whole - 128)


class NormalizerTests(unittest.TestCase):

    def test_leading_zeros(self):
        self.assertEqual(model.leading_zeros(1), 19)
        self.assertEqual(model.leading_zeros(2048), 8)
        self.assertEqual(model.leading_zeros((1 << 20) - 1), 0)

    def test_reciprocal_error(self):
        # chord sag, table rounding and the truncated slope product add up
        # to less than 2.5 LSB of U1.16
        worst = 0.0
        for normalized in range(1 << 19, 1 << 20):
            zeros, recip = model.reciprocal(normalized)
            self.assertEqual(zeros, 0)
            self.assertLessEqual(recip, 65536)
            worst = max(worst, abs(recip - 2.0 ** 35 / normalized))
        self.assertLess(worst, 2.5)
        self.assertEqual(model.reciprocal(1 << 19), (0, 65536))
        self.assertEqual(model.reciprocal(2048), (8, 65536))

    def test_reciprocal_truncates_chord(self):
        # 3000 << 8 has index 59 and offset 2048, 239 * 2048 / 4096 = 119.5
        self.assertEqual(model.reciprocal(3000), (8, 44859 - 119))

    def test_ties_round_to_even(self):
        # zeros = 37 and recip = 1 make the result the accumulator itself
        cases = [(256, 0x4380), (257, 0x4380), (258, 0x4381), (259, 0x4382),
                 (511, 0x4400), (513, 0x4400), (514, 0x4400), (515, 0x4401), (518, 0x4402),
                 (-257, 0xC380), (-259, 0xC382), (5, 0x40A0), (1, 0x3F80), (0, 0x0000)]
        for accumulator, code in cases:
            self.assertEqual(model.bf16_round(accumulator, 37, 1), code, accumulator)

    def test_rounding_against_float(self):
        rng = random.Random(11)
        for _ in range(20000):
            row_sum = rng.randint(2048, (1 << 20) - 1)
            accumulator = rng.randint(-(1 << 31), (1 << 31) - 1) >> rng.randint(0, 30)
            zeros, recip = model.reciprocal(row_sum)
            exact = abs(accumulator) * recip * 2.0 ** (zeros - 37)
            expected = bf16_nearest_even(-exact if accumulator < 0 else exact)
            self.assertEqual(model.bf16_round(accumulator, zeros, recip), expected)

    def test_zero_row_sum(self):
        self.assertEqual(model.normalize_row(0, [5] * 64), [0] * 64)

    def test_bf16_decode(self):
        self.assertEqual(model.bf16_to_float(0x3F80), 1.0)
        self.assertEqual(model.bf16_to_float(0xC380), -256.0)
        self.assertEqual(model.bf16_to_float(0x4051), 3.265625)


# ----------------------------------------------------------------------------
# Key schedule and masks
# ----------------------------------------------------------------------------

class ScheduleTests(unittest.TestCase):

    def test_schedule_full_window(self):
        sinks = list(range(16))
        self.assertEqual(model.key_schedule(0, 128), list(range(8)))
        self.assertEqual(model.key_schedule(8, 128), sinks)
        self.assertEqual(model.key_schedule(120, 128), sinks + list(range(16, 128)))
        self.assertEqual(model.key_schedule(136, 128), sinks + list(range(16, 144)))
        self.assertEqual(model.key_schedule(144, 128), sinks + list(range(17, 152)))
        self.assertEqual(len(model.key_schedule(144, 128)), 151)
        self.assertEqual(len(model.key_schedule(1000, 128)), 151)

    def test_schedule_window_one(self):
        sinks = list(range(16))
        self.assertEqual(model.key_schedule(0, 1), list(range(8)))
        self.assertEqual(model.key_schedule(8, 1), sinks)
        self.assertEqual(model.key_schedule(120, 1), sinks + list(range(120, 128)))
        self.assertEqual(model.key_schedule(136, 1), sinks + list(range(136, 144)))
        self.assertEqual(model.key_schedule(144, 1), sinks + list(range(144, 152)))

    def test_diagonal_masks(self):
        self.assertEqual([mask for _, mask in model.block_schedule(0, 128)],
                         [0x00, 0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F])
        self.assertEqual([mask for _, mask in model.block_schedule(8, 128)],
                         [0x00] * 8 + [0x00, 0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F])

    def test_far_edge_masks(self):
        schedule = dict(model.block_schedule(144, 128))
        self.assertEqual([schedule[key] for key in range(16)], [0] * 16)
        self.assertEqual([schedule[key] for key in range(17, 25)],
                         [0xFE, 0xFC, 0xF8, 0xF0, 0xE0, 0xC0, 0x80, 0x00])
        self.assertEqual(schedule[151], 0x7F)

        schedule = dict(model.block_schedule(200, 128))
        self.assertEqual([schedule[key] for key in range(16)], [0] * 16)
        self.assertEqual(schedule[73], 0xFE)

        schedule = dict(model.block_schedule(136, 1))
        self.assertEqual([schedule[key] for key in range(16)], [0] * 16)
        self.assertEqual([schedule[key] for key in range(136, 144)],
                         [0xFF & ~(1 << row) for row in range(8)])

    def test_unmasked_keys_are_the_visible_keys(self):
        for window in (1, 2, 7, 8, 9, 37, 120, 127, 128):
            for p0 in range(0, 320, 8):
                schedule = model.block_schedule(p0, window)
                keys = [key for key, _ in schedule]
                self.assertEqual(len(keys), len(set(keys)))
                for row in range(8):
                    seen = [key for key, mask in schedule if not (mask >> row) & 1]
                    self.assertEqual(sorted(seen), model.visible_keys(p0 + row, window), (window, p0, row))


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

class StreamTests(unittest.TestCase):

    def test_ingress_order(self):
        rng = random.Random(3)
        queries, keys, values = random_sequence(rng, 16, (3, 8), (1, 14))
        beats = model.ingress_beats(queries, keys, values)
        self.assertEqual(len(beats), 1 + 2 * (32 + 8 * 8))
        self.assertEqual(beats[0], (0, model.PKT_START, 1))

        block = beats[97:193]
        self.assertEqual([tuser for _, tuser, _ in block[:32]], [model.PKT_QUERY] * 32)
        self.assertEqual([index for index, (_, _, tlast) in enumerate(block) if tlast],
                         [31] + [31 + 4 * index for index in range(1, 17)])
        self.assertEqual([tuser for _, tuser, _ in block[32:40]], [model.PKT_KEY] * 4 + [model.PKT_VALUE] * 4)

        # row 3 of block 1, beat 2, element 5
        data = block[4 * 3 + 2][0]
        self.assertEqual((data >> 40) & 0xFF, queries[8 + 3][32 + 5])
        # value of key 13, beat 3, element 15
        data = block[32 + 5 * 8 + 4 + 3][0]
        self.assertEqual(data >> 120, values[13][63])

    def test_output_layout(self):
        rng = random.Random(4)
        queries, keys, values = random_sequence(rng, 16, (3, 8), (1, 14))
        codes = model.attention_codes(queries, keys, values, 128)
        beats = model.output_beats(queries, keys, values, 128)
        self.assertEqual(len(beats), 256)
        self.assertEqual([index for index, (_, tlast) in enumerate(beats) if tlast], [127, 255])

        # position 10, outputs 4 * 7 + 2
        data = beats[128 + 2 * 16 + 7][0]
        self.assertEqual((data >> 32) & 0xFFFF, codes[10][30])

    def test_drain_words(self):
        accumulators = [-1 - index for index in range(64)]
        words = model.drain_words(1234, accumulators)
        self.assertEqual(len(words), 33)
        self.assertEqual(words[0], 1234)
        self.assertEqual(words[1], (0xFFFFFFFE << 32) | 0xFFFFFFFF)
        self.assertEqual(words[32] >> 32, (-64) & 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Against float64
# ----------------------------------------------------------------------------

class FloatTests(unittest.TestCase):
    """The bit-exact result stays within 1% of the largest value magnitude seen
    by the row plus one BF16 step of the result. The 6-bit score fraction alone
    can move a weight by 1.1% relative to another."""

    def check_sequence(self, queries, keys, values, window):
        codes = model.attention_codes(queries, keys, values, window)
        reference = model.reference_attention(queries, keys, values, window)
        for position, row in enumerate(reference):
            largest = max(abs(model.fp8_to_float(values[key][element]))
                          for key in model.visible_keys(position, window) for element in range(64))
            for element, expected in enumerate(row):
                result = model.bf16_to_float(codes[position][element])
                tolerance = 0.01 * largest + 2.0 ** -7 * abs(expected)
                self.assertLessEqual(abs(result - expected), tolerance, (position, element))

    def test_random_full_window(self):
        rng = random.Random(5)
        self.check_sequence(*random_sequence(rng, 48, (3, 8), (1, 14)), 128)

    def test_random_short_window(self):
        rng = random.Random(6)
        self.check_sequence(*random_sequence(rng, 64, (3, 8), (1, 14)), 9)

    def test_random_bytes(self):
        rng = random.Random(7)
        queries, keys, values = ([[rng.randrange(256) for _ in range(64)] for _ in range(24)] for _ in range(3))
        self.check_sequence(queries, keys, values, 37)


if __name__ == "__main__":
    unittest.main()
