"""Whole frame tests"""

import dataclasses
import hashlib

import numpy as np

from orb_model import FrameDescriptor, Memory, decode_header, pyramid, run_frame, run_frames, split_records

BASE = 0x80000000


def textured(rng, height, width):
    image = rng.normal(128, 30, size=(height, width))
    for _ in range(width * height // 300):
        x, y = rng.integers(0, width), rng.integers(0, height)
        w, h = rng.integers(3, 15, size=2)
        image[y:y + h, x:x + w] += rng.choice([-90, 90])
    return np.clip(image, 0, 255).astype(np.uint8)


def make_frame(seed=12, width=96, height=80, stride=96, budgets=None):
    rng = np.random.default_rng(seed)
    memory = Memory(BASE, 1 << 20)
    image = textured(rng, height, width)
    padded = rng.integers(0, 256, size=(height, stride), dtype=np.uint8)
    padded[:, :width] = image
    memory.data[:height * stride] = padded.reshape(-1)
    desc = FrameDescriptor(width=width, height=height, stride=stride, frame_base=BASE,
                           scratch_base=BASE + 0x80000, tag=0x4242, budgets=budgets or [20, 10, 5, 3, 2, 1, 1, 1])
    return memory, desc, image


def test_record_stream_structure():
    memory, desc, _ = make_frame()
    frame = run_frame(memory, desc)
    found = split_records(frame.beats)
    headers = [decode_header(r[0][0]) for r in found]
    assert headers[-1]["type"] == "frame_end"
    assert headers[-1]["keypoints"] == len(found) - 1 == frame.keypoints > 0
    assert all(h["tag"] == 0x4242 for h in headers)
    order = [(h["level"], h["y"], h["x"]) for h in headers[:-1]]
    assert order == sorted(order)
    for level in frame.levels:
        assert len(level.survivors) == min(level.geometry.budget, level.list_entries)
        assert level.candidates >= level.after_cell_rule >= level.list_entries


def test_first_keypoint_from_its_tile():
    from orb_model import brief, gauss, harris, orient
    memory, desc, image = make_frame()
    frame = run_frame(memory, desc)
    header = decode_header(frame.beats[0][0])
    x, y = header["x"], header["y"]
    tile = image[y - 18:y + 19, x - 18:x + 19]
    angle = orient.angle_bin(*orient.moments(tile))
    bits = brief.descriptor(gauss.smooth_patch(tile), angle)
    assert header["angle"] == angle and header["level"] == 0
    assert header["response"] == harris.harris_at(image, x, y)
    assert sum(frame.beats[1 + i][0] << (64 * i) for i in range(4)) == bits


def test_scratch_levels_written():
    memory, desc, image = make_frame()
    run_frame(memory, desc)
    levels = pyramid.level_plan(desc.frame_base, desc.scratch_base, 96, 80, 96, desc.budgets)
    expected = image
    for lv in levels[1:]:
        expected = pyramid.resample(expected)
        assert (memory.read_image(lv.base, lv.stride, lv.width, lv.height) == expected).all()
        # bytes past the row's pixels stay unwritten
        if lv.stride > lv.width:
            offset = lv.base - BASE + lv.width
            assert memory.data[offset] == 0


def test_padding_is_not_read():
    a = run_frame(*make_frame(stride=96)[:2]).beats
    b = run_frame(*make_frame(stride=128)[:2]).beats
    assert a == b


def test_rejected_frame_has_no_records():
    memory, desc, _ = make_frame()
    bad = dataclasses.replace(desc, thr_low=0)
    frames, beats = run_frames(memory, [bad, desc])
    assert frames[0].status == 2 and frames[0].beats == []
    assert beats == frames[1].beats


def test_budget_zero_frame():
    memory, desc, _ = make_frame(budgets=[0] * 8)
    frame = run_frame(memory, desc)
    assert len(frame.beats) == 1 and decode_header(frame.beats[0][0])["keypoints"] == 0


def test_frame_regression():
    memory, desc, _ = make_frame()
    frame = run_frame(memory, desc)
    text = "".join("%d%016x" % (last, data) for data, last in frame.beats)
    summary = [(lv.candidates, lv.after_cell_rule, lv.list_entries, len(lv.survivors)) for lv in frame.levels]
    assert summary == SUMMARY
    assert hashlib.sha256(text.encode()).hexdigest()[:16] == DIGEST


SUMMARY = [(261, 224, 224, 20), (109, 74, 74, 10), (44, 32, 32, 5), (13, 10, 10, 3),
           (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
DIGEST = "573fb410fec52815"
