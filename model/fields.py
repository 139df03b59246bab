# ============================================================================
# fields.py
# Packing of fixed-width fields into wide words
# ============================================================================


def pack_fields(values, width):
    """Value i goes to bits width*i+width-1 : width*i."""
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (value & mask) << (width * index)
    return word


def unpack_fields(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def hex_word(value, bits):
    return f"{value:0{bits // 4}x}"
