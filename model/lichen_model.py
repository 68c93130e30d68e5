# Lichen reference model

import zlib
from collections import Counter, deque
from dataclasses import dataclass, field

MARKER = 0xA5C3
FRAME_WORDS = 34
RECORDS_PER_FRAME = 16
LANES = 4
BUFFER_ENTRIES = 64
FRAME_ENTRIES = 17
DESKEW_DROP_ENTRIES = 51
SEQUENCE_MODULUS = 1 << 16
SEGMENTS = 256
CLASSES = 4
CONTROL_SOURCE = 63
COUNT_MAX = 0xFFFF

KIND_EVICTION_GAP = 1
KIND_DROP_GAP = 2
KIND_END = 3
KIND_RESPONSE = 4

OPCODE_CAPTURE = 0x01
OPCODE_SOURCE_MASK = 0x02
OPCODE_CLEAR = 0x03
OPCODE_READOUT = 0x04
OPCODE_LANE_STATUS = 0x05
OPCODE_SOURCE_STATUS = 0x06

ARGUMENT_COUNTS = {
    OPCODE_CAPTURE: 0,
    OPCODE_SOURCE_MASK: 3,
    OPCODE_CLEAR: 0,
    OPCODE_READOUT: 0,
    OPCODE_LANE_STATUS: 0,
    OPCODE_SOURCE_STATUS: 0,
}


def saturating_add(count, amount=1):
    return min(count + amount, COUNT_MAX)


# Record fields

def make_record(source, klass, timestamp, payload):
    return ((source & 0x3F) << 250) | ((klass & 0x3) << 248) | ((timestamp & 0xFFFFFFFF) << 216) | (payload & ((1 << 216) - 1))


def record_source(record):
    return (record >> 250) & 0x3F


def record_class(record):
    return (record >> 248) & 0x3


def record_timestamp(record):
    return (record >> 216) & 0xFFFFFFFF


def record_kind(record):
    return (record >> 208) & 0xFF


def control_record(kind, timestamp=0, item=0):
    return (CONTROL_SOURCE << 250) | ((timestamp & 0xFFFFFFFF) << 216) | (kind << 208) | ((item & 0xFF) << 200)


def gap_record(kind, next_timestamp, source, evicted, last_timestamp):
    record = control_record(kind, next_timestamp, source)
    record |= (evicted & 0xFFFF) << 184
    record |= (last_timestamp & 0xFFFFFFFF) << 152
    return record


def end_record(source, dropped, last_timestamp, sent):
    record = control_record(KIND_END, 0, source)
    record |= (dropped & 0xFFFF) << 184
    record |= (last_timestamp & 0xFFFFFFFF) << 152
    record |= (sent & 0xFFFF) << 136
    return record


def response_record(opcode, item, flags, low_fields):
    # Place the response fields from bit 191 down
    record = control_record(KIND_RESPONSE, 0, opcode)
    record |= (item & 0xFF) << 192
    record |= (flags & 0xF) << 188
    for position, value in low_fields:
        record |= (value & 0xFFFF) << position
    return record


# Lane frame and CRC

def frame_crc(words):
    return zlib.crc32(b"".join((word & 0xFFFFFFFF).to_bytes(4, "little") for word in words))


def record_quarter(record, lane):
    return (record >> (64 * lane)) & ((1 << 64) - 1)


def build_frame(sequence, quarters):
    words = [(MARKER << 16) | (sequence % SEQUENCE_MODULUS)]
    for quarter in quarters:
        words.append(quarter & 0xFFFFFFFF)
        words.append(quarter >> 32)
    words.append(frame_crc(words))
    return words


def lane_frame(sequence, records, lane):
    return build_frame(sequence, [record_quarter(record, lane) for record in records])


def is_older(first, second):
    return (first - second) % SEQUENCE_MODULUS >= SEQUENCE_MODULUS // 2


@dataclass
class Frame:
    sequence: int
    quarters: list
    status: tuple


# Elastic buffer, counted in whole frames

class ElasticBuffer:
    def __init__(self):
        self.frames = deque()

    def free_entries(self):
        return BUFFER_ENTRIES - FRAME_ENTRIES * len(self.frames)

    def published_entries(self):
        return FRAME_ENTRIES * len(self.frames)


# Lane receiver

class LaneReceiver:
    def __init__(self, buffer):
        self.buffer = buffer
        self.reset()

    def reset(self):
        self.locked = False
        self.words = []
        self.skip = 0
        self.crc_errors = 0
        self.overflows = 0
        self.lock_losses = 0

    def status(self):
        return (self.crc_errors, self.overflows, self.lock_losses)

    def take_word(self, data):
        # Skip an overflowed frame
        if self.skip:
            self.skip -= 1
            return None

        # Look for a marker at the first word
        if not self.words:
            if data >> 16 == MARKER:
                if self.buffer.free_entries() < FRAME_ENTRIES:
                    self.overflows = saturating_add(self.overflows)
                    self.skip = FRAME_WORDS - 1
                    return None
                self.words = [data]
            elif self.locked:
                self.lock_losses = saturating_add(self.lock_losses)
                self.locked = False
            return None

        # Collect the frame
        self.words.append(data)
        if len(self.words) < FRAME_WORDS:
            return None
        words = self.words
        self.words = []

        # Check the CRC
        if frame_crc(words[:33]) != words[33]:
            if self.locked:
                self.crc_errors = saturating_add(self.crc_errors)
            return None
        self.locked = True
        quarters = [words[2 * k + 1] | (words[2 * k + 2] << 32) for k in range(RECORDS_PER_FRAME)]
        frame = Frame(words[0] & 0xFFFF, quarters, self.status())
        self.buffer.frames.append(frame)
        return frame


# Deskew

class Deskew:
    def __init__(self, buffers, sink):
        self.buffers = buffers
        self.sink = sink
        self.reset()

    def reset(self):
        self.up = [False] * LANES
        self.discards = [0] * LANES
        self.lane_status = [(0, 0, 0)] * LANES
        self.released_frames = 0
        self.discarded_frames = 0

    def clear(self):
        self.discards = [0] * LANES

    def set_up(self, lane, up):
        self.up[lane] = up
        self.align()

    def discard(self, lane):
        frame = self.buffers[lane].frames.popleft()
        self.lane_status[lane] = frame.status
        self.discards[lane] = saturating_add(self.discards[lane])
        self.discarded_frames += 1

    def align(self):
        while True:
            # Discard behind a down lane
            down = [lane for lane in range(LANES) if not self.up[lane]]
            if down:
                for lane in range(LANES):
                    if down != [lane]:
                        while self.buffers[lane].frames:
                            self.discard(lane)
                return

            # Discard from a buffer that holds three whole frames while another holds none
            empty = [lane for lane in range(LANES) if not self.buffers[lane].frames]
            if empty:
                for lane in range(LANES):
                    if self.buffers[lane].published_entries() >= DESKEW_DROP_ENTRIES:
                        self.discard(lane)
                return

            # Compare the headers
            heads = [self.buffers[lane].frames[0] for lane in range(LANES)]
            newest = heads[0].sequence
            for head in heads[1:]:
                if is_older(newest, head.sequence):
                    newest = head.sequence
            if all(head.sequence == newest for head in heads):
                for lane in range(LANES):
                    self.buffers[lane].frames.popleft()
                    self.lane_status[lane] = heads[lane].status
                self.released_frames += 1
                for k in range(RECORDS_PER_FRAME):
                    record = 0
                    for lane in range(LANES):
                        record |= heads[lane].quarters[k] << (64 * lane)
                    self.sink(record)
            else:
                for lane in range(LANES):
                    if heads[lane].sequence != newest:
                        self.discard(lane)


# Allocator

@dataclass
class Segment:
    source: int = 0
    klass: int = 0
    records: list = field(default_factory=list)
    open: bool = False
    drop_before: bool = False


@dataclass
class SourceContext:
    chain: deque = field(default_factory=deque)
    klass: int = 0
    evicted: int = 0
    dropped: int = 0
    drop_pending: bool = False


@dataclass
class Taken:
    segment: int
    records: list
    evicted: int
    drop_before: bool


class Allocator:
    def __init__(self, sources):
        self.sources = sources
        self.reset()

    def reset(self):
        self.segments = [Segment() for _ in range(SEGMENTS)]
        self.free = [True] * SEGMENTS
        self.contexts = [SourceContext() for _ in range(self.sources)]
        self.age = [dict() for _ in range(CLASSES)]
        self.capture = True
        self.enabled = [True] * self.sources
        self.bad_sources = 0
        self.walk_source = None
        self.walk_count = 0
        self.stats = Counter()

    def clear(self):
        for context in self.contexts:
            context.evicted = 0
            context.dropped = 0
        self.bad_sources = 0

    def free_segments(self):
        return sum(self.free)

    def class_segments(self, klass):
        return len(self.age[klass])

    # Store one record from the deskew
    def offer(self, record):
        source = record_source(record)
        klass = record_class(record)
        if source >= self.sources:
            self.bad_sources = saturating_add(self.bad_sources)
            return self.count("bad_source")
        context = self.contexts[source]

        # Drop when capture is off or the source is masked
        if not self.capture:
            return self.drop(context, "drop_capture")
        if not self.enabled[source]:
            return self.drop(context, "drop_masked")

        # Place the record under its chain's class, which only an empty chain takes from the record
        chain_class = context.klass if context.chain else klass
        outcome = self.place(context, source, klass, chain_class, record)
        if chain_class != klass and outcome.startswith("stored"):
            self.stats["stored_other_class"] += 1
        return outcome

    def place(self, context, source, klass, chain_class, record):
        # Fill the open tail
        if context.chain:
            newest = self.segments[context.chain[-1]]
            if newest.open and len(newest.records) == 1:
                newest.records.append(record)
                newest.open = False
                return self.count("stored_second")

        # Use a free segment
        if any(self.free):
            self.append(self.free.index(True), source, chain_class, record)
            return self.count("stored_free")

        # Evict below the record's own class, possibly this chain's head
        for lower in range(klass):
            if self.age[lower]:
                victim = next(iter(self.age[lower]))
                if self.segments[victim].source == source:
                    self.count("self_evicted")
                    if len(context.chain) == 1:
                        self.count("self_evicted_only")
                self.evict(victim)
                self.append(victim, source, chain_class, record)
                return self.count("stored_evict")

        # Drop with no lower class
        return self.drop(context, "drop_no_lower")

    def count(self, outcome):
        self.stats[outcome] += 1
        return outcome

    def drop(self, context, outcome):
        context.dropped = saturating_add(context.dropped)
        if context.chain:
            self.segments[context.chain[-1]].open = False
        context.drop_pending = True
        return self.count(outcome)

    def append(self, index, source, klass, record):
        context = self.contexts[source]
        segment = self.segments[index]
        segment.source = source
        segment.klass = klass
        segment.records = [record]
        segment.open = True
        segment.drop_before = context.drop_pending
        context.drop_pending = False
        if not context.chain:
            context.klass = klass
        context.chain.append(index)
        self.age[klass][index] = None
        self.free[index] = False

    def evict(self, index):
        segment = self.segments[index]
        context = self.contexts[segment.source]
        assert context.chain[0] == index
        context.chain.popleft()
        del self.age[segment.klass][index]
        context.evicted = saturating_add(context.evicted, len(segment.records))
        if segment.source == self.walk_source and self.walk_count:
            self.walk_count -= 1
        self.free[index] = True
        self.stats[f"evicted_class{segment.klass}"] += 1
        self.stats["evicted_records"] += len(segment.records)

    # Readout side
    def start_walk(self, source):
        self.walk_source = source
        self.walk_count = len(self.contexts[source].chain) if source < self.sources else 0

    def take(self):
        source = self.walk_source
        if self.walk_count == 0 or not self.contexts[source].chain:
            return None
        context = self.contexts[source]
        index = context.chain.popleft()
        segment = self.segments[index]
        del self.age[segment.klass][index]
        segment.open = False
        self.walk_count -= 1
        evicted = context.evicted
        context.evicted = 0
        return Taken(index, list(segment.records), evicted, segment.drop_before)

    def release(self, index):
        self.free[index] = True

    def end_walk(self):
        # Read and clear both counts in one update
        source = self.walk_source
        self.walk_source = None
        self.walk_count = 0
        if source >= self.sources:
            return 0, 0
        context = self.contexts[source]
        evicted = context.evicted
        dropped = context.dropped
        context.evicted = 0
        context.dropped = 0
        return evicted, dropped

    def source_status(self, source):
        if source >= self.sources:
            return (False, False, 0, 0, 0, 0)
        context = self.contexts[source]
        chained = bool(context.chain)
        klass = context.klass if chained else 0
        return (self.enabled[source], chained, klass, context.evicted, context.dropped, len(context.chain))


# Readout engine

class Readout:
    def __init__(self, allocator):
        self.allocator = allocator
        self.active = False

    def start(self, source):
        self.source = source
        self.last_timestamp = 0
        self.sent = 0
        self.active = True
        self.sending = None
        self.allocator.start_walk(source)

    def step(self):
        # Free the segment sent by the previous step
        if self.sending is not None:
            self.allocator.release(self.sending)
            self.sending = None
        taken = self.allocator.take()

        # End the walk, reporting evictions that no take has reported
        if taken is None:
            self.active = False
            evicted, dropped = self.allocator.end_walk()
            output = []
            if evicted:
                output.append(gap_record(KIND_EVICTION_GAP, 0, self.source, evicted, self.last_timestamp))
            output.append(end_record(self.source, dropped, self.last_timestamp, self.sent))
            return output

        # Send the gaps, then the records
        output = []
        next_timestamp = record_timestamp(taken.records[0])
        if taken.evicted:
            output.append(gap_record(KIND_EVICTION_GAP, next_timestamp, self.source, taken.evicted, self.last_timestamp))
        if taken.drop_before:
            output.append(gap_record(KIND_DROP_GAP, next_timestamp, self.source, 0, self.last_timestamp))
        output.extend(taken.records)
        self.sent += len(taken.records)
        self.last_timestamp = record_timestamp(taken.records[-1])
        self.sending = taken.segment
        return output

    def run(self, source):
        self.start(source)
        output = []
        while self.active:
            output.extend(self.step())
        return output


# Command decoder

@dataclass
class Command:
    opcode: int
    immediate: int
    arguments: list


class CommandDecoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.header = None
        self.arguments = []

    def take_word(self, word):
        # Start a packet, cutting any open one
        if word >> 31:
            opcode = (word >> 24) & 0x7F
            count = (word >> 20) & 0xF
            immediate = word & 0xFFFFF
            self.arguments = []
            if count == 0:
                self.header = None
                return self.finish(opcode, immediate, [])
            self.header = (opcode, count, immediate)
            return None

        # Collect an argument
        if self.header is None:
            return None
        opcode, count, immediate = self.header
        self.arguments.append(word)
        if len(self.arguments) < count:
            return None
        self.header = None
        return self.finish(opcode, immediate, self.arguments)

    def finish(self, opcode, immediate, arguments):
        if ARGUMENT_COUNTS.get(opcode) != len(arguments):
            return None
        return Command(opcode, immediate, list(arguments))


# Whole block

class Lichen:
    def __init__(self, sources=32):
        self.sources = sources
        self.buffers = [ElasticBuffer() for _ in range(LANES)]
        self.receivers = [LaneReceiver(buffer) for buffer in self.buffers]
        self.allocator = Allocator(sources)
        self.deskew = Deskew(self.buffers, self.allocator.offer)
        self.readout = Readout(self.allocator)
        self.decoder = CommandDecoder()
        self.events = []
        self.time = 0

    def reset_core(self):
        for lane in range(LANES):
            self.receivers[lane].reset()
            self.buffers[lane].frames.clear()
        self.deskew.reset()
        self.allocator.reset()
        self.decoder.reset()
        self.readout.active = False

    def reset_lane(self, lane):
        self.receivers[lane].reset()
        self.buffers[lane].frames.clear()
        self.deskew.lane_status[lane] = (0, 0, 0)
        self.deskew.set_up(lane, False)

    def lane_word(self, lane, data):
        receiver = self.receivers[lane]
        if receiver.words == [] and receiver.skip == 0 and data >> 16 == MARKER:
            self.events.append((self.time, lane, "marker", len(self.buffers[lane].frames)))
        was_locked = receiver.locked
        frame = receiver.take_word(data)
        if receiver.locked != was_locked:
            self.events.append((self.time, lane, "up" if receiver.locked else "down", None))
            self.deskew.up[lane] = receiver.locked
        if frame is not None:
            self.events.append((self.time, lane, "publish", frame.sequence))

    def play_lanes(self, streams):
        # Advance every lane one cycle, then align, so a lock counts before a frame of the same cycle
        length = max(len(stream) for stream in streams)
        for cycle in range(length):
            self.time = cycle
            for lane in range(LANES):
                if cycle < len(streams[lane]):
                    valid, data = streams[lane][cycle]
                    if valid:
                        self.lane_word(lane, data)
            self.deskew.align()

    def command(self, word):
        command = self.decoder.take_word(word)
        if command is None:
            return []
        opcode = command.opcode
        immediate = command.immediate

        if opcode == OPCODE_CAPTURE:
            self.allocator.capture = bool(immediate & 1)
        elif opcode == OPCODE_SOURCE_MASK:
            for source in range(self.sources):
                self.allocator.enabled[source] = bool((command.arguments[source // 16] >> (source % 16)) & 1)
        elif opcode == OPCODE_CLEAR:
            self.allocator.clear()
            self.deskew.clear()
        elif opcode == OPCODE_READOUT:
            return self.readout.run(immediate & 0x3F)
        elif opcode == OPCODE_LANE_STATUS:
            return [self.lane_status(immediate & 0x3)]
        elif opcode == OPCODE_SOURCE_STATUS:
            return [self.source_status(immediate & 0x3F)]
        return []

    def lane_status(self, lane):
        crc_errors, overflows, lock_losses = self.deskew.lane_status[lane]
        flags = (int(self.receivers[lane].locked) << 3) | (int(self.allocator.capture) << 2)
        return response_record(OPCODE_LANE_STATUS, lane, flags, [
            (160, crc_errors),
            (144, overflows),
            (128, lock_losses),
            (112, self.deskew.discards[lane]),
            (96, self.allocator.bad_sources),
        ])

    def source_status(self, source):
        enabled, chained, klass, evicted, dropped, segments = self.allocator.source_status(source)
        flags = (int(enabled) << 3) | (int(chained) << 2) | klass
        return response_record(OPCODE_SOURCE_STATUS, source, flags, [
            (160, evicted),
            (144, dropped),
            (128, segments),
        ])
