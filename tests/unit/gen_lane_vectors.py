#!/usr/bin/env python3
# =============================================================================
# gen_lane_vectors.py : writes the lane and FP32 adder unit vectors
# =============================================================================
"""Generates tests/cases/unit_lane/*.hex from the reference model.

Every line holds one value in hexadecimal at a fixed width, most significant
digit first, as $readmemh reads it.

File                 Lines           Bits  Content
info.hex             2               32    adder cases A, lane pairs N
fp32_add.hex         A               96    x [95:64], y [63:32], fp32_add(x, y) [31:0]
lane_slots.hex       N               128   slot s at [8s+4:8s]: valid [4], accumulator [3:0]
lane_operands.hex    64 N            200   idle cycles after the round [199:192],
                                           col_operands [191:64], row_operands [63:0]
lane_writes.hex      1024 N          32    accumulator after slot s of round d, line 1024n+16d+s

Run with no argument for the committed set. --add-cases and --out write a
larger adder set elsewhere, for example 200000 cases under build/.
"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from abw_model.fp import fp32_add, fp32_value, mul_exact  # noqa: E402

SEED        = 20261223
ROUNDS      = 64
SLOTS       = 16
ADD_CASES   = 8192
FP32_NAN    = 0x7FC00000


# =============================================================================
# Value sources
# =============================================================================

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


BF16_SPECIALS = [
    0x0000, 0x8000,                 # zeros
    0x0001, 0x807F, 0x0040,         # subnormals, read as zero
    0x7F80, 0xFF80,                 # infinities
    0x7FC0, 0xFFC1, 0x7F81,         # NaNs
    0x7F7F, 0xFF7F,                 # largest
    0x0080, 0x8080,                 # smallest normal
    0x3F80, 0xBF80,                 # one
]

FP32_SPECIALS = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001, 0x7FFFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF,
    0x00800000, 0x80800000, 0x00800001,
    0x3F800000, 0xBF800000,
]


def random_bf16(rng, low, high):
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def positive_bf16(rng, low, high):
    return bf16(0, rng.randint(low, high), rng.getrandbits(7))


def power_bf16(rng, low, high):
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.choice([0, 0, 0, 0x40, 0x01]))


# =============================================================================
# Adder cases
# =============================================================================

def add_pair(rng):
    kind = rng.random()
    if kind < 0.20:
        return rng.getrandbits(32), rng.getrandbits(32)

    x = fp32(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
    exponent = (x >> 23) & 0xFF

    if kind < 0.55:
        # close exponents, either sign
        y_exponent = min(254, max(1, exponent + rng.randint(-30, 30)))
        return x, fp32(rng.getrandbits(1), y_exponent, rng.getrandbits(23))
    if kind < 0.70:
        # near cancellation
        y = x ^ 0x80000000
        if rng.random() < 0.5:
            y ^= rng.getrandbits(rng.randint(1, 23))
        else:
            y = fp32((y >> 31) & 1, max(1, exponent - rng.randint(0, 1)), rng.getrandbits(23))
        return x, y
    if kind < 0.80:
        # one half ulp or near it away
        y_exponent = max(1, exponent - rng.randint(23, 26))
        fraction = rng.choice([0, 0, 1, 0x400000, 0x7FFFFF])
        return x, fp32(rng.getrandbits(1), y_exponent, fraction)
    if kind < 0.90:
        # range edges
        edge = rng.choice([(1, 3), (252, 254)])
        x = fp32(rng.getrandbits(1), rng.randint(*edge), rng.getrandbits(23))
        y = fp32(rng.getrandbits(1), rng.randint(*edge), rng.getrandbits(23))
        return x, y
    return rng.choice(FP32_SPECIALS), rng.choice(FP32_SPECIALS + [x])


def add_cases(rng, count):
    cases = []
    for x in FP32_SPECIALS:
        for y in FP32_SPECIALS:
            cases.append((x, y))
    while len(cases) < count:
        x, y = add_pair(rng)
        if rng.getrandbits(1):
            x, y = y, x
        cases.append((x, y))
    return [(x, y, fp32_add(x, y)) for x, y in cases[:count]]


# =============================================================================
# Lane pairs
# =============================================================================

def slot_table(rng, used):
    slots = [None] * SLOTS
    positions = rng.sample(range(SLOTS), used)
    accumulators = rng.sample(range(16), used)
    for position, accumulator in zip(positions, accumulators):
        slots[position] = accumulator
    return slots


def operand_table(rng, pick):
    """q, dO (2 rows) and k, v (4 keys), each 64 BF16 values."""
    return {name: [[pick(rng) for _ in range(ROUNDS)] for _ in range(count)]
            for name, count in (("q", 2), ("do", 2), ("k", 4), ("v", 4))}


def cancel_table(rng):
    """Every odd round repeats the even round with one operand negated."""
    table = operand_table(rng, lambda r: random_bf16(r, 110, 140))
    for name in ("k", "v"):
        for key in table[name]:
            for d in range(1, ROUNDS, 2):
                key[d] = key[d - 1] ^ 0x8000
    for name in ("q", "do"):
        for row in table[name]:
            for d in range(1, ROUNDS, 2):
                row[d] = row[d - 1]
    return table


def mixed_special(rng):
    if rng.random() < 0.15:
        return rng.choice(BF16_SPECIALS)
    return random_bf16(rng, 100, 150)


PAIR_SOURCES = [
    ("moderate",     lambda r: operand_table(r, lambda g: random_bf16(g, 115, 140))),
    ("wide",         lambda r: operand_table(r, lambda g: random_bf16(g, 1, 254))),
    ("raw bits",     lambda r: operand_table(r, lambda g: g.getrandbits(16))),
    ("specials",     lambda r: operand_table(r, mixed_special)),
    ("overflow",     lambda r: operand_table(r, lambda g: random_bf16(g, 180, 254))),
    ("near maximum", lambda r: operand_table(r, lambda g: positive_bf16(g, 188, 190))),
    ("flush",        lambda r: operand_table(r, lambda g: random_bf16(g, 60, 68))),
    ("near minimum", lambda r: operand_table(r, lambda g: random_bf16(g, 63, 65))),
    ("cancellation", cancel_table),
    ("ties",         lambda r: operand_table(r, lambda g: power_bf16(g, 100, 127))),
    ("close",        lambda r: operand_table(r, lambda g: random_bf16(g, 126, 128))),
    ("moderate",     lambda r: operand_table(r, lambda g: random_bf16(g, 110, 145))),
]


def operands_of(table, accumulator, d):
    kind = accumulator >> 3
    row = (accumulator >> 2) & 1
    key = accumulator & 3
    a = table["do" if kind else "q"][row][d]
    b = table["v" if kind else "k"][key][d]
    return a, b


def outcome(x, y, total):
    """Names the case that an addition exercised, or None for a plain one."""
    exact_x = fp32_value(x)
    exact_y = fp32_value(y)
    if exact_x is None or exact_y is None:
        return "nan" if total == FP32_NAN else "infinite"
    exact = exact_x + exact_y
    rounded = fp32_value(total)
    if rounded is None:
        return "overflow"
    if exact != 0 and rounded == 0:
        return "flush"
    if exact == 0:
        return "cancellation" if exact_x != 0 else "zero"
    exponent = (total >> 23) & 0xFF
    if abs(exact - rounded) == Fraction(2) ** (exponent - 127 - 24):
        return "tie"
    return None


def lane_pair(rng, source, statistics):
    table = source(rng)
    used = rng.choice([16, 16, rng.randint(0, 15)])
    slots = slot_table(rng, used)
    accumulators = {a: 0 for a in slots if a is not None}

    writes = []
    idle = []
    for d in range(ROUNDS):
        for s in range(SLOTS):
            a = slots[s]
            if a is None:
                writes.append(0)
                continue
            product = mul_exact(*operands_of(table, a, d))
            total = fp32_add(accumulators[a] if d else 0, product)
            kind = outcome(accumulators[a] if d else 0, product, total)
            statistics[kind] = statistics.get(kind, 0) + 1
            accumulators[a] = total
            writes.append(total)
        idle.append(0 if d == ROUNDS - 1 else rng.choice([0, 0, 0, 0, 1, 3, 4]))

    operand_lines = []
    for d in range(ROUNDS):
        row = 0
        for index, (name, number) in enumerate((("q", 0), ("q", 1), ("do", 0), ("do", 1))):
            row |= table[name][number][d] << (16 * index)
        col = 0
        for key in range(4):
            col |= table["k"][key][d] << (16 * key)
            col |= table["v"][key][d] << (64 + 16 * key)
        operand_lines.append((idle[d] << 192) | (col << 64) | row)

    # an idle slot carries a stray index, which the lane must ignore
    slot_line = 0
    for s, a in enumerate(slots):
        field = rng.getrandbits(4) if a is None else 0x10 | a
        slot_line |= field << (8 * s)
    return slot_line, operand_lines, writes


# =============================================================================
# Output
# =============================================================================

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "unit_lane")
    parser.add_argument("--add-cases", type=int, default=ADD_CASES)
    parser.add_argument("--pairs", type=int, default=2 * len(PAIR_SOURCES))
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    additions = add_cases(rng, arguments.add_cases)
    write_hex(arguments.out / "fp32_add.hex", [(x << 64) | (y << 32) | z for x, y, z in additions], 24)

    statistics = {}
    slot_lines = []
    operand_lines = []
    write_lines = []
    for n in range(arguments.pairs):
        source = PAIR_SOURCES[n % len(PAIR_SOURCES)][1]
        slots, operands, writes = lane_pair(rng, source, statistics)
        slot_lines.append(slots)
        operand_lines.extend(operands)
        write_lines.extend(writes)

    write_hex(arguments.out / "lane_slots.hex", slot_lines, 32)
    write_hex(arguments.out / "lane_operands.hex", operand_lines, 50)
    write_hex(arguments.out / "lane_writes.hex", write_lines, 8)
    write_hex(arguments.out / "info.hex", [len(additions), arguments.pairs], 8)

    add_statistics = {}
    for x, y, z in additions:
        kind = outcome(x, y, z)
        add_statistics[kind] = add_statistics.get(kind, 0) + 1
    for title, table in (("adder cases", add_statistics), ("lane sums", statistics)):
        summary = ", ".join(f"{table[key]} {key or 'plain'}" for key in sorted(table, key=str))
        print(f"{sum(table.values())} {title}: {summary}")


if __name__ == "__main__":
    main()
