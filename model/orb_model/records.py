"""Output records"""

TYPE_KEYPOINT = 0b01
TYPE_FRAME_END = 0b10
COUNT_MAX = 65535


def keypoint_record(level, angle, x, y, response, tag, descriptor):
    """Five (tdata, tlast) beats."""
    header = (TYPE_KEYPOINT << 62 | (level & 0x7) << 59 | (angle & 0x1F) << 54
              | (y & 0x7FF) << 43 | (x & 0x7FF) << 32 | (response & 0xFFFF) << 16 | (tag & 0xFFFF))
    beats = [(header, False)]
    for i in range(4):
        beats.append(((descriptor >> (64 * i)) & (2 ** 64 - 1), i == 3))
    return beats


def frame_end_record(keypoints, dropped, tag):
    word = (TYPE_FRAME_END << 62 | (keypoints & 0xFFF) << 48 | (min(dropped, COUNT_MAX) & 0xFFFF) << 32
            | (tag & 0xFFFF))
    return [(word, True)]


def decode_header(word):
    """Fields of a record's first beat."""
    kind = word >> 62
    if kind == TYPE_KEYPOINT:
        response = (word >> 16) & 0xFFFF
        return {
            "type": "keypoint",
            "level": (word >> 59) & 0x7,
            "angle": (word >> 54) & 0x1F,
            "y": (word >> 43) & 0x7FF,
            "x": (word >> 32) & 0x7FF,
            "response": response - 0x10000 if response & 0x8000 else response,
            "tag": word & 0xFFFF,
        }
    if kind == TYPE_FRAME_END:
        return {
            "type": "frame_end",
            "keypoints": (word >> 48) & 0xFFF,
            "dropped": (word >> 32) & 0xFFFF,
            "tag": word & 0xFFFF,
        }
    raise ValueError("unknown record type %d" % kind)


def split_records(beats):
    """Group (tdata, tlast) beats into records."""
    records = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            records.append(current)
            current = []
    assert not current, "stream ends inside a record"
    return records
