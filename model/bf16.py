# ============================================================================
# bf16.py
# BF16 encoding and decoding functions
# ============================================================================

import math
import struct

MAX_FINITE_BITS = 0x7F7F
MAX_FINITE = 255.0 * 2.0 ** 120
SIGN_BIT = 0x8000


def to_float(bits):
    return struct.unpack(">f", struct.pack(">I", (bits & 0xFFFF) << 16))[0]


def from_float(value):
    """Exact BF16 encoding of a value; raises if the value needs rounding."""
    if value == 0.0:
        return SIGN_BIT if math.copysign(1.0, value) < 0 else 0
    single = struct.unpack(">I", struct.pack(">f", value))[0]
    if single & 0xFFFF or struct.unpack(">f", struct.pack(">I", single))[0] != value:
        raise ValueError(f"{value!r} is not a BF16 value")
    return single >> 16


def is_nan(bits):
    return (bits & 0x7F80) == 0x7F80 and (bits & 0x007F) != 0


def is_infinite(bits):
    return (bits & 0x7FFF) == 0x7F80


def is_subnormal(bits):
    return (bits & 0x7F80) == 0 and (bits & 0x007F) != 0
