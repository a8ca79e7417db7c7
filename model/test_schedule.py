import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference
import schedule
from schedule import Options, ScheduleError

SAMPLES = schedule.random_samples(3, 1023)
MASKS = (schedule.BANK_MASK_X2, schedule.BANK_MASK_X1, schedule.BANK_MASK_M1, schedule.BANK_MASK_M2)


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_body_matches_reference(lanes):
    report = schedule.check_body(SAMPLES, Options(lanes=lanes))
    bound = 3 * schedule.BODY_SIZE // lanes + 320
    assert report["passes_done"] - report["passes"][0]["start"] <= bound
    assert report["accesses"] == 17012


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_sizes(lanes):
    report = schedule.check_body(SAMPLES, Options(lanes=lanes))
    for item in report["passes"]:
        stats = item["stats"]
        assert stats.operand_live <= schedule.OPERAND_ENTRIES
        assert stats.operand_writes <= lanes
        assert stats.operand_reads <= lanes
        assert stats.transpose_live <= schedule.TRANSPOSE_SLOTS * schedule.TRANSPOSE_COLUMNS * schedule.TRANSPOSE_ROWS
        assert stats.pairing_live <= 11
        assert stats.fifo_depth <= 8


def test_saturating_body():
    samples = [(2047 if n % 3 else -2048, -2048 if n % 5 else 2047) for n in range(schedule.BODY_SIZE)]
    _, flags = reference.transform(samples)
    assert any(flags)
    schedule.check_body(samples, Options(lanes=4))


def test_every_key_has_its_own_slot():
    schedule.address_check()
    assert len(schedule.all_keys()) == schedule.WORDS


# each check seen to fail on a bad input

def test_bank_conflict_in_a_pass_is_found():
    masks = (MASKS[0], 0, MASKS[2], MASKS[3])
    with pytest.raises(ScheduleError, match="read twice"):
        schedule.run_body(SAMPLES, Options(lanes=4, masks=masks))


def test_two_words_for_one_queue_are_found():
    masks = (MASKS[0], MASKS[1], 0, 0)
    with pytest.raises(ScheduleError, match="words for bank queue"):
        schedule.run_body(SAMPLES, Options(lanes=4, masks=masks))


def test_bank_conflict_in_the_unload_is_found():
    with pytest.raises(ScheduleError, match="unload"):
        schedule.unload_check((MASKS[0] ^ 1, MASKS[1], MASKS[2], MASKS[3]))


def test_shared_slot_is_found():
    with pytest.raises(ScheduleError, match="share bank"):
        schedule.address_check(address_function=lambda key: 8 * key[1] + (key[2] >> 1))


def test_log_conflict_is_found():
    log = [(10, "read", 1, (0, 0, 0), 3), (10, "write", 1, (1, 0, 0), 3)]
    with pytest.raises(ScheduleError, match="bank 3"):
        schedule.bank_check(log)


def test_dropped_carry_is_found():
    with pytest.raises(ScheduleError, match="carrier 0 is"):
        schedule.check_body(SAMPLES, Options(lanes=4, skip_prologue=True))


def test_write_before_read_is_found():
    with pytest.raises(ScheduleError, match="before reading"):
        schedule.check_body(SAMPLES, Options(lanes=4, replace_read=(2, 10, 1000)))


def test_small_operand_file_is_found():
    with pytest.raises(ScheduleError, match="overwritten before its read"):
        schedule.check_body(SAMPLES, Options(lanes=4, operand_entries=8))


def test_early_kernel_read_is_found():
    with pytest.raises(ScheduleError, match="does not hold"):
        schedule.check_body(SAMPLES, Options(lanes=4, kernel_start=(2, 2, 2)))


def test_single_transpose_slot_is_found():
    with pytest.raises(ScheduleError, match="transpose entry overwritten"):
        schedule.check_body(SAMPLES, Options(lanes=4, transpose_slots=1))


def test_bank_queue_overflow_is_found():
    with pytest.raises(ScheduleError, match="bank queue"):
        schedule.check_body(SAMPLES, Options(lanes=4, fifo_depth=1))


def test_slow_pass_is_found():
    latencies = dict(schedule.lane_latencies())
    latencies["dft9"] += 400
    with pytest.raises(ScheduleError, match="over the bound"):
        schedule.check_body(SAMPLES, Options(lanes=4, latencies=latencies))
