import numpy as np

from correction import CLASSES, TERMS, identity_coefficients
from links import PLANES

COEF_WORDS = 90
ERR_LINK = 96
ERR_ROW = 97
ERR_PIPE = 98
ERR_SEAM = 99
ROW_TIMEOUT = 100
ROW_TIMEOUT_RESET = 4095

PARTITIONS = 8
PARTITION_STRIDE = 0x400
BROADCAST_BASE = 0x2000
TOP_BASE = 0x3000

# Releases 1.0 and 1.1 share one function. Release 1.2 keeps a count that meets a clear
# and has its own ID.
RELEASES = ("1.0", "1.1", "1.2")
EARLIER_RELEASE = "1.1"
ID_VALUES = {"1.0": 0x47A50001, "1.1": 0x47A50001, "1.2": 0x47A50002}
COUNT_KEPT_AT_CLEAR = {"1.0": False, "1.1": False, "1.2": True}

OKAY = 0
SLVERR = 2

COUNTER_MAX = 0xFFFF
ERROR_FIELDS = {
    ERR_LINK: ("crc", "framing"),
    ERR_ROW: ("missing", "late"),
    ERR_PIPE: ("timeout", "saturated"),
    ERR_SEAM: ("seam_parity", None),
}


def checked_release(release):
    if release not in RELEASES:
        raise ValueError("unknown release %r, expected one of %s" % (release, ", ".join(RELEASES)))
    return release


def counter_step(value, count, clear, release=EARLIER_RELEASE):
    """An error counter or STALL after one cycle, given whether it counts and is cleared in it."""
    kept = COUNT_KEPT_AT_CLEAR[checked_release(release)]
    if clear:
        return 1 if count and kept else 0
    if count:
        return min(COUNTER_MAX, value + 1)
    return value


def coefficient_index(position_class, term, row, column):
    if not 0 <= column <= row < PLANES:
        raise ValueError("coefficients are lower triangular")
    return 45 * position_class + 15 * term + row * (row + 1) // 2 + column


def pack_coefficients(coefficients):
    """COEF words 0 to 89 from a classes x terms x 5 x 5 array of signed values."""
    values = [0] * (2 * COEF_WORDS)
    for position_class in range(CLASSES):
        for term in range(TERMS):
            for row in range(PLANES):
                for column in range(row + 1):
                    value = int(coefficients[position_class][term][row][column])
                    if not -0x8000 <= value <= 0x7FFF:
                        raise ValueError("coefficients are signed 16-bit")
                    values[coefficient_index(position_class, term, row, column)] = value & 0xFFFF
    return [values[2 * word] | (values[2 * word + 1] << 16) for word in range(COEF_WORDS)]


def unpack_coefficients(words):
    coefficients = np.zeros((CLASSES, TERMS, PLANES, PLANES), dtype=np.int64)
    for position_class in range(CLASSES):
        for term in range(TERMS):
            for row in range(PLANES):
                for column in range(row + 1):
                    index = coefficient_index(position_class, term, row, column)
                    value = (words[index // 2] >> (16 * (index % 2))) & 0xFFFF
                    coefficients[position_class, term, row, column] = value - ((value & 0x8000) << 1)
    return coefficients


class PartitionRegisters:
    def __init__(self, release=EARLIER_RELEASE):
        self.release = checked_release(release)
        self.coef = pack_coefficients(identity_coefficients())
        self.row_timeout = ROW_TIMEOUT_RESET
        self.counters = {name: 0 for fields in ERROR_FIELDS.values() for name in fields if name}

    def coefficients(self):
        return unpack_coefficients(self.coef)

    def count(self, name, amount):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def write(self, word, data, halves=(True, True), counting=()):
        """Configuration write of the halves given, True when the word exists.

        counting names the error counters that count in the cycle in which the write takes
        effect, so that a count which meets a clear follows the release.
        """
        unknown = sorted(set(counting) - set(self.counters))
        if unknown:
            raise ValueError("no error counter %s" % ", ".join(unknown))
        cleared = set()
        if word in ERROR_FIELDS:
            cleared = {name for name, enabled in zip(ERROR_FIELDS[word], halves) if name and enabled}
        for name in cleared | set(counting):
            self.counters[name] = counter_step(self.counters[name], name in counting, name in cleared,
                                               self.release)

        if word < COEF_WORDS:
            for half, enabled in enumerate(halves):
                if enabled:
                    mask = 0xFFFF << (16 * half)
                    self.coef[word] = (self.coef[word] & ~mask) | (data & mask)
            return True
        if word in ERROR_FIELDS:
            return True
        if word == ROW_TIMEOUT:
            if halves[0]:
                self.row_timeout = data & 0xFFFF
            return True
        return False

    def read(self, word):
        """Read data, and False in place of it being valid when the word does not exist."""
        if word < COEF_WORDS:
            return self.coef[word], True
        if word in ERROR_FIELDS:
            low, high = ERROR_FIELDS[word]
            value = self.counters[low]
            if high:
                value |= self.counters[high] << 16
            return value, True
        if word == ROW_TIMEOUT:
            return self.row_timeout, True
        return 0, False


class ModuleRegisters:
    """The AXI4-Lite register map. Addresses are byte addresses; bits 1:0 are ignored."""

    def __init__(self, release=EARLIER_RELEASE):
        self.release = checked_release(release)
        self.partitions = [PartitionRegisters(release) for _ in range(PARTITIONS)]
        self.frame_sync = 0
        self.frames_out = 0

    def write(self, address, data, strobes=0xF, counting=()):
        """Write response. counting names the error counters of the partitions written that
        count in the cycle in which the write takes effect."""
        halves = (strobes & 0x3 == 0x3, strobes & 0xC == 0xC)
        address &= 0x3FFC
        if address < BROADCAST_BASE:
            partition = self.partitions[address // PARTITION_STRIDE]
            ok = partition.write((address % PARTITION_STRIDE) // 4, data, halves, counting)
            return OKAY if ok else SLVERR
        if address < BROADCAST_BASE + PARTITION_STRIDE:
            word = (address - BROADCAST_BASE) // 4
            results = [partition.write(word, data, halves, counting) for partition in self.partitions]
            return OKAY if all(results) else SLVERR
        if counting:
            raise ValueError("counting is given for a write that reaches no partition")
        if address == TOP_BASE + 12:
            return OKAY
        if TOP_BASE <= address < TOP_BASE + 12:
            # the specification leaves writes to the read-only top registers open
            raise ValueError("write to a read-only top register")
        return SLVERR

    def read(self, address):
        """(data, response). STALL depends on timing, so the model gives None for it."""
        address &= 0x3FFC
        if address < BROADCAST_BASE + PARTITION_STRIDE:
            if address < BROADCAST_BASE:
                partition = self.partitions[address // PARTITION_STRIDE]
            else:
                partition = self.partitions[0]
            data, ok = partition.read((address % PARTITION_STRIDE) // 4)
            return (data, OKAY) if ok else (0, SLVERR)
        if TOP_BASE <= address < TOP_BASE + 16:
            word = (address - TOP_BASE) // 4
            values = (ID_VALUES[self.release], self.frame_sync & 0xFFFF, self.frames_out & 0xFFFF, None)
            return values[word], OKAY
        return 0, SLVERR
