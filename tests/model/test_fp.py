# =============================================================================
# test_fp.py : hand-worked cases of the BF16 and FP32 rules
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from abw_model.fp import (
    EXP2_TABLE,
    bf16_from_float,
    exp2_bf16,
    fp32_add,
    fp32_from_float,
    fp32_sub,
    mul_bf16,
    mul_exact,
)

ONE        = 0x3F800000
MINUS_ONE  = 0xBF800000
POS_ZERO   = 0x00000000
NEG_ZERO   = 0x80000000
POS_INF    = 0x7F800000
NEG_INF    = 0xFF800000
FP32_NAN   = 0x7FC00000
BF16_NAN   = 0x7FC0


# =============================================================================
# mul_exact
# =============================================================================

class TestMulExact:
    def test_plain_products(self):
        assert mul_exact(0x3F80, 0x3F80) == ONE
        assert mul_exact(0x3FC0, 0xC040) == 0xC0900000
        assert mul_exact(0x3FFF, 0x3FFF) == 0x407E0100

    def test_overflow_to_infinity(self):
        assert mul_exact(0x7F00, 0x3F80) == 0x7F000000
        assert mul_exact(0x7F00, 0x4000) == POS_INF
        assert mul_exact(0x7F00, 0xC000) == NEG_INF

    def test_flush_to_zero(self):
        assert mul_exact(0x2000, 0x2000) == 0x00800000
        assert mul_exact(0x2000, 0x1F80) == POS_ZERO
        assert mul_exact(0x8080, 0x3F00) == NEG_ZERO

    def test_subnormal_inputs_are_zero(self):
        assert mul_exact(0x0001, 0x3F80) == POS_ZERO
        assert mul_exact(0x8001, 0x3F80) == NEG_ZERO

    def test_signs_of_zero(self):
        assert mul_exact(0x8000, 0x40A0) == NEG_ZERO
        assert mul_exact(0x8000, 0xC0A0) == POS_ZERO

    def test_nan_rules(self):
        assert mul_exact(0x7FC1, 0x3F80) == FP32_NAN
        assert mul_exact(0xFF81, 0x0000) == FP32_NAN
        assert mul_exact(0x7F80, 0x0000) == FP32_NAN
        assert mul_exact(0x8000, 0xFF80) == FP32_NAN
        assert mul_exact(0x7F80, 0xC000) == NEG_INF
        assert mul_exact(0xFF80, 0xFF80) == POS_INF


# =============================================================================
# fp32_add and fp32_sub
# =============================================================================

class TestAdd:
    def test_exact_sums(self):
        assert fp32_add(ONE, ONE) == 0x40000000
        assert fp32_add(0x3F800001, MINUS_ONE) == 0x34000000

    def test_ties_to_even(self):
        assert fp32_add(ONE, 0x33800000) == ONE
        assert fp32_add(0x3F800001, 0x33800000) == 0x3F800002
        assert fp32_add(MINUS_ONE, 0xB3800000) == MINUS_ONE

    def test_round_off_tie(self):
        assert fp32_add(ONE, 0x33C00000) == 0x3F800001
        assert fp32_add(ONE, 0x33000000) == ONE

    def test_overflow_to_infinity(self):
        assert fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == POS_INF
        assert fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == NEG_INF
        assert fp32_add(0x7F7FFFFF, 0x73000000) == POS_INF
        assert fp32_add(0x7F7FFFFF, 0x72800000) == 0x7F7FFFFF

    def test_flush_keeps_sign_of_sum(self):
        assert fp32_add(0x01000000, 0x80C00000) == POS_ZERO
        assert fp32_add(0x81000000, 0x00C00000) == NEG_ZERO
        assert fp32_add(0x01000000, 0x80800001) == POS_ZERO

    def test_signs_of_zero(self):
        assert fp32_add(POS_ZERO, NEG_ZERO) == POS_ZERO
        assert fp32_add(NEG_ZERO, POS_ZERO) == POS_ZERO
        assert fp32_add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
        assert fp32_add(ONE, MINUS_ONE) == POS_ZERO
        assert fp32_add(MINUS_ONE, ONE) == POS_ZERO

    def test_zero_operand_returns_other(self):
        assert fp32_add(0xBF800001, NEG_ZERO) == 0xBF800001
        assert fp32_add(POS_ZERO, 0xC0490FDB) == 0xC0490FDB
        assert fp32_add(0x00000001, ONE) == ONE
        assert fp32_add(0x80000001, NEG_ZERO) == NEG_ZERO

    def test_nan_rules(self):
        assert fp32_add(0x7F800001, ONE) == FP32_NAN
        assert fp32_add(ONE, 0xFFC12345) == FP32_NAN
        assert fp32_add(POS_INF, NEG_INF) == FP32_NAN
        assert fp32_add(POS_INF, POS_INF) == POS_INF
        assert fp32_add(NEG_INF, 0x7F7FFFFF) == NEG_INF

    def test_subtract(self):
        assert fp32_sub(ONE, ONE) == POS_ZERO
        assert fp32_sub(NEG_ZERO, POS_ZERO) == NEG_ZERO
        assert fp32_sub(POS_ZERO, 0x42FE0000) == 0xC2FE0000
        assert fp32_sub(POS_INF, POS_INF) == FP32_NAN
        assert fp32_sub(POS_INF, NEG_INF) == POS_INF
        assert fp32_sub(ONE, 0x7FC00000) == FP32_NAN


# =============================================================================
# exp2_bf16
# =============================================================================

class TestExp2:
    def test_table(self):
        assert EXP2_TABLE[0] == 32768
        assert EXP2_TABLE[8] == 46341
        assert EXP2_TABLE[15] == 62757

    def test_zero(self):
        assert exp2_bf16(POS_ZERO) == 0x3F80
        assert exp2_bf16(NEG_ZERO) == 0x3F80
        assert exp2_bf16(0x00000001) == 0x3F80

    def test_integers(self):
        assert exp2_bf16(ONE) == 0x4000
        assert exp2_bf16(MINUS_ONE) == 0x3F00
        assert exp2_bf16(0x42FE0000) == 0x7F00

    def test_fractions(self):
        assert exp2_bf16(0x3F000000) == 0x3FB5
        assert exp2_bf16(0x3D800000) == 0x3F86
        assert exp2_bf16(0xC2FB0000) == 0x00B5

    def test_rounding_ties(self):
        # 370 and 1103 units of 2**-16 give m = 0x80800000 and 0x81800000
        assert exp2_bf16(fp32_from_float(370 / 65536)) == 0x3F80
        assert exp2_bf16(fp32_from_float(1103 / 65536)) == 0x3F82

    def test_upper_limit(self):
        assert exp2_bf16(0x42FF0000) == 0x7F35
        assert exp2_bf16(0x42FFFFFF) == 0x7F80
        assert exp2_bf16(0x43000000) == 0x7F80
        assert exp2_bf16(POS_INF) == 0x7F80

    def test_lower_limit(self):
        assert exp2_bf16(0xC2FC0000) == 0x0080
        assert exp2_bf16(0xC2FC0001) == 0x0000
        assert exp2_bf16(0xC3000000) == 0x0000
        assert exp2_bf16(NEG_INF) == 0x0000

    def test_nan(self):
        assert exp2_bf16(0x7FC00000) == BF16_NAN
        assert exp2_bf16(0xFF800001) == BF16_NAN


# =============================================================================
# mul_bf16
# =============================================================================

class TestMulBf16:
    def test_plain_products(self):
        assert mul_bf16(0x3FC0, 0x3EAAAAAB) == 0x3F00
        assert mul_bf16(0xC000, 0x3FC00000) == 0xC040

    def test_ties_to_even(self):
        assert mul_bf16(0x3F80, 0x3F808000) == 0x3F80
        assert mul_bf16(0x3F80, 0x3F818000) == 0x3F82
        assert mul_bf16(0x3F80, 0x3F808001) == 0x3F81
        assert mul_bf16(0xBF80, 0x3F818000) == 0xBF82

    def test_overflow_to_infinity(self):
        assert mul_bf16(0x7F00, 0x40000000) == 0x7F80
        assert mul_bf16(0x7F7F, 0x3F808000) == 0x7F80
        assert mul_bf16(0xFF7F, 0x3F808000) == 0xFF80

    def test_flush_after_rounding(self):
        assert mul_bf16(0x0080, 0x3F000000) == 0x0000
        assert mul_bf16(0x8080, 0x3F000000) == 0x8000
        assert mul_bf16(0x3F7F, 0x00804000) == 0x0000
        assert mul_bf16(0x3F7F, 0x00804800) == 0x0080

    def test_signs_of_zero(self):
        assert mul_bf16(0x0000, 0xC0400000) == 0x8000
        assert mul_bf16(0x8000, 0xC0400000) == 0x0000
        assert mul_bf16(0x3F80, NEG_ZERO) == 0x8000
        assert mul_bf16(0x3F80, 0x00000001) == 0x0000

    def test_nan_rules(self):
        assert mul_bf16(0x7FC0, ONE) == BF16_NAN
        assert mul_bf16(0x3F80, 0xFFC00000) == BF16_NAN
        assert mul_bf16(0x7F80, POS_ZERO) == BF16_NAN
        assert mul_bf16(0x0000, NEG_INF) == BF16_NAN
        assert mul_bf16(0x4000, NEG_INF) == 0xFF80
        assert mul_bf16(0xFF80, MINUS_ONE) == 0x7F80


# =============================================================================
# Conversions
# =============================================================================

class TestConversions:
    def test_round_to_nearest_even(self):
        assert bf16_from_float(1 / 3) == 0x3EAB
        assert bf16_from_float(1 + 2 ** -8) == 0x3F80
        assert bf16_from_float(1 + 3 * 2 ** -8) == 0x3F82
        assert fp32_from_float(1 / 3) == 0x3EAAAAAB
        assert fp32_from_float(1 + 2 ** -24) == ONE

    def test_limits(self):
        assert bf16_from_float(3.4028234663852886e38) == 0x7F80
        assert bf16_from_float(2.0 ** -130) == 0x0000
        assert fp32_from_float(-(2.0 ** -130)) == NEG_ZERO
        assert fp32_from_float(float("-inf")) == NEG_INF

    def test_specials(self):
        assert bf16_from_float(float("nan")) == BF16_NAN
        assert fp32_from_float(float("nan")) == FP32_NAN
        assert bf16_from_float(-0.0) == 0x8000
