# ============================================================================
# test_page_map.py
# Properties of the striped page mapping
# ============================================================================

import pytest

from page_map import (BEATS_PER_PAGE, ROWS_PER_BANK, WORDS_PER_PAGE, beat_banks, num_slots,
                      word_location)

BANK_COUNTS = range(12, 17)


@pytest.mark.parametrize("num_banks", BANK_COUNTS)
def test_every_row_holds_one_word_per_bank(num_banks):
    rows = {}
    for page in range(num_slots(num_banks)):
        for word in range(WORDS_PER_PAGE):
            bank, row = word_location(page, word, num_banks)
            rows.setdefault(row, []).append(bank)
    assert sorted(rows) == list(range(ROWS_PER_BANK))
    for row, banks in rows.items():
        assert sorted(banks) == list(range(num_banks)), f"row {row}"


@pytest.mark.parametrize("num_banks", BANK_COUNTS)
def test_beat_uses_eight_distinct_banks(num_banks):
    for page in range(num_slots(num_banks)):
        for beat in range(BEATS_PER_PAGE):
            assert len(set(beat_banks(page, beat, num_banks))) == 8, (page, beat)


@pytest.mark.parametrize("num_banks", BANK_COUNTS)
def test_pages_fit_the_banks(num_banks):
    for page in range(num_slots(num_banks)):
        rows = [word_location(page, word, num_banks)[1] for word in range(WORDS_PER_PAGE)]
        assert max(rows) < ROWS_PER_BANK


def test_sixteen_banks_rows_and_consecutive_banks():
    for page in range(64):
        rows = {word_location(page, word, 16)[1] for word in range(WORDS_PER_PAGE)}
        assert rows == set(range(4 * page, 4 * page + 4))
        for beat in range(BEATS_PER_PAGE):
            banks = beat_banks(page, beat, 16)
            assert banks == [(banks[0] + lane) % 16 for lane in range(8)]


def test_slot_beyond_range_would_alias():
    # At 12 banks slot 48 would start at row 256, so the valid slots stop at 47.
    assert num_slots(12) == 48
    assert word_location(48, 0, 12)[1] == ROWS_PER_BANK


def test_bank_count_range():
    with pytest.raises(ValueError):
        num_slots(11)
    with pytest.raises(ValueError):
        num_slots(17)
