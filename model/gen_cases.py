#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : generates the test cases in tests/cases/
# =============================================================================

import math
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from abw_model import (Batch, bf16_from_float, fp32_from_float, fp32_value, run_batch, token_entry,
                       total_tokens, unmasked)
from abw_model.engine import dot, pack_fields

HEAD_DIM   = 64
CASES_DIR  = Path(__file__).resolve().parents[1] / "tests" / "cases"


# =============================================================================
# Random data
# =============================================================================

def random_bf16(rng, low_exponent, high_exponent):
    sign = rng.getrandbits(1)
    exponent = 127 + rng.randint(low_exponent, high_exponent)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def bf16_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits << 16))[0]


def ends_from_lengths(lengths):
    ends = []
    for length in lengths:
        ends.append((ends[-1] if ends else 0) + length)
    return ends


def random_batch(rng, ends):
    total = total_tokens(ends)
    tokens = max(16, (total + 15) // 16 * 16)

    # q arrives pre-scaled, so it is kept smaller than k
    q = [[random_bf16(rng, -3, 0) for _ in range(HEAD_DIM)] for _ in range(tokens)]
    k = [[random_bf16(rng, -3, 1) for _ in range(HEAD_DIM)] for _ in range(tokens)]
    do = [[random_bf16(rng, -3, 3) for _ in range(HEAD_DIM)] for _ in range(tokens)]
    v = [[random_bf16(rng, -3, 3) for _ in range(HEAD_DIM)] for _ in range(tokens)]
    d = [fp32_from_float(rng.uniform(-2.0, 2.0)) for _ in range(tokens)]
    lse = [fp32_from_float(rng.uniform(-4.0, 4.0)) for _ in range(tokens)]
    batch = Batch(ends=ends, q=q, do=do, k=k, v=v, lse=lse, d=d)
    set_row_lse(rng, batch, range(total))
    return batch


def set_row_lse(rng, batch, rows):
    """LSE a little above the row's largest score, so that P is mostly in (0, 1]."""
    for query in rows:
        query_entry = token_entry(batch.ends, query)
        scores = []
        for key in range(query + 1):
            if unmasked(query_entry, token_entry(batch.ends, key)):
                products = [bf16_float(a) * bf16_float(b) for a, b in zip(batch.q[query], batch.k[key])]
                score = math.fsum(products) if all(map(math.isfinite, products)) else math.nan
                if math.isfinite(score):
                    scores.append(score)
        largest = max(scores) if scores else 0.0
        batch.lse[query] = fp32_from_float(largest + rng.uniform(0.0, 1.0))


# =============================================================================
# Cases
# =============================================================================

def case_workload(rng):
    return random_batch(rng, ends_from_lengths([13, 40, 0, 7, 1, 25, 19]))


def case_masks(rng):
    return random_batch(rng, ends_from_lengths([3, 30, 1, 42]))


def case_short_seqs(rng):
    return random_batch(rng, ends_from_lengths([1] * 20 + [2, 3, 4, 5, 3, 2, 5, 4]))


def case_long_batch(rng):
    lengths = [1] * 256
    for position, length in [(17, 9), (60, 5), (101, 12), (150, 3), (201, 7), (255, 14)]:
        lengths[position] = length
    return random_batch(rng, ends_from_lengths(lengths))


def case_tile_small(rng):
    return random_batch(rng, ends_from_lengths([16]))


def case_fp_special(rng):
    batch = random_batch(rng, ends_from_lengths([14]))
    q, k, do = batch.q, batch.k, batch.do

    # columns reserved for the special rows
    for row in q:
        for column in (4, 10, 11, 12, 13, 14, 15, 16):
            row[column] = 0
    for row in (1, 4, 5, 6):
        q[row] = [0] * HEAD_DIM
    for row in (10, 11, 12):
        q[row] = [0] * HEAD_DIM

    # NaN and infinite operands
    q[2][3] = 0x7FC0
    q[9][0] = 0x7F80
    k[3][0] = 0x0000
    do[0][7] = 0x7F80
    for key in range(16):
        k[key][4] = 0
    k[5][4] = 0x7180
    k[6][4] = 0xF180
    q[8][4] = 0x7180

    # ties in the sum: 1 plus 0.5, 1, 1.5, 2.5 or 3.5 units in the last place
    q[10][10] = 0x3F80
    q[10][11] = 0x3380
    multipliers = [0x3F80, 0x4040, 0x3FC0, 0x3F00, 0x40A0, 0x4000, 0x40E0]
    for key in range(16):
        k[key][10] = 0xBF80 if key % 3 == 2 else 0x3F80
        k[key][11] = multipliers[key % len(multipliers)]

    # products and sums at the bottom of the normal range
    q[11][12] = 0x2080
    q[11][13] = 0xA080
    for key in range(16):
        k[key][12], k[key][13] = [(0x2000, 0x1FC0), (0x1F80, 0), (0x1F00, 0), (0x2000, 0x1F80)][key % 4]

    # sums that overflow, reach the top of the range or cancel
    for column in (14, 15, 16):
        q[12][column] = 0x5F80
    for key in range(16):
        k[key][14], k[key][15], k[key][16] = [(0x5F40, 0x5F40, 0x5F40),
                                               (0x5F40, 0, 0),
                                               (0x5F40, 0xDF40, 0x3F80)][key % 3]

    # exp2 arguments at and beyond both limits
    special_lse = {1:  0xC2FF0000,
                   3:  0xC3480000,
                   4:  0xC2FFFFFE,
                   5:  0x42FC0000,
                   6:  0x42FC0001,
                   7:  0x43960000,
                   8:  0x40800000,
                   10: 0x3FC00000,
                   11: 0x00000000,
                   12: 0x7F400000}
    set_row_lse(rng, batch, [row for row in range(14) if row not in special_lse])
    for row, value in special_lse.items():
        batch.lse[row] = value

    # t = +0 against P = +inf, and NaN or infinite D
    do[3] = [0] * HEAD_DIM
    batch.d[3] = 0
    batch.d[9] = 0x7F800000
    batch.d[13] = 0x7FC00000

    # padding tokens carry NaN to show masking
    q[14] = [0x7FC0] * HEAD_DIM
    k[15][3] = 0x7FC0
    batch.lse[15] = 0x7FC00000
    return batch


# =============================================================================
# Wide-range case
# =============================================================================

# Every key of an episode row holds the same constant in each column, so all
# its keys give the same S and dP, whichever lane their slots land in.
COLUMN_SCALES = [0x3F80, 0x3F81, 0x1F80]
ONE, LONG, TINY = range(3)

WIDE_EXPONENT  = 70
WIDE_SEQUENCES = [48, 40, 3, 1, 6]

# dP - D of the rows that check the post multiply. With P = 1, the value
# 1 + 2^-8 + 2^-16 rounds up only because of bit 14 of the significand product.
POST_TIE = 0x3F808080


def episode_rounding_carry():
    """2^20 less a far smaller term rounds back up to 2^20."""
    return [(ONE, 2.0 ** 20), (ONE, -2.0 ** -10)]


def episode_tie_carry():
    """An all-ones significand plus half an ulp rounds up into the exponent."""
    return [(ONE, 2.0 ** 20), (ONE, -2.0 ** -4), (ONE, 2.0 ** -5)]


def episode_sum_underflow():
    """Two products near 2^-120 cancel to 2^-134, which flushes to +0."""
    return [(LONG, (1 + 2.0 ** -7) * 2.0 ** -120), (ONE, -(1 + 2.0 ** -6) * 2.0 ** -120)]


def episode_cancellation(depth):
    """-2^10 is left after depth + 1 leading zeros."""
    return [(ONE, 2.0 ** (10 + depth)), (ONE, -2.0 ** 10), (ONE, -2.0 ** (10 + depth))]


def episode_sticky_tie():
    """A term 19 binades down is a tie with a clear sticky bit, rounded to even."""
    return [(ONE, 2.0 ** 20), (ONE, 2.0 * (1 + 2.0 ** -5))]


def episode_product_underflow():
    """2^-70 x 2^-64 underflows to zero and leaves 2^10."""
    return [(ONE, 2.0 ** 10), (TINY, 2.0 ** -70)]


def episode_row(episode):
    row = [0] * HEAD_DIM
    column = -1
    for scale, value in episode:
        column += 1
        while column % len(COLUMN_SCALES) != scale:
            column += 1
        row[column] = bf16_from_float(value)
    return row


def episode_for(index, token):
    episodes = [episode_rounding_carry(),
                episode_tie_carry(),
                episode_sum_underflow(),
                episode_cancellation(24),
                episode_cancellation(22),
                episode_sticky_tie(),
                episode_product_underflow(),
                episode_cancellation(1 + token % 21)]
    return episodes[index % len(episodes)]


def case_fp_wide(rng):
    batch = random_batch(rng, ends_from_lengths(WIDE_SEQUENCES))
    total = total_tokens(batch.ends)
    random_tokens = range(batch.ends[0], batch.ends[1])
    constants = [COLUMN_SCALES[d % len(COLUMN_SCALES)] for d in range(HEAD_DIM)]

    # The episode of a row turns with its block, so that over the full blocks
    # every tile row gets each episode as S and as dP.
    for token in range(total):
        if token in random_tokens:
            continue
        block, local = divmod(token, 8)
        tile_row, row = divmod(local, 2)
        index = 2 * block + row + tile_row
        batch.k[token] = list(constants)
        batch.v[token] = list(constants)
        batch.q[token] = episode_row(episode_for(index, token))
        batch.do[token] = episode_row(episode_for(index + 4, token))

    # random operands over 2^-70 to 2^70, and sums of near-cancelling pairs
    for token in random_tokens:
        batch.q[token] = [random_bf16(rng, -WIDE_EXPONENT, WIDE_EXPONENT) for _ in range(HEAD_DIM)]
        batch.k[token] = [random_bf16(rng, -WIDE_EXPONENT, WIDE_EXPONENT) for _ in range(HEAD_DIM)]
        batch.do[token] = [random_bf16(rng, -20, 20) for _ in range(HEAD_DIM)]
        batch.v[token] = [random_bf16(rng, -20, 20) for _ in range(HEAD_DIM)]
        for d in range(1, HEAD_DIM, 2):
            batch.v[token][d] = batch.v[token][d - 1]
            batch.do[token][d] = batch.do[token][d - 1] ^ 0x8000 ^ rng.getrandbits(1)

    # LSE and D equal to one element's S and dP, so an error of one ulp shows
    for query in range(total):
        keys = [key for key in range(query + 1)
                if unmasked(token_entry(batch.ends, query), token_entry(batch.ends, key))]
        scores = [(fp32_value(dot(batch.q[query], batch.k[key])), key) for key in keys]
        finite = [(score, key) for score, key in scores if score is not None]
        if not finite:
            continue
        key = max(finite)[1]
        batch.lse[query] = dot(batch.q[query], batch.k[key])
        gradient = dot(batch.do[query], batch.v[key])
        if fp32_value(gradient) is not None:
            batch.d[query] = gradient

    # one row in tile row 1 of each block checks the post multiply
    for token in range(3, batch.ends[0], 8):
        batch.do[token] = [0] * HEAD_DIM
        batch.d[token] = POST_TIE ^ 0x80000000
    return batch


CASES = [
    ("workload",   101, case_workload),
    ("masks",      102, case_masks),
    ("short_seqs", 103, case_short_seqs),
    ("long_batch", 104, case_long_batch),
    ("fp_special", 105, case_fp_special),
    ("tile_small", 106, case_tile_small),
    ("fp_wide",    107, case_fp_wide),
]


# =============================================================================
# Output
# =============================================================================

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(name, batch):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    records = run_batch(batch)
    tokens = len(batch.q)

    write_hex(folder / "info.hex", [total_tokens(batch.ends), len(records), tokens, len(batch.ends)], 8)
    write_hex(folder / "config.hex", batch.ends, 8)
    for label, values in [("q", batch.q), ("do", batch.do), ("k", batch.k), ("v", batch.v)]:
        write_hex(folder / f"{label}.hex", [pack_fields(row, 16) for row in values], 256)
    write_hex(folder / "lse.hex", batch.lse, 8)
    write_hex(folder / "d.hex", batch.d, 8)
    write_hex(folder / "fd.hex", [record.descriptor for record in records], 16)
    write_hex(folder / "hdr.hex", [word for record in records for word in record.header], 16)
    write_hex(folder / "dr.hex", [beat for record in records for beat in record.drain], 32)

    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{name:12s} tokens {total_tokens(batch.ends):5d}  padded {tokens:5d}  "
          f"sequences {len(batch.ends):3d}  pairs {len(records):3d}  bytes {size:8d}")


def main():
    selected = sys.argv[1:]
    for name, seed, build in CASES:
        if selected and name not in selected:
            continue
        write_case(name, build(random.Random(seed)))


if __name__ == "__main__":
    main()
