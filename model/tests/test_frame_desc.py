"""Frame descriptor tests"""

import dataclasses

from orb_model import BAD_DESCRIPTOR, OK, FrameDescriptor, push_status


def valid():
    return FrameDescriptor(width=64, height=48, stride=64, frame_base=0x80000000,
                           scratch_base=0x80100000, tag=0x1234, budgets=[256, 0, 1, 2, 3, 4, 5, 255],
                           thr_high=20, thr_low=7)


def test_register_values():
    regs = valid().registers()
    assert regs == [0x0714, 0x80000000, 0, 0x80100000, 0, 48 << 16 | 64, 64, 0x1234,
                    0x100, 2 << 16 | 1, 4 << 16 | 3, 255 << 16 | 5]
    assert FrameDescriptor.from_registers(regs) == valid()


def test_high_address_bits():
    desc = dataclasses.replace(valid(), frame_base=0xAB_12345670, scratch_base=0xCD_00000010)
    regs = desc.registers()
    assert regs[1:5] == [0x12345670, 0xAB, 0x00000010, 0xCD]
    assert FrameDescriptor.from_registers(regs) == desc


def test_unused_bits_ignored():
    regs = valid().registers()
    regs[5] |= 0xF000F000
    regs[8] |= 0xFE00FE00
    regs[2] |= 0xFFFFFF00
    assert FrameDescriptor.from_registers(regs) == valid()


def test_each_push_rule():
    assert push_status(valid()) == (OK, "")
    bad = [
        dict(width=15), dict(width=2049, stride=2064), dict(height=15), dict(height=2049),
        dict(frame_base=0x80000008), dict(scratch_base=0x80100004), dict(stride=72),
        dict(width=80, stride=64), dict(budgets=[256] * 7 + [257]), dict(thr_low=0),
        dict(thr_low=21),
    ]
    for change in bad:
        status, reason = push_status(dataclasses.replace(valid(), **change))
        assert status == BAD_DESCRIPTOR and reason, change


def test_limits_accepted():
    good = [
        dict(width=16, height=16, stride=16), dict(width=2048, height=2048, stride=2048),
        dict(thr_low=20), dict(thr_low=1, thr_high=1), dict(budgets=[0] * 8), dict(stride=65520),
    ]
    for change in good:
        assert push_status(dataclasses.replace(valid(), **change)) == (OK, ""), change
