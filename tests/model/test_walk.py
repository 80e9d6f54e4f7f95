# =============================================================================
# test_walk.py : offset table, token entries and pair walk
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from abw_model.walk import (
    sequence_ends,
    sequence_of,
    token_entry,
    total_tokens,
    unmasked,
    walk,
)


def blocks(pairs):
    return [(pair.q_block, pair.k_block) for pair in pairs]


# =============================================================================
# Offset table and tokens
# =============================================================================

class TestTokens:
    def test_entry_bits_used(self):
        assert sequence_ends([0x00100005, 0x00010000, 7], 2) == [5, 65536]
        assert sequence_ends([3, 9], 0) == []

    def test_total(self):
        assert total_tokens([]) == 0
        assert total_tokens([4, 4, 9]) == 9

    def test_sequence_of(self):
        ends = [0, 4, 4, 9]
        assert sequence_of(ends, 0) == 1
        assert sequence_of(ends, 3) == 1
        assert sequence_of(ends, 4) == 3
        assert sequence_of(ends, 8) == 3
        assert sequence_of(ends, 9) is None

    def test_token_entry(self):
        ends = [0, 4, 4, 9]
        assert token_entry(ends, 4) == 0x01030004
        assert token_entry(ends, 0) == 0x01010000
        assert token_entry(ends, 9) == 0x00000009
        assert token_entry(list(range(1, 257)), 255) == 0x01FF00FF

    def test_mask_rule(self):
        ends = [3, 10]
        assert unmasked(token_entry(ends, 2), token_entry(ends, 0))
        assert unmasked(token_entry(ends, 2), token_entry(ends, 2))
        assert not unmasked(token_entry(ends, 1), token_entry(ends, 2))
        assert not unmasked(token_entry(ends, 4), token_entry(ends, 2))
        assert not unmasked(token_entry(ends, 10), token_entry(ends, 9))
        assert not unmasked(token_entry(ends, 11), token_entry(ends, 10))


# =============================================================================
# Walk
# =============================================================================

class TestWalk:
    def test_single_short_sequence(self):
        pairs = walk([5])
        assert blocks(pairs) == [(0, 0)]
        assert pairs[0].descriptor() == 0x0000000700000000

    def test_empty_batches(self):
        assert walk([]) == []
        assert walk([0, 0]) == []

    def test_zero_length_sequences(self):
        assert blocks(walk([0, 4, 4, 9])) == [(0, 0), (1, 0)]

    def test_length_one_sequences(self):
        pairs = walk(list(range(1, 21)))
        assert blocks(pairs) == [(0, 0), (1, 0), (2, 1)]
        assert all(pair.first and pair.last for pair in pairs)

    def test_total_not_multiple_of_16(self):
        pairs = walk([21])
        assert blocks(pairs) == [(0, 0), (1, 0), (2, 0), (2, 1)]
        assert [(pair.first, pair.last) for pair in pairs] == [
            (True, True), (True, True), (True, False), (False, True)]

    def test_skipped_pairs(self):
        # lengths 3, 30, 1 and 100
        pairs = walk([3, 33, 34, 134])
        assert blocks(pairs)[:12] == [
            (0, 0), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1),
            (4, 0), (4, 1), (4, 2), (5, 2), (6, 2), (6, 3)]
        assert (5, 0) not in blocks(pairs)
        assert (5, 1) not in blocks(pairs)
        assert blocks(pairs)[-1] == (16, 8)
        assert len(pairs) == 57

    def test_descriptor_fields(self):
        pairs = walk([3, 33, 34, 134])
        assert pairs[7].descriptor() == 0x0007000000010004
        assert pairs[9].descriptor() == 0x0009000300020005
        assert pairs[56].descriptor() == 0x0038000600080010

    def test_pair_number_wraps(self):
        pairs = walk([4096])
        assert len(pairs) == 65792
        assert pairs[65535].number == 0xFFFF
        assert pairs[65536].number == 0
        assert pairs[65536].descriptor() >> 48 == 0
        assert [pair.batch_last for pair in pairs].count(True) == 1
