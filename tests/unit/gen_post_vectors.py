#!/usr/bin/env python3
# =============================================================================
# gen_post_vectors.py : writes the post unit vectors
# =============================================================================
"""Generates tests/cases/unit_post/*.hex from the reference model.

A group is the post work of one pair in one tile: 16 accumulators, the mask
and the LSE and D of the tile's two rows. Every line holds one value in
hexadecimal at a fixed width, most significant digit first, as $readmemh
reads it.

File          Lines     Bits  Content
info.hex      1         32    groups G
state.hex     G         136   mask [135:128], D row 1 [127:96], D row 0 [95:64],
                              LSE row 1 [63:32], LSE row 0 [31:0]
acc.hex       16 G      32    accumulator a of group g on line 16g+a
expect.hex    16 G      16    P of elements 0 to 7, then dS of elements 0 to 7

The special groups come first, then the random groups. Run with no argument
for the committed set. --groups and --out write a larger set elsewhere, for
example 8000 random groups under build/.
"""

import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from abw_model.fp import EXP2_TABLE, exp2_bf16, fp32_sub, mul_bf16  # noqa: E402

SEED           = 20261224
RANDOM_GROUPS  = 1536
ELEMENTS       = 8


# =============================================================================
# Value sources
# =============================================================================

FP32_SPECIALS = [
    0x00000000, 0x80000000,             # zeros
    0x00000001, 0x807FFFFF,             # subnormals, read as zero
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001, # NaNs
    0x7F7FFFFF, 0xFF7FFFFF,             # largest
    0x00800000, 0x80800000,             # smallest normal
    0x3F800000, 0xBF800000,             # one
    0x3F800001, 0x33800000, 0xB3800000,
    0x40000000, 0x3F000000, 0x7F000000,
    0x43000000, 0x42FFFFFF,             # exp2 upper limit and just below
    0xC2FC0000, 0xC2FC0001, 0xC2FE0000, # exp2 lower limit, just past it, -127
    0x42FE0000, 0xC2FBFFFF,
]


def fp32_bits(number):
    return struct.unpack(">I", struct.pack(">f", number))[0]


def random_normal(rng, low_exponent, high_exponent):
    sign = rng.getrandbits(1)
    exponent = 127 + rng.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def exp2_rounding_edges():
    """Offsets x = f / 65536 whose exp2 mantissa is an exact tie or carries."""
    ties = []
    carries = []
    for part in range(65536):
        residue = part & 4095
        linear = (residue * 45426) >> 16
        quadratic = (((residue * residue) >> 16) * 15743) >> 16
        product = EXP2_TABLE[part >> 12] * (65536 + linear + quadratic)
        if (product >> 23) & 1 and product & ((1 << 23) - 1) == 0:
            ties.append(part)
        if (product >> 23) & 0x1FF == 0x1FF:
            carries.append(part)
    return ties, carries


# =============================================================================
# Groups
# =============================================================================

class Group:
    def __init__(self, mask, lse, d, acc):
        self.mask = mask
        self.lse = lse
        self.d = d
        self.acc = acc

    def expected(self):
        probability = []
        gradient = []
        for element in range(ELEMENTS):
            row = element // 4
            power = exp2_bf16(fp32_sub(self.acc[element], self.lse[row]))
            difference = fp32_sub(self.acc[8 + element], self.d[row])
            unmasked = (self.mask >> element) & 1
            probability.append(power if unmasked else 0)
            gradient.append(mul_bf16(power, difference) if unmasked else 0)
        return probability + gradient


def pack_rows(pairs, filler):
    """Packs (accumulator, subtrahend) pairs into rows of 4 that share the subtrahend."""
    rows = []
    by_subtrahend = {}
    for value, subtrahend in pairs:
        by_subtrahend.setdefault(subtrahend, []).append(value)
    for subtrahend, values in by_subtrahend.items():
        for start in range(0, len(values), 4):
            chunk = values[start:start + 4]
            while len(chunk) < 4:
                chunk.append(filler())
            rows.append((subtrahend, chunk))
    return rows


def special_groups(rng):
    groups = []
    filler = lambda: random_normal(rng, -4, 4)

    # every special against every special, on both subtractions
    pairs = [(a, b) for b in FP32_SPECIALS for a in FP32_SPECIALS]
    rows = pack_rows(pairs, filler)
    for index in range(0, len(rows) - 1, 2):
        (lse0, s0), (lse1, s1) = rows[index], rows[index + 1]
        groups.append(Group(0xFF, [lse0, lse1], [lse1, lse0], s0 + s1 + s1 + s0))

    # P from each class of exp2 result, times special differences
    probability_sources = [0x43000000, 0xC3000000, 0x7FC00000, 0x00000000,
                           0x42FE0000, 0xC2FC0000, 0x42FDFFFF, 0xC2FBFFFF]
    for source in range(0, len(probability_sources), 4):
        for start in range(0, len(FP32_SPECIALS), 4):
            scores = probability_sources[source:source + 4]
            differences = FP32_SPECIALS[start:start + 4]
            while len(differences) < 4:
                differences.append(filler())
            groups.append(Group(0xFF, [0, 0], [0, 0x80000000],
                                scores + scores + differences + differences))

    # exp2 rounding ties and carries into the exponent
    ties, carries = exp2_rounding_edges()
    offsets = ties[:48] + carries[:48]
    for start in range(0, len(offsets) - 7, 8):
        scores = []
        for part in offsets[start:start + 8]:
            whole = rng.randint(-126, 127)
            scores.append(fp32_bits(whole + part / 65536.0))
        differences = [random_normal(rng, -126, 127) for _ in range(8)]
        groups.append(Group(0xFF, [0, 0], [0, 0], scores + differences))

    # every mask, so each element is zeroed alone
    for mask in range(256):
        scores = [random_normal(rng, -4, 6) for _ in range(8)]
        differences = [random_normal(rng, -20, 20) for _ in range(8)]
        groups.append(Group(mask, [0, fp32_bits(1.5)], [0, 0], scores + differences))
    return groups


def random_value(rng, kind, reference):
    if kind == "bits":
        return rng.getrandbits(32)
    if kind == "near":
        # S - LSE spread over the whole exp2 range and a little past it
        offset = rng.uniform(-140.0, 140.0) * 2.0 ** -rng.randint(0, 20)
        return fp32_bits(struct.unpack(">f", struct.pack(">I", reference))[0] + offset)
    if kind == "close":
        # same or adjacent exponent, for cancellation and long normalizing shifts
        exponent = ((reference >> 23) & 0xFF) + rng.randint(-1, 1)
        exponent = min(max(exponent, 1), 254)
        fraction = (reference & 0x7FFFFF) ^ (rng.getrandbits(rng.randint(1, 23)))
        sign = (reference >> 31) ^ (rng.random() < 0.2)
        return (sign << 31) | (exponent << 23) | fraction
    if kind == "wide":
        return random_normal(rng, -126, 127)
    special = rng.choice(FP32_SPECIALS)
    return special if rng.random() < 0.15 else random_normal(rng, -30, 30)


def random_group(rng):
    kind = rng.choice(["bits", "near", "near", "close", "close", "wide", "mixed"])
    if kind in ("near", "close"):
        lse = [random_normal(rng, -8, 7) for _ in range(2)]
        d = [random_normal(rng, -30, 30) for _ in range(2)]
    else:
        lse = [random_value(rng, kind, 0) for _ in range(2)]
        d = [random_value(rng, kind, 0) for _ in range(2)]
    acc = []
    for a in range(16):
        reference = (d if a >= 8 else lse)[(a % 8) // 4]
        acc.append(random_value(rng, kind, reference))
    mask = 0xFF if rng.random() < 0.85 else rng.getrandbits(8)
    return Group(mask, lse, d, acc)


# =============================================================================
# Output
# =============================================================================

def write_lines(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}X}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--groups", type=int, default=RANDOM_GROUPS, help="random groups")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "unit_post")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    groups = special_groups(rng)
    specials = len(groups)
    groups += [random_group(rng) for _ in range(arguments.groups)]

    state = []
    acc = []
    expect = []
    for group in groups:
        state.append((group.mask << 128) | (group.d[1] << 96) | (group.d[0] << 64)
                     | (group.lse[1] << 32) | group.lse[0])
        acc += group.acc
        expect += group.expected()

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_lines(arguments.out / "info.hex", [len(groups)], 8)
    write_lines(arguments.out / "state.hex", state, 34)
    write_lines(arguments.out / "acc.hex", acc, 8)
    write_lines(arguments.out / "expect.hex", expect, 4)
    print(f"{len(groups)} groups ({specials} special, {arguments.groups} random) in {arguments.out}")


if __name__ == "__main__":
    main()
