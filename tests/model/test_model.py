import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from sgm_model import (COLUMNS, ROWS, PairInput, PartitionConfig, Point, aggregate_l2r, aggregate_t2b,
                       census, clean_frame, costs, decode_word, end_word, frame_results, path_step, pick,
                       point_word, select_winner, subpixel, valid_centre_rows)
from top_model import (ABSENT_POINT, GAUGE_FACE, NONE, RESERVED, RUNNING_SURFACE, Calibration, FrameEntry,
                       FrameSet, Rail, TopConfig, abort_word, classify, compose, packet, sat16,
                       triangulate, trunc_divide)


# census

def test_census_bit_order():
    image = np.full((5, 5), 10, np.uint8)
    image[0, 0] = 9
    image[4, 4] = 3
    image[2, 1] = 10
    image[2, 3] = 11
    signature = census(image)[2, 2]
    assert signature == (1 << 0) | (1 << 23)


def test_census_skips_centre():
    image = np.zeros((5, 5), np.uint8)
    image[2, 2] = 1
    assert census(image)[2, 2] == (1 << 24) - 1
    image[2, 1] = 0
    image[2, 3] = 5
    assert census(image)[2, 2] == ((1 << 24) - 1) & ~(1 << 12)


# cost

def test_cost_border():
    left = np.zeros((ROWS, COLUMNS), np.uint32)
    right = np.zeros((ROWS, COLUMNS), np.uint32)
    left[5, 3] = 0b1011
    right[5, 2] = 0b0001
    cost = costs(left, right, 4)
    assert cost[5, 2, 0] == 1
    assert cost[5, 2, 1] == 24
    assert cost[5, 3, 1] == 2
    assert cost[5, 3, 2] == 24
    assert cost[5, 5, 3] == 1
    assert cost[5, 4, 3] == 24


# path aggregation

def test_path_step_saturation():
    previous = np.array([0, 63, 63, 63])
    cost = np.array([24, 24, 24, 24])
    assert path_step(previous, cost, 10, 40).tolist() == [24, 34, 63, 63]


def test_path_step_edge_lanes():
    assert path_step(np.array([5, 9, 9, 0]), np.zeros(4, int), 1, 20).tolist() == [5, 6, 1, 0]
    assert path_step(np.array([9, 9, 9, 0]), np.zeros(4, int), 1, 20).tolist() == [9, 9, 1, 0]
    assert path_step(np.array([0, 9, 9, 9]), np.zeros(4, int), 1, 20).tolist() == [0, 1, 9, 9]


def test_path_step_subtracts_minimum():
    previous = np.array([20, 22, 30, 40])
    cost = np.array([1, 2, 3, 4])
    assert path_step(previous, cost, 4, 9).tolist() == [1, 4, 9, 13]


def test_l2r_first_column_and_recursion():
    cost = np.zeros((1, COLUMNS, 4), np.int32)
    cost[0, 2] = [3, 0, 5, 7]
    cost[0, 3] = [1, 1, 1, 1]
    path = aggregate_l2r(cost, 2, 6)
    assert path[0, 2].tolist() == [3, 0, 5, 7]
    assert path[0, 3].tolist() == [3, 1, 3, 7]


def test_t2b_restarts_after_invalid_row():
    cost = np.zeros((4, COLUMNS, 4), np.int32)
    cost[0, 10] = [3, 0, 5, 7]
    cost[1, 10] = [1, 1, 1, 1]
    cost[2, 10] = [9, 9, 9, 9]
    cost[3, 10] = [2, 4, 6, 8]
    path = aggregate_t2b(cost, [True, True, False, True], 2, 6)
    assert path[0, 10].tolist() == [3, 0, 5, 7]
    assert path[1, 10].tolist() == [3, 1, 3, 7]
    assert path[3, 10].tolist() == [2, 4, 6, 8]


# winner

@pytest.mark.parametrize("a, b, c, fraction", [
    (10, 4, 6, 4),
    (6, 4, 10, -4),
    (5, 0, 2, 3),
    (6, 0, 1, 6),
    (1, 0, 6, -6),
    (20, 0, 0, 8),
    (0, 0, 20, -8),
    (7, 7, 7, 0),
])
def test_subpixel_rounding(a, b, c, fraction):
    assert subpixel(a, b, c) == fraction


def test_winner_vector_matches_scalar():
    generator = np.random.default_rng(5)
    total = generator.integers(0, 127, (500, 32))
    disparity, _ = select_winner(total, 4)
    for values, q in zip(total, disparity):
        best = int(np.argmin(values))
        expected = 16 * best
        if 1 <= best <= 30:
            expected += subpixel(values[best - 1], values[best], values[best + 1])
        assert q == expected


def test_winner_lowest_and_edges():
    q, unique = select_winner(np.array([[5, 9, 5, 9, 9, 9]]), 0)
    assert q[0] == 0
    q, _ = select_winner(np.array([[9, 9, 9, 9, 9, 2]]), 0)
    assert q[0] == 80


def test_uniqueness_margin():
    total = np.array([[10, 5, 6, 8, 9]])
    assert not select_winner(total, 4)[1][0]
    assert select_winner(total, 3)[1][0]
    assert select_winner(np.array([[4, 3, 4]]), 127)[1][0]


# picker

def test_picker_tie_threshold_and_uniqueness():
    left = np.zeros((ROWS, COLUMNS), np.uint8)
    left[10, 50] = 200
    left[10, 80] = 200
    left[11, 1] = 250
    left[11, 60] = 160
    left[12, 70] = 161
    left[13, 90] = 255
    valid = np.zeros(ROWS, bool)
    valid[10:14] = True
    disparity = np.full((ROWS, COLUMNS), 33)
    unique = np.ones((ROWS, COLUMNS), bool)
    unique[13, 90] = False
    points = pick(left, valid, disparity, unique, 160)
    assert points[10] == Point(10, True, 33, 50)
    assert not points[11].valid
    assert points[12] == Point(12, True, 33, 70)
    assert not points[13].valid
    assert not points[9].valid


def test_valid_centre_rows():
    valid = valid_centre_rows()
    assert not valid[:2].any() and not valid[126:].any()
    assert valid[2:126].all()


# result words

def test_result_words():
    word = point_word(2, Point(37, True, 0x1AB, 200))
    assert word == (2 << 36) | (1 << 35) | (37 << 28) | (0x1AB << 19) | (200 << 11)
    assert point_word(1, Point(5, False)) == (1 << 36) | (5 << 28)
    assert end_word(3, True, 123, 300) == (1 << 38) | (3 << 36) | (1 << 35) | (123 << 27) | (255 << 19)
    assert decode_word(end_word(0, False, 128, 2)) == dict(kind=1, pair=0, cut=0, count=128, errors=2)


# pixel input

def frame_events(start, period=516, lines=ROWS, columns=None, start_of_frame=True):
    events = []
    for line in range(lines):
        for x in range((columns or {}).get(line, COLUMNS)):
            events.append((start + period * line + 2 * x, int(start_of_frame and line == 0 and x == 0), int(x == 0), 1, 1))
    return events


def offer_frame(pair_input, start, **options):
    for event in frame_events(start, **options):
        pair_input.offer(*event)


def test_input_back_to_back_and_long_line():
    events = frame_events(100)
    events += [(100 + 201, 0, 0, 9, 9), (100 + 516 + 512, 0, 0, 9, 9)]
    pair_input = PairInput()
    pair_input.enable(0)
    for event in sorted(events):
        pair_input.offer(*event)
    frame = pair_input.frames[0]
    assert not frame.cut
    assert frame.left[0, 100] == 1 and frame.left[0, 101] == 1
    assert len(frame.row_ends) == ROWS
    assert frame.errors == 2


def test_input_ignores_pairs_before_start_of_frame():
    pair_input = PairInput()
    pair_input.enable(0)
    pair_input.offer(10, 0, 1, 1, 1)
    pair_input.offer(12, 0, 0, 1, 1)
    offer_frame(pair_input, 100)
    assert pair_input.frames[0].errors == 0


def test_input_short_line_cuts_frame():
    pair_input = PairInput()
    pair_input.enable(0)
    offer_frame(pair_input, 0, period=530, lines=126, columns={30: 200, 125: 153})
    pair_input.offer(66556, 1, 1, 1, 1)
    frame = pair_input.frames[0]
    assert frame.cut and frame.end == 31 * 530
    assert frame.errors == 1
    assert len(frame.row_ends) == 30
    results = frame_results(3, frame, PartitionConfig(threshold=255))
    assert len(results) == 29
    assert decode_word(results[-1].word) == dict(kind=1, pair=3, cut=1, count=28, errors=1)
    rows = [decode_word(result.word)["row"] for result in results[:-1]]
    assert rows == list(range(28))
    assert pair_input.frame.start == 66556 and pair_input.pending_errors == 0


def test_input_short_last_row_cuts_frame():
    pair_input = PairInput()
    pair_input.enable(0)
    offer_frame(pair_input, 0, columns={127: 1})
    pair_input.offer(127 * 516 + 6, 0, 1, 1, 1)
    pair_input.offer(127 * 516 + 8, 0, 0, 1, 1)
    frame = pair_input.frames[0]
    assert frame.cut and frame.errors == 1
    results = frame_results(0, frame, PartitionConfig())
    assert decode_word(results[-1].word)["count"] == 125
    assert pair_input.frame is None and pair_input.pending_errors == 0


def test_input_one_pair_rows_ignored_after_cut():
    pair_input = PairInput()
    pair_input.enable(0)
    offer_frame(pair_input, 0, lines=10)
    for row in range(10, 129):
        pair_input.offer(5160 + 6 * (row - 10), 0, 1, 1, 1)
    offer_frame(pair_input, 6400)
    first, second = pair_input.frames
    assert first.cut and first.errors == 1 and first.end == 5166
    assert decode_word(frame_results(1, first, PartitionConfig())[-1].word)["count"] == 8
    assert not second.cut and second.errors == 0


def test_frame_cut_in_row_0_sends_nothing_and_passes_its_errors_on():
    pair_input = PairInput()
    pair_input.enable(0)
    offer_frame(pair_input, 0, lines=1, columns={0: 4})
    offer_frame(pair_input, 10, lines=2, columns={1: 20})
    offer_frame(pair_input, 570)
    first, second = pair_input.frames[:2]
    assert first.cut and first.errors == 1
    assert frame_results(0, first, PartitionConfig()) == []
    words = [decode_word(result.word) for result in frame_results(0, second, PartitionConfig())]
    assert [word["kind"] for word in words] == [0, 1]
    assert (words[1]["cut"], words[1]["count"], words[1]["errors"]) == (1, 1, 2)


def test_input_rows_past_127_and_disable():
    pair_input = PairInput()
    pair_input.enable(0)
    offer_frame(pair_input, 0)
    for x in range(8):
        pair_input.offer(66048 + 2 * x, 0, int(x == 0), 1, 1)
    offer_frame(pair_input, 66556, lines=65, columns={64: 100})
    pair_input.disable(66556 + 64 * 516 + 250)
    first, second = pair_input.frames
    assert first.errors == 0 and not first.cut
    assert second.cut and second.errors == 8
    assert len(second.row_ends) == 64
    results = frame_results(0, second, PartitionConfig())
    assert decode_word(results[-1].word)["count"] == 62


def test_clean_frame_word_times():
    image = np.zeros((ROWS, COLUMNS), np.uint8)
    results = frame_results(1, clean_frame(1000, image, image), PartitionConfig())
    assert len(results) == 129
    assert results[0].cycle == 1000 + 510
    assert [decode_word(result.word)["row"] for result in results[-4:-1]] == [125, 126, 127]
    assert results[-4].cycle == results[-2].cycle == 1000 + 127 * 516 + 510
    assert decode_word(results[-1].word)["count"] == 128


# triangulation

def test_sat16_and_trunc():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32767
    assert sat16(-32767) == -32767
    assert trunc_divide(-7, 2) == -3
    assert trunc_divide(7, 2) == 3
    assert trunc_divide(-6, 3) == -2
    assert trunc_divide(-1, 8) == 0


def test_triangulate():
    table = [0] * 512
    table[16] = 1000
    table[2] = 2
    assert triangulate(16, 10, Calibration(4, 32768, 16384, 0, 7, -5), table) == (3007, 995)
    assert triangulate(16, 10, Calibration(4, 32768, 0, 16384, 0, 0), table) == (-1000, 3000)
    assert triangulate(2, 1, Calibration(4, 32768, 1, 0, 0, 0), table) == (-1, 0)
    assert triangulate(16, 127, Calibration(0, 65535, 16384, 0, 0, 0), table) == (32767, 1000)
    assert triangulate(16, 0, Calibration(127, 65535, 16384, -16384, 30000, 0), table) == (-1767, 32767)
    assert triangulate(16, 0, Calibration(127, 65535, 16384, 16384, 30000, -5000), table) == (-3767, -32767)


# registration

def test_classify_and_clamp():
    template = [0] * 512
    template[256] = (100 << 16) | 7
    template[256 + 255] = ((-50 & 0xFFFF) << 16) | (-9 & 0xFFFF)
    rail = Rail(rsmin=-100, rsmax=100, gfmin=200, gfmax=300, y0=0, z0=250, shift=0)
    assert classify(-20, 400, rail, 256, template) == (RUNNING_SURFACE, 300)
    assert classify(100, 0, rail, 256, template) == (RUNNING_SURFACE, 0)
    rail.y0 = -300
    assert classify(-20, 0, rail, 256, template) == (RUNNING_SURFACE, 50)
    assert classify(150, 210, rail, 256, template) == (GAUGE_FACE, 143)
    rail.z0 = -100
    assert classify(150, 210, rail, 256, template) == (GAUGE_FACE, 159)
    assert classify(150, 301, rail, 256, template) == (NONE, 0)


def small_config(min_points=2):
    calibration = [Calibration(0, 0, 16384, 0, 0, 0) for _ in range(4)]
    calibration[1].ty = 50
    rails = [Rail(rsmin=-10, rsmax=10, gfmin=50, gfmax=600), Rail(rsmin=-10, rsmax=10, gfmin=50, gfmax=600)]
    template = [0] * 512
    template[60] = 10
    template[70] = 0xFFFC
    return TopConfig(calibration, rails, list(range(512)), template, 60000, min_points)


def entry(pair, rows, count=ROWS, start=0, end=1):
    points = [point_word(pair, Point(row, row in rows, rows.get(row, 0), 9)) for row in range(count)]
    return FrameEntry(pair, 0, start, end, points, count)


def test_packet_deviation_and_wear():
    config = small_config()
    frame_set = FrameSet(7, 0, 0)
    frame_set.frames[0] = entry(0, {3: 100, 4: 103, 5: 5})
    frame_set.frames[1] = entry(1, {7: 20, 8: 60, 9: 70, 10: 90})
    frame_set.frames[3] = entry(3, {8: 60})
    words = packet(frame_set, config)
    assert words[0] == 0xA507B300

    def row(pair, line):
        return words[1 + 2 * (128 * pair + line)], words[2 + 2 * (128 * pair + line)]

    assert row(0, 3) == (100 << 16, (RUNNING_SURFACE << 30) | 31)
    assert row(0, 4) == (103 << 16, (RUNNING_SURFACE << 30) | 34)
    assert row(0, 5) == (5 << 16, (RUNNING_SURFACE << 30) | 0xFFC0)
    assert row(0, 0) == (ABSENT_POINT, RESERVED)
    assert row(1, 7) == ((20 << 16) | 50, RESERVED)
    assert row(1, 8) == ((60 << 16) | 50, (GAUGE_FACE << 30) | 0xFFF8)
    assert row(1, 9) == ((70 << 16) | 50, (GAUGE_FACE << 30) | 6)
    assert row(1, 10) == ((90 << 16) | 50, (GAUGE_FACE << 30) | 2)
    assert row(2, 8) == (ABSENT_POINT, RESERVED)
    assert row(3, 8) == (60 << 16, (RUNNING_SURFACE << 30) | (1 << 29) | RESERVED)
    assert words[1025:] == [(69 << 16) | 48, (64 << 16) | 8, 0x80008000, 0x80008000]


def test_packet_rows_past_count_are_absent():
    config = small_config(min_points=1)
    frame_set = FrameSet(1, 0, 0)
    frame_set.frames[1] = entry(1, {2: 100, 6: 100}, count=5)
    words = packet(frame_set, config)
    assert words[0] == 0xA5012200
    base = 1 + 2 * 128
    assert words[base + 2 * 2] == (100 << 16) | 50
    assert words[base + 2 * 2 + 1] == GAUGE_FACE << 30
    assert words[base + 2 * 6] == ABSENT_POINT
    assert words[base + 2 * 6 + 1] == RESERVED


def test_offsets_saturate_but_deviations_use_exact_quotient():
    config = small_config()
    config.range_table = [32767] * 512
    config.template = [(-32000 & 0xFFFF) << 16] * 512
    frame_set = FrameSet(0, 0, 0)
    frame_set.frames[0] = entry(0, {3: 1, 4: 2})
    words = packet(frame_set, config)
    assert words[2 + 2 * 3] == RUNNING_SURFACE << 30
    assert words[1025] == (0x7FFF << 16) | RESERVED
    assert words[1026] == (0 << 16) | RESERVED


def test_abort_word():
    assert abort_word(400) == 0xDEAD0190
    assert abort_word(0) == 0xDEAD0000


# frame sets

def frames_at(starts, length=66000, index=0):
    return [FrameEntry(pair, index, start, start + length, [], ROWS) for pair, start in starts.items()]


def members(tracker):
    return [sorted((pair, entry.index) for pair, entry in frame_set.frames.items()) for frame_set in tracker.sets]


def test_sets_join_within_window():
    frames = frames_at({0: 0, 1: 10, 2: 59999, 3: 30000})
    tracker = compose(frames, 60000, 1500)
    assert members(tracker) == [[(0, 0), (1, 0), (2, 0), (3, 0)]]
    assert tracker.sets[0].closed == 59999 + 66000


def test_sets_open_after_window_and_close_on_expiry():
    frames = frames_at({0: 0, 1: 10, 2: 60000})
    tracker = compose(frames, 60000, 1500)
    assert members(tracker) == [[(0, 0), (1, 0)], [(2, 0)]]
    assert tracker.sets[0].closed == 66010
    assert tracker.sets[1].closed == 126000


def test_sets_expiry_after_frames_end():
    frames = frames_at({0: 0, 1: 10}, length=2000)
    tracker = compose(frames, 60000, 1500)
    assert tracker.sets[0].closed == 60000


def test_sets_second_frame_of_pair_opens_new_set():
    frames = frames_at({0: 0, 1: 0}, length=70000) + frames_at({0: 66556}, index=1)
    tracker = compose(frames, 60000, 1500)
    assert members(tracker) == [[(0, 0), (1, 0)], [(0, 1)]]


def test_sets_drop_without_free_bank():
    frames = frames_at({0: 0}, length=100) + frames_at({0: 70000}, length=100, index=1)
    frames += frames_at({0: 140000}, length=100, index=2)
    tracker = compose(frames, 60000, 1500, stalled=(0, 1))
    assert members(tracker) == [[(0, 0)], [(0, 1)]]
    assert tracker.dropped == [1, 0, 0, 0]


def test_sets_join_older_filling_set_after_newest_closed():
    frames = [FrameEntry(0, 0, 0, 13000, [], 14), FrameEntry(0, 1, 14000, 35000, [], 14),
              FrameEntry(1, 0, 26000, 34000, [], 14), FrameEntry(1, 1, 36000, 102000, [], ROWS)]
    tracker = compose(frames, 60000, 1500, controls=[(-1, "disable", 2), (-1, "disable", 3)])
    assert members(tracker) == [[(0, 0), (1, 1)], [(0, 1), (1, 0)]]
    assert tracker.sets[1].closed == 35000 and tracker.sets[0].closed == 102000
    assert [frame_set.number for frame_set in tracker.sets] == [1, 0]
    assert tracker.dropped == [0, 0, 0, 0]


def test_sets_drop_when_newest_filling_set_has_pair():
    frames = [FrameEntry(0, 0, 0, 13000, [], 14), FrameEntry(0, 1, 14000, 37000, [], 14),
              FrameEntry(1, 0, 26000, 34000, [], 14), FrameEntry(1, 1, 36000, 102000, [], ROWS)]
    tracker = compose(frames, 60000, 1500, controls=[(-1, "disable", 2), (-1, "disable", 3)])
    assert members(tracker) == [[(0, 0)], [(0, 1), (1, 0)]]
    assert tracker.dropped == [0, 1, 0, 0]


def test_sets_disable_closes_without_pair():
    frames = frames_at({0: 0, 1: 0, 2: 0}, length=20000)
    tracker = compose(frames, 60000, 1500, controls=[(5000, "disable", 3)])
    assert tracker.sets[0].closed == 20000


def test_sets_bist_discards_and_aborts():
    frames = frames_at({0: 0, 1: 0, 2: 0, 3: 0}, length=1000)
    frames += frames_at({0: 66556, 1: 66556, 2: 66556, 3: 66556}, index=1)
    frames += frames_at({0: 133112, 1: 133112, 2: 133112, 3: 133112}, index=2)
    controls = [(69556, "bist", 400)] + [(132000, "enable", pair) for pair in range(4)]
    tracker = compose(frames, 60000, 1500, controls=controls, stalled=(0,))
    assert tracker.sets[0].aborted == 400
    assert tracker.sets[1].discarded
    assert [frame_set.number for frame_set in tracker.sets] == [0, None, 1]
    assert members(tracker)[2] == [(0, 2), (1, 2), (2, 2), (3, 2)]


# stimulus and figures

def scalar_hash(value):
    h = (value * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x85EBCA77) & 0xFFFFFFFF
    h ^= h >> 13
    return h


def test_images_follow_formula():
    from make_cases import hash32, images
    assert [int(value) for value in hash32(np.array([0, 1, 0xFFFFFFFF]))] == [scalar_hash(v) for v in (0, 1, 0xFFFFFFFF)]
    left, right = images(2, 1)
    seed = 33
    for y, x in ((0, 0), (5, 41), (127, 255)):
        truth = 4 + (7 * y + 3 * seed) % 16
        column = 40 + (3 * y + 11 * seed) % 170

        def scene(u):
            stripe = 120 if u == column else 60 if abs(u - column) == 1 else 0
            return (scalar_hash((seed << 20) ^ (y << 10) ^ u) & 0x7F) + stripe

        assert left[y, x] == scene(x)
        assert right[y, x] == scene(x + truth)


def test_one_pair_row_times():
    from make_cases import FrameStimulus, one_pair_rows
    stimulus = FrameStimulus(2, 1000)
    extra = one_pair_rows(stimulus, 10, 6)
    assert stimulus.line_offsets[10] == 10 * 516 and stimulus.line_offsets[127] == 10 * 516 + 6 * 117
    assert stimulus.line_columns[127] == 1 and extra == [(1000 + 10 * 516 + 6 * 118, 0, 1)]
    stimulus = FrameStimulus(4, 0)
    assert one_pair_rows(stimulus, 1, 2) == [(510 + 2 * 128, 0, 1)] and stimulus.line_offsets[1] == 512
    stimulus = FrameStimulus(0, 0)
    assert one_pair_rows(stimulus, 127, 6) == [(127 * 516 + 6, 0, 1)] and stimulus.line_offsets[127] == 127 * 516


def test_regs_run_fills_older_set():
    from make_cases import JOIN_DISABLE, model_run, protocol_count, regs_run
    run = regs_run()
    tracker, partition = model_run(run, run.config, run.settings)
    assert members(tracker)[:9] == [[(pair, frame) for pair in range(4)] for frame in (0, 1, 2, 3, 4, 5, 7, 9, 11)]
    assert members(tracker)[9:] == [[(0, 12), (1, 13)], [(0, 13), (1, 12)]]
    assert [frame_set.number for frame_set in tracker.sets] == list(range(9)) + [10, 9]
    assert protocol_count(partition, JOIN_DISABLE) == 0x07080807
    assert protocol_count(partition) == 0x07080909


def test_profiles_per_second():
    from make_cases import profiles_per_second
    tracker = compose([], 60000, 1500)
    sets = []
    for index in range(4):
        frame_set = FrameSet(index, index % 2, index * 66556)
        frame_set.frames = {pair: None for pair in range(4)}
        frame_set.freed = 70000 + index * 66556
        sets.append(frame_set)
    tracker.sets = sets
    rates = profiles_per_second(tracker)
    assert round(rates[0]) == 1731 and len(rates) == 4


# vector forms against plain loops

def scalar_step(previous, cost, p1, p2):
    least = min(previous)
    lanes = len(previous)
    result = []
    for d in range(lanes):
        terms = [previous[d], least + p2]
        if d > 0:
            terms.append(previous[d - 1] + p1)
        if d < lanes - 1:
            terms.append(previous[d + 1] + p1)
        result.append(min(63, cost[d] + min(terms) - least))
    return result


def test_vector_forms_match_loops():
    generator = np.random.default_rng(11)
    left = generator.integers(0, 256, (ROWS, COLUMNS)).astype(np.uint8)
    right = generator.integers(0, 256, (ROWS, COLUMNS)).astype(np.uint8)
    left_signature = census(left)
    right_signature = census(right)
    for cy, cx in ((2, 2), (60, 130), (125, 253)):
        expected = 0
        bit = 0
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if dy == 0 and dx == 0:
                    continue
                expected |= int(left[cy + dy, cx + dx] < left[cy, cx]) << bit
                bit += 1
        assert left_signature[cy, cx] == expected

    cost = costs(left_signature, right_signature, 8)
    for cy, cx, d in ((7, 2, 0), (7, 9, 7), (7, 8, 7), (100, 253, 5)):
        expected = 24 if cx - d < 2 else bin(int(left_signature[cy, cx]) ^ int(right_signature[cy, cx - d])).count("1")
        assert cost[cy, cx, d] == expected

    path = aggregate_l2r(cost, 3, 11)
    lanes = list(cost[40, 2])
    for x in range(3, COLUMNS - 2):
        lanes = scalar_step(lanes, list(cost[40, x]), 3, 11)
        assert path[40, x].tolist() == lanes

    valid = valid_centre_rows()
    path = aggregate_t2b(cost, valid, 3, 11)
    lanes = list(cost[2, 77])
    for y in range(3, ROWS - 2):
        lanes = scalar_step(lanes, list(cost[y, 77]), 3, 11)
        assert path[y, 77].tolist() == lanes
