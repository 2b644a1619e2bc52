"""ORB extractor reference model"""

from .frame import FrameResult, LevelResult, Memory, run_frame, run_frames
from .frame_desc import BAD_DESCRIPTOR, OK, FrameDescriptor, push_status
from .records import decode_header, split_records

__all__ = [
    "BAD_DESCRIPTOR", "OK", "FrameDescriptor", "FrameResult", "LevelResult", "Memory",
    "decode_header", "push_status", "run_frame", "run_frames", "split_records",
]
