# =============================================================================
# engine.py : per-pair scores, headers, operand and drain beats
# =============================================================================

from dataclasses import dataclass

from .fp import exp2_bf16, fp32_add, fp32_sub, mul_bf16, mul_exact
from .walk import K_KEYS, Q_ROWS, token_entry, unmasked, walk

HEAD_DIM    = 64
DRAIN_BEATS = 32


@dataclass
class Batch:
    """Packed batch with its sequence end offsets and per-token bit patterns.

    q, do, k and v hold HEAD_DIM BF16 values per token, and lse and d hold one
    FP32 value per token. Every list covers the padded token count.
    """
    ends: list
    q: list
    do: list
    k: list
    v: list
    lse: list
    d: list


# =============================================================================
# Scores
# =============================================================================

def dot(a, b):
    """FP32 accumulation of exact products, in head-dimension order from +0."""
    total = 0
    for x, y in zip(a, b):
        total = fp32_add(total, mul_exact(x, y))
    return total


def pair_mask(batch, pair):
    """mask[r][m] for query row r and key m of the pair."""
    queries = [token_entry(batch.ends, Q_ROWS * pair.q_block + r) for r in range(Q_ROWS)]
    keys = [token_entry(batch.ends, K_KEYS * pair.k_block + m) for m in range(K_KEYS)]
    return [[unmasked(query, key) for key in keys] for query in queries]


def pair_results(batch, pair):
    """P and dS of one pair as BF16 bits, indexed [row][key]."""
    mask = pair_mask(batch, pair)
    probabilities = []
    gradients = []
    for r in range(Q_ROWS):
        query = Q_ROWS * pair.q_block + r
        probability_row = []
        gradient_row = []
        for m in range(K_KEYS):
            key = K_KEYS * pair.k_block + m
            if not mask[r][m]:
                probability_row.append(0)
                gradient_row.append(0)
                continue
            score = dot(batch.q[query], batch.k[key])
            score_gradient = dot(batch.do[query], batch.v[key])
            probability = exp2_bf16(fp32_sub(score, batch.lse[query]))
            gradient = mul_bf16(probability, fp32_sub(score_gradient, batch.d[query]))
            probability_row.append(probability)
            gradient_row.append(gradient)
        probabilities.append(probability_row)
        gradients.append(gradient_row)
    return probabilities, gradients


# =============================================================================
# Interface words
# =============================================================================

def header_words(batch, pair):
    """The 20 header words of a pair, index 0..19."""
    rows = [Q_ROWS * pair.q_block + r for r in range(Q_ROWS)]
    keys = [K_KEYS * pair.k_block + m for m in range(K_KEYS)]
    query_entries = [token_entry(batch.ends, t) for t in rows]
    key_entries = [token_entry(batch.ends, t) for t in keys]

    words = []
    for t in rows:
        words.append(batch.lse[t] | (batch.d[t] << 32))
    for w in range(Q_ROWS // 2):
        words.append(query_entries[2 * w] | (query_entries[2 * w + 1] << 32))
    for w in range(K_KEYS // 2):
        words.append(key_entries[2 * w] | (key_entries[2 * w + 1] << 32))
    return words


def pack_fields(values, width):
    """Packs equal-width fields, the first at the least significant end."""
    word = 0
    for position, value in enumerate(values):
        word |= value << (width * position)
    return word


def operand_beats(batch, pair):
    """The 194 operand beats of a pair, 256 bits each."""
    rows = [Q_ROWS * pair.q_block + r for r in range(Q_ROWS)]
    keys = [K_KEYS * pair.k_block + m for m in range(K_KEYS)]

    beats = [pack_fields([batch.lse[t] for t in rows], 32),
             pack_fields([batch.d[t] for t in rows], 32)]
    for d in range(HEAD_DIM):
        queries = pack_fields([batch.q[t][d] for t in rows], 16)
        output_gradients = pack_fields([batch.do[t][d] for t in rows], 16)
        beats.append(queries | (output_gradients << 128))
        beats.append(pack_fields([batch.k[t][d] for t in keys], 16))
        beats.append(pack_fields([batch.v[t][d] for t in keys], 16))
    return beats


def drain_beats(probabilities, gradients):
    """The 32 drain beats of a pair, 128 bits each."""
    beats = []
    for b in range(DRAIN_BEATS):
        tile_row = b // 8
        word = (b % 8) // 2
        half = b % 2
        source = probabilities if word < 2 else gradients
        row = source[2 * tile_row + word % 2]
        beats.append(pack_fields(row[8 * half:8 * half + 8], 16))
    return beats


# =============================================================================
# Whole batch
# =============================================================================

@dataclass
class PairRecord:
    pair: object
    descriptor: int
    header: list
    operands: list
    drain: list


def run_batch(batch):
    """Every issued pair with its descriptor, header, operand and drain beats."""
    records = []
    for pair in walk(batch.ends):
        probabilities, gradients = pair_results(batch, pair)
        records.append(PairRecord(pair=pair,
                                  descriptor=pair.descriptor(),
                                  header=header_words(batch, pair),
                                  operands=operand_beats(batch, pair),
                                  drain=drain_beats(probabilities, gradients)))
    return records
