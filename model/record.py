# ============================================================================
# record.py
# Snapshot and restore record packing
# ============================================================================

from compressor import BEAT_VALUES, compress_beat, decompress_beat, q_byte_word, q_values_of
from fields import pack_fields, unpack_fields
from page_map import BEATS_PER_PAGE

RECORD_WORDS = 9
WORD_BITS = 256
BLOCKS = 16
SLOT_LOW = 128
STEP_LOW = 144


def header_word(exponents, slot, step):
    return (pack_fields(exponents, 8)
            | (slot & 0xFF) << SLOT_LOW
            | (step & 0xFFFF) << STEP_LOW)


def parse_header(word):
    exponents = unpack_fields(word, 8, BLOCKS)
    slot = (word >> SLOT_LOW) & 0xFF
    step = (word >> STEP_LOW) & 0xFFFF
    return exponents, slot, step


def build_record(beats, slot, step):
    """Nine 256-bit words from the eight 512-bit state beats of a step."""
    exponents = []
    data_words = []
    for beat_data in beats:
        beat_exponents, q_values = compress_beat(beat_data)
        exponents.extend(beat_exponents)
        data_words.append(q_byte_word(q_values))
    return [header_word(exponents, slot, step)] + data_words


def restore_beats(record):
    """The eight 512-bit state beats a record restores."""
    exponents, _, _ = parse_header(record[0])
    beats = []
    for beat in range(BEATS_PER_PAGE):
        q_values = q_values_of(record[1 + beat], BEAT_VALUES)
        beats.append(decompress_beat(exponents[2 * beat:2 * beat + 2], q_values))
    return beats
