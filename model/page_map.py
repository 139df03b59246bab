# ============================================================================
# page_map.py
# Page to bank and row mapping of the state banks
# ============================================================================

WORDS_PER_PAGE = 64
WORDS_PER_BEAT = 8
BEATS_PER_PAGE = 8
LANES = 8
ROWS_PER_BANK = 256
MIN_BANKS = 12
MAX_BANKS = 16


def check_num_banks(num_banks):
    if not MIN_BANKS <= num_banks <= MAX_BANKS:
        raise ValueError(f"NUM_BANKS must be {MIN_BANKS}..{MAX_BANKS}, got {num_banks}")


def num_slots(num_banks):
    check_num_banks(num_banks)
    return 4 * num_banks


def word_location(page, word, num_banks):
    """Return (bank, row) of word 0..63 of a page."""
    global_word = WORDS_PER_PAGE * page + word
    row = global_word // num_banks
    bank = (global_word + row) % num_banks
    return bank, row


def beat_words(beat):
    return range(WORDS_PER_BEAT * beat, WORDS_PER_BEAT * (beat + 1))


def beat_banks(page, beat, num_banks):
    """Banks of the eight words of a beat, in lane order."""
    return [word_location(page, word, num_banks)[0] for word in beat_words(beat)]


def beat_bank_mask(page, beat, num_banks):
    mask = 0
    for bank in beat_banks(page, beat, num_banks):
        mask |= 1 << bank
    return mask
