# =============================================================================
# __init__.py : reference model of the attention-backward engine
# =============================================================================

from .fp import (
    BF16_NAN,
    FP32_NAN,
    bf16_from_float,
    bf16_value,
    exp2_bf16,
    fp32_add,
    fp32_from_float,
    fp32_sub,
    fp32_value,
    mul_bf16,
    mul_exact,
)
from .walk import Pair, sequence_ends, sequence_of, token_entry, total_tokens, unmasked, walk
from .engine import Batch, drain_beats, header_words, operand_beats, pair_results, run_batch
