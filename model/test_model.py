import os
import struct
import subprocess
import sys

import numpy as np
import pytest

import make_cases
from correction import class_map, correct, identity_coefficients
from gharial import Module, Partition, correct_alone, correct_module
from links import (READY_DELAY, READY_LEAD, LinkReceiver, Packet, RowSource, gray_decode,
                   gray_encode, idle_entry, packet_entries, packet_words, row0_ready_cycle,
                   row_wait, start_frames, word_entry)
from registers import (ERR_LINK, ERR_PIPE, ERR_ROW, ERR_SEAM, ERROR_FIELDS, OKAY, RELEASES,
                       SLVERR, ModuleRegisters, PartitionRegisters, coefficient_index,
                       counter_step, pack_coefficients, unpack_coefficients)
from streams import FRAME_BEATS, MODULE_ROWS, ROW_PIXELS, frame_beats, gap_rows, module_row, packet_beats

HERE = os.path.dirname(os.path.abspath(__file__))


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def random_row(seed):
    return np.random.RandomState(seed).randint(0, 4096, size=(5, 128))


# link packets

def test_crc_word_is_ieee_crc32_of_little_endian_words():
    assert bitwise_crc32(b"123456789") == 0xCBF43926
    words = packet_words(0xBEEF, 42, random_row(1))
    data = struct.pack("<241I", *words[:241])
    assert words[241] == bitwise_crc32(data)


def test_gray_code_round_trip_and_single_bit_steps():
    values = np.arange(4096)
    codes = gray_encode(values)
    assert np.array_equal(gray_decode(codes), values)
    assert len(set(codes.tolist())) == 4096
    steps = codes[1:] ^ codes[:-1]
    assert all(bin(step).count("1") == 1 for step in steps.tolist())
    assert gray_encode(np.array([4095]))[0] == 0x800


def test_counter_bit_positions():
    counts = np.zeros((5, 128), dtype=np.int64)
    counts[2, 5] = 0xABC
    words = packet_words(0x1234, 37, counts)
    code = 0xABC ^ (0xABC >> 1)
    assert words[0] == 0x00251234
    # plane 2 starts at word 1 + 96, counter 5 occupies bits 60 to 71 of the plane
    expected = [0] * 240
    expected[97] = (code & 0xF) << 28
    expected[98] = code >> 4
    assert words[1:241] == expected


def test_packet_round_trip_decodes_counts():
    counts = random_row(2)
    packet = Packet.from_words(packet_words(7, 63, counts))
    assert (packet.frame, packet.row) == (7, 63)
    assert np.array_equal(packet.counts, counts)


def receive(*packets):
    receiver = LinkReceiver()
    for entries in packets:
        receiver.receive(entries)
    return receiver


def good(row):
    return packet_entries(packet_words(1, row, random_row(row)))


def test_receiver_counts_each_rejected_packet_once():
    bad = packet_words(1, 3, random_row(3))
    bad[241] ^= 1
    short = packet_entries(packet_words(1, 4, random_row(4))[:100], last_index=99)
    cut = packet_entries(packet_words(1, 5, random_row(5))[:150], last_index=-1)
    long_words = packet_words(1, 6, random_row(6)) + [1, 2, 3]
    overlong = packet_entries(long_words, last_index=len(long_words) - 1)
    reserved = packet_words(1, 7, random_row(7))
    reserved[0] |= 1 << 22
    stray = [word_entry(0x55, tlast=1), idle_entry(30)]

    receiver = receive(good(0), packet_entries(bad), good(1), short, good(2), cut, good(8),
                       overlong, good(9), packet_entries(reserved), stray, good(10))
    assert receiver.crc_errors == 1
    assert receiver.framing_errors == 4
    assert [packet.row for packet in receiver.packets] == [0, 1, 2, 8, 9, 10]


def test_tlast_missing_on_word_241_is_framing():
    entries = packet_entries(packet_words(1, 0, random_row(0)), last_index=-1)
    receiver = receive(entries, good(1))
    assert (receiver.crc_errors, receiver.framing_errors) == (0, 1)
    assert [packet.row for packet in receiver.packets] == [1]


# row handling

def packet(frame, row):
    return Packet(frame, row, np.full((5, 128), row + 1))


def frame_of(frame, rows=range(64)):
    return [packet(frame, row) for row in rows]


def started(*packets, timeouts=()):
    source = RowSource(list(packets), timeouts)
    start_frames([source])
    return source


def test_row_in_order_is_used():
    source = started(packet(5, 0), packet(5, 1))
    assert source.take(0)[0, 0] == 1
    assert source.take(1)[0, 0] == 2
    assert (source.missing, source.late, source.timeouts) == (0, 0, 0)


def test_later_row_or_newer_frame_makes_row_missing_and_is_kept():
    source = started(packet(5, 0), packet(5, 2), packet(6, 0))
    source.take(0)
    assert source.take(1) is None
    assert source.take(2)[0, 0] == 3
    assert source.take(3) is None
    assert source.missing == 2
    assert len(source.queue) == 1


def test_earlier_row_or_older_frame_is_late_and_dropped():
    source = started(packet(5, 0), packet(5, 0), packet(4, 30), packet(5, 1))
    source.take(0)
    assert source.take(1)[0, 0] == 2
    assert (source.missing, source.late) == (0, 2)


def test_frame_numbers_wrap_in_serial_arithmetic():
    source = started(packet(0xFFFF, 0), packet(0x0000, 1), packet(0xFFFF, 2))
    source.take(0)
    assert source.take(1) is None
    assert source.missing == 1
    source.frame = 0x0000
    assert source.take(1)[0, 0] == 2
    assert source.take(2) is None
    assert source.late == 1


def test_a_frame_32768_away_is_older():
    source = started(packet(100, 0), packet(100 + 32768, 1))
    source.take(0)
    assert source.take(1) is None
    assert (source.late, source.timeouts) == (1, 1)


def test_first_frame_takes_each_chips_own_number():
    sources = [RowSource([packet(7, 0)]), RowSource([packet(0x9000, 2)])]
    assert start_frames(sources) == 0
    assert [source.frame for source in sources] == [7, 0x9000]
    assert sources[1].take(0) is None and sources[1].missing == 1


def test_a_chip_alone_steps_to_its_newer_frame():
    source = RowSource([packet(9, 0)])
    source.frame = 3
    assert start_frames([source]) == 5
    assert source.take(0)[0, 0] == 1
    assert source.frame == 9 and source.missing == 0


def test_late_packets_are_dropped_before_the_step():
    source = RowSource([packet(3, 63), packet(2, 5), packet(4, 0)])
    source.frame = 3
    assert source.step() == 0
    assert source.late == 2 and len(source.queue) == 1


def test_module_steps_by_the_smallest_step():
    # chip 1 lost frame 6 and holds frame 7 when row 0 of the module's second frame is decided
    sources = [RowSource(frame_of(5) + frame_of(6) + frame_of(7)),
               RowSource(frame_of(5) + frame_of(7)),
               RowSource(frame_of(5) + frame_of(6) + frame_of(7))]
    frames = []
    for _ in range(3):
        assert start_frames(sources) == 0
        frames.append([source.frame_counts()[0, :, 0].sum() for source in sources])
    assert [source.frame for source in sources] == [7, 7, 7]
    assert frames[1][1] == 0 and frames[1][0] == frames[1][2] == sum(range(1, 65))
    assert frames[2] == [sum(range(1, 65))] * 3
    assert [source.missing for source in sources] == [0, 64, 0]
    assert [source.late for source in sources] == [0, 0, 0]
    assert all(not source.queue for source in sources)


def test_module_steps_with_chips_that_step_alike():
    sources = [RowSource(frame_of(0xFFFE + 0) + frame_of(0x0000) + frame_of(0x0001))
               for _ in range(8)]
    steps = []
    for _ in range(3):
        steps.append(start_frames(sources))
        for source in sources:
            source.frame_counts()
    assert steps == [0, 1, 0]
    assert all((source.frame, source.missing, source.late) == (1, 0, 0) for source in sources)


def test_chip_that_skips_more_keeps_its_newer_packets():
    # every chip skips frame 11, chip 0 skips 12 as well, and the chips number their frames apart
    sources = [RowSource(frame_of(10) + frame_of(13)),
               RowSource(frame_of(500) + frame_of(502) + frame_of(503))]
    assert start_frames(sources) == 0
    for source in sources:
        source.frame_counts()
    assert start_frames(sources) == 1
    assert [source.frame for source in sources] == [12, 502]
    assert sources[0].take(0) is None and len(sources[0].queue) == 64
    assert start_frames(sources) == 0
    assert [source.frame for source in sources] == [13, 503]


def test_row_zero_waits_until_every_chip_holds_a_packet():
    sources = [RowSource(frame_of(5) + frame_of(6)), RowSource(frame_of(5))]
    start_frames(sources)
    for source in sources:
        source.frame_counts()
    with pytest.raises(RuntimeError):
        start_frames(sources)


def test_forced_timeout_gives_zeros_and_the_row_is_late_later():
    source = started(packet(5, 0), packet(5, 1), packet(5, 2), timeouts=[(0, 1)])
    source.take(0)
    assert source.take(1) is None
    assert source.take(2)[0, 0] == 3
    assert (source.timeouts, source.late, source.missing) == (1, 1, 0)


def test_row_zero_with_no_packet_waits():
    with pytest.raises(RuntimeError):
        start_frames([RowSource([])])


# link boundary at the first frame_sync pulse

def test_header_before_the_boundary_drops_its_packet_without_counting():
    early = packet_entries(packet_words(0x40, 63, random_row(63)))
    # the header alone, or the header and two payload words, before the boundary
    for closed in (1, 3):
        receiver = LinkReceiver()
        receiver.receive(early + good(0) + good(1), closed)
        assert (receiver.crc_errors, receiver.framing_errors) == (0, 0)
        assert [(packet.frame, packet.row) for packet in receiver.packets] == [(1, 0), (1, 1)]


def test_header_after_the_boundary_is_used():
    receiver = LinkReceiver()
    receiver.receive([idle_entry(5)] + good(0) + good(1), 1)
    assert [packet.row for packet in receiver.packets] == [0, 1]


def test_module_drops_the_packets_before_the_boundary_on_every_link():
    rng = np.random.RandomState(11)
    chips = rng.randint(0, 4096, size=(8, 5, 64, 128))
    links = []
    for chip in range(8):
        entries = packet_entries(packet_words(0x1233, 63, chips[chip, :, 5, :]))
        for row in range(64):
            entries += packet_entries(packet_words(0x1234, row, chips[chip, :, row, :]))
        links.append(entries)
    closed = Module()
    stream0, stream1 = closed.run(links, 1, closed=242)
    assert not any(closed.leftover)
    for partition in range(8):
        for word in (ERR_LINK, ERR_ROW, ERR_PIPE):
            assert closed.read(0x0400 * partition + 4 * word) == (0, OKAY)
    plain = Module()
    assert (stream0, stream1) == plain.run([entries[242:] for entries in links], 1)


# row timeout

def test_unchanged_timeout_holds_the_stall_for_one_cycle_more():
    assert row_wait(300) == (True, 301)
    assert row_wait(1) == (True, 2)


def test_write_counts_from_the_second_cycle_after_its_strobe():
    assert row_wait(300, [(100, 60)]) == (True, 103)
    assert row_wait(300, [(100, 102)]) == (True, 103)
    assert row_wait(300, [(100, 103)]) == (True, 104)
    assert row_wait(300, [(100, 200)]) == (True, 201)


def test_raise_before_the_timeout_extends_the_wait():
    assert row_wait(300, [(298, 2000)]) == (True, 2001)
    assert row_wait(300, [(200, 2000)], arrival=727) == (False, 727)


def test_raise_after_the_timeout_does_not_withdraw_it():
    for strobe in range(299, 320):
        assert row_wait(300, [(strobe, 2000)]) == (True, 301)
        assert row_wait(300, [(strobe, 2000)], arrival=700) == (True, 301)


def test_zero_never_times_out():
    assert row_wait(0, arrival=5000) == (False, 5000)
    assert row_wait(300, [(100, 0)], arrival=900) == (False, 900)
    assert row_wait(0, [(100, 50)]) == (True, 103)
    with pytest.raises(RuntimeError):
        row_wait(0)


def test_arrival_before_the_timeout_uses_the_row():
    assert row_wait(300, arrival=120) == (False, 120)
    assert row_wait(300, arrival=301) == (True, 301)


def test_row_timeout_cases_straddle_the_timeout():
    partition = make_cases.case_part_row_timeout()
    raised = [wait for wait in partition.waits if wait.value == 2000 and wait.strobe > 290]
    assert [wait.timed_out for wait in raised] == [False, False, True, True, True, True, True]
    assert all(wait.stall == 301 for wait in raised if wait.timed_out)
    assert sum(wait.timed_out for wait in partition.waits) == 9
    assert partition.reads[-3][1] == 9 and partition.reads[-4][1] == 9 << 16
    module = make_cases.case_row_timeout()
    assert all((wait.short, wait.long) == (301, 4001) for wait in module.waits)
    assert dict(module.reads)[4 * 97] == len(module.waits) << 16
    assert dict(module.reads)[4 * 98] & 0xFFFF == len(module.waits)


@pytest.fixture(scope="module")
def alignment():
    return make_cases.case_frame_alignment()


def segment_reads(case, index):
    _, first, count = case.played[index]
    return dict(case.reads[first:first + count])


def counters(reads, partition):
    return [reads[0x0400 * partition + 4 * word] for word in (ERR_LINK, ERR_ROW, ERR_PIPE, ERR_SEAM)]


def test_alignment_header_up_to_the_pulse_is_dropped_on_every_link(alignment):
    plain = alignment.played[0][0]
    for index, edges in enumerate(make_cases.DROPPED_EDGES):
        segment = alignment.segments[index]
        assert segment.edges == edges and edges >= 0
        assert all(sends[0] == make_cases.Send(1, 63, 0x1FFF) for sends in segment.sends)
        assert alignment.played[index][0] == plain and len(plain) == 2
        reads = segment_reads(alignment, index)
        assert all(counters(reads, partition) == [0, 0, 0, 0] for partition in range(8))


def test_alignment_header_after_the_pulse_starts_the_first_frame(alignment):
    segment = alignment.segments[-1]
    blocks = alignment.played[-1][0]
    assert segment.edges == -1
    assert all(sends[0].first_row == 63 for sends in segment.sends)
    assert blocks[0] not in blocks[1:] + alignment.played[0][0]
    # rows 0 to 62 are zeros, so only the gap packets carry counts
    first = alignment.blocks[blocks[0]]
    assert all(beat[2] == 0 for beat in first[0][:63 * 326] + first[1][:63 * 326])
    assert any(beat[2] != 0 for beat in first[0][63 * 326:])


def test_alignment_stream_counts_each_lost_frame_in_its_partition_only(alignment):
    segment = alignment.segments[-1]
    blocks = alignment.played[-1][0]
    reads = segment_reads(alignment, len(alignment.segments) - 1)
    mixed = make_cases.MIXED_STEP_LINK
    assert reads[0x3008] == len(segment.frames) == 11
    for partition in range(8):
        missing = 63 + (128 if partition == mixed else 64)
        assert counters(reads, partition) == [0, missing, 0, 0]
    # every link loses a frame of its own, and each of them is a block of its own
    lost = [frame.lacking for frame in segment.frames[1:9]]
    assert lost == [(link,) for link in range(8)]
    whole = alignment.played[0][0]
    assert len(set(blocks[1:9])) == 8 and not set(blocks[1:9]) & set(whole)
    # the mixed step lacks what link 4 lost, and the frame after the gap is whole
    assert blocks[9] == blocks[1 + mixed] and blocks[10] == whole[0]


def test_alignment_stream_numbers_step_as_planned(alignment):
    segment = alignment.segments[-1]
    for link, sends in enumerate(segment.sends):
        numbers = [send.number for send in sends]
        assert 0xFFFF not in numbers and numbers[0] == 0xFFFE - link
        skipped = [(number - numbers[0]) % 65536 for number in numbers]
        lost = {link + 1} | ({10} if link == make_cases.MIXED_STEP_LINK else set())
        assert skipped == [step for step in range(13) if step not in lost | {9, 11}]


def test_alignment_missing_rows_follow_the_frames(alignment):
    for index, segment in enumerate(alignment.segments):
        reads = segment_reads(alignment, index)
        for partition in range(8):
            missing = sum(frame.missing for frame in segment.frames if partition in frame.lacking)
            assert reads[0x0400 * partition + 4 * ERR_ROW] == missing


@pytest.fixture(scope="module")
def frame_step():
    return make_cases.case_frame_step()


def test_frame_step_numbers_step_alike_and_wrap(frame_step):
    segment = frame_step.segments[0]
    for link, sends in enumerate(segment.sends):
        numbers = [send.number for send in sends]
        assert numbers[0] == 0xFFFE - link and all(send.first_row == 0 for send in sends)
        steps = [(later - earlier) % 65536 for earlier, later in zip(numbers, numbers[1:])]
        if link == make_cases.SHORT_STEP_LINK:
            mixed = [make_cases.SHORT_STEP, make_cases.LONG_STEP - make_cases.SHORT_STEP]
        else:
            mixed = [make_cases.LONG_STEP]
        assert steps == [1, *make_cases.FRAME_STEPS, *mixed]
        assert any(later < earlier for earlier, later in zip(numbers, numbers[1:]))


def test_frame_step_module_takes_the_smallest_step(frame_step):
    segment = frame_step.segments[0]
    sources = []
    for link, sends in enumerate(segment.sends):
        receiver = LinkReceiver()
        receiver.receive(frame_step.link_entries(link, sends))
        sources.append(RowSource(receiver.packets))
    skipped = []
    for _ in segment.frames:
        skipped.append(start_frames(sources))
        for source in sources:
            source.frame_counts()
    steps = [1, *make_cases.FRAME_STEPS, make_cases.SHORT_STEP, make_cases.LONG_STEP - make_cases.SHORT_STEP]
    assert skipped == [0] + [step - 1 for step in steps]
    assert all(not source.queue and source.late == 0 for source in sources)
    short = make_cases.SHORT_STEP_LINK
    assert [source.missing for source in sources] == [0 if link == short else 64 for link in range(8)]


def test_frame_step_frames_and_counters(frame_step):
    blocks = frame_step.played[0][0]
    reads = segment_reads(frame_step, 0)
    mixed = len(make_cases.FRAME_STEPS) + 2
    assert reads[0x3008] == len(blocks) == mixed + 2
    for partition in range(8):
        missing = 0 if partition == make_cases.SHORT_STEP_LINK else 64
        assert counters(reads, partition) == [0, missing, 0, 0]
    # whole frames alternate between the pool frames, and in the mixed step only the short-step
    # link's chip, an upper one, carries counts in rows 0 to 62
    assert blocks == [index % 2 for index in range(mixed)] + [2, (mixed + 1) % 2]
    lower, upper = frame_step.blocks[2]
    assert all(beat[2] == 0 for beat in lower[:63 * 326])
    assert any(beat[2] != 0 for beat in upper[:63 * 326])


# lock_row0_ready_o

def test_ready_six_cycles_after_the_crc_word_after_reset_and_in_a_wait():
    assert row0_ready_cycle(1000) == 1006
    assert row0_ready_cycle(5000, last_row62_cycle=4000) == 5006


def test_held_packet_raises_ready_after_the_19th_advancing_cycle_before_row_62_ends():
    assert row0_ready_cycle(100, last_row62_cycle=4000) == 3983


def test_frozen_cycles_move_the_held_packet_rise_earlier():
    assert row0_ready_cycle(100, last_row62_cycle=4000, frozen={3981, 3990, 3991}) == 3980
    assert row0_ready_cycle(100, last_row62_cycle=4000, frozen={3982}) == 3982


def test_packet_late_in_the_last_pass_rises_on_arrival():
    assert row0_ready_cycle(3990, last_row62_cycle=4000) == 3990 + READY_DELAY
    assert row0_ready_cycle(3976, last_row62_cycle=4000) == 3983


def test_bench_uses_the_model_figures():
    with open(os.path.join(HERE, os.pardir, "tb", "gharial_part_tb.sv")) as handle:
        bench = handle.read()
    assert "localparam int READY_DELAY = %d;" % READY_DELAY in bench
    assert "localparam int READY_LEAD = %d;" % READY_LEAD in bench


# correction

def window_of(center, edges, corners):
    """A 3x3 window per plane around pixel (1, 1) of a small array, edges and corners spread."""
    counts = np.zeros((5, 64, 128), dtype=np.int64)
    counts[:, 11, 11] = center
    for (dy, dx), value in zip(((-1, 0), (1, 0), (0, -1), (0, 1)), edges):
        counts[:, 11 + dy, 11 + dx] = value
    for (dy, dx), value in zip(((-1, -1), (-1, 1), (1, -1), (1, 1)), corners):
        counts[:, 11 + dy, 11 + dx] = value
    return counts


def test_rounding_and_clipping_by_hand():
    coefficients = np.zeros((4, 3, 5, 5), dtype=np.int64)
    # plane 0: 1.0 c - 0.25 e + 0.5 k = 100 - 25 + 5 = 80 exactly, and +0.5 rounds down to 80
    coefficients[0, 0, 0, 0] = 16384
    coefficients[0, 1, 0, 0] = -4096
    coefficients[0, 2, 0, 0] = 8192
    # plane 1: c1 - c0 = 50 - 100, clips at 0
    coefficients[0, 0, 1, 0] = -16384
    coefficients[0, 0, 1, 1] = 16384
    # plane 2: 0.5 c2 = 1.5, rounds half up to 2
    coefficients[0, 0, 2, 2] = 8192
    # plane 3: -0.25 c3 = -0.25, floor(-0.25 + 0.5) = 0, not clipped
    coefficients[0, 0, 3, 3] = -4096
    counts = window_of(center=[100, 50, 3, 1, 4095],
                       edges=[[10] * 5, [20] * 5, [30] * 5, [40] * 5],
                       corners=[[1] * 5, [2] * 5, [3] * 5, [4] * 5])
    counts[4] = 4095
    # plane 4: (c + e + k) of all-4095 windows at about 2.0 each is 73,707, clipped to 65535
    coefficients[0, :, 4, 4] = 32767
    out, saturated = correct_alone(counts, coefficients, False, False)
    assert out[:4, 11, 11].tolist() == [80, 0, 2, 0]
    assert out[4, 11, 11] == 65535
    assert saturated[11, 11]

    coefficients[0, :, 4, 4] = 0
    out, saturated = correct_alone(counts, coefficients, False, False)
    assert out[1, 11, 11] == 0 and saturated[11, 11]
    counts[0] = 0
    out, saturated = correct_alone(counts, coefficients, False, False)
    assert out[1, 11, 11] == 50 and not saturated[11, 11]


def test_minus_three_quarters_rounds_to_minus_one_and_clips():
    coefficients = np.zeros((4, 3, 5, 5), dtype=np.int64)
    coefficients[0, 0, 0, 0] = -12288
    center = np.ones((5, 1, 1), dtype=np.int64)
    zero = np.zeros((5, 1, 1), dtype=np.int64)
    out, saturated = correct(center, zero, zero, coefficients, np.zeros((1, 1), dtype=np.int64))
    assert out[0, 0, 0] == 0 and saturated[0, 0]


def test_corner_gap_pixel_window_across_seam_and_gap_by_hand():
    # pixel A1 (row 63, column 0): its first side faces A2, the gap faces B1, the diagonal is B2
    counts = np.zeros((8, 5, 64, 128), dtype=np.int64)
    a0, a1, a2, b0, b1, b2 = 0, 1, 2, 4, 5, 6
    counts[a1, 0, 63, 0] = 1000
    counts[a1, 1, 63, 0] = 200
    counts[a1, 0, 62, 0] = 11
    counts[a1, 0, 63, 1] = 12
    counts[a2, 0, 63, 0] = 13
    counts[b1, 0, 63, 0] = 14
    counts[a1, 0, 62, 1] = 21
    counts[a2, 0, 62, 0] = 22
    counts[b1, 0, 63, 1] = 23
    counts[b2, 0, 63, 0] = 24
    # pixels that a mirrored or shifted window would take
    for chip, row, column in ((a2, 63, 1), (b2, 63, 1), (a0, 63, 0), (a0, 63, 127), (b0, 63, 0),
                              (a2, 62, 1), (a1, 61, 0), (b1, 62, 0)):
        counts[chip, 0, row, column] = 999

    coefficients = np.zeros((4, 3, 5, 5), dtype=np.int64)
    coefficients[:, 0, 0, 0] = 8192
    coefficients[3, 0, 0, 0] = 16384
    coefficients[3, 1, 0, 0] = 3277
    coefficients[3, 2, 0, 0] = -1638
    coefficients[3, 0, 1, 0] = -4915
    coefficients[3, 0, 1, 1] = 16384
    corrected, saturated = correct_module(counts, [coefficients] * 8)

    # e = 11 + 12 + 13 + 14 = 50 and k = 21 + 22 + 23 + 24 = 90
    # s0 = 16384 * 1000 + 3277 * 50 - 1638 * 90 = 16,400,430, (s0 + 8192) / 16384 = 1001.50
    # s1 = -4915 * 1000 + 16384 * 200 = -1,638,200, (s1 + 8192) / 16384 = -99.49, clipped
    assert corrected[a1, 0, 63, 0] == 1001
    assert corrected[a1, 1, 63, 0] == 0
    assert saturated[a1, 63, 0]


def test_window_is_physical_adjacency_on_the_module():
    # chips laid out as on the sensor: A below B, row 63 at the gap, odd chips mirrored in x
    rng = np.random.RandomState(9)
    chips = rng.randint(0, 4096, size=(8, 5, 64, 128))
    image = np.zeros((5, 130, 514), dtype=np.int64)
    for chip in range(8):
        position = chip % 4
        block = chips[chip] if chip < 4 else chips[chip][:, ::-1, :]
        block = block if position % 2 == 0 else block[:, :, ::-1]
        top = 1 if chip < 4 else 65
        image[:, top:top + 64, 1 + 128 * position:129 + 128 * position] = block
    edge = image[:, :-2, 1:-1] + image[:, 2:, 1:-1] + image[:, 1:-1, :-2] + image[:, 1:-1, 2:]
    corner = image[:, :-2, :-2] + image[:, :-2, 2:] + image[:, 2:, :-2] + image[:, 2:, 2:]

    coefficients = np.zeros((4, 3, 5, 5), dtype=np.int64)
    coefficients[:, 1, 0, 0] = 16384
    coefficients[:, 2, 1, 1] = 16384
    corrected, _ = correct_module(chips, [coefficients] * 8)
    for chip in range(8):
        position = chip % 4
        rows = np.arange(64) if chip < 4 else 127 - np.arange(64)
        columns = 128 * position + (np.arange(128) if position % 2 == 0 else 127 - np.arange(128))
        assert np.array_equal(corrected[chip, 0], edge[0][np.ix_(rows, columns)])
        assert np.array_equal(corrected[chip, 1], corner[1][np.ix_(rows, columns)])


def test_class_counts():
    expected = {(True, True): [7688, 250, 252, 2], (False, True): [7812, 189, 190, 1]}
    for sides, counts in expected.items():
        classes = class_map(*sides)
        assert np.bincount(classes.ravel(), minlength=4).tolist() == counts
    classes = class_map(False, True)
    assert classes[63, 127] == 3 and classes[63, 0] == 2 and classes[0, 0] == 0
    assert classes[62, 0] == 1 and classes[10, 126] == 1 and classes[10, 1] == 0
    classes = class_map(True, True)
    assert classes[10, 1] == 1 and classes[10, 2] == 0 and classes[63, 0] == 3


def test_partition_alone_equals_module_of_copies():
    rng = np.random.RandomState(3)
    chip = rng.randint(0, 4096, size=(5, 64, 128))
    coefficients = rng.randint(-4000, 20000, size=(4, 3, 5, 5))
    corrected, saturated = correct_module(np.stack([chip] * 8), [coefficients] * 8)
    for index, sides in ((0, (False, True)), (1, (True, True))):
        alone, alone_saturated = correct_alone(chip, coefficients, *sides)
        assert np.array_equal(alone, corrected[index])
        assert np.array_equal(alone_saturated, saturated[index])


# gap split and streams

def test_module_row_and_frame_row_counts():
    values = np.random.RandomState(4).randint(0, 65536, size=(4, 5, 128))
    assert ROW_PIXELS == 521
    assert module_row(values).shape == (521, 5)
    assert MODULE_ROWS == 131


def test_gap_split_conserves_counts():
    rng = np.random.RandomState(5)
    lower_chips = rng.randint(0, 65536, size=(4, 5, 128))
    upper_chips = rng.randint(0, 65536, size=(4, 5, 128))
    lower = module_row(lower_chips)
    upper = module_row(upper_chips)
    assert np.array_equal(lower.sum(axis=0), lower_chips.sum(axis=(0, 2)))
    gap0, gap1 = gap_rows(lower, upper)
    assert gap0.shape == (3 * 521, 5) and gap1.shape == (2 * 521, 5)
    assert np.array_equal(gap0.sum(axis=0) + gap1.sum(axis=0),
                          lower_chips.sum(axis=(0, 2)) + upper_chips.sum(axis=(0, 2)))
    assert gap0.min() >= 0 and gap0.max() <= 65535


def test_split_values():
    values = np.zeros((4, 5, 128), dtype=np.int64)
    values[:, :, 127] = [[5], [65535], [7], [1]]
    values[:, :, 0] = [[9], [10], [20], [30]]
    row = module_row(values)[:, 0].tolist()
    # q(v) = floor(2v/5): q(10) = 4, r = 2; q(20) = 8, r = 4
    assert row[:7] == [9, 4, 4, 2 + 4, 8, 8, 30]
    # q(5) = 2, r(5) = 1; q(65535) = 26214, r = 13107; q(7) = 2, r = 3; q(1) = 0, r = 1
    assert row[-10:] == [2, 2, 1 + 13107, 26214, 26214, 2, 2, 3 + 1, 0, 0]


def test_beat_layout():
    pixels = np.zeros((3, 5), dtype=np.int64)
    pixels[1] = [0x1111, 0x2222, 0x3333, 0x4444, 0x5555]
    beats = packet_beats(pixels, True)
    assert len(beats) == 2
    assert [beat[:2] for beat in beats] == [(1, 0), (0, 1)]
    pixel = 0x55554444333322221111
    assert beats[0][2] == (pixel << 80) & ((1 << 128) - 1)
    assert beats[1][2] == pixel >> 48


def test_beats_per_frame_and_flags():
    stream0, stream1 = frame_beats(np.zeros((8, 5, 64, 128), dtype=np.int64))
    assert len(stream0) == 63 * 326 + 977 == FRAME_BEATS[0]
    assert len(stream1) == 63 * 326 + 652 == FRAME_BEATS[1]
    for beats, gap in ((stream0, 977), (stream1, 652)):
        lasts = [index for index, beat in enumerate(beats) if beat[1]]
        ends = [326 * (row + 1) - 1 for row in range(63)] + [63 * 326 + gap - 1]
        assert lasts == ends
        assert [index for index, beat in enumerate(beats) if beat[0]] == [0]


# registers

def test_coefficient_index_and_reset_words():
    assert coefficient_index(0, 0, 0, 0) == 0
    assert coefficient_index(2, 1, 3, 1) == 112
    assert coefficient_index(3, 2, 4, 4) == 179
    words = PartitionRegisters().coef
    assert len(words) == 90
    # diagonal entries are t = 0, 2, 5, 9 and 14 of each class's Kc
    assert words[0] == 0x00004000
    assert words[1] == 0x00004000
    assert words[2] == 0x40000000
    assert words[4] == 0x40000000
    assert words[7] == 0x00004000
    assert words[22] == 0x40000000 and words[23] == 0x40000000 and words[25] == 0x00004000
    assert sum(bin(word).count("1") for word in words) == 20


def test_coefficient_words_map_to_entries():
    registers = ModuleRegisters()
    assert registers.write(0x0400 * 3 + 4 * 56, 0x1234ABCD, strobes=0x3) == OKAY
    assert registers.write(0x0400 * 3 + 4 * 89, 0x80010000) == OKAY
    coefficients = registers.partitions[3].coefficients()
    assert coefficients[2, 1, 3, 1] == 0xABCD - 0x10000
    assert coefficients[3, 2, 4, 4] == -0x7FFF
    assert coefficients[3, 2, 4, 3] == 0
    assert registers.read(0x0400 * 3 + 4 * 56) == (0x0000ABCD, OKAY)
    assert registers.read(0x0400 * 2 + 4 * 56) == (0, OKAY)
    values = np.random.RandomState(6).randint(-32768, 32768, size=(4, 3, 5, 5))
    lower = values * np.tril(np.ones((5, 5), dtype=np.int64))
    assert np.array_equal(unpack_coefficients(pack_coefficients(lower)), lower)


def test_broadcast_counters_and_errors():
    registers = ModuleRegisters()
    assert registers.write(0x2000 + 4 * 100, 1234) == OKAY
    assert all(partition.row_timeout == 1234 for partition in registers.partitions)
    registers.partitions[0].count("crc", 70000)
    registers.partitions[0].count("framing", 3)
    assert registers.read(0x2000 + 4 * 96) == (3 << 16 | 0xFFFF, OKAY)
    assert registers.write(0x0000 + 4 * 96, 0, strobes=0xC) == OKAY
    assert registers.read(4 * 96) == (0xFFFF, OKAY)
    assert registers.write(4 * 96, 0, strobes=0x1) == OKAY
    assert registers.read(4 * 96) == (0xFFFF, OKAY)
    assert registers.read(0x0400 * 5 + 4 * 95) == (0, SLVERR)
    assert registers.write(0x2400, 1) == SLVERR
    assert registers.read(0x3000) == (0x47A50001, OKAY)
    assert registers.read(0x3010) == (0, SLVERR)
    assert registers.read(0x0003) == registers.read(0x0000)


# releases

ID_OF_RELEASE = {"1.0": 0x47A50001, "1.1": 0x47A50001, "1.2": 0x47A50002}
RESTART_OF_RELEASE = {"1.0": 0, "1.1": 0, "1.2": 1}


def test_counter_step_by_release():
    for release in RELEASES:
        restart = RESTART_OF_RELEASE[release]
        assert counter_step(7, count=True, clear=True, release=release) == restart
        assert counter_step(0xFFFF, count=True, clear=True, release=release) == restart
        assert counter_step(7, count=False, clear=True, release=release) == 0
        assert counter_step(7, count=True, clear=False, release=release) == 8
        assert counter_step(0xFFFF, count=True, clear=False, release=release) == 0xFFFF
        assert counter_step(7, count=False, clear=False, release=release) == 7


@pytest.mark.parametrize("release", RELEASES)
def test_count_meeting_a_clear_follows_the_release(release):
    registers = PartitionRegisters(release)
    for name in registers.counters:
        registers.count(name, 5)
    for word, names in ERROR_FIELDS.items():
        for half, name in enumerate(names):
            if name:
                halves = (half == 0, half == 1)
                assert registers.write(word, 0xFFFFFFFF, halves, counting=[name])
                assert registers.counters[name] == RESTART_OF_RELEASE[release]
    assert registers.read(ERR_SEAM) == (RESTART_OF_RELEASE[release], True)


@pytest.mark.parametrize("release", RELEASES)
def test_clear_alone_and_count_beside_a_clear_of_the_other_half(release):
    registers = PartitionRegisters(release)
    registers.count("missing", 9)
    registers.count("late", 4)
    assert registers.write(ERR_ROW, 0, (True, False), counting=["late"])
    assert registers.read(ERR_ROW) == (5 << 16, True)
    assert registers.write(ERR_ROW, 0, (False, True))
    assert registers.read(ERR_ROW) == (0, True)
    assert registers.write(ERR_ROW, 0, (False, False), counting=["missing"])
    assert registers.read(ERR_ROW) == (1, True)


@pytest.mark.parametrize("release", RELEASES)
def test_count_at_the_limit_meeting_a_clear(release):
    registers = PartitionRegisters(release)
    registers.count("saturated", 70000)
    registers.count("timeout", 70000)
    assert registers.read(ERR_PIPE) == (0xFFFFFFFF, True)
    assert registers.write(ERR_PIPE, 0, (False, True), counting=["saturated", "timeout"])
    assert registers.read(ERR_PIPE) == (RESTART_OF_RELEASE[release] << 16 | 0xFFFF, True)


@pytest.mark.parametrize("release", RELEASES)
def test_module_clears_by_address_and_broadcast(release):
    model = Module(release)
    restart = RESTART_OF_RELEASE[release]
    for partition in model.registers.partitions:
        partition.count("crc", 3)
        partition.count("framing", 3)
    assert model.write(0x0400 * 2 + 4 * ERR_LINK, 0, strobes=0x3, counting=["crc"]) == OKAY
    assert model.read(0x0400 * 2 + 4 * ERR_LINK) == (3 << 16 | restart, OKAY)
    assert model.read(0x0400 * 3 + 4 * ERR_LINK) == (3 << 16 | 3, OKAY)
    assert model.write(0x2000 + 4 * ERR_LINK, 0, strobes=0xC, counting=["framing"]) == OKAY
    for partition in range(8):
        assert model.read(0x0400 * partition + 4 * ERR_LINK)[0] >> 16 == restart
    with pytest.raises(ValueError):
        model.write(0x3000 + 12, 0, counting=["crc"])
    with pytest.raises(ValueError):
        model.write(4 * ERR_LINK, 0, counting=["stall"])


@pytest.mark.parametrize("release", RELEASES)
def test_id_by_release(release):
    assert Module(release).read(0x3000) == (ID_OF_RELEASE[release], OKAY)
    assert ModuleRegisters(release).read(0x3003) == (ID_OF_RELEASE[release], OKAY)


def test_default_release_is_the_earlier_function():
    assert Module().read(0x3000) == (0x47A50001, OKAY)
    registers = PartitionRegisters()
    registers.count("crc", 2)
    registers.write(ERR_LINK, 0, (True, False), counting=["crc"])
    assert registers.counters["crc"] == 0


def test_unknown_release_is_refused():
    for release in ("1.3", "2.0", "", None, 1.2):
        with pytest.raises(ValueError):
            ModuleRegisters(release)
        with pytest.raises(ValueError):
            PartitionRegisters(release)
        with pytest.raises(ValueError):
            Module(release)
        with pytest.raises(ValueError):
            Partition(True, True, release)
        with pytest.raises(ValueError):
            counter_step(0, False, False, release)
    script = os.path.join(HERE, "make_cases.py")
    result = subprocess.run([sys.executable, script, "--out", os.devnull, "--release", "1.3"],
                            capture_output=True, text=True)
    assert result.returncode == 2 and "invalid choice" in result.stderr


def test_release_cases_differ_only_in_the_id(tmp_path):
    script = os.path.join(HERE, "make_cases.py")
    folders = {}
    for release in ("1.1", "1.2"):
        folders[release] = tmp_path / release
        subprocess.run([sys.executable, script, "--out", str(folders[release]),
                        "--release", release, "--only", "identity", "part_errors"],
                       check=True, capture_output=True)
    for case in ("identity", "part_errors"):
        names = sorted(path.name for path in (folders["1.1"] / case).iterdir())
        assert names == sorted(path.name for path in (folders["1.2"] / case).iterdir())
        for name in names:
            earlier = (folders["1.1"] / case / name).read_text().split()
            later = (folders["1.2"] / case / name).read_text().split()
            changed = [(old, new) for old, new in zip(earlier, later) if old != new]
            if case == "identity" and name == "regs.mem":
                assert changed == [("300047a50001", "300047a50002")]
            else:
                assert len(earlier) == len(later) and not changed
    assert "1.2" in (folders["1.2"] / "GENERATED").read_text()


# whole model

def test_identity_partition_passes_counts():
    rng = np.random.RandomState(7)
    chip = rng.randint(0, 4096, size=(5, 64, 128))
    entries = []
    for row in range(64):
        entries += packet_entries(packet_words(0x10, row, chip[:, row, :]))
    model = Partition(True, True)
    pixels = model.run(entries, 1)
    assert len(pixels) == 64 * 128
    for index in (0, 1, 127, 128 * 63 + 5):
        row, column = divmod(index, 128)
        expected = sum(int(chip[plane, row, column]) << (16 * plane) for plane in range(5))
        assert pixels[index] == expected


def test_module_identity_row_one_is_counts_in_slot_order():
    rng = np.random.RandomState(8)
    chips = rng.randint(0, 4096, size=(8, 5, 64, 128))
    links = []
    for chip in range(8):
        entries = []
        for row in range(64):
            entries += packet_entries(packet_words(3, row, chips[chip, :, row, :]))
        links.append(entries)
    model = Module()
    stream0, stream1 = model.run(links, 1)
    data = 0
    for index, (_, _, tdata) in enumerate(stream0[326:652]):
        data |= tdata << (128 * index)
    pixels = [(data >> (80 * n)) & ((1 << 80) - 1) for n in range(521)]
    # slot 1 is A0 to A3 at column 1, after the seven pixels of slot 0
    for chip in range(4):
        expected = sum(int(chips[chip, plane, 1, 1]) << (16 * plane) for plane in range(5))
        assert pixels[7 + chip] == expected
    assert model.read(0x3008) == (1, OKAY)


def test_generated_partition_case_files(tmp_path):
    script = os.path.join(HERE, "make_cases.py")
    subprocess.run([sys.executable, script, "--out", str(tmp_path), "--only", "part_identity"],
                   check=True, capture_output=True)
    folder = tmp_path / "part_identity"
    widths = {"link.mem": 9, "cfg.mem": 12, "pix.mem": 20, "regs.mem": 12}
    sizes = [int(line, 16) for line in (folder / "sizes.mem").read_text().split()]
    for index, (name, width) in enumerate(widths.items()):
        lines = (folder / name).read_text().splitlines()
        assert len(lines) == sizes[index]
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines)
    assert sizes[4:] == [1, 1, 0]
    assert "generated" in (tmp_path / "GENERATED").read_text()
    regs = {int(line[:-8], 16): int(line[-8:], 16) for line in (folder / "regs.mem").read_text().split()}
    assert regs[0] == 0x4000 and regs[100] == 4095 and regs[96] == 0
    assert unpack_coefficients([regs[word] for word in range(90)]).tolist() == identity_coefficients().tolist()
