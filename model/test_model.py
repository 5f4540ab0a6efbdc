import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tdu_model import (ADDRESSES, DROPPED, PAIRS, RESET_SETTINGS, Beat, Labeller, Tdu,
                       UnknownEntry, band_range, detected, entry, lane, lane_sum, ratio, updated)


# arithmetic

def test_ambient_change_example():
    s, b = lane_sum(150, 50, 100, 0)
    assert (s, ratio(b, s)) == (100, 512)
    s, b = lane_sum(150, 50, 0, 0)
    assert (s, ratio(b, s)) == (200, 256)


def test_ratio_and_range_limits():
    assert ratio(300, 300) == 1023
    assert ratio(0, 7) == 0
    assert ratio(1, 3) == 341
    assert band_range(1023, 0xFFFF, 0xFFFF) == 0xFFFF
    assert band_range(1023, 0xF000, 0x0FFF) == 0xFFFB
    assert band_range(512, 0x0100, 0x2000) == 0x1100
    assert band_range(1023, 0x1234, 0) == 0x1234


def test_lane_without_sum_has_no_range():
    settings = dict(RESET_SETTINGS, ambient0=100, ambient1=50, band_start=0x4000)
    assert lane(100, 50, settings) == (0, 0)
    assert lane(4095, 4095, settings) == (8040, 0x480C)
    assert lane(99, 4095, settings) == (4045, 0x4FFC)


def test_detection_threshold():
    mean = 8 * 1000
    assert not detected(1104, mean, 0x100, 0x30, 0x40)
    assert detected(1105, mean, 0x100, 0x30, 0x40)
    assert not detected(0, 0, 0, 0, 0)
    assert not detected(8190, 0, 0, 0xFF, 0xFFFF)
    assert detected(1, 7, 0, 0, 0)
    assert not detected(1, 8, 0, 0, 0)


def test_update_shifts_round_down():
    assert updated(100, 900, 256, 0, 15) == (800, 255)
    assert updated(100, 801, 0, 4, 4) == (800, 0)
    assert updated(100, 0, 0, 15, 15) == (0, 0)
    assert updated(8190, 0, 0, 0, 0) == (65520, 65520)
    assert updated(0, 65520, 65520, 0, 0) == (0, 65520)


# labels

def label_frame(rows, slots=8):
    labeller = Labeller(slots)
    labels = []
    edge = 0
    for row, text in enumerate(rows + [""]):
        pairs = max(1, len(text) // 2)
        line = []
        for column_pair in range(pairs):
            beat = Beat(1, int(column_pair == 0 and row in (0, len(rows))),
                        int(column_pair == 0 and 0 < row < len(rows)), 0)
            beat.window = row < len(rows)
            beat.row = row
            beat.column_pair = column_pair
            beat.pair_number = int(row == len(rows))
            pixels = text[2 * column_pair:2 * column_pair + 2].ljust(2, ".")
            beat.detect = (pixels[0] == "#", pixels[1] == "#")
            beat.sums = (10, 10)
            beat.ranges = (100, 300)
            edge += 1
            line.extend(labeller.step(edge, beat))
        labels.append(line)
    return labeller, labels[:-1]


def test_u_shape_merges_into_lowest():
    labeller, labels = label_frame(["#..#", "#..#", "####"])
    assert labels[0] == [1, 0, 0, 2]
    assert labels[2] == [1, 1, 1, 1]
    assert [(survivor, merged) for _, survivor, merged in labeller.merges] == [(1, [2])]
    assert labeller.closed == [1]
    assert labeller.slot[1].sums == [8, 80, 10 * 12, 10 * 10, 10 * 1600]


def test_short_line_hides_labels_above():
    labeller, labels = label_frame(["......#.", "..", "......#."])
    assert labels[0][6] == 1
    assert labels[2][6] == 2
    assert labeller.closed == [1, 2]


def test_dropped_cluster_takes_open_slot_with_it():
    labeller, labels = label_frame(["#.#.#.#.#.", "......###."], slots=4)
    assert labels[0] == [1, 0, 2, 0, 3, 0, 4, 0, DROPPED, 0]
    assert labels[1] == [0, 0, 0, 0, 0, 0, DROPPED, DROPPED, DROPPED, 0]
    assert labeller.clusters_dropped == 1
    assert labeller.alias == {}
    assert labeller.closed == [1, 2, 3]


def test_merged_number_waits_a_line():
    labeller, labels = label_frame(["#.#.", "###.", "....#."], slots=2)
    assert labels[1] == [1, 1, 1, 0]
    assert labels[2][4] == DROPPED
    labeller, labels = label_frame(["#.#.", "###.", "....", "....#."], slots=2)
    assert labels[3][4] == 2


# port timing

def run(model, lines):
    return [model.clock(*line) for line in lines]


def pixel(lane0=(0, 0), lane1=(0, 0), frame_start=0, line_start=0, ready=1):
    data = lane0[0] | (lane0[1] << 12) | (lane1[0] << 24) | (lane1[1] << 36)
    return [1, ready, 1, frame_start, line_start, 0, data]


def write(name, value):
    return [1, 1, 1, 0, 0, 1, (1 << 44) | (ADDRESSES[name] << 32) | value]


def read(name):
    return [1, 1, 1, 0, 0, 1, (2 << 44) | (ADDRESSES[name] << 32)]


IDLE = [1, 1, 0, 0, 0, 0, 0]
RESET = [0, 1, 0, 0, 0, 0, 0]


def test_reset_release_and_latency():
    model = Tdu()
    outputs = run(model, [RESET] * 4 + [pixel(frame_start=1)] * 2 + [pixel(frame_start=1)] + [IDLE] * 12)
    starts = [i for i, out in enumerate(outputs) if out.frame_start]
    assert starts == [6 + 10]


def test_first_pair_learns_and_never_reads():
    model = Tdu()
    run(model, [RESET] * 4 + [IDLE] * 2 + [pixel(frame_start=1)] + [pixel()] * 40)
    assert model.learning and model.memory[30] is not None and model.memory[40] is None


def test_unknown_entry_is_an_error():
    model = Tdu()
    with pytest.raises(UnknownEntry):
        run(model, [RESET] * 4 + [IDLE] * 2 + [write("learn", 0), pixel(frame_start=1)] + [IDLE] * 8)


def test_cluster_record_timing():
    model = Tdu()
    model.memory = [[entry(0, 0), entry(0, 0)] for _ in range(PAIRS)]
    lines = [RESET] * 4 + [IDLE] * 2 + [write("learn", 0)]
    first = len(lines)
    lines.append(pixel(lane0=(100, 100), frame_start=1))
    lines += [pixel()] * 63 + [pixel(line_start=1)] + [pixel()] * 63 + [IDLE] * 200
    outputs = run(model, lines)

    # the slot closes at the step of row 1's last beat, moves three edges later,
    # and the divider result enters the port 42 edges after that
    closing = first + 127 + 6
    valid = [i for i, out in enumerate(outputs) if out.det_valid]
    assert valid == [closing + 45]
    assert outputs[closing + 46].records == [(1 << 9) | (4 * 512 << 24)]
    assert outputs[first + 10].detect == 1 and outputs[first + 10].label == 1


def test_readback_sees_state_before_its_edge():
    model = Tdu()
    lines = [RESET] * 4 + [IDLE] * 2 + [write("scale", 0x1FF), read("scale"), read("learn"),
                                        pixel(frame_start=1), read("learn"), read("slice_pairs")]
    lines += [IDLE] * 10
    records = [r for out in run(model, lines) for r in out.records]
    values = [r & 0xFFFFFFFF for r in records]
    assert values == [0xFF, 1, 2, 1]


def test_writes_in_flight_at_reset_land():
    # a detecting slice pair on a known background, reset after pair 20: the
    # writes due at the three edges after rst_n falls (pairs 15 to 17) land,
    # and the one due at the fourth (pair 18) does not
    model = Tdu()
    background = [entry(800, 256), entry(800, 256)]
    model.memory = [list(background) for _ in range(PAIRS)]
    lines = [RESET] * 4 + [IDLE] * 2 + [write("learn", 0), pixel(lane0=(100, 100), frame_start=1)]
    lines += [pixel(lane0=(100, 100))] * 20 + [RESET] * 4
    run(model, lines)
    assert [model.memory[pair] != background for pair in range(14, 20)] == [True] * 4 + [False] * 2
