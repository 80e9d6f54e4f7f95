# =============================================================================
# walk.py : offset table, token entries and the pair walk
# =============================================================================

from bisect import bisect_right
from dataclasses import dataclass, replace

Q_ROWS = 8
K_KEYS = 16


# =============================================================================
# Offset table and tokens
# =============================================================================

def sequence_ends(table, count):
    """End offsets of sequences 0..count-1, from bits 16:0 of each entry."""
    return [entry & 0x1FFFF for entry in table[:count]]


def total_tokens(ends):
    return ends[-1] if ends else 0


def sequence_start(ends, s):
    return ends[s - 1] if s > 0 else 0


def sequence_of(ends, t):
    """Sequence holding token t, or None when t is at or past the total."""
    s = bisect_right(ends, t)
    return s if s < len(ends) else None


def token_entry(ends, t):
    """32-bit token entry: [15:0] index, [23:16] sequence ID, [24] valid."""
    s = sequence_of(ends, t)
    if s is None:
        return t & 0xFFFF
    return (1 << 24) | (s << 16) | (t & 0xFFFF)


def unmasked(query_entry, key_entry):
    """Mask rule on two token entries: both valid, same sequence, key not after query."""
    query_valid = (query_entry >> 24) & 1
    key_valid = (key_entry >> 24) & 1
    same_sequence = ((query_entry >> 16) & 0xFF) == ((key_entry >> 16) & 0xFF)
    causal = (key_entry & 0xFFFF) <= (query_entry & 0xFFFF)
    return bool(query_valid and key_valid and same_sequence and causal)


# =============================================================================
# Pair walk
# =============================================================================

@dataclass(frozen=True)
class Pair:
    q_block: int
    k_block: int
    first: bool
    last: bool
    batch_last: bool
    number: int

    def descriptor(self):
        word = self.q_block & 0xFFFF
        word |= (self.k_block & 0xFFFF) << 16
        word |= int(self.first) << 32
        word |= int(self.last) << 33
        word |= int(self.batch_last) << 34
        word |= (self.number & 0xFFFF) << 48
        return word


def walk(ends):
    """Issued pairs in order; every other pair of the batch is skipped."""
    pairs = []
    for i in range((total_tokens(ends) + Q_ROWS - 1) // Q_ROWS):
        s0 = sequence_of(ends, Q_ROWS * i)
        first_key_block = sequence_start(ends, s0) // K_KEYS
        last_key_block = (Q_ROWS * i) // K_KEYS
        for j in range(first_key_block, last_key_block + 1):
            pairs.append(Pair(q_block=i,
                              k_block=j,
                              first=j == first_key_block,
                              last=j == last_key_block,
                              batch_last=False,
                              number=len(pairs) & 0xFFFF))

    if pairs:
        pairs[-1] = replace(pairs[-1], batch_last=True)
    return pairs
