"""Whole frame"""

from dataclasses import dataclass, field

import numpy as np

from . import brief, cand_writer, distrib, fast, gauss, harris, nms, orient, pyramid, records
from .frame_desc import OK, push_status

COUNT_MAX = 65535


class Memory:
    """Byte memory over one window of the address space."""

    def __init__(self, base, size):
        self.base = base
        self.data = np.zeros(size, dtype=np.uint8)

    def _offset(self, address, length):
        offset = address - self.base
        assert 0 <= offset and offset + length <= len(self.data), hex(address)
        return offset

    def write_image(self, address, stride, image):
        height, width = image.shape
        for row in range(height):
            offset = self._offset(address + row * stride, width)
            self.data[offset:offset + width] = image[row]

    def read_image(self, address, stride, width, height):
        image = np.empty((height, width), dtype=np.uint8)
        for row in range(height):
            offset = self._offset(address + row * stride, width)
            image[row] = self.data[offset:offset + width]
        return image


@dataclass
class LevelResult:
    geometry: pyramid.Level
    candidates: int = 0
    after_cell_rule: int = 0
    list_entries: int = 0
    dropped_full: int = 0
    dropped_quota: int = 0
    dropped: int = 0
    survivors: list = field(default_factory=list)
    bins: list = field(default_factory=list)
    distrib_stats: distrib.DistribStats = None
    compactions: list = field(default_factory=list)


@dataclass
class FrameResult:
    status: int
    reason: str
    levels: list = field(default_factory=list)
    beats: list = field(default_factory=list)

    @property
    def keypoints(self):
        return sum(len(level.survivors) for level in self.levels)

    @property
    def dropped(self):
        return min(COUNT_MAX, sum(level.dropped for level in self.levels))


def keypoint_beats(image, level, survivors, tag):
    """Orientation, patch and descriptor of each survivor, as records."""
    beats = []
    bins = []
    for x, y, response in survivors:
        tile = orient.tile_at(image, x, y)
        angle = orient.angle_bin(*orient.moments(tile))
        bits = brief.descriptor(gauss.smooth_patch(tile), angle)
        beats += records.keypoint_record(level, angle, x, y, response, tag, bits)
        bins.append(angle)
    return beats, bins


def run_level(image, geometry, desc, check_hw):
    result = LevelResult(geometry)

    # detection
    scores = fast.fast_scores(image)
    found = nms.candidates(scores, desc.thr_low, desc.thr_high)
    responses = harris.harris_responses(image)
    cands = [(x, y, int(responses[y, x]), high) for x, y, _, high in found]
    result.candidates = len(cands)
    result.after_cell_rule = len(cand_writer.apply_cell_rule(cands))

    # candidate list
    written = cand_writer.write_list(cands, geometry.height)
    result.list_entries = len(written.entries)
    result.dropped_full = written.dropped_full
    result.dropped_quota = written.dropped_quota
    result.dropped = written.dropped
    result.compactions = written.compactions

    # distribution
    entries = [(x, y, r) for x, y, r, _ in written.entries]
    result.survivors = distrib.distribute(entries, geometry.budget, geometry.width, geometry.height)
    if check_hw:
        survivors, result.distrib_stats = distrib.distribute_hw(
            entries, geometry.budget, geometry.width, geometry.height)
        assert survivors == result.survivors
    return result


def run_frame(memory, desc, check_hw=True):
    """Records of one frame, in output order, as (tdata, tlast) beats."""
    status, reason = push_status(desc)
    frame = FrameResult(status, reason)
    if status != OK:
        return frame

    levels = pyramid.level_plan(desc.frame_base, desc.scratch_base, desc.width, desc.height,
                                desc.stride, desc.budgets)
    for geometry in levels:
        image = memory.read_image(geometry.base, geometry.stride, geometry.width, geometry.height)
        level = run_level(image, geometry, desc, check_hw)

        # level L+1 into the scratch area
        if geometry.next_write:
            upper = levels[geometry.level + 1]
            memory.write_image(upper.base, upper.stride, pyramid.resample(image))

        beats, level.bins = keypoint_beats(image, geometry.level, level.survivors, desc.tag)
        frame.beats += beats
        frame.levels.append(level)

    frame.beats += records.frame_end_record(frame.keypoints, frame.dropped, desc.tag)
    return frame


def run_frames(memory, descs, check_hw=True):
    """Frames in push order; a rejected frame gives no records."""
    frames = [run_frame(memory, desc, check_hw) for desc in descs]
    beats = [beat for frame in frames for beat in frame.beats]
    return frames, beats
