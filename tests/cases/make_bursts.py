import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import reference as ref  # noqa: E402

OUTPUT = Path(__file__).with_name("bursts.hex")

# RECORD KINDS
PRELOAD = 1
WRITE = 2
BEAT = 3
READ = 4
WRITE_LINE = 5
READ_LINE = 6
MEMORY = 7
END = 15

WORD_BITS = 640


def record(kind, line=0, mask=0, data=0, beats=0, last=0, burst=None):
    word = kind << 636
    if burst is not None:
        word |= burst.id << 592
        word |= burst.address << 540
        word |= burst.length << 532
        word |= burst.size << 529
        word |= burst.burst << 527
    word |= line << 576
    word |= beats << 568
    word |= last << 576
    word |= mask << 512
    word |= data
    return f"{word:0{WORD_BITS // 4}x}"


def preload_pattern(line):
    value = 0
    for word in range(8):
        value |= ((line * 8 + word) * 0x9E3779B97F4A7C15 & (1 << 64) - 1) << (64 * word)
    return value


class Cases:
    def __init__(self):
        self.random = random.Random(11)
        self.steps = []
        self.next_id = 0x10

    def beat_data(self):
        return self.random.getrandbits(512)

    def write(self, address, length, size, burst, strobes=None, keep=None):
        burst_id = self.next_id
        self.next_id += 3
        addresses = ref.beat_addresses(address, length, size, burst)
        lanes = [ref.lane_mask(beat_address, size) for beat_address in addresses]
        if strobes is None:
            strobes = [lane & (keep if keep is not None else ref.FULL_MASK) for lane in lanes]
        data = [self.beat_data() for _ in addresses]
        self.steps.append(("write", ref.Burst(burst_id, address, length, size, burst,
                                              data, strobes)))

    def read(self, address, length, size, burst):
        burst_id = self.next_id
        self.next_id += 5
        self.steps.append(("read", ref.Burst(burst_id & 0xFF, address, length, size, burst)))


def build():
    cases = Cases()
    base = 0x40000

    # READ BEFORE ANY WRITE
    cases.read(base + 0x80, 0, 6, ref.INCR)

    # WRITES
    cases.write(base + 0x000, 1, 6, ref.INCR)
    cases.write(base + 0x080, 0, 6, ref.INCR, keep=0x00FF00FF00FF00FF)
    cases.write(base + 0x0FE, 5, 2, ref.INCR)
    cases.write(base + 0x145, 7, 0, ref.INCR)
    cases.write(base + 0x170, 2, 5, ref.INCR)
    cases.write(base + 0x240, 1, 6, ref.WRAP)
    cases.write(base + 0x2B0, 3, 4, ref.WRAP, keep=0xFFFF0FFFFFFFFFFF)
    cases.write(base + 0x318, 7, 3, ref.WRAP)
    cases.write(base + 0x368, 15, 3, ref.WRAP)
    cases.write(base + 0x5A0, 15, 4, ref.WRAP)
    cases.write(base + 0x604, 3, 2, ref.FIXED, strobes=[0xF0, 0x30, 0x60, 0x10])
    cases.write(base + 0x640, 1, 6, ref.FIXED)
    cases.write(base + 0x680, 0, 6, ref.INCR, strobes=[0])
    cases.write(base + 0x6C0, 3, 6, ref.INCR, strobes=[ref.FULL_MASK, ref.FULL_MASK,
                                                       0xFFFFFFFF0000FFFF, ref.FULL_MASK])
    cases.write(base + 0x7C0, 1, 6, 3)
    cases.write(base + 0x827, 1, 6, ref.INCR)

    # READS
    cases.read(base + 0x000, 3, 6, ref.INCR)
    cases.read(base + 0x0FE, 5, 2, ref.INCR)
    cases.read(base + 0x368, 15, 3, ref.WRAP)
    cases.read(base + 0x605, 2, 0, ref.FIXED)
    cases.read(base + 0x240, 1, 6, ref.WRAP)
    cases.read(base + 0x2B0, 3, 4, ref.WRAP)
    cases.read(base + 0x680, 0, 6, ref.INCR)
    cases.read(base + 0x318, 7, 3, ref.WRAP)
    cases.read(base + 0x170, 2, 5, ref.INCR)
    cases.read(base + 0x7C0, 1, 6, 3)
    cases.read(base + 0x827, 1, 6, ref.INCR)
    cases.read(base + 0x5A0, 15, 4, ref.WRAP)
    return cases.steps


def generate():
    steps = build()
    touched = set()
    for _, burst in steps:
        for line, _ in ref.line_groups(burst.address, burst.length, burst.size, burst.burst):
            touched.add(line)
    initial = {line: preload_pattern(line) for line in sorted(touched)}
    bridge = ref.Bridge(ref.Memory(initial))

    words = [record(PRELOAD, line=line, data=data) for line, data in initial.items()]
    for kind, burst in steps:
        if kind == "write":
            words.append(record(WRITE, burst=burst))
            for beat, (data, strobe) in enumerate(zip(burst.data, burst.strobes)):
                words.append(record(BEAT, last=int(beat == burst.length), mask=strobe,
                                    data=data))
            for write_line in ref.write_lines(burst):
                words.append(record(WRITE_LINE, line=write_line.line, mask=write_line.mask,
                                    data=write_line.data))
            bridge.write(burst)
        else:
            words.append(record(READ, burst=burst))
            for read_line in ref.read_lines(burst):
                words.append(record(READ_LINE, line=read_line.line, beats=len(read_line.beats),
                                    data=bridge.memory.read(read_line.line)))
            bridge.read(burst)
    for line in sorted(touched):
        words.append(record(MEMORY, line=line, data=bridge.memory.read(line)))
    words.append(record(END))

    header = [
        "// Generated by tests/cases/make_bursts.py from model/reference.py. Do not edit.",
        "// One 640-bit record a line, kind in bits 639:636.",
    ]
    return "\n".join(header + words) + "\n"


if __name__ == "__main__":
    OUTPUT.write_text(generate())
