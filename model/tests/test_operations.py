# ============================================================================
# test_operations.py
# Descriptor, scatter, snapshot and restore rules
# ============================================================================

import random

import pytest

from cache_model import DONE, DROPPED, ISSUED, WAIT, CacheModel
from fields import pack_fields
from record import build_record, parse_header, restore_beats
from slot_table import (ERROR_DESC_RANGE, ERROR_INACTIVE, ERROR_SCATTER_RANGE,
                        ERROR_SCATTER_UNEXPECTED, OP_PRIME, OP_RESTORE, OP_START, OP_STEP,
                        descriptor)


def state_beats(seed):
    rng = random.Random(seed)
    return [pack_fields([rng.randint(120, 130) << 7 | rng.getrandbits(7) for _ in range(32)], 16)
            for _ in range(8)]


def step(model, slot, tap=0, beats=None):
    outcome = model.accept(descriptor(OP_STEP, slot), tap)
    assert outcome.status == ISSUED
    for index, data in enumerate(beats or [0] * 8):
        assert model.scatter(slot, index, data)
    return outcome.beats


def started(slot=3, num_banks=16):
    model = CacheModel(num_banks)
    assert model.accept(descriptor(OP_START, slot)).status == DONE
    return model


def test_gather_format_and_step_number():
    model = started()
    beats = step(model, 3, tap=0xAB)
    assert [beat.beat for beat in beats] == list(range(8))
    assert all(beat.step == 0 and beat.desc == descriptor(OP_STEP, 3) for beat in beats)
    assert [beat.conv for beat in beats] == [0, 0, 0, 0xAB, 0, 0, 0, 0]
    assert all(beat.data >> 512 == beat.conv for beat in beats)
    assert model.slots[3].step == 1
    assert step(model, 3)[0].step == 1


def test_fresh_slot_reads_zero_until_first_scatter():
    model = started()
    model.write_beat(3, 0, 0x1234)
    assert step(model, 3, beats=state_beats(1))[0].state == 0
    assert [beat.state for beat in step(model, 3)] == state_beats(1)


def test_window_fills_oldest_first():
    model = started()
    model.slots[3].head = 2
    taps = [0x100 + index for index in range(6)]
    fields = [[beat.conv for beat in step(model, 3, tap)][:4] for tap in taps]
    assert fields[0] == [0, 0, 0, taps[0]]
    assert fields[1] == [0, 0, taps[0], taps[1]]
    assert fields[2] == [0, taps[0], taps[1], taps[2]]
    assert fields[3] == [taps[0], taps[1], taps[2], taps[3]]
    assert fields[5] == [taps[2], taps[3], taps[4], taps[5]]
    assert model.slots[3].fill == 3
    assert model.slots[3].head == (2 + 6) % 4


def test_prime_writes_window_without_gather():
    model = started()
    assert model.accept(descriptor(OP_PRIME, 3), 0x77).status == DONE
    assert model.slots[3].step == 0 and not model.slots[3].busy
    assert model.gathers == 0
    assert [beat.conv for beat in step(model, 3, 0x88)][:4] == [0, 0, 0x77, 0x88]


def test_start_restarts_active_slot_keeping_head():
    model = started()
    step(model, 3, 1)
    step(model, 3, 2)
    head = model.slots[3].head
    assert model.accept(descriptor(OP_START, 3)).status == DONE
    slot = model.slots[3]
    assert (slot.step, slot.fill, slot.head, slot.fresh) == (0, 0, head, True)


def test_busy_slot_waits():
    model = started()
    assert model.accept(descriptor(OP_STEP, 3)).status == ISSUED
    for op in (OP_STEP, OP_START, OP_PRIME, OP_RESTORE):
        assert model.accept(descriptor(op, 3)).status == WAIT
    for index in range(8):
        model.scatter(3, index, 0)
    assert model.accept(descriptor(OP_STEP, 3)).status == ISSUED


@pytest.mark.parametrize("op", [OP_STEP, OP_PRIME])
def test_inactive_slot_drops(op):
    model = CacheModel()
    assert model.accept(descriptor(op, 9)).status == DROPPED
    assert model.errors == ERROR_INACTIVE
    assert model.gathers == 0 and not model.slots[9].busy


def test_out_of_range_at_twelve_banks():
    model = CacheModel(12)
    assert model.accept(descriptor(OP_START, 48)).status == DROPPED
    assert model.errors == ERROR_DESC_RANGE
    assert not model.scatter(50, 0, 0)
    assert model.errors == ERROR_DESC_RANGE | ERROR_SCATTER_RANGE
    assert model.accept(descriptor(OP_START, 47)).status == DONE


def test_scatter_order_and_expectation():
    model = started()
    assert not model.scatter(3, 0, 0)
    assert model.errors == ERROR_SCATTER_UNEXPECTED
    model.clear_errors(ERROR_SCATTER_UNEXPECTED)

    model.accept(descriptor(OP_STEP, 3))
    assert model.scatter(3, 0, 0)
    assert not model.scatter(3, 2, 0)
    assert model.slots[3].next_beat == 1 and model.slots[3].busy
    for index in range(1, 7):
        assert model.scatter(3, index, 0)
    assert model.slots[3].busy
    assert model.scatter(3, 7, 0)
    slot = model.slots[3]
    assert not slot.busy and not slot.waiting and not slot.fresh


@pytest.mark.parametrize("chunk_log2", [0, 2, 6])
def test_snapshot_due_at_chunk_boundary(chunk_log2):
    model = started()
    model.chunk_log2 = chunk_log2
    chunk = 1 << chunk_log2
    for count in range(1, 2 * chunk + 1):
        step(model, 3, beats=state_beats(count))
        assert len(model.snapshots) == count // chunk
    exponents, slot, header_step = parse_header(model.snapshots[-1][0])
    assert (slot, header_step) == (3, 2 * chunk)
    assert model.snapshots[-1] == build_record(state_beats(2 * chunk), 3, 2 * chunk)


def test_step_count_wraps():
    model = started()
    model.slots[3].step = 0xFFFF
    assert step(model, 3)[0].step == 0xFFFF
    assert model.slots[3].step == 0
    assert len(model.snapshots) == 1
    assert parse_header(model.snapshots[0][0])[2] == 0


def test_restore_then_prime_then_step():
    record = build_record(state_beats(5), slot=40, step=130)
    model = CacheModel()
    assert model.accept(descriptor(OP_RESTORE, 7)).status == WAIT
    model.load_restore_record(record)
    assert model.accept(descriptor(OP_RESTORE, 7)).status == DONE
    slot = model.slots[7]
    assert (slot.active, slot.fresh, slot.step, slot.fill, slot.busy) == (True, False, 130, 0, False)

    for tap in (0x11, 0x22, 0x33):
        assert model.accept(descriptor(OP_PRIME, 7), tap).status == DONE
    beats = step(model, 7, 0x44)
    assert [beat.state for beat in beats] == restore_beats(record)
    assert [beat.conv for beat in beats][:4] == [0x11, 0x22, 0x33, 0x44]
    assert beats[0].step == 130


def test_core_reset_clears_slots_not_pages():
    model = started()
    step(model, 3, beats=state_beats(2))
    model.errors = ERROR_INACTIVE
    model.reset()
    assert not model.slots[3].active and model.errors == 0 and model.chunk_log2 == 6
    assert model.read_beat(3, 0) == state_beats(2)[0]
