# ============================================================================
# test_record.py
# Snapshot record layout and round trip
# ============================================================================

import random

from compressor import compress_block, decompress_block
from fields import pack_fields, unpack_fields
from record import build_record, header_word, parse_header, restore_beats


def random_beats(rng):
    return [pack_fields([rng.getrandbits(1) << 15 | rng.randint(100, 140) << 7 | rng.getrandbits(7)
                         for _ in range(32)], 16) for _ in range(8)]


def test_header_fields():
    exponents = list(range(1, 17))
    word = header_word(exponents, 0x2A, 0x1234)
    assert word & ((1 << 128) - 1) == pack_fields(exponents, 8)
    assert (word >> 8 * 5) & 0xFF == 6
    assert (word >> 128) & 0xFF == 0x2A
    assert (word >> 136) & 0xFF == 0
    assert (word >> 144) & 0xFFFF == 0x1234
    assert word >> 160 == 0
    assert parse_header(word) == (exponents, 0x2A, 0x1234)


def test_data_words_follow_beats_and_blocks():
    rng = random.Random(3)
    beats = random_beats(rng)
    record = build_record(beats, slot=5, step=64)
    assert len(record) == 9
    exponents, slot, step = parse_header(record[0])
    assert (slot, step) == (5, 64)

    for beat, data in enumerate(beats):
        values = unpack_fields(data, 16, 32)
        q_bytes = unpack_fields(record[1 + beat], 8, 32)
        for block in range(2):
            exponent, q_values = compress_block(values[16 * block:16 * block + 16])
            assert exponents[2 * beat + block] == exponent
            assert q_bytes[16 * block:16 * block + 16] == [q & 0xFF for q in q_values]
        assert record[1 + beat] >> 256 == 0


def test_restore_matches_block_decompression():
    rng = random.Random(4)
    beats = random_beats(rng)
    record = build_record(beats, slot=0, step=1)
    restored = restore_beats(record)
    for beat, data in enumerate(beats):
        values = unpack_fields(data, 16, 32)
        expected = []
        for block in range(2):
            expected.extend(decompress_block(*compress_block(values[16 * block:16 * block + 16])))
        assert unpack_fields(restored[beat], 16, 32) == expected
