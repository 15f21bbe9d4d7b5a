from dataclasses import dataclass, field

LINE_BYTES = 64
FULL_MASK = (1 << LINE_BYTES) - 1

# BURST TYPES
FIXED = 0
INCR = 1
WRAP = 2

# MESH OPCODES
READ_ONCE = 1
READ_UNIQUE = 2
WRITE_UNIQUE_FULL = 3
WRITE_BACK_FULL = 4

OKAY = 0


@dataclass
class Burst:
    id: int
    address: int
    length: int
    size: int
    burst: int
    data: list = field(default_factory=list)      # write beats, 512-bit integers
    strobes: list = field(default_factory=list)   # write beats, 64-bit integers


@dataclass
class WriteLine:
    line: int
    mask: int
    data: int          # bytes outside the mask are zero
    beats: list

    @property
    def full(self):
        return self.mask == FULL_MASK

    @property
    def opcodes(self):
        if self.full:
            return [WRITE_UNIQUE_FULL]
        return [READ_UNIQUE, WRITE_BACK_FULL]


@dataclass
class ReadLine:
    line: int
    beats: list

    @property
    def opcodes(self):
        return [READ_ONCE]


@dataclass
class ReadBeat:
    id: int
    data: int
    last: bool


# BEAT ADDRESSES

def burst_kind(burst):
    # The reserved encoding 3 is taken as INCR.
    return INCR if burst == 3 else burst


def beat_addresses(address, length, size, burst):
    count = length + 1
    number_bytes = 1 << size
    kind = burst_kind(burst)
    if kind == FIXED:
        return [address] * count

    aligned = address - address % number_bytes
    if kind == INCR:
        return [address] + [aligned + n * number_bytes for n in range(1, count)]

    window = number_bytes * count
    boundary = aligned - aligned % window
    return [address] + [boundary + (aligned - boundary + n * number_bytes) % window
                        for n in range(1, count)]


def beat_lanes(address, size):
    number_bytes = 1 << size
    low = address % LINE_BYTES
    high = (address - address % number_bytes) % LINE_BYTES + number_bytes - 1
    return range(low, high + 1)


def lane_mask(address, size):
    mask = 0
    for lane in beat_lanes(address, size):
        mask |= 1 << lane
    return mask


# LINE SPLIT

def line_groups(address, length, size, burst):
    groups = []
    for beat, beat_address in enumerate(beat_addresses(address, length, size, burst)):
        line = beat_address >> 6
        if groups and groups[-1][0] == line:
            groups[-1][1].append(beat)
        else:
            groups.append((line, [beat]))
    return groups


def byte_mask_to_bits(mask):
    bits = 0
    for byte in range(LINE_BYTES):
        if (mask >> byte) & 1:
            bits |= 0xFF << (8 * byte)
    return bits


def merge(old, data, mask):
    bits = byte_mask_to_bits(mask)
    return (old & ~bits) | (data & bits)


def write_lines(burst):
    lines = []
    for line, beats in line_groups(burst.address, burst.length, burst.size, burst.burst):
        mask = 0
        data = 0
        for beat in beats:
            strobe = burst.strobes[beat]
            data = merge(data, burst.data[beat], strobe)
            mask |= strobe
        lines.append(WriteLine(line, mask, data, beats))
    return lines


def read_lines(burst):
    return [ReadLine(line, beats)
            for line, beats in line_groups(burst.address, burst.length, burst.size, burst.burst)]


# MEMORY AND ORDER

class Memory:
    def __init__(self, initial=None):
        self.lines = dict(initial or {})

    def read(self, line):
        return self.lines.get(line, 0)

    def write(self, write_line):
        self.lines[write_line.line] = merge(self.read(write_line.line), write_line.data,
                                            write_line.mask)


class Bridge:
    """Runs bursts in acceptance order, each finished before the next starts."""

    def __init__(self, memory=None):
        self.memory = memory or Memory()
        self.responses = []     # B IDs in AW acceptance order
        self.read_beats = []    # R beats in AR acceptance order
        self.requests = []      # (opcode, line, mask) for every mesh request

    def write(self, burst):
        for write_line in write_lines(burst):
            for opcode in write_line.opcodes:
                self.requests.append((opcode, write_line.line, write_line.mask))
            self.memory.write(write_line)
        self.responses.append(burst.id)

    def read(self, burst):
        for read_line in read_lines(burst):
            self.requests.append((READ_ONCE, read_line.line, FULL_MASK))
            data = self.memory.read(read_line.line)
            for beat in read_line.beats:
                self.read_beats.append(ReadBeat(burst.id, data, beat == burst.length))
