#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py : ingress and expected output vectors for the testbench
# ----------------------------------------------------------------------------
"""Writes tests/cases/<case>_{header,ingress,output}.hex from the reference model.

Usage: python3 model/gen_vectors.py [--check]
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import swa_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

NAN = 0x7F
NEGATIVE_NAN = 0xFF
LARGEST = 0x7E
NEGATIVE_LARGEST = 0xFE
ONE = 0x38


def random_fp8(rng, low, high):
    exponent = rng.randint(low, high)
    return (rng.randint(0, 1) << 7) | (exponent << 3) | rng.randint(0, 7)


def random_rows(rng, length, low, high):
    return [[random_fp8(rng, low, high) for _ in range(model.HEAD_DIM)] for _ in range(length)]


# ----------------------------------------------------------------------------
# Sequences
# ----------------------------------------------------------------------------

def full_window_sequence():
    rng = random.Random(0x5357_0128)
    length = 48
    queries = random_rows(rng, length, 1, 6)
    keys = random_rows(rng, length, 1, 6)
    values = random_rows(rng, length, 0, 15)

    # Elements 62 and 63 of the queries are zero except in the rows below,
    # so the extreme keys there steer only those rows.
    for query in queries:
        query[62] = 0x00
        query[63] = 0x00

    # row 47: max rises on every sink, shifts of 1 to 63
    queries[47] = [0x00] * 63 + [ONE]
    for key in range(16):
        keys[key][63] = 0x40 + 4 * key

    # 448 x 448, and a key far below the max
    queries[21][62] = LARGEST
    keys[21][62] = LARGEST
    queries[30][62] = LARGEST
    keys[30][62] = NEGATIVE_LARGEST

    # NaN read as zero
    queries[5][10] = NAN
    queries[44][0] = NEGATIVE_NAN
    keys[20][7] = NEGATIVE_NAN
    keys[3][33] = NAN
    values[33][40] = NAN
    values[2][0] = NEGATIVE_NAN

    # extreme and tiny values
    values[25][0:4] = [LARGEST, NEGATIVE_LARGEST, 0x01, 0x81]
    values[9][5] = 0x80
    values[40][0:8] = [NEGATIVE_LARGEST] * 8

    return queries, keys, values, 128


def short_window_sequence():
    rng = random.Random(0x5357_0037)
    length = 64
    queries = random_rows(rng, length, 0, 7)
    keys = random_rows(rng, length, 0, 7)
    values = random_rows(rng, length, 0, 15)

    # three rows with scores hundreds apart, for shifts of 32 and more
    for query in queries:
        query[0] = 0x00
    for position in (50, 51, 58):
        queries[position][0] = LARGEST

    return queries, keys, values, 37


CASES = {
    "full_window": full_window_sequence,
    "short_window": short_window_sequence,
}


# ----------------------------------------------------------------------------
# File contents
# ----------------------------------------------------------------------------

def render_case(queries, keys, values, window):
    ingress = model.ingress_beats(queries, keys, values)
    output = model.output_beats(queries, keys, values, window)

    header = [len(queries), window, len(ingress), len(output)]
    header_text = "".join(f"{word:08x}\n" for word in header)
    ingress_text = "".join(f"{tuser:x}{tlast:x}{tdata:032x}\n" for tdata, tuser, tlast in ingress)
    output_text = "".join(f"{tlast:x}{tdata:016x}\n" for tdata, tlast in output)
    return {"header": header_text, "ingress": ingress_text, "output": output_text}


def main():
    check = "--check" in sys.argv[1:]
    stale = 0
    for name, build in CASES.items():
        for kind, text in render_case(*build()).items():
            path = CASES_DIR / f"{name}_{kind}.hex"
            if check:
                if not path.exists() or path.read_text() != text:
                    print(f"{path} differs from its generator")
                    stale += 1
                continue
            path.write_text(text)
            print(f"wrote {path}")
    if check and stale == 0:
        print(f"{CASES_DIR} matches its generator")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
