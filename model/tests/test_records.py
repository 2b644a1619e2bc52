"""Record layout tests"""

from orb_model import records


def test_keypoint_header_fields():
    beats = records.keypoint_record(5, 31, 0x7FF, 0x555, -2, 0xBEEF, 0)
    header = beats[0][0]
    assert header >> 62 == 0b01
    assert (header >> 59) & 7 == 5
    assert (header >> 54) & 31 == 31
    assert (header >> 43) & 0x7FF == 0x555
    assert (header >> 32) & 0x7FF == 0x7FF
    assert (header >> 16) & 0xFFFF == 0xFFFE
    assert header & 0xFFFF == 0xBEEF
    assert header == 0x6FEAAFFFFFFEBEEF
    assert records.decode_header(header) == {
        "type": "keypoint", "level": 5, "angle": 31, "y": 0x555, "x": 0x7FF,
        "response": -2, "tag": 0xBEEF}


def test_descriptor_beats():
    descriptor = (1 << 0) | (1 << 64) | (1 << 191) | (1 << 255) | (0xABCD << 100)
    beats = records.keypoint_record(0, 0, 18, 18, 100, 1, descriptor)
    assert [last for _, last in beats] == [False, False, False, False, True]
    assert beats[1][0] == 1
    assert beats[2][0] == 1 | (0xABCD << 36)
    assert beats[3][0] == 1 << 63
    assert beats[4][0] == 1 << 63


def test_frame_end_record():
    beats = records.frame_end_record(2048, 70000, 0x0102)
    assert len(beats) == 1 and beats[0][1]
    word = beats[0][0]
    assert word == (0b10 << 62) | (2048 << 48) | (0xFFFF << 32) | 0x0102
    assert records.decode_header(word) == {"type": "frame_end", "keypoints": 2048,
                                           "dropped": 65535, "tag": 0x0102}


def test_split_records():
    beats = records.keypoint_record(1, 2, 3, 4, 5, 6, 7) + records.frame_end_record(1, 0, 6)
    assert [len(r) for r in records.split_records(beats)] == [5, 1]
