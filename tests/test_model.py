# Lichen reference model tests

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lichen_model as model


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def record(source, klass, timestamp=0, payload=0):
    return model.make_record(source, klass, timestamp, payload)


def frame_records(sequence, source=1, klass=0):
    return [record(source, klass, 0x1000 * sequence + k, (sequence << 8) | k) for k in range(16)]


def feed(receiver, words):
    return [frame for frame in (receiver.take_word(word) for word in words) if frame is not None]


def allocator_with(sources=8):
    return model.Allocator(sources)


def fill(allocator, source, klass, count, timestamp=0):
    for index in range(count):
        allocator.offer(record(source, klass, timestamp + index))


# Frame and CRC

def test_crc_check_value():
    assert bitwise_crc32(b"123456789") == 0xCBF43926


def test_frame_crc_covers_words_low_byte_first():
    words = model.build_frame(0x1234, [0x0123456789ABCDEF * (k + 1) % (1 << 64) for k in range(16)])
    data = b"".join(word.to_bytes(4, "little") for word in words[:33])
    assert len(words) == 34
    assert words[0] == 0xA5C31234
    assert words[33] == bitwise_crc32(data)


def test_frame_carries_lane_quarter():
    records = frame_records(3)
    words = model.lane_frame(3, records, 2)
    assert words[1] == (records[0] >> 128) & 0xFFFFFFFF
    assert words[2] == (records[0] >> 160) & 0xFFFFFFFF
    assert words[31] | (words[32] << 32) == (records[15] >> 128) & ((1 << 64) - 1)


# Lane receiver

def test_lane_locks_on_good_frame():
    receiver = model.LaneReceiver(model.ElasticBuffer())
    frames = feed(receiver, model.lane_frame(7, frame_records(7), 0))
    assert receiver.locked
    assert [frame.sequence for frame in frames] == [7]


def test_hunt_resumes_after_bad_candidate_crc_word():
    receiver = model.LaneReceiver(model.ElasticBuffer())
    stray = 0xA5C30000
    first = model.lane_frame(1, frame_records(1), 0)
    second = model.lane_frame(2, frame_records(2), 0)
    frames = feed(receiver, [stray] + first + second)
    assert [frame.sequence for frame in frames] == [2]
    assert receiver.crc_errors == 0


def test_locked_bad_crc_counts_and_stays_locked():
    receiver = model.LaneReceiver(model.ElasticBuffer())
    bad = model.lane_frame(2, frame_records(2), 0)
    bad[5] ^= 1
    words = model.lane_frame(1, frame_records(1), 0) + bad + model.lane_frame(3, frame_records(3), 0)
    frames = feed(receiver, words)
    assert [frame.sequence for frame in frames] == [1, 3]
    assert receiver.locked
    assert frames[1].status == (1, 0, 0)


def test_missing_marker_loses_lock():
    receiver = model.LaneReceiver(model.ElasticBuffer())
    words = model.lane_frame(1, frame_records(1), 0) + [0x12345678] + model.lane_frame(2, frame_records(2), 0)
    feed(receiver, words[:35])
    assert not receiver.locked
    assert receiver.lock_losses == 1
    frames = feed(receiver, words[35:])
    assert [frame.sequence for frame in frames] == [2]
    assert frames[0].status == (0, 0, 1)


def test_full_buffer_skips_frame():
    buffer = model.ElasticBuffer()
    receiver = model.LaneReceiver(buffer)
    words = []
    for sequence in range(5):
        words += model.lane_frame(sequence, frame_records(sequence), 0)
    feed(receiver, words[:3 * 34])
    assert buffer.free_entries() == 13
    assert feed(receiver, words[3 * 34:4 * 34]) == []
    assert receiver.overflows == 1
    assert receiver.locked
    buffer.frames.popleft()
    frames = feed(receiver, words[4 * 34:])
    assert [frame.sequence for frame in frames] == [4]
    assert frames[0].status == (0, 1, 0)


# Deskew

def lanes_with_frames(plan):
    lichen = model.Lichen(sources=8)
    streams = []
    for lane, sequences in enumerate(plan):
        stream = []
        for sequence in sequences:
            stream += [(1, word) for word in model.lane_frame(sequence, frame_records(sequence), lane)]
        streams.append(stream)
    return lichen, streams


def test_equal_sequences_release_whole_records():
    lichen, streams = lanes_with_frames([[4, 5]] * 4)
    released = []
    lichen.deskew.sink = released.append
    lichen.play_lanes(streams)
    assert released[16:] == frame_records(5)
    assert lichen.deskew.discards == [0, 0, 0, 0]


def test_invalid_words_are_ignored_inside_frames():
    lichen, streams = lanes_with_frames([[4, 5]] * 4)
    streams[1] = streams[1][:40] + [(0, 0xA5C30000)] * 5 + streams[1][40:]
    released = []
    lichen.deskew.sink = released.append
    lichen.play_lanes(streams)
    assert released[16:] == frame_records(5)


def test_older_frames_are_discarded_across_the_wrap():
    lichen, streams = lanes_with_frames([[0xFFFE, 0xFFFF, 0x0000]] * 3 + [[0xFFFE, 0x0000]])
    streams[3] = streams[3][:34] + [(0, 0)] * 34 + streams[3][34:]
    released = []
    lichen.deskew.sink = released.append
    lichen.play_lanes(streams)
    assert len(released) == 32
    assert released[16:] == frame_records(0)
    assert lichen.deskew.discards == [1, 1, 1, 0]


def test_down_lane_discards_other_lanes():
    lichen, streams = lanes_with_frames([[1, 2, 3]] * 3 + [[3]])
    streams[3] = [(0, 0)] * 60 + streams[3]
    released = []
    lichen.deskew.sink = released.append
    lichen.play_lanes(streams)
    assert released == frame_records(3)
    assert lichen.deskew.discards == [2, 2, 2, 0]


# Lane status

def play_frames(lichen, sequences, faults=None, silent=()):
    # Send each frame on every lane but the silent ones, with a bad CRC or marker where faults say
    faults = faults or {}
    streams = []
    for lane in range(model.LANES):
        stream = []
        for sequence in sequences if lane not in silent else []:
            words = model.lane_frame(sequence, frame_records(sequence), lane)
            fault = faults.get((lane, sequence))
            if fault == "crc":
                words[5] ^= 1
            if fault == "marker":
                words[0] ^= 0xFFFF << 16
            stream += [(1, word) for word in words]
        streams.append(stream)
    lichen.play_lanes(streams)


def lane_counts(lichen, lane):
    response = lichen.command(header(5, lane))[0]
    return field(response, 191, 191), field(response, 175, 160), field(response, 159, 144), field(response, 143, 128)


def lanes_with_counts():
    # Lane 0 has one CRC error, lane 2 one CRC error and one lock loss
    lichen = model.Lichen(sources=8)
    play_frames(lichen, [1, 2, 3, 4, 5], {(0, 2): "crc", (2, 2): "crc", (2, 4): "marker"})
    assert lichen.deskew.lane_status == [(1, 0, 0), (0, 0, 0), (1, 0, 1), (0, 0, 0)]
    assert lichen.deskew.discards == [1, 2, 0, 2]
    return lichen


def test_lane_reset_clears_its_status_copy():
    lichen = lanes_with_counts()
    assert lane_counts(lichen, 2) == (1, 1, 0, 1)
    lichen.reset_lane(2)
    assert lane_counts(lichen, 2) == (0, 0, 0, 0)
    assert lane_counts(lichen, 0) == (1, 1, 0, 0)
    assert lichen.deskew.lane_status == [(1, 0, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    assert lichen.deskew.discards == [1, 2, 0, 2]

    # The next header carries the counts since the reset
    play_frames(lichen, [6])
    assert lane_counts(lichen, 2) == (1, 0, 0, 0)
    play_frames(lichen, [7, 8], {(2, 7): "crc"})
    assert lane_counts(lichen, 2) == (1, 1, 0, 0)
    assert lichen.deskew.lane_status == [(1, 0, 0), (0, 0, 0), (1, 0, 0), (0, 0, 0)]
    assert lichen.deskew.discards == [2, 3, 0, 3]


def test_lane_reset_drops_an_unread_header():
    # Lane 2 holds frame 3, whose header carries a CRC error, while the other lanes have not sent it
    lichen = model.Lichen(sources=8)
    play_frames(lichen, [1])
    play_frames(lichen, [2, 3], {(2, 2): "crc"}, silent=(0, 1, 3))
    assert [frame.status for frame in lichen.buffers[2].frames] == [(1, 0, 0)]
    assert lichen.deskew.lane_status[2] == (0, 0, 0)

    # The reset empties the buffer, so that header is never read
    lichen.reset_lane(2)
    play_frames(lichen, [2, 3], silent=(2,))
    play_frames(lichen, [4])
    assert lane_counts(lichen, 2) == (1, 0, 0, 0)
    assert lichen.deskew.discards == [2, 2, 0, 2]


def test_lane_reset_without_words_keeps_the_copy_at_zero():
    # Lane 2 sends nothing after its reset, as with its clock stopped, while the others send two frames
    lichen = lanes_with_counts()
    lichen.reset_lane(2)
    play_frames(lichen, [6, 7], silent=(2,))
    assert lane_counts(lichen, 2) == (0, 0, 0, 0)
    assert lane_counts(lichen, 0) == (1, 1, 0, 0)
    assert lichen.deskew.discards == [3, 4, 0, 4]
    play_frames(lichen, [8])
    assert lane_counts(lichen, 2) == (1, 0, 0, 0)


def test_core_reset_clears_every_status_copy():
    lichen = model.Lichen(sources=8)
    play_frames(lichen, [1, 2, 3], {(lane, 2): "crc" for lane in range(model.LANES)})
    assert lichen.deskew.lane_status == [(1, 0, 0)] * model.LANES
    lichen.reset_core()
    assert [lane_counts(lichen, lane) for lane in range(model.LANES)] == [(0, 0, 0, 0)] * model.LANES


# Storage rules

def test_capture_disabled_and_masked_source_drop():
    allocator = allocator_with()
    allocator.capture = False
    assert allocator.offer(record(1, 0)) == "drop_capture"
    allocator.capture = True
    allocator.enabled[2] = False
    assert allocator.offer(record(2, 0)) == "drop_masked"
    assert allocator.contexts[1].dropped == 1
    assert allocator.contexts[2].dropped == 1
    assert allocator.free_segments() == 256


def test_record_of_another_class_joins_the_chain():
    # One class 0 record sets the chain's class, and class 3 records follow it with 255 segments free
    allocator = allocator_with()
    assert allocator.offer(record(5, 0, 1)) == "stored_free"
    assert allocator.offer(record(5, 3, 2)) == "stored_second"
    assert allocator.offer(record(5, 3, 3)) == "stored_free"
    context = allocator.contexts[5]
    assert context.dropped == 0
    assert not context.drop_pending
    assert list(allocator.age[0]) == list(context.chain)
    assert not allocator.age[3]
    assert allocator.segments[context.chain[1]].records == [record(5, 3, 3)]
    assert allocator.source_status(5) == (True, True, 0, 0, 0, 2)
    assert model.Readout(allocator).run(5) == [record(5, 0, 1), record(5, 3, 2), record(5, 3, 3), model.end_record(5, 0, 3, 3)]


def test_record_class_chooses_the_victim():
    allocator = allocator_with()
    fill(allocator, 1, 0, 2)
    fill(allocator, 2, 2, 2 * 255)
    assert allocator.free_segments() == 0

    # A class 1 record of a class 2 chain evicts class 0 and lands on the class 2 list
    assert allocator.offer(record(2, 1, 0x50)) == "stored_evict"
    assert allocator.contexts[1].evicted == 2
    assert allocator.class_segments(2) == 256
    assert allocator.offer(record(2, 1, 0x51)) == "stored_second"

    # Nothing lies below class 1 now, although the chain's own class 2 holds segments
    assert allocator.offer(record(2, 1, 0x52)) == "drop_no_lower"
    assert allocator.offer(record(2, 0, 0x53)) == "drop_no_lower"
    assert allocator.contexts[2].dropped == 2

    # A class 3 record evicts the chain's own head
    assert allocator.offer(record(2, 3, 0x54)) == "stored_evict"
    assert allocator.contexts[2].evicted == 2
    assert allocator.stats["self_evicted"] == 1
    assert len(allocator.contexts[2].chain) == 256
    assert allocator.segments[allocator.contexts[2].chain[-1]].drop_before


def test_self_eviction_of_the_only_segment_keeps_the_class():
    allocator = allocator_with()
    readout = model.Readout(allocator)
    fill(allocator, 1, 0, 2, 0x10)
    fill(allocator, 2, 1, 2 * 255)
    assert allocator.offer(record(1, 1, 0x12)) == "stored_evict"
    assert allocator.stats["self_evicted_only"] == 1
    assert allocator.source_status(1) == (True, True, 0, 2, 0, 1)
    assert list(allocator.age[0]) == list(allocator.contexts[1].chain)

    # The new segment is on the class 0 list, so a class 2 record evicts it before any class 1 segment
    assert allocator.offer(record(3, 2, 0x20)) == "stored_evict"
    assert allocator.contexts[1].evicted == 3
    assert not allocator.contexts[1].chain
    assert allocator.contexts[2].evicted == 0
    assert readout.run(1) == [model.gap_record(model.KIND_EVICTION_GAP, 0, 1, 3, 0), model.end_record(1, 0, 0, 0)]


def test_second_record_fills_open_segment():
    allocator = allocator_with()
    assert allocator.offer(record(1, 0)) == "stored_free"
    assert allocator.offer(record(2, 0)) == "stored_free"
    assert allocator.offer(record(1, 0)) == "stored_second"
    assert allocator.offer(record(1, 0)) == "stored_free"
    assert len(allocator.contexts[1].chain) == 2


def test_eviction_takes_oldest_of_lowest_class():
    allocator = allocator_with()
    fill(allocator, 1, 1, 2)
    fill(allocator, 2, 0, 3)
    fill(allocator, 3, 0, 2)
    fill(allocator, 4, 2, 2 * 256 - 9)
    assert allocator.free_segments() == 0

    # The class 2 record evicts source 2's oldest, not the older class 1 segment
    assert allocator.offer(record(4, 2)) == "stored_second"
    assert allocator.offer(record(4, 2)) == "stored_evict"
    assert allocator.contexts[2].evicted == 2
    assert len(allocator.contexts[2].chain) == 1

    # The open one-record segment counts one
    assert allocator.offer(record(5, 3)) == "stored_evict"
    assert allocator.contexts[2].evicted == 3
    assert not allocator.contexts[2].chain
    assert allocator.offer(record(6, 3)) == "stored_evict"
    assert allocator.contexts[3].evicted == 2
    assert allocator.offer(record(7, 3)) == "stored_evict"
    assert allocator.contexts[1].evicted == 2
    assert allocator.offer(record(5, 3)) == "stored_second"


def test_no_lower_class_drops_and_class_zero_never_evicts():
    allocator = allocator_with()
    fill(allocator, 1, 1, 256 * 2)
    assert allocator.offer(record(2, 0)) == "drop_no_lower"
    assert allocator.offer(record(1, 1)) == "drop_no_lower"
    assert allocator.offer(record(3, 1)) == "drop_no_lower"
    assert allocator.contexts[1].dropped == 1
    assert allocator.contexts[1].drop_pending
    assert allocator.offer(record(3, 2)) == "stored_evict"
    assert allocator.segments[allocator.contexts[3].chain[0]].drop_before


def test_evicted_source_restarts_in_any_class():
    allocator = allocator_with()
    fill(allocator, 1, 0, 2)
    fill(allocator, 2, 1, 2 * 255)
    assert allocator.offer(record(3, 1)) == "stored_evict"
    assert not allocator.contexts[1].chain
    assert allocator.offer(record(1, 2)) == "stored_evict"
    assert allocator.contexts[1].klass == 2


def test_bad_source_is_counted_not_stored():
    allocator = allocator_with(sources=24)
    assert allocator.offer(record(24, 0)) == "bad_source"
    assert allocator.offer(record(63, 0)) == "bad_source"
    assert allocator.bad_sources == 2
    assert allocator.free_segments() == 256


def test_counts_saturate():
    allocator = allocator_with()
    allocator.enabled[1] = False
    allocator.contexts[1].dropped = 0xFFFF
    allocator.offer(record(1, 0))
    assert allocator.contexts[1].dropped == 0xFFFF
    fill(allocator, 2, 0, 2)
    allocator.contexts[2].evicted = 0xFFFE
    fill(allocator, 3, 1, 2 * 255)
    allocator.offer(record(4, 1))
    assert allocator.contexts[2].evicted == 0xFFFF


# Readout

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def test_gap_record_layout():
    gap = model.gap_record(model.KIND_EVICTION_GAP, 0x11223344, 5, 3, 0x55667788)
    typed = "fc" + "11223344" + "01" + "05" + "0003" + "55667788" + "0000" + "0" * 34
    assert f"{gap:064x}" == typed


def test_end_record_layout():
    end = model.end_record(9, 2, 0xCAFE0001, 17)
    typed = "fc" + "00000000" + "03" + "09" + "0002" + "cafe0001" + "0011" + "0" * 34
    assert f"{end:064x}" == typed


def test_readout_sends_gaps_records_and_end():
    allocator = allocator_with()
    readout = model.Readout(allocator)
    fill(allocator, 1, 1, 4, 0x100)
    allocator.enabled[1] = False
    assert allocator.offer(record(1, 1, 0x300)) == "drop_masked"
    allocator.enabled[1] = True
    allocator.offer(record(1, 1, 0x104))
    fill(allocator, 2, 2, 2 * 253)
    assert allocator.offer(record(3, 2, 0x200)) == "stored_evict"

    output = readout.run(1)
    gap = model.gap_record(model.KIND_EVICTION_GAP, 0x102, 1, 2, 0)
    drop = model.gap_record(model.KIND_DROP_GAP, 0x104, 1, 0, 0x103)
    end = model.end_record(1, 1, 0x104, 3)
    assert output == [gap, record(1, 1, 0x102), record(1, 1, 0x103), drop, record(1, 1, 0x104), end]

    # The drop count was cleared by the end record
    assert readout.run(1) == [model.end_record(1, 0, 0, 0)]
    assert allocator.free_segments() == 2


def test_readout_of_unknown_source_sends_zero_end():
    allocator = allocator_with(sources=24)
    readout = model.Readout(allocator)
    assert readout.run(63) == [model.end_record(63, 0, 0, 0)]


def test_taken_newest_segment_is_closed():
    allocator = allocator_with()
    readout = model.Readout(allocator)
    allocator.offer(record(1, 0, 1))
    allocator.offer(record(2, 0, 2))
    readout.start(1)
    assert readout.step() == [record(1, 0, 1)]
    assert allocator.offer(record(1, 0, 3)) == "stored_free"
    assert readout.step() == [model.end_record(1, 0, 1, 1)]
    assert allocator.offer(record(1, 0, 4)) == "stored_second"
    assert len(allocator.contexts[1].chain) == 1


def full_store_with_two_old_segments():
    allocator = allocator_with()
    fill(allocator, 1, 0, 4, 0x10)
    fill(allocator, 2, 0, 2, 0x20)
    fill(allocator, 3, 2, 2 * 253)
    return allocator


def test_eviction_before_take_is_reported_by_next_gap():
    allocator = full_store_with_two_old_segments()
    readout = model.Readout(allocator)
    readout.start(1)
    assert allocator.offer(record(4, 1, 0x40)) == "stored_evict"
    output = readout.step() + readout.step()
    assert output[0] == model.gap_record(model.KIND_EVICTION_GAP, 0x12, 1, 2, 0)
    assert output[1:] == [record(1, 0, 0x12), record(1, 0, 0x13), model.end_record(1, 0, 0x13, 2)]


def test_take_before_eviction_moves_it_to_next_oldest():
    allocator = full_store_with_two_old_segments()
    readout = model.Readout(allocator)
    readout.start(1)
    first = readout.step()
    assert allocator.offer(record(4, 1, 0x40)) == "stored_evict"
    assert allocator.contexts[1].evicted == 2
    assert first == [record(1, 0, 0x10), record(1, 0, 0x11)]
    gap = model.gap_record(model.KIND_EVICTION_GAP, 0, 1, 2, 0x11)
    assert readout.step() == [gap, model.end_record(1, 0, 0x11, 2)]
    assert allocator.contexts[1].evicted == 0
    assert allocator.offer(record(4, 1, 0x41)) == "stored_second"
    assert allocator.offer(record(4, 1, 0x42)) == "stored_free"


def test_evictions_after_the_last_take_come_before_the_end_record():
    # Source 5 holds the four oldest segments, and class 1 evicts three of them during the walk
    allocator = allocator_with()
    readout = model.Readout(allocator)
    allocator.enabled[5] = False
    allocator.offer(record(5, 0))
    allocator.enabled[5] = True
    fill(allocator, 5, 0, 8, 0x50)
    fill(allocator, 2, 0, 2 * 252)
    readout.start(5)
    gap = model.gap_record(model.KIND_DROP_GAP, 0x50, 5, 0, 0)
    assert readout.step() == [gap, record(5, 0, 0x50), record(5, 0, 0x51)]
    fill(allocator, 3, 1, 6, 0x30)
    assert allocator.contexts[5].evicted == 6
    assert not allocator.contexts[5].chain
    gap = model.gap_record(model.KIND_EVICTION_GAP, 0, 5, 6, 0x51)
    assert readout.step() == [gap, model.end_record(5, 1, 0x51, 2)]
    assert allocator.source_status(5) == (True, False, 0, 0, 0, 0)


def test_readout_of_a_chain_evicted_before_the_request():
    allocator = allocator_with()
    readout = model.Readout(allocator)
    fill(allocator, 1, 0, 4, 0x10)
    fill(allocator, 2, 1, 2 * 254)
    fill(allocator, 3, 2, 4)
    assert allocator.source_status(1) == (True, False, 0, 4, 0, 0)
    gap = model.gap_record(model.KIND_EVICTION_GAP, 0, 1, 4, 0)
    assert readout.run(1) == [gap, model.end_record(1, 0, 0, 0)]
    assert readout.run(1) == [model.end_record(1, 0, 0, 0)]
    assert readout.run(63) == [model.end_record(63, 0, 0, 0)]


def test_readout_ignores_segments_made_after_start():
    allocator = allocator_with()
    readout = model.Readout(allocator)
    fill(allocator, 1, 0, 2, 0x10)
    readout.start(1)
    allocator.offer(record(1, 0, 0x12))
    output = readout.step() + readout.step()
    assert output[-1] == model.end_record(1, 0, 0x11, 2)
    assert len(allocator.contexts[1].chain) == 1


# Commands and responses

def header(opcode, immediate=0, count=0):
    return (1 << 31) | (opcode << 24) | (count << 20) | immediate


def test_cut_unknown_and_miscounted_packets_have_no_effect():
    lichen = model.Lichen(sources=24)
    words = [header(2, 0, 3), 0, 0, header(0x7F, 0, 1), 0, header(1, 0, 1), 0, 0x1234, header(2, 0, 2), 0, 0]
    for word in words:
        assert lichen.command(word) == []
    assert lichen.allocator.capture
    assert all(lichen.allocator.enabled)


def test_source_mask_takes_effect_on_last_argument():
    lichen = model.Lichen(sources=40)
    lichen.command(header(2, 0, 3))
    lichen.command(0xFFFE)
    lichen.command(0xFFFF)
    assert all(lichen.allocator.enabled)
    lichen.command(0xFF7F)
    assert not lichen.allocator.enabled[0]
    assert not lichen.allocator.enabled[39]
    assert sum(lichen.allocator.enabled) == 38


def test_lane_status_response():
    lichen = model.Lichen(sources=24)
    lichen.receivers[2].locked = True
    lichen.deskew.lane_status[2] = (1, 2, 3)
    lichen.deskew.discards[2] = 4
    lichen.allocator.bad_sources = 5
    response = lichen.command(header(5, 2))[0]
    typed = "fc" + "00000000" + "04" + "05" + "02" + "c0" + "00" + "0001" + "0002" + "0003" + "0004" + "0005" + "0" * 24
    assert f"{response:064x}" == typed


def test_source_status_response_and_clear():
    lichen = model.Lichen(sources=24)
    fill(lichen.allocator, 6, 2, 3)
    lichen.allocator.contexts[6].evicted = 7
    lichen.allocator.contexts[6].dropped = 8
    response = lichen.command(header(6, 6))[0]
    typed = "fc" + "00000000" + "04" + "06" + "06" + "e0" + "00" + "0007" + "0008" + "0002" + "0" * 32
    assert f"{response:064x}" == typed
    lichen.command(header(3))
    response = lichen.command(header(6, 6))[0]
    assert field(response, 175, 144) == 0


# Vectors

def test_vectors_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path)], check=True, capture_output=True)
    committed = sorted(path.name for path in (ROOT / "tb" / "vectors").glob("*.hex"))
    assert committed == sorted(path.name for path in tmp_path.glob("*.hex"))
    for name in committed:
        text = (tmp_path / name).read_text()
        assert text.startswith("// generated by model/gen_vectors.py, do not edit\n")
        assert text == (ROOT / "tb" / "vectors" / name).read_text(), name


def read_hex(name):
    lines = (ROOT / "tb" / "vectors" / name).read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


def test_vectors_replay_through_model():
    lichen = model.Lichen(sources=32)
    output = []
    for word in read_hex("rules_commands.hex"):
        output += lichen.command(word)
    streams = [[(value >> 32, value & 0xFFFFFFFF) for value in read_hex(f"rules_lane{lane}.hex")] for lane in range(4)]
    lichen.play_lanes(streams)
    for source in read_hex("rules_readouts.hex"):
        output += lichen.command(header(4, source))
    for lane in range(4):
        output += lichen.command(header(5, lane))
    for source in read_hex("rules_status.hex"):
        output += lichen.command(header(6, source))
    assert output == read_hex("rules_expected.hex")
