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


@pytest.mark.parametrize("lanes, engines", [(2, "folded"), (4, "whole"), (6, "whole"), (2, "whole")])
def test_sizes(lanes, engines):
    report = schedule.check_body(SAMPLES, Options(lanes=lanes, engines=engines))
    assert report["lane_engines"] == engines
    sizes, depth = schedule.lane_sizes(lanes, engines)
    early = [0] * schedule.TRANSPOSE_COLUMNS
    for item in report["passes"]:
        stats = item["stats"]
        assert stats.operand_live <= schedule.OPERAND_ENTRIES
        assert stats.operand_writes <= lanes
        assert stats.operand_reads <= lanes
        assert stats.transpose_live <= schedule.TRANSPOSE_COLUMNS * schedule.TRANSPOSE_ROWS + sum(sizes)
        assert stats.pairing_live <= schedule.PAIRING_RESULTS
        assert stats.fifo_depth <= depth
        early = [max(a, b) for a, b in zip(early, stats.transpose_early)]
    # every size is reached, so none is larger than the schedule needs
    assert tuple(early) == sizes
    assert max(item["stats"].fifo_depth for item in report["passes"]) == depth
    assert max(item["stats"].pairing_live for item in report["passes"]) == schedule.PAIRING_RESULTS


# cycles of each pass and from body_loaded to passes_done, the whole-row engines as in release 1.0
PASS_CYCLES = [
    (2, "folded", (1901, 1941, 1929), 5778),
    (2, "whole", (1901, 1924, 1921), 5753),
    (4, "whole", (955, 981, 973), 2916),
    (6, "whole", (641, 661, 655), 1964),
]


@pytest.mark.parametrize("lanes, engines, passes, cycles", PASS_CYCLES)
def test_pass_cycles(lanes, engines, passes, cycles):
    report = schedule.run_body(SAMPLES, Options(lanes=lanes, engines=engines))[2]
    assert tuple(item["cycles"] for item in report["passes"]) == passes
    assert report["passes_done"] - report["loaded"] == cycles


def test_folded_engines_are_the_default_at_two_lanes():
    assert [schedule.lane_engines(lanes) for lanes in (2, 4, 6)] == ["folded", "whole", "whole"]
    latencies = schedule.lane_latencies(2)
    assert latencies["engines"] == "folded"
    assert set(latencies["row_interval"]) == {"dft9", "dft7"}


def test_cases_at_two_lanes():
    names = sorted(n[:-4] for n in os.listdir(os.path.join(schedule.ROOT, "tests", "cases")) if n.endswith(".smp"))
    assert len(names) == 7
    for name in names:
        schedule.check_body(schedule.read_case(name), Options(lanes=2))


def test_columns_fire_two_cycles_apart_at_two_lanes():
    def firings(options):
        log = []
        schedule.run_body(SAMPLES, options, log)
        cycles = sorted(entry[0] for entry in log if entry[1] == "column")
        assert len(cycles) == 70 * 9 + 108 * 7
        return min(b - a for a, b in zip(cycles, cycles[1:]))

    assert firings(Options(lanes=2)) == 2
    assert firings(Options(lanes=2, engines="whole")) == 1


def test_busy_report():
    shares = {}
    for lanes in (2, 4):
        report = schedule.run_body(SAMPLES, Options(lanes=lanes))[2]
        for engines in ("whole", "folded"):
            shares[lanes, engines] = dict(schedule.busy_table(report, engines))
    assert shares[4, "whole"]["4-point engine"] == [1.0, 0.0, 0.0]
    assert shares[2, "folded"]["column engine"] == pytest.approx([0.0, 2 / 3, 0.8])
    assert shares[2, "folded"]["row engine, W9 products"] == pytest.approx([0.0, 4 / 9, 0.0])
    assert shares[2, "folded"]["row engine, 7-point"] == pytest.approx([0.0, 0.0, 2 / 7])
    # the folded engines keep up at L = 2 only
    assert max(max(f) for f in shares[2, "folded"].values()) <= 1
    assert max(max(f) for f in shares[4, "folded"].values()) > 1


def test_busy_option(capsys, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["schedule.py", "--lanes", "2", "--busy"])
    assert schedule.main() == 0
    out = capsys.readouterr().out
    assert "lanes 2, folded engines" in out
    assert "column engine" in out and "5-point engine" in out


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


def test_macro_conflict_is_found():
    first = (0, 0, 0)
    second = next(key for key in schedule.all_keys() if key != first and schedule.macro(key) == schedule.macro(first))
    log = [(10, "read", 1, first, 0), (10, "unload", 4, second, 0)]
    with pytest.raises(ScheduleError, match="macro 0 of bank 0"):
        schedule.macro_check(log)


def test_macro_index_follows_address_bit_7():
    keys = schedule.all_keys()
    assert {schedule.macro(key)[1] for key in keys} == {0, 1}
    assert all(schedule.macro(key)[1] == schedule.address(key) >> 7 for key in keys)


def test_every_access_touches_one_macro():
    log = []
    report = schedule.check_body(SAMPLES, Options(lanes=4), log)
    assert report["macro_accesses"] == report["accesses"]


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
    latencies = dict(schedule.lane_latencies(4))
    latencies["dft9"] += 400
    with pytest.raises(ScheduleError, match="over the bound"):
        schedule.check_body(SAMPLES, Options(lanes=4, latencies=latencies, fifo_depth=64))


def package_without(tmp_path, name):
    text = open(os.path.join(schedule.ROOT, "rtl", "lane_pkg.sv")).read()
    text, count = re.subn(r"localparam\s+int\s+%s\s*=[^;]*;" % name, "", text)
    assert count == 1
    path = tmp_path / "lane_pkg.sv"
    path.write_text(text)
    return str(path)


@pytest.mark.parametrize("name", schedule.FOLDED_NAMES)
def test_missing_folded_timing_is_found(tmp_path, name):
    path = package_without(tmp_path, name)
    with pytest.raises(ScheduleError, match="no %s for the folded engines" % name):
        schedule.lane_latencies(2, path)
    if name not in schedule.WHOLE_NAMES:
        assert schedule.lane_latencies(4, path)["engines"] == "whole"


def test_missing_whole_timing_is_found(tmp_path):
    with pytest.raises(ScheduleError, match="no DFT9_LATENCY for the whole engines"):
        schedule.lane_latencies(4, package_without(tmp_path, "DFT9_LATENCY"))


def test_release_10_transpose_is_short_for_folded_engines():
    with pytest.raises(ScheduleError, match="has no early entry"):
        schedule.run_body(SAMPLES, Options(lanes=2, transpose_early=schedule.WHOLE_EARLY_L2))


def test_close_pass2_vectors_are_found():
    with pytest.raises(ScheduleError, match="pass 2 cycle .*: stage-A vectors 2 cycles apart, the row engine needs 4"):
        schedule.run_body(SAMPLES, Options(lanes=4, engines="folded"))


def test_close_pass3_vectors_are_found():
    latencies = dict(schedule.lane_latencies(4))
    latencies["row_interval"] = {"dft7": 2}
    with pytest.raises(ScheduleError, match="pass 3 cycle .*: stage-A vectors 1 cycles apart, the row engine needs 2"):
        schedule.run_body(SAMPLES, Options(lanes=4, latencies=latencies))


PAIRING = ("prev", "first", "shared", "deferred")


def test_clean_pass_end_passes():
    schedule.pass_end_check(2, {(0, 0): [5, 0, (0, 0), True]}, {}, {7: []}, dict.fromkeys(PAIRING), [[] for _ in range(8)], {}, {})


LEFTOVERS = [
    ("main", {(3, 2): [5, 1, (0, 0), False]}, "1 transpose entries"),
    ("early", {(4, 0): [6, 0, (0, 0), False]}, "1 early transpose entries"),
    ("pairing", {"shared": (1, 2)}, "pairing shared"),
    ("turning", {900: [3]}, "turning columns"),
    ("fifo", {5: [(900, (0, 0, 0), None)]}, "1 queued words"),
    ("results", {901: [("pass2", None, None)]}, "results in flight"),
]


@pytest.mark.parametrize("part, content, message", LEFTOVERS, ids=[item[0] for item in LEFTOVERS])
def test_lane_state_left_at_pass_end_is_found(part, content, message):
    state = {
        "main": {(0, 0): [5, 0, (0, 0), True]},
        "early": {},
        "turning": {},
        "pairing": dict.fromkeys(PAIRING),
        "fifo": [[] for _ in range(8)],
        "results": {},
        "engine_out": {},
    }
    if part == "fifo":
        for b, queue in content.items():
            state["fifo"][b] = queue
    else:
        state[part].update(content)
    with pytest.raises(ScheduleError, match="pass 3 ends with %s" % message):
        schedule.pass_end_check(3, state["main"], state["early"], state["turning"], state["pairing"],
                                state["fifo"], state["results"], state["engine_out"])


@pytest.mark.parametrize("number", [1, 2, 3])
def test_pass_ending_early_is_found(monkeypatch, number):
    class ShortPass(schedule.PassSim):
        def __init__(self, plan, *args, **kw):
            super().__init__(plan, *args, **kw)
            if plan.number == number:
                self.words -= 3

    monkeypatch.setattr(schedule, "PassSim", ShortPass)
    with pytest.raises(ScheduleError, match="pass %d ends with" % number):
        schedule.run_body(SAMPLES, Options(lanes=2))
