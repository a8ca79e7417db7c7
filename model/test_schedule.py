import os
import re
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
    early = [0] * schedule.TRANSPOSE_COLUMNS
    for item in report["passes"]:
        stats = item["stats"]
        assert stats.operand_live <= schedule.OPERAND_ENTRIES
        assert stats.operand_writes <= lanes
        assert stats.operand_reads <= lanes
        assert stats.transpose_live <= schedule.TRANSPOSE_COLUMNS * schedule.TRANSPOSE_ROWS + sum(schedule.TRANSPOSE_EARLY[lanes])
        assert stats.pairing_live <= schedule.PAIRING_RESULTS
        assert stats.fifo_depth <= schedule.QUEUE_DEPTH[lanes]
        early = [max(a, b) for a, b in zip(early, stats.transpose_early)]
    # every size is reached, so none is larger than the schedule needs
    assert tuple(early) == schedule.TRANSPOSE_EARLY[lanes]
    assert max(item["stats"].fifo_depth for item in report["passes"]) == schedule.QUEUE_DEPTH[lanes]
    assert max(item["stats"].pairing_live for item in report["passes"]) == schedule.PAIRING_RESULTS


# the RTL keeps the model's sizes and start cycles

def rtl_text(name):
    return open(os.path.join(schedule.ROOT, "rtl", name)).read()


def rtl_choice(text, name, lanes):
    # NAME = (LANES == 2) ? A : B
    match = re.search(r"\b%s\s*=\s*\(LANES == 2\) \? (\d+) : (\d+);" % name, text)
    assert match, name
    return int(match.group(1) if lanes == 2 else match.group(2))


@pytest.mark.parametrize("lanes", [2, 4])
def test_rtl_sizes_match(lanes):
    text = rtl_text("lane_array.sv")
    match = re.search(r"EARLY_L%d = \{([^}]*)\};" % lanes, text)
    assert match
    early = [int(v.split("'d")[1]) for v in match.group(1).split(",")]
    assert tuple(reversed(early)) == schedule.TRANSPOSE_EARLY[lanes]
    assert rtl_choice(rtl_text("body_core.sv"), "QUEUE_DEPTH", lanes) == schedule.QUEUE_DEPTH[lanes]
    report = schedule.check_body(SAMPLES, Options(lanes=lanes))
    text = rtl_text("pass_sequencer.sv")
    for item in report["passes"]:
        assert rtl_choice(text, "KERNEL_START_PASS%d" % item["pass"], lanes) == item["kernel_start"]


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


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_short_transpose_bank_is_found(lanes):
    sizes = schedule.TRANSPOSE_EARLY[lanes]
    for index, size in enumerate(sizes):
        if size == 0:
            continue
        short = list(sizes)
        short[index] -= 1
        with pytest.raises(ScheduleError, match="transpose column %d has no early entry" % index):
            schedule.run_body(SAMPLES, Options(lanes=lanes, transpose_early=tuple(short)))


def test_transpose_group_overrun_is_found():
    with pytest.raises(ScheduleError, match="reaches transpose column"):
        schedule.run_body(SAMPLES, Options(lanes=4, column_interval=4, transpose_early=(6,) * 9))


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_bank_queue_overflow_is_found(lanes):
    with pytest.raises(ScheduleError, match="bank queue"):
        schedule.run_body(SAMPLES, Options(lanes=lanes, fifo_depth=schedule.QUEUE_DEPTH[lanes] - 1))


def test_slow_pass_is_found():
    latencies = dict(schedule.lane_latencies())
    latencies["dft9"] += 400
    with pytest.raises(ScheduleError, match="over the bound"):
        schedule.check_body(SAMPLES, Options(lanes=4, latencies=latencies, fifo_depth=64))
