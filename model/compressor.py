# ============================================================================
# compressor.py
# Block-scaled INT8 compressor and decompressor
# ============================================================================

import math

import bf16
from fields import pack_fields, to_signed, unpack_fields

BLOCK_VALUES = 16
BEAT_VALUES = 32
Q_LIMIT = 127
EXPONENT_BIAS = 127
EXPONENT_MAX = 255
OVERFLOW_MAGNITUDE = 2.0 ** 128


def input_value(bits):
    """Value the compressor works on: NaN as zero, infinity as the largest finite value."""
    if bf16.is_nan(bits):
        return 0.0
    if bf16.is_infinite(bits):
        return -bf16.MAX_FINITE if bits & bf16.SIGN_BIT else bf16.MAX_FINITE
    return bf16.to_float(bits)


def quantize(value, exponent):
    # Python's round() on a float is round to nearest even, and ldexp scales exactly.
    return round(math.ldexp(value, EXPONENT_BIAS - exponent))


def exponent_fits(values, exponent):
    return all(abs(quantize(value, exponent)) <= Q_LIMIT for value in values)


def lowest_candidate(values):
    # Below this exponent the largest value scales to at least 128, so the search starts here.
    largest = max(abs(value) for value in values)
    if largest == 0.0:
        return 0
    return max(0, math.frexp(largest)[1] + EXPONENT_BIAS - 8)


def compress_block(block_bits):
    """Return (E, q list) for 16 BF16 values: the smallest E in 0..255 that fits every value."""
    values = [input_value(bits) for bits in block_bits]
    for exponent in range(lowest_candidate(values), EXPONENT_MAX + 1):
        if exponent_fits(values, exponent):
            return exponent, [quantize(value, exponent) for value in values]
    raise AssertionError("no exponent fits a finite block")


def dequantize(q, exponent):
    """BF16 bits of q * 2^(E-127); magnitudes of 2^128 and above saturate to the largest finite value."""
    if q == 0:
        return 0
    value = math.ldexp(q, exponent - EXPONENT_BIAS)
    if abs(value) >= OVERFLOW_MAGNITUDE:
        value = math.copysign(bf16.MAX_FINITE, value)
    return bf16.from_float(value)


def decompress_block(exponent, q_values):
    return [dequantize(q, exponent) for q in q_values]


def compress_beat(beat_data):
    """512-bit state beat to (two exponents, 32 INT8 values)."""
    values = unpack_fields(beat_data, 16, BEAT_VALUES)
    exponents = []
    q_values = []
    for block in range(2):
        exponent, block_q = compress_block(values[BLOCK_VALUES * block:BLOCK_VALUES * (block + 1)])
        exponents.append(exponent)
        q_values.extend(block_q)
    return exponents, q_values


def decompress_beat(exponents, q_values):
    restored = []
    for block in range(2):
        restored.extend(decompress_block(exponents[block],
                                         q_values[BLOCK_VALUES * block:BLOCK_VALUES * (block + 1)]))
    return pack_fields(restored, 16)


def q_byte_word(q_values):
    return pack_fields([q & 0xFF for q in q_values], 8)


def q_values_of(word, count):
    return [to_signed(byte, 8) for byte in unpack_fields(word, 8, count)]
