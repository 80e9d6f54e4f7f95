# =============================================================================
# test_engine.py : pair results, header words, operand and drain beats
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from abw_model.engine import (
    Batch,
    dot,
    drain_beats,
    header_words,
    operand_beats,
    pair_results,
    run_batch,
)
from abw_model.walk import walk

ONE_BF16     = 0x3F80
TWO_BF16     = 0x4000
HALF_BF16    = 0x3F00
QUARTER_BF16 = 0x3E80
NAN_BF16     = 0x7FC0


def empty_batch(ends, tokens):
    return Batch(ends=ends,
                 q=[[0] * 64 for _ in range(tokens)],
                 do=[[0] * 64 for _ in range(tokens)],
                 k=[[0] * 64 for _ in range(tokens)],
                 v=[[0] * 64 for _ in range(tokens)],
                 lse=[0] * tokens,
                 d=[0] * tokens)


def field(word, position, width):
    return (word >> (width * position)) & ((1 << width) - 1)


# =============================================================================
# Scores
# =============================================================================

class TestScores:
    def test_accumulation_order(self):
        # 1 + 2**-24 ties to 1, so later small terms are lost in d order
        a = [ONE_BF16, 0x3380, 0x3380] + [0] * 61
        b = [ONE_BF16] * 64
        assert dot(a, b) == 0x3F800000
        assert dot(list(reversed(a)), b) == 0x3F800001

    def test_accumulation_starts_at_positive_zero(self):
        a = [0x8000] * 64
        b = [ONE_BF16] * 64
        assert dot(a, b) == 0x00000000

    def test_hand_worked_pair(self):
        batch = empty_batch([2], 16)
        batch.q[0][0] = ONE_BF16
        batch.q[1][0] = ONE_BF16
        batch.k[0][0] = ONE_BF16
        batch.k[1][0] = TWO_BF16
        batch.do[0][0] = ONE_BF16
        batch.do[1][0] = ONE_BF16
        batch.v[0][0] = HALF_BF16
        batch.v[1][0] = QUARTER_BF16
        batch.d[0] = 0x3E800000
        batch.d[1] = 0x3E800000
        probabilities, gradients = pair_results(batch, walk(batch.ends)[0])
        assert probabilities[0][:2] == [TWO_BF16, 0]
        assert probabilities[1][:2] == [TWO_BF16, 0x4080]
        assert gradients[0][:2] == [HALF_BF16, 0]
        assert gradients[1][:2] == [HALF_BF16, 0x0000]

    def test_masked_elements_are_positive_zero(self):
        batch = empty_batch([2], 16)
        for t in range(16):
            batch.q[t][5] = NAN_BF16
            batch.k[t][5] = NAN_BF16
        probabilities, gradients = pair_results(batch, walk(batch.ends)[0])
        assert probabilities[0][0] == NAN_BF16
        assert gradients[1][1] == NAN_BF16
        assert probabilities[0][1] == 0
        assert gradients[0][1] == 0
        assert all(value == 0 for row in probabilities[2:] for value in row)
        assert all(value == 0 for row in gradients for value in row[2:])


# =============================================================================
# Interface words
# =============================================================================

class TestWords:
    def test_header_words(self):
        batch = empty_batch([5, 21], 32)
        batch.lse = [0x100 + t for t in range(32)]
        batch.d = [0x200 + t for t in range(32)]
        pair = walk(batch.ends)[3]
        assert (pair.q_block, pair.k_block) == (2, 1)
        words = header_words(batch, pair)
        assert len(words) == 20
        assert words[0] == 0x0000021000000110
        assert words[7] == 0x0000021700000117
        assert words[8] == 0x0101001101010010
        assert words[10] == 0x0000001501010014
        assert words[12] == 0x0101001101010010
        assert words[19] == 0x0000001F0000001E

    def test_operand_beats(self):
        batch = empty_batch([32], 32)
        for t in range(32):
            for d in range(64):
                batch.q[t][d] = 0x1000 + 64 * t + d
                batch.do[t][d] = 0x2000 + 64 * t + d
                batch.k[t][d] = 0x3000 + 64 * t + d
                batch.v[t][d] = 0x4000 + 64 * t + d
            batch.lse[t] = 0x50000 + t
            batch.d[t] = 0x60000 + t
        pair = walk(batch.ends)[3]
        assert (pair.q_block, pair.k_block) == (2, 1)
        beats = operand_beats(batch, pair)
        assert len(beats) == 194
        assert field(beats[0], 0, 32) == 0x50010
        assert field(beats[1], 7, 32) == 0x60017
        assert field(beats[2], 0, 16) == 0x1000 + 64 * 16
        assert field(beats[2], 8, 16) == 0x2000 + 64 * 16
        assert field(beats[3 * 5 + 2], 7, 16) == 0x1000 + 64 * 23 + 5
        assert field(beats[3 * 5 + 2], 15, 16) == 0x2000 + 64 * 23 + 5
        assert field(beats[3 * 63 + 3], 15, 16) == 0x3000 + 64 * 31 + 63
        assert field(beats[3 * 63 + 4], 0, 16) == 0x4000 + 64 * 16 + 63

    def test_drain_order(self):
        probabilities = [[0x1000 + 16 * r + m for m in range(16)] for r in range(8)]
        gradients = [[0x2000 + 16 * r + m for m in range(16)] for r in range(8)]
        beats = drain_beats(probabilities, gradients)
        assert len(beats) == 32
        assert [field(beats[0], m, 16) for m in range(8)] == list(range(0x1000, 0x1008))
        assert field(beats[1], 0, 16) == 0x1008
        assert field(beats[2], 0, 16) == 0x1010
        assert field(beats[4], 7, 16) == 0x2007
        assert field(beats[7], 7, 16) == 0x201F
        assert field(beats[8], 0, 16) == 0x1020
        assert field(beats[30], 3, 16) == 0x2073
        assert field(beats[31], 7, 16) == 0x207F

    def test_batch_records(self):
        batch = empty_batch([5, 21], 32)
        records = run_batch(batch)
        assert [record.descriptor for record in records] == [
            0x0000000300000000, 0x0001000300000001,
            0x0002000100000002, 0x0003000600010002]
        assert all(len(record.drain) == 32 for record in records)
