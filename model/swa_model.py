# ----------------------------------------------------------------------------
# swa_model.py : bit-exact reference model of the attention engine
# ----------------------------------------------------------------------------

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from swa_tables import EXP2_TABLE, RECIP_BASE, RECIP_SLOPE  # noqa: E402

HEAD_DIM = 64
ROWS = 8
SINKS = 16
WINDOW_MAX = 128

SCORE_FRAC = 18
MAX_FLOOR = -(1 << 24)
SUM_W = 20
ACC_W = 32
SHIFT_MAX = 63
WEIGHT_CUTOFF = 12

PKT_START = 0
PKT_QUERY = 1
PKT_KEY = 2
PKT_VALUE = 3

BEATS_PER_ROW = HEAD_DIM // 16
QUERY_BEATS = ROWS * BEATS_PER_ROW
OUTPUT_BEATS_PER_ROW = HEAD_DIM // 4


# ----------------------------------------------------------------------------
# FP8 E4M3
# ----------------------------------------------------------------------------

def is_nan(byte):
    return (byte & 0x7F) == 0x7F


def decode_fp8(byte):
    """Return (sign, significand, exponent) with value (-1)^sign * sig * 2^(exp - 10)."""
    if is_nan(byte):
        return 0, 0, 1
    sign = (byte >> 7) & 1
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if exponent == 0:
        return sign, mantissa, 1
    return sign, 8 + mantissa, exponent


def fp8_to_float(byte):
    sign, significand, exponent = decode_fp8(byte)
    value = math.ldexp(significand, exponent - 10)
    return -value if sign else value


# ----------------------------------------------------------------------------
# Score
# ----------------------------------------------------------------------------

def product(query_byte, key_byte):
    """Signed product of two FP8 elements in units of 2^-18."""
    sign_q, sig_q, exp_q = decode_fp8(query_byte)
    sign_k, sig_k, exp_k = decode_fp8(key_byte)
    magnitude = (sig_q * sig_k) << (exp_q + exp_k - 2)
    return -magnitude if sign_q ^ sign_k else magnitude


def score(query, key):
    """Exact dot product of two 64-element rows, 43-bit signed, 18 fraction bits."""
    total = sum(product(q, k) for q, k in zip(query, key, strict=True))
    assert -(1 << 42) <= total < (1 << 42)
    return total


def score_integer(total):
    return total >> SCORE_FRAC


def score_frac6(total):
    return (total >> (SCORE_FRAC - 6)) & 0x3F


# ----------------------------------------------------------------------------
# Online softmax
# ----------------------------------------------------------------------------

def softmax_step(max_old, sum_old, total, masked, first):
    """One key of one row: returns (max_new, sum_new, shift, weight)."""
    if first:
        max_old = MAX_FLOOR
        sum_old = 0

    if masked:
        return max_old, sum_old, 0, 0

    integer = score_integer(total)
    max_new = max(max_old, integer)
    shift = min(max_new - max_old, SHIFT_MAX)
    excess = max_new - integer
    if excess >= WEIGHT_CUTOFF:
        weight = 0
    else:
        weight = EXP2_TABLE[score_frac6(total)] >> excess

    sum_new = (sum_old >> shift) + weight
    assert 0 <= sum_new < (1 << SUM_W)
    return max_new, sum_new, shift, weight


# ----------------------------------------------------------------------------
# Weight times value and accumulators
# ----------------------------------------------------------------------------

def weighted_value(weight, value_byte):
    """Weight (U1.11) times an FP8 value in accumulator units of 2^-13."""
    sign, significand, exponent = decode_fp8(value_byte)
    magnitude = weight * significand
    if exponent >= 8:
        magnitude <<= exponent - 8
    else:
        magnitude >>= 8 - exponent
    return -magnitude if sign else magnitude


def accumulate(accumulators, shift, weight, value, first):
    """All 64 accumulators of one row after one key."""
    if first:
        accumulators = [0] * HEAD_DIM
    result = []
    for old, value_byte in zip(accumulators, value, strict=True):
        new = (old >> shift) + weighted_value(weight, value_byte)
        assert -(1 << (ACC_W - 1)) <= new < (1 << (ACC_W - 1))
        result.append(new)
    return result


# ----------------------------------------------------------------------------
# Normalizer
# ----------------------------------------------------------------------------

def leading_zeros(row_sum):
    return SUM_W - row_sum.bit_length()


def reciprocal(row_sum):
    """Returns (lz, r) with r the U1.16 chord reciprocal of the normalized row sum."""
    zeros = leading_zeros(row_sum)
    normalized = row_sum << zeros
    index = (normalized >> 12) & 0x7F
    offset = normalized & 0xFFF
    return zeros, RECIP_BASE[index] - ((RECIP_SLOPE[index] * offset) >> 12)


def bf16_round(accumulator, zeros, recip):
    """BF16 of accumulator * recip * 2^(zeros - 37), round to nearest even."""
    sign = 1 if accumulator < 0 else 0
    scaled = abs(accumulator) * recip
    if scaled == 0:
        return 0x0000

    top = scaled.bit_length() - 1
    if top <= 7:
        mantissa = (scaled << (7 - top)) & 0x7F
    else:
        mantissa = (scaled >> (top - 7)) & 0x7F
        guard = (scaled >> (top - 8)) & 1
        sticky = (scaled & ((1 << (top - 8)) - 1)) != 0
        if guard and (sticky or (mantissa & 1)):
            mantissa += 1

    exponent = top + zeros - 37 + 127
    if mantissa == 0x80:
        mantissa = 0
        exponent += 1
    assert 1 <= exponent <= 254
    return (sign << 15) | (exponent << 7) | mantissa


def normalize_row(row_sum, accumulators):
    """64 BF16 codes of one row."""
    if row_sum == 0:
        return [0x0000] * HEAD_DIM
    zeros, recip = reciprocal(row_sum)
    return [bf16_round(value, zeros, recip) for value in accumulators]


def bf16_to_float(code):
    sign = (code >> 15) & 1
    exponent = (code >> 7) & 0xFF
    mantissa = code & 0x7F
    if exponent == 0:
        value = math.ldexp(mantissa, -133)
    else:
        value = math.ldexp(128 + mantissa, exponent - 134)
    return -value if sign else value


# ----------------------------------------------------------------------------
# Key schedule and masks
# ----------------------------------------------------------------------------

def key_schedule(p0, window):
    """Keys of the block at p0 in issue order: sinks, then window keys."""
    sinks = list(range(0, min(SINKS - 1, p0 + ROWS - 1) + 1))
    window_keys = list(range(max(SINKS, p0 - window + 1), p0 + ROWS))
    return sinks + window_keys


def is_masked(p0, row, key, window):
    if key > p0 + row:
        return True
    return SINKS <= key < p0 + row - window + 1


def mask_vector(p0, key, window):
    """Per-row mask of one key, row r in bit r, 1 = masked."""
    return sum(1 << row for row in range(ROWS) if is_masked(p0, row, key, window))


def block_schedule(p0, window):
    """List of (key, mask vector) in issue order."""
    return [(key, mask_vector(p0, key, window)) for key in key_schedule(p0, window)]


# ----------------------------------------------------------------------------
# Block and stream
# ----------------------------------------------------------------------------

def check_sequence(queries, keys, values):
    length = len(queries)
    assert length > 0 and length % ROWS == 0
    assert len(keys) == length and len(values) == length
    for row in (*queries, *keys, *values):
        assert len(row) == HEAD_DIM and all(0 <= byte <= 0xFF for byte in row)


def row_state(query, keys, values, schedule, row):
    """Row sum and accumulators of one row after every key of its block."""
    running_max = MAX_FLOOR
    row_sum = 0
    accumulators = [0] * HEAD_DIM
    for order, (key, mask) in enumerate(schedule):
        first = order == 0
        masked = bool((mask >> row) & 1)
        total = score(query, keys[key])
        running_max, row_sum, shift, weight = softmax_step(running_max, row_sum, total, masked, first)
        accumulators = accumulate(accumulators, shift, weight, values[key], first)
    return row_sum, accumulators


def block_state(queries, keys, values, p0, window):
    """(row sum, accumulators) of rows 0..7 of the block at p0."""
    schedule = block_schedule(p0, window)
    return [row_state(queries[p0 + row], keys, values, schedule, row) for row in range(ROWS)]


def drain_words(row_sum, accumulators):
    """Word 0 is the row sum, word i holds accumulators 2i-1 and 2i-2."""
    mask = (1 << ACC_W) - 1
    words = [row_sum]
    for pair in range(HEAD_DIM // 2):
        low = accumulators[2 * pair] & mask
        high = accumulators[2 * pair + 1] & mask
        words.append((high << ACC_W) | low)
    return words


def attention_codes(queries, keys, values, window):
    """BF16 codes of every position, one list of 64 per position."""
    check_sequence(queries, keys, values)
    assert 1 <= window <= WINDOW_MAX
    codes = []
    for p0 in range(0, len(queries), ROWS):
        for row_sum, accumulators in block_state(queries, keys, values, p0, window):
            codes.append(normalize_row(row_sum, accumulators))
    return codes


def pack_bytes(row, start, count):
    return sum(byte << (8 * offset) for offset, byte in enumerate(row[start:start + count]))


def row_beats(row, packet):
    """Four 128-bit beats of one 64-byte row, tlast on the last."""
    return [(pack_bytes(row, 16 * index, 16), packet, int(index == BEATS_PER_ROW - 1))
            for index in range(BEATS_PER_ROW)]


def ingress_beats(queries, keys, values):
    """Ingress stream as (tdata, tuser, tlast), starting with START."""
    check_sequence(queries, keys, values)
    beats = [(0, PKT_START, 1)]
    for p0 in range(0, len(queries), ROWS):
        query_data = [data for row in range(ROWS) for data, _, _ in row_beats(queries[p0 + row], PKT_QUERY)]
        beats += [(data, PKT_QUERY, int(index == QUERY_BEATS - 1)) for index, data in enumerate(query_data)]

        for key in range(p0, p0 + ROWS):
            beats += row_beats(keys[key], PKT_KEY)
            beats += row_beats(values[key], PKT_VALUE)
    return beats


def output_beats(queries, keys, values, window):
    """Output stream as (tdata, tlast), 128 beats per block."""
    beats = []
    codes = attention_codes(queries, keys, values, window)
    for position, row in enumerate(codes):
        last_row = position % ROWS == ROWS - 1
        for index in range(OUTPUT_BEATS_PER_ROW):
            data = sum(code << (16 * lane) for lane, code in enumerate(row[4 * index:4 * index + 4]))
            beats.append((data, int(last_row and index == OUTPUT_BEATS_PER_ROW - 1)))
    return beats


# ----------------------------------------------------------------------------
# Floating-point reference
# ----------------------------------------------------------------------------

def visible_keys(position, window):
    """Keys seen by one position: the sinks and the window that ends at it."""
    return [key for key in range(position + 1) if key < SINKS or key > position - window]


def reference_attention(queries, keys, values, window):
    """Base-2 softmax attention in float64, one list of 64 per position."""
    outputs = []
    for position, query in enumerate(queries):
        seen = visible_keys(position, window)
        query_values = [fp8_to_float(byte) for byte in query]
        scores = []
        for key in seen:
            key_values = [fp8_to_float(byte) for byte in keys[key]]
            scores.append(math.fsum(q * k for q, k in zip(query_values, key_values)))
        peak = max(scores)
        weights = [2.0 ** (value - peak) for value in scores]
        total = math.fsum(weights)
        row = []
        for element in range(HEAD_DIM):
            row.append(math.fsum(weight * fp8_to_float(values[key][element])
                                 for weight, key in zip(weights, seen)) / total)
        outputs.append(row)
    return outputs
