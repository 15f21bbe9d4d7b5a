import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import reference as ref  # noqa: E402


def pattern(seed):
    return int.from_bytes(bytes((seed + n) & 0xFF for n in range(64)), "little")


# BEAT ADDRESSES

def test_incr_aligned_full_lines():
    assert ref.beat_addresses(0x1000, 3, 6, ref.INCR) == [0x1000, 0x1040, 0x1080, 0x10C0]


def test_incr_unaligned_first_beat():
    assert ref.beat_addresses(0x3E, 3, 2, ref.INCR) == [0x3E, 0x40, 0x44, 0x48]
    assert list(ref.beat_lanes(0x3E, 2)) == [62, 63]
    assert list(ref.beat_lanes(0x44, 2)) == [4, 5, 6, 7]


def test_wrap_inside_one_line():
    assert ref.beat_addresses(0x30, 3, 4, ref.WRAP) == [0x30, 0x00, 0x10, 0x20]


def test_wrap_two_full_lines():
    assert ref.beat_addresses(0x1C0, 1, 6, ref.WRAP) == [0x1C0, 0x180]


def test_wrap_sixteen_beats_across_two_lines():
    addresses = ref.beat_addresses(0x68, 15, 3, ref.WRAP)
    assert addresses[:4] == [0x68, 0x70, 0x78, 0x00]
    assert addresses[-1] == 0x60


def test_fixed_repeats_address():
    assert ref.beat_addresses(0x213, 2, 1, ref.FIXED) == [0x213] * 3
    assert list(ref.beat_lanes(0x213, 1)) == [19]


def test_reserved_burst_is_incr():
    assert ref.beat_addresses(0x40, 1, 6, 3) == [0x40, 0x80]


# LINE SPLIT

def test_incr_four_lines_are_full_writes():
    burst = ref.Burst(1, 0x2000, 3, 6, ref.INCR,
                      [pattern(n) for n in range(4)], [ref.FULL_MASK] * 4)
    lines = ref.write_lines(burst)
    assert [line.line for line in lines] == [0x80, 0x81, 0x82, 0x83]
    assert all(line.full for line in lines)
    assert lines[2].data == pattern(2)
    assert lines[0].opcodes == [ref.WRITE_UNIQUE_FULL]


def test_unaligned_narrow_burst_splits_at_line_boundary():
    strobes = [0xC000000000000000, 0xF, 0xF0, 0xF00]
    burst = ref.Burst(2, 0x3E, 3, 2, ref.INCR, [pattern(0)] * 4, strobes)
    lines = ref.write_lines(burst)
    assert [(line.line, line.beats) for line in lines] == [(0, [0]), (1, [1, 2, 3])]
    assert lines[0].mask == 0xC000000000000000
    assert lines[1].mask == 0xFFF
    assert lines[1].opcodes == [ref.READ_UNIQUE, ref.WRITE_BACK_FULL]


def test_wrap_revisits_first_line_as_new_request():
    groups = ref.line_groups(0x68, 15, 3, ref.WRAP)
    assert [(line, len(beats)) for line, beats in groups] == [(1, 3), (0, 8), (1, 5)]


def test_fixed_burst_later_beat_wins():
    first = 0x11 << (8 * 4)
    second = 0x22 << (8 * 4)
    burst = ref.Burst(3, 0x4, 1, 2, ref.FIXED, [first, second], [0x10, 0x10])
    (line,) = ref.write_lines(burst)
    assert line.mask == 0x10
    assert line.data == second


def test_narrow_beats_covering_line_make_full_write():
    strobes = [0xF << (4 * n) for n in range(16)]
    burst = ref.Burst(4, 0x100, 15, 2, ref.INCR, [pattern(9)] * 16, strobes)
    (line,) = ref.write_lines(burst)
    assert line.mask == (1 << 64) - 1
    assert line.opcodes == [ref.WRITE_UNIQUE_FULL]


def test_empty_mask_is_partial_and_changes_nothing():
    memory = ref.Memory({5: pattern(7)})
    bridge = ref.Bridge(memory)
    bridge.write(ref.Burst(5, 5 * 64, 0, 6, ref.INCR, [pattern(1)], [0]))
    assert bridge.requests == [(ref.READ_UNIQUE, 5, 0), (ref.WRITE_BACK_FULL, 5, 0)]
    assert memory.read(5) == pattern(7)


# MEMORY AND ORDER

def test_merge_by_byte():
    assert ref.merge(0xAABBCCDD, 0x11223344, 0b0101) == 0xAA22CC44


def test_later_write_wins_in_aw_order():
    bridge = ref.Bridge(ref.Memory({0: 0}))
    bridge.write(ref.Burst(7, 0x0, 0, 6, ref.INCR, [pattern(1)], [0xFF]))
    bridge.write(ref.Burst(3, 0x0, 0, 6, ref.INCR, [pattern(2)], [0x0F]))
    expected = ref.merge(ref.merge(0, pattern(1), 0xFF), pattern(2), 0x0F)
    assert bridge.memory.read(0) == expected
    assert bridge.responses == [7, 3]


def test_read_beats_carry_whole_line():
    memory = ref.Memory({0: pattern(3), 1: pattern(4)})
    bridge = ref.Bridge(memory)
    bridge.read(ref.Burst(9, 0x38, 2, 3, ref.INCR))
    assert [(beat.data, beat.last) for beat in bridge.read_beats] == [
        (pattern(3), False), (pattern(4), False), (pattern(4), True)]
    assert bridge.requests == [(ref.READ_ONCE, 0, ref.FULL_MASK), (ref.READ_ONCE, 1, ref.FULL_MASK)]


def test_read_after_write_returns_written_bytes():
    bridge = ref.Bridge(ref.Memory({2: pattern(0)}))
    bridge.write(ref.Burst(1, 0x80, 0, 6, ref.INCR, [pattern(5)], [0xF0]))
    bridge.read(ref.Burst(2, 0x80, 0, 6, ref.INCR))
    assert bridge.read_beats[0].data == ref.merge(pattern(0), pattern(5), 0xF0)


# GENERATED CASES

def test_burst_cases_are_current():
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))
    import make_bursts

    assert make_bursts.OUTPUT.read_text() == make_bursts.generate()
