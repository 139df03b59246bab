# ============================================================================
# test_compressor.py
# Reconstruction bound and edge cases of the compressor
# ============================================================================

import random
from fractions import Fraction

import pytest

import bf16
from compressor import compress_block, decompress_block, input_value
from generate_vectors import EDGE_BLOCKS, random_blocks

CLAMPED = Fraction(2) ** 128
MAX_FINITE = Fraction(255) * Fraction(2) ** 120


def exact(bits):
    return Fraction(input_value(bits))


def reference_q(value, exponent):
    # Fraction rounds half to even, independently of the float path in the model.
    return round(value / Fraction(2) ** (exponent - 127))


def check_block(block):
    exponent, q_values = compress_block(block)
    restored = decompress_block(exponent, q_values)
    values = [exact(bits) for bits in block]
    half_lsb = Fraction(2) ** (exponent - 128)

    assert 0 <= exponent <= 255
    assert q_values == [reference_q(value, exponent) for value in values]
    assert all(abs(q) <= 127 for q in q_values)
    if exponent > 0:
        assert any(abs(reference_q(value, exponent - 1)) > 127 for value in values), "E not smallest"

    for value, q, bits in zip(values, q_values, restored):
        product = q * Fraction(2) ** (exponent - 127)
        if abs(product) == CLAMPED:
            product = MAX_FINITE if product > 0 else -MAX_FINITE
        assert Fraction(bf16.to_float(bits)) == product, "decompression not exact"
        assert not bf16.is_nan(bits) and not bf16.is_infinite(bits)
        assert abs(value - Fraction(bf16.to_float(bits))) <= half_lsb
    return exponent, q_values, restored


@pytest.mark.parametrize("block", EDGE_BLOCKS, ids=range(len(EDGE_BLOCKS)))
def test_edge_blocks(block):
    check_block(block)


def test_random_blocks():
    rng = random.Random(7)
    for block in random_blocks(rng, 4000):
        check_block(block)


def test_zero_and_negative_zero_restore_positive_zero():
    exponent, q_values, restored = check_block([0x0000, 0x8000] * 8)
    assert exponent == 0
    assert q_values == [0] * 16
    assert restored == [0x0000] * 16


def test_subnormals_use_their_value():
    exponent, q_values, restored = check_block([0x007F, 0x0001] + [0] * 14)
    assert exponent == 0
    assert q_values[:2] == [2, 0]
    assert restored[:2] == [0x0080, 0x0000]


@pytest.mark.parametrize("bits, exponent, q, restored_bits", [
    (0x7F7F, 249, 64, 0x7F7F),
    (0xFF7F, 249, -64, 0xFF7F),
    (0x7F80, 249, 64, 0x7F7F),
    (0xFF80, 249, -64, 0xFF7F),
    (0x7F7E, 248, 127, 0x7F7E),
    (0xFF7E, 248, -127, 0xFF7E),
])
def test_top_of_range(bits, exponent, q, restored_bits):
    # 255 * 2^120 needs E = 249 and q = 64, whose product 2^128 is clamped back.
    result = check_block([bits] + [0] * 15)
    assert (result[0], result[1][0], result[2][0]) == (exponent, q, restored_bits)


def test_clamp_next_to_largest_below():
    exponent, q_values, restored = check_block([0x7F7F, 0xFF7E] + [0] * 14)
    assert exponent == 249
    assert q_values[:2] == [64, -64]
    assert restored[:2] == [0x7F7F, 0xFF7F]


def test_nan_is_zero():
    exponent, q_values, restored = check_block([0x7FC0, 0xFFC1, 0x7F81] + [0] * 13)
    assert exponent == 0
    assert restored[:3] == [0, 0, 0]


def test_rounding_carries_into_exponent():
    # 127.5 rounds to 128 at E = 127, so the block takes E = 128.
    assert compress_block([0x42FE] + [0] * 15)[0] == 127
    exponent, q_values, _ = check_block([0x42FF] + [0] * 15)
    assert (exponent, q_values[0]) == (128, 64)
    exponent, q_values, _ = check_block([0xC2FF, 0x3F80] + [0] * 14)
    assert (exponent, q_values[:2]) == (128, [-64, 0])


def test_ties_round_to_even():
    # 127, 2.5, 3.5, -2.5, -3.5, 0.5, 1.5, -0.5 at E = 127
    exponent, q_values, _ = check_block([0x42FE, 0x4020, 0x4060, 0xC020, 0xC060, 0x3F00, 0x3FC0, 0xBF00] * 2)
    assert exponent == 127
    assert q_values[:8] == [127, 2, 4, -2, -4, 0, 2, 0]


def test_mixed_magnitudes_lose_small_values():
    exponent, q_values, restored = check_block([0x7149, 0x3F80, 0x0001, 0xF149] + [0] * 12)
    assert q_values[1:3] == [0, 0]
    assert restored[1:3] == [0, 0]
    assert abs(q_values[0]) >= 64
