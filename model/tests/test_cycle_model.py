# ============================================================================
# test_cycle_model.py
# Scheduler rules and throughput of the cycle model
# ============================================================================

import pytest

from cycle_model import CycleModel, sustained_interval, uncontended_latency
from page_map import beat_banks


def test_uncontended_latency_is_seven():
    assert set(uncontended_latency(16).values()) == {7}


@pytest.mark.parametrize("release_delay", [1, 2])
def test_schedule_obeys_arbiter_rules(release_delay):
    model = CycleModel(16, latency=13, release_delay=release_delay)
    trace = []
    model.run(600, trace=trace)

    last_read = {}
    for edge, held, reads, window, slots_used in trace:
        banks = [bank for _, _, bank in reads]
        lanes = [lane for _, lane, _ in reads]
        assert len(set(banks)) == len(banks)
        assert len(set(lanes)) == len(lanes)
        assert not any(bank & held for bank in banks)
        assert len(window) <= 4 and slots_used <= 8
        for beat_id, lane, bank in reads:
            gather = model.gathers[beat_id // 8]
            assert bank == 1 << beat_banks(gather.page, beat_id % 8, 16)[lane]
            last_read[beat_id] = edge

    sends = []
    for gather in model.gathers[:500]:
        for index, edge in enumerate(gather.send_edges):
            assert edge >= last_read[gather.number * 8 + index] + 5
            sends.append(edge)
    assert sends == sorted(sends) and len(set(sends)) == len(sends)


def test_scatter_holds_banks_latency_after_gather_beat():
    model = CycleModel(16, latency=20)
    trace = []
    model.run(200, trace=trace)
    held = {edge: mask for edge, mask, _, _, _ in trace}
    for gather in model.gathers[:150]:
        for index, edge in enumerate(gather.send_edges):
            mask = sum(1 << bank for bank in beat_banks(gather.page, index, 16))
            assert held[edge + 20] == mask


@pytest.mark.parametrize("latency", [9, 24])
def test_interval_within_bounds_with_early_slot_release(latency):
    interval = sustained_interval(16, latency, aligned=False, release_delay=1, measured=2048)
    assert 8.0 <= interval <= 9.0


def test_aligned_boundaries_pay_for_snapshots():
    random_phase = sustained_interval(16, 16, aligned=False, release_delay=1, measured=4096)
    aligned = sustained_interval(16, 16, aligned=True, release_delay=1, measured=4096)
    assert aligned > random_phase
