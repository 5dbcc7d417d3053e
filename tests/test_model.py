# ============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ============================================================================

import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.bank import (AGE_CLAMP, Entry, blend, entry_index, macro_of, row_of, score,
                        sweep_decision, update_entry, weight_index)
from model.run import main as run_main
from model.run import run_case
from model.stack import (Header, Record, build_window, extract, hop_length, split_beats,
                         stored_time, word_index)
from model.sweep_pass import pass_cycles
from model.top import Shard, best_path, owner

CASES = sorted((Path(__file__).parent / "cases").glob("*.json"))
RAMP = tuple(16 * k for k in range(16))


# Field positions
@pytest.mark.parametrize("bitmap, bit, index", [
    (0x3100, 13, 0),   # nothing above bit 13
    (0x3100, 12, 1),   # bit 13 above
    (0x3100, 8, 2),    # bits 13 and 12 above
    (0xB180, 13, 1),   # bit 15 above
    (0xB180, 8, 3),    # bits 15, 13 and 12 above
])
def test_word_index(bitmap, bit, index):
    assert word_index(bitmap, bit) == index


def test_hop_length():
    assert hop_length(0xB180) == 20   # five bits set, 4 bytes each
    assert hop_length(0x3100) == 12   # three bits set


def test_stored_time():
    assert stored_time(0x0012_3456) == 0x048D   # 0x123456 >> 10 = 0x48D
    assert stored_time(0x0200_0400) == 0x0001   # bit 25 is above the field, bit 10 is tick 1


# Extraction
def test_two_hop_bottleneck():
    beat0, _ = build_window(0, [[100, 5 << 24 | 2000, 3000], [50, 6 << 24 | 1000, 4000]])
    record = extract(Header(0, 2, 0x3100, 0x085, 3, 0x100 << 10), beat0)
    # max(3000, 4000), max(2000, 1000), 100 + 50
    assert (record.util, record.occ, record.lat, record.mask) == (4000, 2000, 150, 0b111)
    assert record.time == 0x100


def test_two_beats_unaligned_offset():
    hops = [[0x0101, 0x0202, 0x0303], [0x0404, 0x0505, 0x0606], [0x0707, 0x0808, 0x0909]]
    beat0, beat1 = build_window(47, hops)
    record = extract(Header(47, 3, 0x3100, 0x101, 5, 0), beat0, beat1)
    # end 47 + 3*12 = 83 needs beat 1; hop 1 covers bytes 59 to 70
    assert record.lat == 0x0101 + 0x0404 + 0x0707
    assert (record.util, record.occ) == (0x0909, 0x0808)


def test_saturation():
    hops = [[0x8000, 0xFF00FFFF, 0x00010000], [0x8000, 0x10, 0x10], [0x8000, 0x10, 0x10]]
    beat0, _ = build_window(0, hops)
    record = extract(Header(0, 3, 0x3100, 0, 0, 0), beat0)
    # 0x10000 -> 0xFFFE; occupancy 0x00FFFF -> 0xFFFE; 3 * 0x8000 -> 0xFFFE
    assert (record.util, record.occ, record.lat) == (0xFFFE, 0xFFFE, 0xFFFE)


def test_absent_fields():
    beat0, _ = build_window(0, [[0x0400, 0xDEADBEEF]])
    record = extract(Header(0, 1, 0x2001, 0, 0, 0), beat0)
    # bitmap bits 13 and 0: latency only, the bit 0 word is ignored
    assert (record.mask, record.util, record.occ, record.lat) == (0b100, 0xFFFF, 0xFFFF, 0x0400)


@pytest.mark.parametrize("offset, hops, bitmap, beats, reason", [
    (0, 0, 0x3100, 1, "hops_zero"),
    (0, 9, 0x0100, 1, "hops_over_max"),          # 9 > MAX_HOPS
    (0, 1, 0x0000, 1, "bitmap_zero"),
    (60, 1, 0x3100, 1, "one_beat_overrun"),      # 60 + 12 = 72 > 64
    (0, 2, 0x3100, 2, "two_beat_short"),         # 0 + 24 <= 64
    (40, 8, 0x3100, 2, "window_overrun"),        # 40 + 96 = 136 > 128
    (52, 1, 0x3100, 1, None),                    # 52 + 12 = 64 fits one beat
    (53, 1, 0x3100, 2, None),                    # 53 + 12 = 65 needs two
])
def test_malformed(offset, hops, bitmap, beats, reason):
    beat0, beat1 = build_window(offset, [[1, 1, 1]] * hops)
    result = extract(Header(offset, hops, bitmap, 0, 0, 0), beat0, beat1 if beats == 2 else None)
    if reason is None:
        assert isinstance(result, Record)
    else:
        assert result == reason


def test_beat_protocol():
    def beat(last, valid=1):
        return {"valid": valid, "last": last, "data": bytes(64), "offset": 0, "hops": 1,
                "bitmap": 0x0100, "dest": 0, "path": 0, "time": 0}
    cycles = [beat(0), beat(0, valid=0), beat(0), beat(0), beat(1)]
    reasons = [stack[3] for stack in split_beats(cycles)]
    # beat 1 missing; then beat 1 without last is consumed; the last beat starts its own stack
    assert reasons == ["missing_beat1", "beat1_not_last", None]


# Moving average
@pytest.mark.parametrize("elapsed, index", [
    (0, 0), (1, 1), (2, 2), (3, 2), (4, 3),   # floor(log2) + 1
    (8191, 13), (8192, 14), (16383, 14),      # 2^13 starts index 14
])
def test_weight_index(elapsed, index):
    assert weight_index(elapsed) == index


@pytest.mark.parametrize("old, sample, weight, new", [
    (1000, 2000, 32, 1125),        # 32 * 1000 / 256 = 125
    (2000, 1000, 32, 1875),        # -32000 / 256 = -125 exactly
    (10, 9, 32, 9),                # floor(-32 / 256) = -1
    (9, 10, 32, 9),                # floor(32 / 256) = 0
    (0, 0xFFFE, 255, 0xFEFE),      # floor(255 * 65534 / 256) = 65278
    (0xFFFE, 0, 255, 255),         # 65534 + floor(-65278.0078) = 255
    (500, 700, 0, 500),            # weight 0 keeps the average
])
def test_blend(old, sample, weight, new):
    assert blend(old, sample, weight) == new


def test_update_first_sample_and_no_sample():
    record = Record(0, 0, 0b101, 0x0400, 0xFFFF, 0x0200, 0x0400)
    entry = update_entry(Entry(), record)
    # not valid before: samples taken as they are, absent occupancy is NO_SAMPLE
    assert entry == Entry(1, 0x0400, 0x0200, 0xFFFF, 0x0400)
    second = update_entry(entry, Record(0, 0, 0b010, 0xFFFF, 0x1234, 0xFFFF, 0x0408))
    # old occupancy 0xFFFF takes the sample; absent fields keep their averages
    assert second == Entry(1, 0x0408, 0x0200, 0x1234, 0x0400)


def test_update_out_of_order():
    old = Entry(1, 0x1000, 1000, 1000, 1000)
    weights = (0x80,) + (0x10,) * 15
    new = update_entry(old, Record(0, 0, 0b111, 3000, 3000, 3000, 0x0FFE), weights)
    # diff 0x0FFE - 0x1000 = 0x7FFE >= 0x4000: weight index 0, 1000 + 128*2000/256 = 2000
    assert new == Entry(1, 0x1000, 2000, 2000, 2000)


def test_update_across_wrap():
    old = Entry(1, 0x7FF0, 100, 100, 100)
    new = update_entry(old, Record(0, 0, 0b001, 356, 0xFFFF, 0xFFFF, 0x0010), RAMP)
    # elapsed 0x0010 - 0x7FF0 mod 2^15 = 32, index 6, weight 96: 100 + 96*256/256 = 196
    assert (new.time, new.util, new.occ, new.lat) == (0x0010, 196, 100, 100)


def test_back_to_back_updates():
    entry = Entry()
    for time, value in ((0x100, 1000), (0x104, 2000), (0x105, 0)):
        entry = update_entry(entry, Record(0, 0, 0b001, value, 0xFFFF, 0xFFFF, time), RAMP)
    # 1000; elapsed 4, weight 48: 1000 + 187 = 1187; elapsed 1, weight 16: 1187 - 75 = 1112
    assert entry.util == 1112


# Score
@pytest.mark.parametrize("util, occ, lat, shifts, value", [
    (0x1000, 0x2000, 0x0800, (0, 1, 2), 221),     # 0x1000 + 0x1000 + 0x200 = 0x2200, 255 - 34
    (0xFF00, 0, 0, (0, 1, 2), 1),                 # 0xFF00 >> 8 = 255, raw 0 clamped to 1
    (0xFFFF, 0xFFFF, 0xFFFF, (0, 1, 2), 1),       # missing fields count at their worst
    (0, 0, 0, (0, 1, 2), 255),                    # no penalty
    (0xFFFF, 0xFFFF, 0x00FF, (16, 31, 0), 255),   # shifts of 16 or more remove a field
    (0x1000, 0xFFFF, 0xFFFF, (0, 1, 2), 48),      # 4096 + 32767 + 16383 = 53246, 255 - 207
])
def test_score(util, occ, lat, shifts, value):
    assert score(Entry(1, 0, lat, occ, util), shifts) == value


# Sweep
@pytest.mark.parametrize("entry_time, now, enable, limit, action, new_time, valid", [
    (0, 9000, False, 8191, "clamp", 808, 1),       # age 9000 >= 8192: time = 9000 - 8192
    (0, 9000, True, 8191, "ageout", 0, 0),         # age 9000 > 8191
    (0, 8191, True, 8191, "none", 0, 1),           # age equal to the limit stays
    (0, 8192, False, 8191, "clamp", 0, 1),         # age 8192 exactly: time unchanged
    (0, 20000, False, 8191, "none", 0, 1),         # age 20000 >= 2^14 counts as 0
    (0x7F00, 0x0100, True, 100, "ageout", 0x7F00, 0),  # age 0x200 = 512 across the wrap
])
def test_sweep_decision(entry_time, now, enable, limit, action, new_time, valid):
    result, entry = sweep_decision(Entry(1, entry_time, 1, 2, 3), now, enable, limit)
    assert (result, entry.time, entry.valid) == (action, new_time, valid)
    assert (entry.lat, entry.occ, entry.util) == (1, 2, 3)


def test_sweep_ignores_invalid_entry():
    assert sweep_decision(Entry(0, 0, 0, 0, 0), 20000 - AGE_CLAMP, True, 0)[0] == "none"


def test_idle_sweep_pass():
    # 1,024 issues two slots apart: 2 * 1023 + 1 slots of 2 cycles
    assert pass_cycles(0.0, 0) == 4094


# Addressing and top
def test_entry_layout():
    assert Entry(1, 0x1234, 0xAAAA, 0xBBBB, 0xCCCC).pack() == 0x9234_AAAA_BBBB_CCCC
    index = entry_index(0x085, 3)
    # {dest[6:0] = 0x05, path 3} = 0x2B; macro = path[1:0]; row = index >> 2
    assert (index, macro_of(index), row_of(index)) == (0x2B, 3, 0x0A)


@pytest.mark.parametrize("dest, partition", [(0x07F, 0), (0x085, 1), (0x100, 2), (0x1FF, 3)])
def test_owner(dest, partition):
    assert owner(dest) == partition   # dest[8:7]


@pytest.mark.parametrize("scores, pick", [
    ([0, 200, 200, 5, 0, 0, 0, 0], (1, 200)),    # tie goes to the lower path
    ([0] * 8, (0, 0)),                            # no valid path
    ([0, 0, 0, 0, 0, 0, 7, 0], (6, 7)),           # one valid path
    ([9, 9, 9, 9, 9, 9, 9, 9], (0, 9)),           # all equal
    ([1, 2, 3, 4, 5, 6, 7, 255], (7, 255)),       # highest at the last path
])
def test_best_path(scores, pick):
    assert best_path(scores) == pick


def test_shard_report_destination():
    shard = Shard(2)
    assert shard.apply(0x44, 1, 254) == (0x144, 1, 254)   # {2, 0x44}
    assert shard.apply(0x44, 3, 199) == (0x144, 1, 254)
    assert shard.apply(0x44, 1, 0) == (0x144, 3, 199)     # age-out notice


# Cases
@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_case_expected(path):
    case = json.loads(path.read_text())
    assert run_case(case) == case["expected"]


def test_case_count():
    assert len(CASES) >= 12


def test_runner_check_fails_on_wrong_expected(tmp_path, capsys):
    case = json.loads((Path(__file__).parent / "cases" / "score_zero.json").read_text())
    case["expected"] = [line.replace("score=1", "score=0") for line in case["expected"]]
    wrong = tmp_path / "wrong.json"
    wrong.write_text(json.dumps(case))
    assert run_main([str(wrong), "--check"]) == 1
    assert "report    port=0 dest=0x028 path=6 score=1" in capsys.readouterr().out
