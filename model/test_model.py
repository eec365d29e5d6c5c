import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import gen_cases
import mud_model as model

# fixed point against float Gauss-Seidel on the same integer inputs, in
# estimate LSBs (1/512) per part; the largest difference seen is about 0.9
ESTIMATE_TOLERANCE = 1.5


def float_estimates(grams, ys):
    gram = sum(np.array([[complex(*entry) for entry in row] for row in grams[cluster]])
               for cluster in range(model.CLUSTERS))
    y = sum(np.array([complex(*entry) for entry in ys[cluster]]) for cluster in range(model.CLUSTERS))
    return gen_cases.float_gauss_seidel(gram, y * (1 << model.Y_SHIFT))


def small_stream(slot_count=1, re_count=20, seed=1):
    rng = np.random.default_rng(seed)
    slots = [gen_cases.channel_slot(rng, gen_cases.mixed_orders(rng), re_count, 12.0)
             for slot_number in range(slot_count)]
    links = [gen_cases.link_beats(slots, cluster, rng) for cluster in range(model.CLUSTERS)]
    return slots, links, gen_cases.register_writes(slots)


def beats_by_re(result):
    table = {}
    for beat in result.beats:
        fields = model.unpack_llr_beat(beat)
        table.setdefault(fields["tag"], []).append(beat)
    return table


# arithmetic

def test_reciprocal_and_sinr():
    assert model.reciprocal(0) == 65535
    assert model.reciprocal(-5) == 65535
    assert model.reciprocal(1) == 65535
    assert model.reciprocal(512) == 65535
    assert model.reciprocal(513) == 65408
    assert model.reciprocal(4096) == 8192
    assert model.reciprocal(8188) == 4098
    assert model.sinr_term(-5) == 0
    assert model.sinr_term(4096) == 4096


def test_finalize_rounding_and_saturation():
    assert model.finalize((1 << 24, -(1 << 24)), 1) == (1, 0)
    assert model.finalize((3 << 23, -(3 << 23)), 2) == (2, -1)
    assert model.finalize((1 << 28, -(1 << 28)), 65535) == (2047, -2048)
    assert model.finalize((4096 * 300, -4096 * 300), 8192) == (300, -300)


def test_llr_examples():
    # QPSK at v = A with the reset scale and D = 4096: w = 4096, 362 * 4096 / 2^16 = 22.6
    assert model.llrs((362, -362), 0, 4096, 64) == [23, -23, 0, 0, 0, 0, 0, 0]
    # 16-QAM outer point 3A = 486: d = (486, 324 - 486)
    assert model.llrs((486, 0), 1, 4096, 64)[:4] == [30, 0, -10, 20]
    # saturation and the weight limit
    assert model.llrs((2047, -2048), 3, 8188, 255)[:2] == [127, -127]
    assert model.llr_weight(8188, 255) == 32624
    assert model.llr_weight(0, 255) == 0


def test_mapper_matches_llr_signs():
    for order in range(4):
        count = order + 1
        spacing = model.HALF_SPACING[order]
        for pattern in range(1 << count):
            bits = [(pattern >> position) & 1 for position in range(count)]
            value = gen_cases.part_level(bits) * spacing
            decided = [int(distance < 0) for distance in model.distances(value, order)]
            assert decided == bits, (order, bits, decided)


def test_beat_packing():
    entries = [(5, -7), (-2048, 2047), (0, 1), (-1, 0)]
    beat = model.gram_beat(1, 181, model.pack_payload(entries))
    kind, index, reserved, payload = model.beat_fields(beat)
    assert (kind, index, reserved) == (model.KIND_GRAM, (1 << 13) | 181, 0)
    assert model.unpack_payload(payload) == entries

    low, high = model.matched_filter_beats(model.re_tag(1, 8063), 11, entries + entries[::-1])
    assert model.beat_fields(low)[:3] == (model.KIND_MF_LOW, (1 << 13) | 8063, 11)
    assert model.beat_fields(high)[:3] == (model.KIND_MF_HIGH, (1 << 13) | 8063, 0)
    assert model.unpack_payload(model.beat_fields(high)[3]) == entries[::-1]

    beat = model.pack_llr_beat(model.re_tag(0, 17), 7, [-127, 127, 0, -1, 1, 0, 0, 0])
    fields = model.unpack_llr_beat(beat)
    assert fields == {"values": [-127, 127, 0, -1, 1, 0, 0, 0], "tag": 17, "user": 7, "erasure": 0, "last": 1}
    assert beat >> 83 == 0


def test_gram_word_layout():
    rows = [[(16 * user + column, -column) for column in range(model.USERS)] for user in range(model.USERS)]
    words = model.gram_words(rows, 5)
    assert sorted(words) == list(range(80, 96))
    assert model.unpack_payload(words[80 + 2 * 3 + 1]) == rows[3][4:8]
    assert model.rows_from_words(words, 5) == rows


def test_fixed_point_against_float():
    rng = np.random.default_rng(11)
    worst = 0.0
    for slot_number in range(6):
        slot = gen_cases.channel_slot(rng, gen_cases.mixed_orders(rng), 40, 10.0)
        for group, ys in zip(slot.groups, slot.ys):
            grams = slot.grams[group]
            fixed = model.gauss_seidel(grams, ys)[model.USERS:]
            reference = float_estimates(grams, ys)
            for user in range(model.USERS):
                worst = max(worst, abs(fixed[user][0] - reference[user].real),
                            abs(fixed[user][1] - reference[user].imag))
    assert worst <= ESTIMATE_TOLERANCE, f"largest difference {worst:.2f} LSB"


# stream behaviour

def test_clean_stream_detects_every_re():
    slots, links, writes = small_stream(slot_count=2)
    result = model.run_block(links, writes)
    assert (result.slots, result.res, result.lost_re, result.lost_slot) == (2, 40, 0, 0)
    assert not result.pending and not result.erased
    assert len(result.beats) == 40 * model.USERS
    tags = [model.unpack_llr_beat(beat)["tag"] for beat in result.beats[::model.USERS]]
    assert tags == [model.re_tag(slot, number) for slot in range(2) for number in range(20)]


def test_discard_until_gram_word_zero():
    slots, links, writes = small_stream()
    clean = model.run_block(links, writes)
    stray = [links[1][200], links[1][201], model.gram_beat(0, 5, 0), 0]
    links[1] = stray + links[1]
    result = model.run_block(links, writes)
    assert result.discard == [0, 4, 0, 0]
    assert result.corrupt == [0, 0, 0, 0]
    assert result.beats == clean.beats


def test_errors_in_one_slot():
    slots, links, writes = small_stream()
    clean = beats_by_re(model.run_block(links, writes))

    # beats taken on their own between the halves of REs 3, 4 and 6
    position = gen_cases.find_beat(links[0], model.KIND_MF_LOW, model.re_tag(0, 3))
    links[0].insert(position + 1, 0)
    position = gen_cases.find_beat(links[0], model.KIND_MF_LOW, model.re_tag(0, 4))
    links[0].insert(position + 1, model.gram_beat(0, 200, 0))
    position = gen_cases.find_beat(links[1], model.KIND_MF_LOW, model.re_tag(0, 6))
    links[1].insert(position + 1, model.gram_beat(1, 7, 0))

    # high half of RE 15 between the halves of RE 5
    position = gen_cases.find_beat(links[3], model.KIND_MF_LOW, model.re_tag(0, 5))
    high = links[3][gen_cases.find_beat(links[3], model.KIND_MF_HIGH, model.re_tag(0, 15))]
    links[3].insert(position + 1, high)

    # group that disagrees with the other links on RE 7
    position = gen_cases.find_beat(links[1], model.KIND_MF_LOW, model.re_tag(0, 7))
    links[1][position] ^= 1 << 96

    # lone high half of RE 9, and a repeated RE 12
    position = gen_cases.find_beat(links[2], model.KIND_MF_LOW, model.re_tag(0, 9))
    del links[2][position]
    position = gen_cases.find_beat(links[2], model.KIND_MF_LOW, model.re_tag(0, 12))
    links[2][position + 2:position + 2] = links[2][position:position + 2]

    result = model.run_block(links, writes)
    assert result.erased == [(0, 5), (0, 7), (0, 9)]
    assert (result.lost_re, result.corrupt, result.stale) == (3, [2, 0, 0, 0], [0, 0, 1, 0])
    received = beats_by_re(result)
    for number in range(20):
        tag = model.re_tag(0, number)
        if (0, number) in result.erased:
            assert received[tag] == model.erasure_beats(tag)
        else:
            assert received[tag] == clean[tag]


def test_last_re_of_slot_skipped():
    slots, links, writes = small_stream(slot_count=2)
    position = gen_cases.find_beat(links[2], model.KIND_MF_LOW, model.re_tag(0, 19))
    del links[2][position:position + 2]
    result = model.run_block(links, writes)
    assert result.erased == [(0, 19)]
    assert not result.pending


def test_incomplete_gram_loses_the_slot():
    slots, links, writes = small_stream(slot_count=3)
    clean = model.run_block(links, writes)
    position = gen_cases.find_beat(links[3], model.KIND_GRAM, (1 << 13) | 100)
    del links[3][position]
    result = model.run_block(links, writes)
    assert (result.lost_slot, result.lost_re) == (1, 20)
    assert result.erased == [(1, number) for number in range(20)]
    first, second = 20 * model.USERS, 40 * model.USERS
    assert result.beats[:first] == clean.beats[:first]
    assert result.beats[second:] == clean.beats[second:]
    assert result.beats[first:second] == [beat for number in range(20)
                                          for beat in model.erasure_beats(model.re_tag(1, number))]


def slot_words_left_out(beats, slot_bit):
    def kept(beat):
        kind, index, _, _ = model.beat_fields(beat)
        return kind not in (model.KIND_MF_LOW, model.KIND_MF_HIGH) or index >> 13 != slot_bit
    return [beat for beat in beats if kept(beat)]


def test_slot_left_out_on_one_link():
    slots, links, writes = small_stream(slot_count=3)
    clean = model.run_block(links, writes)
    erased = [beat for number in range(20) for beat in model.erasure_beats(model.re_tag(1, number))]
    first, second = 20 * model.USERS, 40 * model.USERS

    # Gram without words: every RE is lost
    words_missing = list(links)
    words_missing[1] = slot_words_left_out(links[1], 1)
    result = model.run_block(words_missing, writes)
    assert (result.lost_re, result.lost_slot, result.discard, result.stale) == (20, 0, [0] * 4, [0] * 4)

    # words without Gram: discarded and counted, and the slot is lost
    gram_missing = list(links)
    gram_missing[2] = [beat for beat in links[2]
                       if not (model.beat_fields(beat)[0] == model.KIND_GRAM
                               and model.beat_fields(beat)[1] >> 13 == 1)]
    result = model.run_block(gram_missing, writes)
    assert (result.lost_re, result.lost_slot, result.discard) == (20, 1, [0, 0, 40, 0])

    for outcome in (model.run_block(words_missing, writes), result):
        assert outcome.beats[:first] == clean.beats[:first]
        assert outcome.beats[first:second] == erased
        assert outcome.beats[second:] == clean.beats[second:]
        assert not outcome.pending

    # no word of the first slot after reset
    slots, links, writes = small_stream(slot_count=2)
    links[0] = slot_words_left_out(links[0], 0)
    result = model.run_block(links, writes)
    assert result.erased == [(0, number) for number in range(20)]
    assert (result.lost_slot, result.discard, result.stale, result.pending) == (0, [0] * 4, [0] * 4, [])

    # slots of one RE: the slot after the missing word is not stale
    slots, links, writes = small_stream(slot_count=5, re_count=1)
    lows = [position for position, beat in enumerate(links[2])
            if model.beat_fields(beat)[0] == model.KIND_MF_LOW]
    del links[2][lows[2]:lows[2] + 2]
    result = model.run_block(links, writes)
    assert result.erased == [(2, 0)]
    assert (result.stale, result.discard, result.pending) == ([0] * 4, [0] * 4, [])


def test_late_word_after_its_bank_reopened():
    slots, links, writes = small_stream(slot_count=3)
    position = gen_cases.find_beat(links[3], model.KIND_MF_LOW, model.re_tag(0, 19))
    late = links[3][position:position + 2]
    del links[3][position:position + 2]
    position = gen_cases.find_beat(links[3], model.KIND_MF_HIGH, model.re_tag(1, 2))
    links[3][position + 1:position + 1] = late
    result = model.run_block(links, writes)
    assert result.erased == [(0, 19)]
    assert (result.lost_slot, result.discard, result.stale) == (0, [0, 0, 0, 2], [0] * 4)


def test_gram_beat_past_a_complete_gram_is_refused():
    slots, links, writes = small_stream(slot_count=2)
    position = gen_cases.find_beat(links[1], model.KIND_MF_LOW, model.re_tag(1, 0))
    links[1].insert(position, model.gram_beat(1, 9, 0))
    try:
        model.run_block(links, writes)
    except model.ContractError:
        return
    raise AssertionError("a Gram beat that would stall the link was accepted")


def test_gram_beat_behind_undrained_slot_is_refused():
    slots, links, writes = small_stream()
    position = gen_cases.find_beat(links[0], model.KIND_MF_LOW, model.re_tag(0, 4))
    links[0].insert(position, model.gram_beat(0, 3, 0))
    try:
        model.run_block(links, writes)
    except model.ContractError:
        return
    raise AssertionError("a Gram beat that would stall the link was accepted")


def test_uncommitted_slot_never_starts():
    slots, links, writes = small_stream(slot_count=2)
    result = model.run_block(links, writes[:model.USERS + 2])
    assert len(result.beats) == 20 * model.USERS
    assert result.pending == [(1, number) for number in range(20)]


# committed cases

def test_cases_match_the_model():
    for name in gen_cases.CASES:
        folder = gen_cases.CASES_FOLDER / name
        links, writes, meta = model.read_case(folder)
        result = model.run_block(links, writes)
        assert not result.pending, folder.name
        assert model.read_hex(folder / "expect.hex") == result.beats, folder.name
        assert model.meta_words(result, meta[1:5], meta[18]) == meta, folder.name


def test_generator_reproduces_the_cases():
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_cases.CASES:
            slots, links, writes, result = gen_cases.build_case(name)
            gen_cases.write_case(Path(scratch) / name, slots, links, writes, result)
            for path in sorted((Path(scratch) / name).iterdir()):
                committed = gen_cases.CASES_FOLDER / name / path.name
                assert committed.read_text() == path.read_text(), f"{name}/{path.name}"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
