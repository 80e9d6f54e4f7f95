# =============================================================================
# fp.py : bit-exact BF16 and FP32 arithmetic of the engine
# =============================================================================

import math
from fractions import Fraction

# =============================================================================
# Formats
# =============================================================================

FP32_NAN      = 0x7FC00000
FP32_SIGN     = 0x80000000
BF16_NAN      = 0x7FC0
BF16_INF      = 0x7F80

FP32_FRACTION = 23
BF16_FRACTION = 7


def _fields(bits, fraction_bits):
    sign = (bits >> (fraction_bits + 8)) & 1
    exponent = (bits >> fraction_bits) & 0xFF
    fraction = bits & ((1 << fraction_bits) - 1)
    return sign, exponent, fraction


def _is_nan(exponent, fraction):
    return exponent == 255 and fraction != 0


def _is_inf(exponent, fraction):
    return exponent == 255 and fraction == 0


def _pack(sign, exponent, fraction, fraction_bits):
    return (sign << (fraction_bits + 8)) | (exponent << fraction_bits) | fraction


def _round_significand(significand, scale, precision):
    """Rounds significand * 2**scale to precision bits, RNE, with no exponent limit.

    Returns the unbiased exponent and a significand in [2**(precision-1), 2**precision).
    """
    length = significand.bit_length()
    if length > precision:
        shift = length - precision
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << precision:
            kept >>= 1
            shift += 1
    else:
        shift = length - precision
        kept = significand << -shift
    return scale + shift + precision - 1, kept


def _finish(sign, exponent, significand, fraction_bits):
    biased = exponent + 127
    if biased >= 255:
        return _pack(sign, 255, 0, fraction_bits)
    if biased <= 0:
        return _pack(sign, 0, 0, fraction_bits)
    fraction = significand - (1 << fraction_bits)
    return _pack(sign, biased, fraction, fraction_bits)


# =============================================================================
# Lane product and sum
# =============================================================================

def mul_exact(a, b):
    """BF16 x BF16 -> FP32 bits. The 16-bit product always fits, so no rounding."""
    sign_a, exp_a, frac_a = _fields(a, BF16_FRACTION)
    sign_b, exp_b, frac_b = _fields(b, BF16_FRACTION)
    sign = sign_a ^ sign_b
    nan_a = _is_nan(exp_a, frac_a)
    nan_b = _is_nan(exp_b, frac_b)
    inf_a = _is_inf(exp_a, frac_a)
    inf_b = _is_inf(exp_b, frac_b)
    zero_a = exp_a == 0
    zero_b = exp_b == 0

    if nan_a or nan_b or (inf_a and zero_b) or (inf_b and zero_a):
        return FP32_NAN
    if inf_a or inf_b:
        return _pack(sign, 255, 0, FP32_FRACTION)
    if zero_a or zero_b:
        return _pack(sign, 0, 0, FP32_FRACTION)

    product = (128 + frac_a) * (128 + frac_b)
    scale = (exp_a - 127 - 7) + (exp_b - 127 - 7)
    exponent, significand = _round_significand(product, scale, 24)
    return _finish(sign, exponent, significand, FP32_FRACTION)


def fp32_add(x, y):
    """FP32 + FP32 -> FP32 bits, one RNE rounding, flush on underflow."""
    sign_x, exp_x, frac_x = _fields(x, FP32_FRACTION)
    sign_y, exp_y, frac_y = _fields(y, FP32_FRACTION)
    inf_x = _is_inf(exp_x, frac_x)
    inf_y = _is_inf(exp_y, frac_y)

    if _is_nan(exp_x, frac_x) or _is_nan(exp_y, frac_y):
        return FP32_NAN
    if inf_x and inf_y and sign_x != sign_y:
        return FP32_NAN
    if inf_x:
        return _pack(sign_x, 255, 0, FP32_FRACTION)
    if inf_y:
        return _pack(sign_y, 255, 0, FP32_FRACTION)

    # zero operands, subnormals included
    if exp_x == 0 and exp_y == 0:
        return _pack(sign_x & sign_y, 0, 0, FP32_FRACTION)
    if exp_y == 0:
        return x
    if exp_x == 0:
        return y

    # exact sum on the smaller exponent
    base = min(exp_x, exp_y)
    value_x = ((1 << 23) + frac_x) << (exp_x - base)
    value_y = ((1 << 23) + frac_y) << (exp_y - base)
    total = (-value_x if sign_x else value_x) + (-value_y if sign_y else value_y)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    exponent, significand = _round_significand(abs(total), base - 127 - 23, 24)
    return _finish(sign, exponent, significand, FP32_FRACTION)


def fp32_sub(x, y):
    return fp32_add(x, y ^ FP32_SIGN)


# =============================================================================
# Post unit
# =============================================================================

def _integer_root(value, degree):
    low, high = 0, 1 << (value.bit_length() // degree + 1)
    while low < high:
        middle = (low + high + 1) // 2
        if middle ** degree <= value:
            low = middle
        else:
            high = middle - 1
    return low


def _exp2_table():
    # round(2**(i/16) * 32768) from floor(2 * 2**(i/16) * 32768), all in integers
    table = []
    for i in range(16):
        twice = _integer_root(2 ** (i + 16 * 16), 16)
        table.append((twice + 1) // 2)
    return table


EXP2_TABLE = _exp2_table()

assert EXP2_TABLE == [32768, 34219, 35734, 37316, 38968, 40693, 42495, 44376,
                      46341, 48393, 50535, 52773, 55109, 57549, 60097, 62757]

EXP2_LINEAR    = 45426
EXP2_QUADRATIC = 15743


def exp2_bf16(x):
    """exp2 of an FP32 value -> BF16 bits, by table and second-order polynomial."""
    sign, exponent, fraction = _fields(x, FP32_FRACTION)
    if _is_nan(exponent, fraction):
        return BF16_NAN
    if exponent == 255:
        return 0 if sign else BF16_INF

    # floor(x * 2**16), exact; both range limits are integers there
    scaled = 0
    if exponent != 0:
        magnitude = (1 << 23) + fraction
        shift = exponent - 127 - 23 + 16
        signed = -magnitude if sign else magnitude
        scaled = signed << shift if shift >= 0 else signed >> -shift
    if scaled >= 128 << 16:
        return BF16_INF
    if scaled < -126 << 16:
        return 0

    whole = scaled >> 16
    part = scaled & 0xFFFF
    index = part >> 12
    residue = part & 4095
    linear = (residue * EXP2_LINEAR) >> 16
    quadratic = (((residue * residue) >> 16) * EXP2_QUADRATIC) >> 16
    product = EXP2_TABLE[index] * (65536 + linear + quadratic)
    assert (1 << 31) <= product < (1 << 32)

    biased = whole + 127
    kept = (product >> 24) & 0x7F
    round_bit = (product >> 23) & 1
    sticky = (product & ((1 << 23) - 1)) != 0
    if round_bit and (sticky or kept & 1):
        kept += 1
        if kept == 128:
            kept = 0
            biased += 1
    if biased >= 255:
        return BF16_INF
    return _pack(0, biased, kept, BF16_FRACTION)


def mul_bf16(p, t):
    """BF16 x FP32 -> BF16 bits, one RNE rounding of the exact product."""
    sign_p, exp_p, frac_p = _fields(p, BF16_FRACTION)
    sign_t, exp_t, frac_t = _fields(t, FP32_FRACTION)
    sign = sign_p ^ sign_t
    nan_p = _is_nan(exp_p, frac_p)
    nan_t = _is_nan(exp_t, frac_t)
    inf_p = _is_inf(exp_p, frac_p)
    inf_t = _is_inf(exp_t, frac_t)
    zero_p = exp_p == 0
    zero_t = exp_t == 0

    if nan_p or nan_t or (inf_p and zero_t) or (inf_t and zero_p):
        return BF16_NAN
    if inf_p or inf_t:
        return _pack(sign, 255, 0, BF16_FRACTION)
    if zero_p or zero_t:
        return _pack(sign, 0, 0, BF16_FRACTION)

    product = (128 + frac_p) * ((1 << 23) + frac_t)
    scale = (exp_p - 127 - 7) + (exp_t - 127 - 23)
    exponent, significand = _round_significand(product, scale, 8)
    return _finish(sign, exponent, significand, BF16_FRACTION)


# =============================================================================
# Conversions for data generation
# =============================================================================

def _from_float(number, fraction_bits):
    if math.isnan(number):
        return _pack(0, 255, 1 << (fraction_bits - 1), fraction_bits)
    sign = 1 if math.copysign(1.0, number) < 0 else 0
    if math.isinf(number):
        return _pack(sign, 255, 0, fraction_bits)
    if number == 0:
        return _pack(sign, 0, 0, fraction_bits)
    numerator, denominator = abs(number).as_integer_ratio()
    scale = 1 - denominator.bit_length()
    exponent, significand = _round_significand(numerator, scale, fraction_bits + 1)
    return _finish(sign, exponent, significand, fraction_bits)


def bf16_from_float(number):
    """Python float -> BF16 bits, RNE, flushed below the normal range."""
    return _from_float(number, BF16_FRACTION)


def fp32_from_float(number):
    """Python float -> FP32 bits, RNE, flushed below the normal range."""
    return _from_float(number, FP32_FRACTION)


def _value(bits, fraction_bits):
    sign, exponent, fraction = _fields(bits, fraction_bits)
    if exponent == 255:
        return None
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << fraction_bits) + fraction) * Fraction(2) ** (exponent - 127 - fraction_bits)
    return -magnitude if sign else magnitude


def bf16_value(bits):
    """BF16 bits -> exact Fraction (None for infinity and NaN)."""
    return _value(bits, BF16_FRACTION)


def fp32_value(bits):
    """FP32 bits -> exact Fraction (None for infinity and NaN)."""
    return _value(bits, FP32_FRACTION)
