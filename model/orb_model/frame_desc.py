"""Frame descriptor and its registers"""

from dataclasses import dataclass, field

BAD_DESCRIPTOR = 2
OK = 0
MIN_SIDE = 16
MAX_SIDE = 2048
MAX_BUDGET = 256
REGISTER_NAMES = ("THRESH", "FRAME_BASE_LO", "FRAME_BASE_HI", "SCRATCH_BASE_LO", "SCRATCH_BASE_HI",
                  "SIZE", "STRIDE", "TAG", "BUDGET01", "BUDGET23", "BUDGET45", "BUDGET67")


@dataclass
class FrameDescriptor:
    width: int
    height: int
    stride: int
    frame_base: int
    scratch_base: int
    tag: int = 0
    budgets: list = field(default_factory=lambda: [256] * 8)
    thr_high: int = 20
    thr_low: int = 7

    def registers(self):
        """Values of ring registers 0x01 to 0x0C."""
        budget_words = [(self.budgets[2 * i] & 0x1FF) | (self.budgets[2 * i + 1] & 0x1FF) << 16
                        for i in range(4)]
        return [
            (self.thr_high & 0xFF) | (self.thr_low & 0xFF) << 8,
            self.frame_base & 0xFFFFFFFF,
            (self.frame_base >> 32) & 0xFF,
            self.scratch_base & 0xFFFFFFFF,
            (self.scratch_base >> 32) & 0xFF,
            (self.width & 0xFFF) | (self.height & 0xFFF) << 16,
            self.stride & 0xFFFF,
            self.tag & 0xFFFF,
        ] + budget_words

    @classmethod
    def from_registers(cls, values):
        thresh, base_lo, base_hi, scratch_lo, scratch_hi, size, stride, tag = values[:8]
        budgets = []
        for word in values[8:12]:
            budgets += [word & 0x1FF, (word >> 16) & 0x1FF]
        return cls(
            width=size & 0xFFF,
            height=(size >> 16) & 0xFFF,
            stride=stride & 0xFFFF,
            frame_base=(base_hi & 0xFF) << 32 | (base_lo & 0xFFFFFFFF),
            scratch_base=(scratch_hi & 0xFF) << 32 | (scratch_lo & 0xFFFFFFFF),
            tag=tag & 0xFFFF,
            budgets=budgets,
            thr_high=thresh & 0xFF,
            thr_low=(thresh >> 8) & 0xFF,
        )


def push_status(desc):
    """Status of a PUSH with this descriptor (queue not full, core out of reset), and why."""
    checks = (
        (MIN_SIDE <= desc.width <= MAX_SIDE, "width out of 16 to 2048"),
        (MIN_SIDE <= desc.height <= MAX_SIDE, "height out of 16 to 2048"),
        (desc.frame_base % 16 == 0, "frame base not a multiple of 16"),
        (desc.scratch_base % 16 == 0, "scratch base not a multiple of 16"),
        (desc.stride % 16 == 0, "stride not a multiple of 16"),
        (desc.stride >= desc.width, "stride below width"),
        (all(b <= MAX_BUDGET for b in desc.budgets), "budget above 256"),
        (1 <= desc.thr_low <= desc.thr_high, "thr_low out of 1 to thr_high"),
    )
    for passed, reason in checks:
        if not passed:
            return BAD_DESCRIPTOR, reason
    return OK, ""
