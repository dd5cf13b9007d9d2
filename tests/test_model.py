# Reference model tests

import json
import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gctx_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def load(name):
    with open(CASES / name) as handle:
        return json.load(handle)


def number(text):
    return int(text, 16)


def build_shadow(case):
    shadow = model.Shadow()
    for page, valid, base, bound in case["pages"]:
        shadow.set_page(page, valid, base, bound)
    for step in case["steps"]:
        if step[0] == "clear":
            shadow.clear()
        else:
            _, address, data, inject = step
            shadow.write(number(address), number(data), inject)
    return shadow


def full_shadow():
    shadow = model.Shadow()
    for page in range(4):
        shadow.set_page(page, True, page * 64, 1024)
    for address in range(4096):
        shadow.write(address, address * 0x9E3779B1 & 0xFFFFFFFF)
    return shadow


RECORDS = load("model_records.json")
REPLAYS = load("model_replays.json")
SAVE_STARTS = load("model_save_starts.json")


@pytest.mark.parametrize("name", sorted(RECORDS))
def test_record(name):
    case = RECORDS[name]
    shadow = build_shadow(case)
    words, parity_error = shadow.record_words()
    assert [f"{word:#010x}" for word in words] == case["words"]
    assert parity_error == case["parity_error"]
    assert shadow.unshadowed == case["unshadowed"]
    result = model.save(shadow)
    assert result.length == (len(words) + 7) // 8
    assert model.unpack(result.beats)[:len(words)] == words
    assert all(word == 0 for word in model.unpack(result.beats)[len(words):])


@pytest.mark.parametrize("name", sorted(REPLAYS))
def test_replay(name):
    case = REPLAYS[name]
    beats = model.pack([number(word) for word in case["words"]])
    result = model.parse(beats, case["length"])
    expected = [(number(address), number(data)) for address, data in case["registers"]]
    assert result.registers == expected
    assert result.record_error == case["record_error"]


def test_single_register_beat():
    case = RECORDS["single register"]
    result = model.save(build_shadow(case))
    assert result.beats == [0xDEADBEEF << 32 | 0x20]
    assert result.addresses(0x12_3456_7800) == [0x12_3456_7800]


def test_empty_context_writes_no_beat():
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 1024)
    result = model.save(shadow)
    assert result.beats == []
    assert not result.parity_error


def test_full_context_is_544_beats():
    shadow = full_shadow()
    result = model.save(shadow)
    words = model.unpack(result.beats)
    assert result.length == 544
    assert len(words) == 4352
    assert all(words[17 * group] & 0xFFFF == 0xFFFF for group in range(256))
    assert result.addresses(0x1000)[-1] == 0x1000 + 32 * 543


def test_save_leaves_state():
    shadow = full_shadow()
    first = model.save(shadow)
    second = model.save(shadow)
    assert first.beats == second.beats
    assert shadow.any_dirty()


def test_full_round_trip():
    shadow = full_shadow()
    saved = model.save(shadow)
    target = model.Shadow()
    for page in range(4):
        target.set_page(page, True, page * 64, 1024)
    target.write(5, 1)
    result = model.restore(target, saved.beats, saved.length)
    assert len(result.registers) == 4096
    assert not result.record_error
    assert result.registers[0] == (0, 0)
    assert result.registers[17] == (17, 17 * 0x9E3779B1 & 0xFFFFFFFF)
    assert model.save(target).beats == saved.beats


def test_restore_clears_other_dirty_bits():
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 1024)
    shadow.write(0x0100, 1)
    beats = model.pack([0x00000001, 0x55])
    result = model.restore(shadow, beats, 1)
    assert result.registers == [(0x0000, 0x55)]
    words, _ = shadow.record_words()
    assert words == [0x00000001, 0x55]


def test_restore_fresh_parity():
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 1024)
    beats = model.pack([0x00010002, 0xFFFF])
    model.restore(shadow, beats, 1)
    words, parity_error = shadow.record_words()
    assert words == [0x00000002, 0xFFFF]
    assert not parity_error


def test_restore_injects_parity():
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 1024)
    shadow.inject_parity = True
    beats = model.pack([0x00000003, 0x1234, 0x5678])
    model.restore(shadow, beats, 1)
    words, parity_error = shadow.record_words()
    assert words == [0x00010003, 0x1234, 0x5678]
    assert parity_error


def test_restore_counts_unshadowed():
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 16)
    beats = model.pack([0x00000001, 0x11, 0x00100001, 0x22, 0x04000001, 0x33])
    result = model.restore(shadow, beats, 1)
    assert len(result.registers) == 3
    assert shadow.unshadowed == 2
    assert sum(shadow.dirty) == 1


def test_restore_at_current_map():
    shadow = model.Shadow()
    shadow.set_page(1, True, 7, 1024)
    beats = model.pack([0x04000001, 0x77])
    result = model.restore(shadow, beats, 1)
    assert result.registers == [(0x0400, 0x77)]
    assert shadow.dirty[7 * 16]
    assert shadow.owner[7] == 0x040


def test_restore_length_zero_keeps_state():
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 1024)
    shadow.write(3, 3)
    result = model.restore(shadow, model.pack([0x00000001, 1]), 0)
    assert result.registers == []
    assert shadow.dirty[3]


def test_seven_registers_over_a_full_record():
    full = model.save(full_shadow())
    shadow = model.Shadow()
    shadow.set_page(0, True, 0, 1024)
    for bank in range(7):
        shadow.write(0x0200 + bank, bank + 1)
    small = model.save(shadow)
    assert small.length == 1
    memory = small.beats + full.beats[1:]
    result = model.parse(memory, 1)
    assert [address for address, _ in result.registers] == list(range(0x0200, 0x0207))
    assert not result.record_error
    longer = model.parse(memory, 3)
    assert len(longer.registers) > 7


def test_unshadowed_saturates():
    shadow = model.Shadow()
    shadow.unshadowed = model.UNSHADOWED_MAX - 1
    shadow.write(0x0000, 1)
    shadow.write(0x0000, 2)
    assert shadow.unshadowed == model.UNSHADOWED_MAX


def test_page_word_fields():
    entry = model.PageEntry.from_word(0xFFFF_FFFF)
    assert (entry.valid, entry.base, entry.bound) == (True, 0xFF, 0x7FF)
    assert entry.word() == 0x80FF_07FF


def test_random_round_trips():
    generator = random.Random(7)
    for _ in range(20):
        shadow = model.Shadow()
        for page in range(64):
            if generator.random() < 0.3:
                shadow.set_page(page, True, generator.randrange(256), generator.randrange(1025))
        for _ in range(generator.randrange(200)):
            shadow.write(generator.randrange(1 << 16), generator.getrandbits(32))
        saved = model.save(shadow)
        words, _ = shadow.record_words()
        result = model.parse(saved.beats, saved.length)
        assert len(result.registers) == sum(shadow.dirty)
        assert not result.record_error
        assert len(words) == sum(shadow.dirty) + sum(
            1 for group in range(256) if shadow.group_mask(group))


@pytest.mark.parametrize("name", sorted(SAVE_STARTS))
def test_save_start(name):
    case = SAVE_STARTS[name]
    words, _ = build_shadow(case).record_words()
    groups = model.first_beat_groups(words)
    assert groups == case["groups"]
    cycles = model.first_request_cycles(case["start"], case["writes_in_flight"], groups)
    assert cycles == case["cycles"]
    assert cycles is None or cycles <= model.SAVE_START_LIMIT


def test_save_start_full_context():
    words, _ = full_shadow().record_words()
    assert model.first_beat_groups(words) == 1
    assert model.first_request_cycles("drain", False, 1) == 15


def test_save_start_limit():
    assert model.SAVE_START_LIMIT == 26
    assert model.first_request_cycles("drain", True, model.FILL_GROUPS) < model.SAVE_START_LIMIT
    single_groups = [0x00000001, 1] * 8
    assert model.first_beat_groups(single_groups) == model.FILL_GROUPS


def test_save_start_limit_in_spec_and_bench():
    spec = (ROOT / "doc" / "interface.rst").read_text()
    stated = re.findall(r"`mem_wr_valid`\s+is\s+high\s+from\s+rising\s+edge\s+n\+(\d+)", spec)
    assert [int(figure) for figure in stated] == [model.SAVE_START_LIMIT]
    bench = (ROOT / "tb" / "gctx_tb_pkg.sv").read_text()
    limit = re.findall(r"localparam int SAVE_START_LIMIT = (\d+);", bench)
    assert [int(figure) for figure in limit] == [model.SAVE_START_LIMIT]
