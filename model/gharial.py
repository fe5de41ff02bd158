"""Reference model of Gharial-MAS, from link words to stream beats and register values."""

import numpy as np

from correction import class_map, correct, operands, padded_window
from links import COLUMNS, PLANES, ROWS, LinkReceiver, RowSource, start_frames
from registers import EARLIER_RELEASE, ModuleRegisters, PartitionRegisters
from streams import frame_beats

CHIPS = ("A0", "A1", "A2", "A3", "B0", "B1", "B2", "B3")
FIRST_SEAM = (False, True, True, False) * 2
LAST_SEAM = (True,) * 8
FIRST_FACING = {1: 2, 2: 1, 5: 6, 6: 5}
LAST_FACING = {0: 1, 1: 0, 2: 3, 3: 2, 4: 5, 5: 4, 6: 7, 7: 6}


def across(chip):
    return chip ^ 4


def correct_module(counts, coefficients):
    """Corrected values and saturated masks of the eight chips for one frame.

    counts holds the decoded counters as chips x planes x rows x columns, and
    coefficients one classes x terms x 5 x 5 array for each chip.
    """
    corrected = np.zeros((len(CHIPS), PLANES, ROWS, COLUMNS), dtype=np.int64)
    saturated = np.zeros((len(CHIPS), ROWS, COLUMNS), dtype=bool)
    for chip in range(len(CHIPS)):
        first = FIRST_FACING.get(chip)
        last = LAST_FACING.get(chip)
        window = padded_window(
            counts[chip],
            first=None if first is None else counts[first],
            last=None if last is None else counts[last],
            across=counts[across(chip)],
            first_diagonal=None if first is None else counts[across(first)],
            last_diagonal=None if last is None else counts[across(last)])
        classes = class_map(FIRST_SEAM[chip], LAST_SEAM[chip])
        corrected[chip], saturated[chip] = correct(*operands(window), coefficients[chip], classes)
    return corrected, saturated


def correct_alone(counts, coefficients, first_seam, last_seam):
    """One partition with its seams looped back: every neighbor chip is a copy of itself."""
    window = padded_window(
        counts,
        first=counts if first_seam else None,
        last=counts if last_seam else None,
        across=counts,
        first_diagonal=counts,
        last_diagonal=counts)
    return correct(*operands(window), coefficients, class_map(first_seam, last_seam))


def count_errors(registers, receiver, source, saturated):
    registers.count("crc", receiver.crc_errors)
    registers.count("framing", receiver.framing_errors)
    registers.count("missing", source.missing)
    registers.count("late", source.late)
    registers.count("timeout", source.timeouts)
    registers.count("saturated", saturated)


class Module:
    """The whole block: eight links in, two streams and the register map out."""

    def __init__(self, release=EARLIER_RELEASE):
        self.registers = ModuleRegisters(release)
        self.leftover = []

    def write(self, address, data, strobes=0xF, counting=()):
        return self.registers.write(address, data, strobes, counting)

    def read(self, address):
        return self.registers.read(address)

    def frame_sync(self):
        self.registers.frame_sync += 1

    def run(self, links, frames, timeouts=None, closed=0):
        """Expected beats of both streams for `frames` frames of link entries.

        timeouts maps a chip to the (frame, row) pairs, counted from the first frame of the
        run, whose row is to be taken as timed out. The first `closed` entries of every link
        are taken at or before the edge that samples the first frame_sync pulse.
        """
        timeouts = timeouts or {}
        receivers = []
        sources = []
        for chip, entries in enumerate(links):
            receiver = LinkReceiver()
            receiver.receive(entries, closed)
            receivers.append(receiver)
            sources.append(RowSource(receiver.packets, timeouts.get(chip, ())))

        coefficients = [partition.coefficients() for partition in self.registers.partitions]
        saturated_total = [0] * len(CHIPS)
        streams = ([], [])
        for _ in range(frames):
            start_frames(sources)
            counts = np.stack([source.frame_counts() for source in sources])
            corrected, saturated = correct_module(counts, coefficients)
            for chip in range(len(CHIPS)):
                saturated_total[chip] += int(saturated[chip].sum())
            beats0, beats1 = frame_beats(corrected)
            streams[0].extend(beats0)
            streams[1].extend(beats1)

        for chip, partition in enumerate(self.registers.partitions):
            count_errors(partition, receivers[chip], sources[chip], saturated_total[chip])
        self.registers.frames_out += frames
        self.leftover = [len(source.queue) for source in sources]
        return streams


class Partition:
    """One partition alone, its seam outputs looped to its own inputs."""

    def __init__(self, first_seam, last_seam, release=EARLIER_RELEASE):
        self.first_seam = first_seam
        self.last_seam = last_seam
        self.registers = PartitionRegisters(release)
        self.leftover = 0

    def write(self, word, data, counting=()):
        if not self.registers.write(word, data, counting=counting):
            raise ValueError("no partition register at word %d" % word)

    def read(self, word):
        data, ok = self.registers.read(word)
        if not ok:
            raise ValueError("no partition register at word %d" % word)
        return data

    def run(self, entries, frames, timeouts=()):
        """Corrected pixels in emission order, 80-bit integers, 128 a row, rows 0 to 63."""
        receiver = LinkReceiver()
        receiver.receive(entries)
        source = RowSource(receiver.packets, timeouts)
        coefficients = self.registers.coefficients()
        saturated_total = 0
        pixels = []
        for _ in range(frames):
            start_frames([source])
            corrected, saturated = correct_alone(source.frame_counts(), coefficients,
                                                 self.first_seam, self.last_seam)
            saturated_total += int(saturated.sum())
            data = corrected.transpose(1, 2, 0).astype("<u2").tobytes()
            pixels.extend(int.from_bytes(data[10 * index:10 * (index + 1)], "little")
                          for index in range(ROWS * COLUMNS))
        count_errors(self.registers, receiver, source, saturated_total)
        self.leftover = len(source.queue)
        return pixels

