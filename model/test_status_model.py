"""Checks of the STATUS error bits against the interface specification's rules of release 1.1."""

import random

import pytest

from model.status_model import (
    COPY_INTERVAL,
    READ_BOUND,
    REGISTER_ACCESS,
    SNAPSHOT_INTERVAL,
    STATUS_OFFSET,
    StatusRegister,
    StatusTimeline,
    read_error,
    write_error,
)

FRAME_ERR = 0
BRESP_ERR = 1
RRESP_ERR = 2


def carry(register, errors=()):
    register.copy_load()
    register.capture(errors)
    register.refresh()


def all_set():
    register = StatusRegister()
    for bit in (FRAME_ERR, BRESP_ERR, RRESP_ERR):
        register.error(bit)
    register.refresh()
    return register


# Register map

def test_status_write_ends_without_error():
    assert not write_error(STATUS_OFFSET)
    assert not read_error(STATUS_OFFSET)


def test_other_writes_with_error():
    read_only = [offset for offset, access in REGISTER_ACCESS.items() if access == "RO"]
    assert read_only == list(range(0x14, 0x30, 4))
    assert all(write_error(offset) for offset in read_only)
    assert not any(write_error(offset) for offset in (0x00, 0x04, 0x08, 0x0C, 0x30, 0x34, 0x38))
    assert write_error(0x3C) and read_error(0x3C)
    assert write_error(0x12) and read_error(0x12)


# Clears, event by event

@pytest.mark.parametrize("bit", [FRAME_ERR, BRESP_ERR, RRESP_ERR])
def test_each_bit_cleared_alone(bit):
    register = all_set()
    register.write(1 << bit)
    assert register.read() == 0x7
    carry(register)
    assert register.read() == 0x7 & ~(1 << bit)
    assert register.read_counter(bit) == 1


@pytest.mark.parametrize("bit", [FRAME_ERR, BRESP_ERR, RRESP_ERR])
def test_set_wins_in_capture_cycle(bit):
    register = all_set()
    register.write(0x7)
    carry(register, errors=[bit])
    assert register.read() == 1 << bit
    assert register.read_counter(bit) == 2


def test_error_before_capture_is_cleared_and_counted():
    register = StatusRegister()
    register.error(BRESP_ERR)
    register.refresh()
    register.write(1 << BRESP_ERR)
    register.copy_load()
    register.error(BRESP_ERR)
    register.capture()
    register.refresh()
    assert register.read() == 0
    assert register.read_counter(BRESP_ERR) == 2


def test_error_after_capture_sets_again():
    register = all_set()
    register.write(1 << RRESP_ERR)
    register.copy_load()
    register.capture()
    register.error(RRESP_ERR)
    register.refresh()
    assert register.read() == 0x7


def test_two_clears_count_as_one():
    register = all_set()
    register.write(1 << FRAME_ERR)
    register.write(1 << FRAME_ERR)
    carry(register)
    assert register.read() == 0x6

    # No second clear is left for the next copy
    register.error(FRAME_ERR)
    carry(register)
    assert register.read() == 0x7


def test_write_in_copy_load_cycle_stays_pending():
    register = all_set()
    register.copy_load(write=1 << BRESP_ERR)
    register.capture()
    register.refresh()
    assert register.read() == 0x7
    carry(register)
    assert register.read() == 0x5


def test_write_in_copy_load_cycle_adds_to_pending_clear():
    register = all_set()
    register.write(1 << FRAME_ERR)
    register.copy_load(write=1 << FRAME_ERR)
    register.capture()
    register.error(FRAME_ERR)
    register.refresh()
    assert register.read() == 0x7
    carry(register)
    assert register.read() == 0x6


def test_zero_bits_and_frame_bits_do_nothing():
    register = all_set()
    register.set_frames(enc_open=True, dec_open=True)
    register.refresh()
    register.write(0x18)
    register.write(0xFFFFFFE0)
    carry(register)
    assert register.read() == 0x1F
    assert register.pending == 0


def test_read_changes_nothing():
    register = all_set()
    for _ in range(3):
        assert register.read() == 0x7
        carry(register)
    assert register.read() == 0x7


# Resets, event by event

def test_apb_reset_drops_pending_clears():
    register = all_set()
    register.write(0x7)
    register.apb_reset()
    register.apb_reset_end()
    assert register.read() == 0
    carry(register)
    assert register.read() == 0x7


def test_apb_reset_keeps_loaded_clear():
    register = all_set()
    register.write(1 << RRESP_ERR)
    register.copy_load()
    register.apb_reset()
    register.capture()
    register.apb_reset_end()
    register.refresh()
    assert register.read() == 0x3


def test_core_reset_clears_bits_and_counters():
    register = all_set()
    register.core_reset()
    register.core_reset_end()
    register.refresh()
    assert register.read() == 0
    assert [register.read_counter(bit) for bit in range(3)] == [0, 0, 0]


def test_core_reset_keeps_pending_clear():
    register = all_set()
    register.write(1 << FRAME_ERR)
    register.core_reset()
    register.write(1 << BRESP_ERR)
    register.core_reset_end()
    assert register.pending == 0x3
    register.copy_load()
    assert register.held == 0x3
    register.capture()
    register.error(FRAME_ERR)
    register.refresh()
    assert register.read() == 0x1


def test_core_reset_loses_clear_in_held_copy():
    register = all_set()
    register.write(1 << BRESP_ERR)
    register.copy_load()
    register.core_reset()
    register.core_reset_end()
    carry(register)
    assert register.read() == 0
    register.error(BRESP_ERR)
    carry(register)
    assert register.read() == 0x2


def test_copy_loaded_in_core_reset_is_lost():
    register = all_set()
    register.write(1 << RRESP_ERR)
    register.core_reset()
    register.copy_load()
    register.core_reset_end()
    assert register.pending == 0
    carry(register)
    register.error(RRESP_ERR)
    carry(register)
    assert register.read() == 0x4


def test_snapshot_held_through_core_reset():
    register = all_set()
    register.core_reset()
    assert register.read() == 0x7
    with pytest.raises(ValueError):
        register.refresh()
    register.core_reset_end()
    assert register.read() == 0x7
    register.refresh()
    assert register.read() == 0


def test_impossible_schedules_are_refused():
    register = StatusRegister()
    with pytest.raises(ValueError):
        register.capture()
    register.copy_load()
    with pytest.raises(ValueError):
        register.copy_load()
    register.core_reset()
    with pytest.raises(ValueError):
        register.error(FRAME_ERR)
    register.apb_reset()
    with pytest.raises(ValueError):
        register.write(0x1)


# Read bound

def test_read_bound_is_copy_and_snapshot_intervals():
    assert (COPY_INTERVAL, SNAPSHOT_INTERVAL) == (40, 40)
    assert READ_BOUND == 80


def test_cleared_bit_reads_zero_at_bound():
    timeline = StatusTimeline()
    timeline.error(50, FRAME_ERR)
    timeline.error(60, BRESP_ERR)
    timeline.write(200, 1 << FRAME_ERR)
    assert timeline.allowed(200) == {0x3}
    assert timeline.allowed(200 + READ_BOUND - 1) == {0x2, 0x3}
    assert timeline.allowed(200 + READ_BOUND) == {0x2}
    assert timeline.allowed(5000) == {0x2}


def test_read_without_write_unchanged():
    timeline = StatusTimeline()
    timeline.error(10, RRESP_ERR)
    assert timeline.allowed(30) == {0x0, 0x4}
    assert all(timeline.allowed(time) == {0x4} for time in range(50, 2000, 37))


@pytest.mark.parametrize("delay, values", [(10, {0, 1}), (COPY_INTERVAL, {0, 1}), (COPY_INTERVAL + 1, {1})])
def test_error_after_write_either_way(delay, values):
    timeline = StatusTimeline()
    timeline.error(20, BRESP_ERR)
    timeline.write(100, 1 << BRESP_ERR)
    timeline.error(100 + delay, BRESP_ERR)
    assert timeline.allowed_bit(1000, BRESP_ERR) == values


def test_apb_reset_after_write_can_drop_clear():
    timeline = StatusTimeline()
    timeline.error(20, FRAME_ERR)
    timeline.write(100, 1 << FRAME_ERR)
    timeline.apb_reset(120, 125)
    assert timeline.allowed(125) == {0x0, 0x1}
    assert timeline.allowed(1000) == {0x0, 0x1}

    late = StatusTimeline()
    late.error(20, FRAME_ERR)
    late.write(100, 1 << FRAME_ERR)
    late.apb_reset(100 + COPY_INTERVAL + 1, 150)
    assert late.allowed(1000) == {0x0}


def test_bound_after_long_core_reset():
    timeline = StatusTimeline()
    timeline.error(10, FRAME_ERR)
    timeline.error(11, RRESP_ERR)
    timeline.core_reset(100, 1100)
    timeline.write(500, 0x7)

    # Stale until the snapshot is refreshed after the reset
    assert timeline.allowed(500 + READ_BOUND) == {0x5}
    assert timeline.allowed(1099) == {0x5}
    assert timeline.allowed(1100) == {0x0, 0x5}
    assert timeline.allowed(1100 + READ_BOUND) == {0x0}


def test_clear_across_core_reset_has_no_visible_effect():
    timeline = StatusTimeline()
    timeline.error(10, FRAME_ERR)
    timeline.write(95, 1 << FRAME_ERR)
    timeline.core_reset(100, 300)
    timeline.error(400, FRAME_ERR)
    assert timeline.allowed(300 + READ_BOUND) == {0x0}
    assert timeline.allowed(400 + SNAPSHOT_INTERVAL) == {0x1}


# Event schedules against the read bound

def run_schedule(seed, cycles=500):
    rng = random.Random(seed)
    register = StatusRegister()
    timeline = StatusTimeline()

    core_start = rng.randrange(50, cycles)
    core_end = core_start + rng.choice([2, 5, 30, 150])
    apb_start = rng.randrange(50, cycles)
    apb_end = apb_start + rng.choice([2, 4, 10])
    timeline.core_reset(core_start, core_end)
    timeline.apb_reset(apb_start, apb_end)

    next_load = rng.randrange(1, 20)
    next_refresh = rng.randrange(1, 21)
    capture_at = None
    for cycle in range(cycles):

        # Resets
        if cycle == core_start:
            register.core_reset()
            capture_at = None
        if cycle == core_end:
            register.core_reset_end()
            capture_at = None
        if cycle == apb_start:
            register.apb_reset()
        if cycle == apb_end:
            register.apb_reset_end()
        core_running = not register.core_in_reset
        apb_running = not register.apb_in_reset

        # Core side
        if core_running:
            kinds = [bit for bit in range(3) if rng.random() < 0.004]
            for bit in kinds:
                timeline.error(cycle, bit)
            before = [bit for bit in kinds if rng.random() < 0.3]
            during = [bit for bit in kinds if bit not in before and rng.random() < 0.5]
            after = [bit for bit in kinds if bit not in before and bit not in during]
            for bit in before:
                register.error(bit)
            if capture_at == cycle:
                register.capture(during)
                capture_at = None
            else:
                after += during
            for bit in after:
                register.error(bit)

        # APB side
        write = None
        if apb_running and rng.random() < 0.01:
            write = rng.randrange(32)
            timeline.write(cycle, write)
        loading = cycle >= next_load and apb_running and register.held is None
        if loading and (core_running or cycle < core_start + 3):
            register.copy_load(write)
            write = None
            if core_running:
                capture_at = cycle + 1 + rng.randrange(2)
            next_load = cycle + rng.randrange(2, 20)
        if write is not None:
            register.write(write)
        if cycle >= next_refresh and core_running and apb_running:
            register.refresh()
            next_refresh = cycle + rng.randrange(1, 21)

        # Reads
        if apb_running:
            value = register.read() & 0x7
            assert value in timeline.allowed(cycle), (seed, cycle, value)


@pytest.mark.parametrize("seed", range(40))
def test_schedules_within_allowed_values(seed):
    run_schedule(seed)
