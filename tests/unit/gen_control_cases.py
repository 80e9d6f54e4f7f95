#!/usr/bin/env python3
# =============================================================================
# gen_control_cases.py : writes the scheduler walk cases for the control bench
# =============================================================================
"""Generates tests/cases/unit_control/ from the reference model.

Every line holds one value in hexadecimal at a fixed width, most significant
digit first, as $readmemh reads it. Case c lives in walk_CC/.

File            Lines   Bits  Content
index.hex       1       32    number of cases C
info.hex        3       32    sequence count N, total tokens, issued pairs P
table.hex       256     32    offset table image; entries from N on are noise
fd.hex          P       64    fetch descriptors in issue order
tokens.hex      P       216   k valid [215:200], k seq IDs [199:72],
                              q valid [71:64], q seq IDs [63:0]
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from abw_model.walk import token_entry, total_tokens, walk  # noqa: E402

SEED      = 20261223
OUT_DIR   = ROOT / "tests" / "cases" / "unit_control"
ENTRIES   = 256
Q_ROWS    = 8
K_KEYS    = 16


# =============================================================================
# Batches
# =============================================================================

def ends_from_lengths(lengths):
    ends = []
    for length in lengths:
        ends.append((ends[-1] if ends else 0) + length)
    return ends


def random_lengths(rng, count, total):
    cuts = sorted(rng.randint(0, total) for _ in range(count - 1))
    bounds = [0] + cuts + [total]
    return [bounds[s + 1] - bounds[s] for s in range(count)]


def batches(rng):
    dense_block = [16] + [1] * 16 + [40]
    sparse_block = [16] + [1, 0] * 16 + [40]
    crowded_block = [20] + [0] * 200 + [1] * 11 + [60]
    return [
        ("short and long", [3, 30, 1, 100]),
        ("256 one-token sequences", [1] * 256),
        ("16 boundaries in one key block", dense_block),
        ("boundaries and empty sequences", sparse_block),
        ("empty sequences at both ends", [0, 0, 5, 0, 0, 17, 0, 33, 0, 0]),
        ("256 sequences, 1001 tokens", random_lengths(rng, 256, 1001)),
        ("no sequence", []),
        ("no token", [0, 0, 0]),
        ("one long sequence", [300]),
        ("random lengths", [rng.randint(0, 40) for _ in range(40)]),
        ("200 empty sequences in one key block", crowded_block),
        ("block-aligned ends", [16, 32, 8, 8, 64, 16]),
    ]


# =============================================================================
# Expected walk
# =============================================================================

def seq_fields(ends, first_token, count):
    seqs = 0
    valids = 0
    for position in range(count):
        entry = token_entry(ends, first_token + position)
        seqs |= ((entry >> 16) & 0xFF) << (8 * position)
        valids |= ((entry >> 24) & 1) << position
    return seqs, valids


def pair_tokens(ends, pair):
    q_seqs, q_valids = seq_fields(ends, Q_ROWS * pair.q_block, Q_ROWS)
    k_seqs, k_valids = seq_fields(ends, K_KEYS * pair.k_block, K_KEYS)
    return (k_valids << 200) | (k_seqs << 72) | (q_valids << 64) | q_seqs


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, rng, lengths):
    ends = ends_from_lengths(lengths)
    pairs = walk(ends)
    noise = [rng.getrandbits(32) for _ in range(ENTRIES - len(ends))]
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "info.hex", [len(ends), total_tokens(ends), len(pairs)], 8)
    write_lines(folder / "table.hex", ends + noise, 8)
    write_lines(folder / "fd.hex", [pair.descriptor() for pair in pairs], 16)
    write_lines(folder / "tokens.hex", [pair_tokens(ends, pair) for pair in pairs], 54)
    return len(pairs)


def main():
    rng = random.Random(SEED)
    cases = batches(rng)
    for number, (name, lengths) in enumerate(cases):
        pairs = write_case(OUT_DIR / f"walk_{number:02d}", rng, lengths)
        print(f"walk_{number:02d}  {pairs:5d} pairs  {name}")
    write_lines(OUT_DIR / "index.hex", [len(cases)], 8)


if __name__ == "__main__":
    main()
