import numpy as np

from links import COLUMNS, PLANES, ROWS

PIXEL_BYTES = 10
BEAT_BYTES = 16
ROW_PIXELS = 4 * COLUMNS + 3 * 3
MODULE_ROWS = 2 * (ROWS - 1) + 5


def packet_length(pixels):
    return -(-pixels * PIXEL_BYTES // BEAT_BYTES)


# a frame's beats on stream 0 and stream 1, whose gap-row packets carry three and two rows
FRAME_BEATS = tuple((ROWS - 1) * packet_length(ROW_PIXELS) + packet_length(copies * ROW_PIXELS)
                    for copies in (3, 2))


def quotient(values):
    return (2 * values) // 5


def remainder(values):
    return values - 2 * quotient(values)


def slot_bounds(column):
    """First and past-last pixel of a slot within a module row."""
    if column == 0:
        return 0, 7
    if column == COLUMNS - 1:
        return ROW_PIXELS - 10, ROW_PIXELS
    start = 7 + 4 * (column - 1)
    return start, start + 4


def module_row(values):
    """The 521 pixels of one module row in slot order, pixels x planes.

    values holds the corrected row of the four chips of one chip row, in the order
    A0 to A3 (or B0 to B3), as chips x planes x columns.
    """
    values = np.asarray(values, dtype=np.int64)
    chip = [values[index] for index in range(4)]
    first = [chip[0][:, 0],
             quotient(chip[1][:, 0]),
             quotient(chip[1][:, 0]),
             remainder(chip[1][:, 0]) + remainder(chip[2][:, 0]),
             quotient(chip[2][:, 0]),
             quotient(chip[2][:, 0]),
             chip[3][:, 0]]
    middle = values[:, :, 1:COLUMNS - 1].transpose(2, 0, 1).reshape(-1, PLANES)
    end = [column[:, COLUMNS - 1] for column in chip]
    last = [quotient(end[0]),
            quotient(end[0]),
            remainder(end[0]) + remainder(end[1]),
            quotient(end[1]),
            quotient(end[1]),
            quotient(end[2]),
            quotient(end[2]),
            remainder(end[2]) + remainder(end[3]),
            quotient(end[3]),
            quotient(end[3])]
    return np.concatenate([np.stack(first), middle, np.stack(last)])


def gap_rows(lower, upper):
    """Pixels of the two gap-row packets, from the split row 63 of the A and B chips."""
    stream0 = []
    stream1 = []
    for column in range(COLUMNS):
        start, end = slot_bounds(column)
        slot_lower = lower[start:end]
        slot_upper = upper[start:end]
        stream0.extend([quotient(slot_lower),
                        quotient(slot_lower),
                        remainder(slot_lower) + remainder(slot_upper)])
        stream1.extend([quotient(slot_upper), quotient(slot_upper)])
    return np.concatenate(stream0), np.concatenate(stream1)


def packet_beats(pixels, start_of_frame):
    """Beats of one packet as (tuser, tlast, tdata) with pixel n in bits 80n+79:80n."""
    pixels = np.asarray(pixels, dtype=np.int64)
    if pixels.min() < 0 or pixels.max() > 0xFFFF:
        raise ValueError("output pixels are 16 bits a plane")
    data = pixels.astype("<u2").tobytes()
    data += bytes(-len(data) % BEAT_BYTES)
    count = len(data) // BEAT_BYTES
    beats = []
    for index in range(count):
        tdata = int.from_bytes(data[BEAT_BYTES * index:BEAT_BYTES * (index + 1)], "little")
        beats.append((int(start_of_frame and index == 0), int(index == count - 1), tdata))
    return beats


def frame_beats(corrected):
    """Both streams' beats for one frame of corrected values, chips x planes x rows x columns."""
    corrected = np.asarray(corrected, dtype=np.int64)
    streams = ([], [])
    for stream, chips in enumerate((slice(0, 4), slice(4, 8))):
        for row in range(ROWS - 1):
            pixels = module_row(corrected[chips, :, row, :])
            streams[stream].extend(packet_beats(pixels, row == 0))
    lower = module_row(corrected[0:4, :, ROWS - 1, :])
    upper = module_row(corrected[4:8, :, ROWS - 1, :])
    gap0, gap1 = gap_rows(lower, upper)
    streams[0].extend(packet_beats(gap0, False))
    streams[1].extend(packet_beats(gap1, False))
    return streams
