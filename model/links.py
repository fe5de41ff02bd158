import zlib
from collections import deque

import numpy as np

COLUMNS = 128
ROWS = 64
PLANES = 5
COUNTER_MAX = 4095
PACKET_WORDS = 242
PLANE_WORDS = 48
CRC_INDEX = PACKET_WORDS - 1
FRAME_MODULUS = 1 << 16

IDLE_FLAG = 1 << 35


def gray_encode(values):
    return values ^ (values >> 1)


def gray_decode(codes):
    values = codes
    for shift in (1, 2, 4, 8):
        values = values ^ (values >> shift)
    return values


def crc32_words(words):
    data = np.asarray(words, dtype="<u4").tobytes()
    return zlib.crc32(data) & 0xFFFFFFFF


def header_word(frame, row):
    return (frame % FRAME_MODULUS) | (row << 16)


def pack_plane(codes):
    # two 12-bit counters fill three bytes, low counter first
    codes = np.asarray(codes, dtype=np.uint32)
    low = codes[0::2]
    high = codes[1::2]
    packed = np.empty((COLUMNS // 2, 3), dtype=np.uint8)
    packed[:, 0] = low & 0xFF
    packed[:, 1] = ((low >> 8) & 0xF) | ((high & 0xF) << 4)
    packed[:, 2] = high >> 4
    return np.frombuffer(packed.tobytes(), dtype="<u4").astype(np.int64)


def unpack_plane(words):
    packed = np.frombuffer(np.asarray(words, dtype="<u4").tobytes(), dtype=np.uint8)
    packed = packed.reshape(COLUMNS // 2, 3).astype(np.int64)
    codes = np.empty(COLUMNS, dtype=np.int64)
    codes[0::2] = packed[:, 0] | ((packed[:, 1] & 0xF) << 8)
    codes[1::2] = (packed[:, 1] >> 4) | (packed[:, 2] << 4)
    return codes


def packet_words(frame, row, counts):
    """Words 0 to 241 of the packet for one chip row of binary counts (planes x columns)."""
    counts = np.asarray(counts, dtype=np.int64)
    if counts.shape != (PLANES, COLUMNS):
        raise ValueError("a row has 5 planes of 128 counters")
    if counts.min() < 0 or counts.max() > COUNTER_MAX:
        raise ValueError("counters are 12 bits")
    words = [header_word(frame, row)]
    codes = gray_encode(counts)
    for plane in range(PLANES):
        words.extend(int(word) for word in pack_plane(codes[plane]))
    words.append(crc32_words(words))
    return words


def word_entry(tdata, tuser=0, tlast=0):
    return (tuser << 33) | (tlast << 32) | (tdata & 0xFFFFFFFF)


def idle_entry(cycles):
    return IDLE_FLAG | cycles


def packet_entries(words, last_index=CRC_INDEX):
    """Link entries for a word list, tuser on the first word and tlast on word last_index."""
    return [word_entry(word, tuser=int(index == 0), tlast=int(index == last_index))
            for index, word in enumerate(words)]


class LinkReceiver:
    """Deframing and packet checks of one link, in arrival order."""

    def __init__(self):
        self.crc_errors = 0
        self.framing_errors = 0
        self.packets = []
        self.words = None

    def receive(self, entries, closed=0):
        """Takes link entries in order. The first `closed` entries are taken at or before the
        edge that samples the first frame_sync pulse, so a header among them starts no packet,
        and the rest of its packet is dropped as words with no packet open."""
        for index, entry in enumerate(entries):
            if entry & IDLE_FLAG or index < closed:
                continue
            self.push(entry & 0xFFFFFFFF, (entry >> 33) & 1, (entry >> 32) & 1)

    def reject_framing(self):
        self.framing_errors += 1
        self.words = None

    def push(self, tdata, tuser, tlast):
        if tuser:
            if self.words is not None:
                self.reject_framing()
            self.words = []
        elif self.words is None:
            return
        self.words.append(tdata)
        index = len(self.words) - 1

        if index == 0 and tdata >> 22:
            self.reject_framing()
            return
        if index < CRC_INDEX:
            if tlast:
                self.reject_framing()
            return
        if not tlast:
            self.reject_framing()
            return

        words = self.words
        self.words = None
        if crc32_words(words[:CRC_INDEX]) != words[CRC_INDEX]:
            self.crc_errors += 1
            return
        self.packets.append(Packet.from_words(words))


class Packet:
    def __init__(self, frame, row, counts):
        self.frame = frame
        self.row = row
        self.counts = counts

    @classmethod
    def from_words(cls, words):
        codes = np.stack([unpack_plane(words[1 + PLANE_WORDS * plane:1 + PLANE_WORDS * (plane + 1)])
                          for plane in range(PLANES)])
        return cls(words[0] & 0xFFFF, (words[0] >> 16) & 0x3F, gray_decode(codes))


def frame_newer(candidate, current):
    return 1 <= (candidate - current) % FRAME_MODULUS <= 32767


class RowSource:
    """Row handling of one chip: which packet, or zeros, feeds each pass."""

    def __init__(self, packets, timeouts=()):
        self.queue = deque(packets)
        self.timeouts_forced = set(timeouts)
        self.frame = None
        self.frame_index = 0
        self.missing = 0
        self.late = 0
        self.timeouts = 0

    def expected_frame(self):
        """The frame that row 0 looks for, or None after reset, when any frame will do."""
        if self.frame is None:
            return None
        return (self.frame + 1) % FRAME_MODULUS

    def step(self):
        """Frames that the oldest good packet lies beyond the expected one, after late packets
        are dropped, or None while no packet is held and row 0 would wait."""
        expected = self.expected_frame()
        while self.queue:
            frame = self.queue[0].frame
            if expected is None or frame == expected or frame_newer(frame, expected):
                return 0 if expected is None else (frame - expected) % FRAME_MODULUS
            self.late += 1
            self.queue.popleft()
        return None

    def start_frame(self, step):
        """Takes the next frame, `step` frames beyond the expected one."""
        if self.frame is None:
            self.frame = self.queue[0].frame
        else:
            self.frame = (self.frame + 1 + step) % FRAME_MODULUS

    def take(self, row):
        """Counters for row `row` of the current frame, or None when it is processed as zeros."""
        if (self.frame_index, row) in self.timeouts_forced:
            self.timeouts += 1
            return None
        while True:
            if not self.queue:
                if row == 0:
                    raise RuntimeError("no packet for row 0: the block would wait forever")
                self.timeouts += 1
                return None
            packet = self.queue[0]
            if packet.frame == self.frame and packet.row == row:
                self.queue.popleft()
                return packet.counts
            if frame_newer(packet.frame, self.frame) or (packet.frame == self.frame and packet.row > row):
                self.missing += 1
                return None
            self.late += 1
            self.queue.popleft()

    def frame_counts(self):
        """Decoded counters of every row of the current frame, planes x rows x columns."""
        counts = np.zeros((PLANES, ROWS, COLUMNS), dtype=np.int64)
        for row in range(ROWS):
            taken = self.take(row)
            if taken is not None:
                counts[:, row, :] = taken
        self.frame_index += 1
        return counts


def start_frames(sources):
    """Row 0 of the next frame, decided for every chip together: the module steps by the
    smallest of the chips' steps, and each chip takes its own frame that many beyond the one
    that it expects."""
    steps = [source.step() for source in sources]
    if None in steps:
        raise RuntimeError("a chip holds no packet for row 0: the block would wait forever")
    step = min(steps)
    for source in sources:
        source.start_frame(step)
    return step


# row timeout of a partition, in clk cycles

def row_wait(timeout, writes=(), arrival=None):
    """One wait of a partition for a row, as lock_stall_o shows it.

    Cycle 0 is the cycle in which the partition first needs the row and holds no good packet
    for it, so that lock_stall_o rises in cycle 1. writes holds (strobe cycle, value) pairs of
    ROW_TIMEOUT, each in force from the second cycle after its strobe. arrival is the first cycle in
    which the row's packet is at the head, or None. Returns whether the row times out and the
    number of cycles that lock_stall_o stays high.
    """
    changes = dict(writes)
    value = timeout
    cycle = 0
    while arrival is None or cycle < arrival:
        if value != 0 and cycle >= value:
            return True, cycle + 1
        if value == 0 and arrival is None and all(strobe + 2 <= cycle for strobe in changes):
            raise RuntimeError("no packet and no timeout: the partition would wait forever")
        cycle += 1
        value = changes.get(cycle - 2, value)
    return False, cycle


# lock_row0_ready_o of a partition, in clk cycles
READY_DELAY = 6
READY_LEAD = 19


def row0_ready_cycle(crc_cycle, last_row62_cycle=None, frozen=()):
    """First cycle with lock_row0_ready_o high for the next frame's first packet.

    crc_cycle is the cycle that takes the packet's CRC word. last_row62_cycle is the cycle in
    which pix_valid_o starts the last pixel of row 62 of the frame before, or None after reset,
    and frozen holds the cycles with lock_freeze_i high. The packet is the oldest good one held.
    """
    ready = crc_cycle + READY_DELAY
    if last_row62_cycle is None:
        return ready
    cycle = last_row62_cycle
    advancing = 0
    while True:
        if cycle not in frozen:
            advancing += 1
            if advancing == READY_LEAD:
                break
        cycle -= 1
    return max(ready, cycle + 1)
