#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scanner_model.py  Reference model of the Deflate scanner
# ----------------------------------------------------------------------------

import argparse
import collections
import dataclasses
import os
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BEAT_BITS        = 128
MAX_OUT_LEN      = 8192
STATE_COUNT      = 16
COUNT_LIMIT      = 8191
WINDOW_CHUNKS    = 7

TYPE_IDLE        = 0
TYPE_PATTERN     = 1
TYPE_DESCRIPTOR  = 2
TYPE_SEGMENT     = 3

PATTERN_BEATS    = 129

BLOCK_STORED     = 0
BLOCK_FIXED      = 1
BLOCK_DYNAMIC    = 2

BAD_HEADER       = "bad_header"
BAD_CODE         = "bad_code"

CODE_LENGTH_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15)

LENGTH_BASE  = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
                35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DIST_BASE    = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                8193, 12289, 16385, 24577)
DIST_EXTRA   = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13)

FIXED_LITLEN_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST_LENGTHS   = [5] * 32


class DecodeError(Exception):
    def __init__(self, kind, reason):
        super().__init__(f"{kind}: {reason}")
        self.kind   = kind
        self.reason = reason


class UndefinedResult(Exception):
    pass


# ----------------------------------------------------------------------------
# Beats and bits
# ----------------------------------------------------------------------------

def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(16, "little") for beat in beats)


def bytes_to_beats(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[index:index + 16], "little") for index in range(0, len(padded), 16)]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


class BitReader:
    # Bits past `limit` belong to no carried header (bad_header); bits past
    # `available` were never sent (bad_code). The limit is checked first.
    def __init__(self, data, available, position=0, limit=None):
        self.buffer    = bytes(data) + bytes(8)
        self.available = available
        self.position  = position
        self.limit     = limit

    def check(self, end):
        if self.limit is not None and end > self.limit:
            raise DecodeError(BAD_HEADER, "carried header longer than hdr_bits")
        if end > self.available:
            raise DecodeError(BAD_CODE, "bits ran out")

    def peek(self, count):
        start = self.position >> 3
        value = int.from_bytes(self.buffer[start:start + 4], "little")
        return (value >> (self.position & 7)) & ((1 << count) - 1)

    def bits(self, count):
        if count == 0:
            return 0
        self.check(self.position + count)
        value = self.peek(count)
        self.position += count
        return value

    def align(self):
        self.position = (self.position + 7) & ~7


# ----------------------------------------------------------------------------
# Huffman codes
# ----------------------------------------------------------------------------

def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


class HuffmanCode:
    # Validity follows zlib's inflate: over-subscribed is invalid, incomplete
    # is invalid except a single code of length 1 (literal/length, distance),
    # and an empty distance code is accepted (any distance symbol is bad_code).
    def __init__(self, lengths, kind):
        self.lengths = list(lengths)
        counts = [0] * 16
        for length in self.lengths:
            counts[length] += 1
        counts[0] = 0

        left = 1
        for length in range(1, 16):
            left = left * 2 - counts[length]
            if left < 0:
                raise DecodeError(BAD_HEADER, f"{kind} code over-subscribed")
        used = sum(counts)
        if left > 0:
            if kind == "code_length":
                raise DecodeError(BAD_HEADER, "code-length code incomplete")
            single = used == 1 and counts[1] == 1
            if not (single or (kind == "distance" and used == 0)):
                raise DecodeError(BAD_HEADER, f"{kind} code incomplete")

        self.max_length = max([length for length in self.lengths if length] or [1])
        self.table      = [None] * (1 << self.max_length)
        next_code = [0] * 16
        code = 0
        for length in range(1, 16):
            code = (code + counts[length - 1]) << 1
            next_code[length] = code
        for symbol, length in enumerate(self.lengths):
            if length == 0:
                continue
            reversed_code = reverse_bits(next_code[length], length)
            next_code[length] += 1
            for fill in range(0, 1 << self.max_length, 1 << length):
                self.table[reversed_code | fill] = (symbol, length)

    def decode(self, reader):
        entry = self.table[reader.peek(self.max_length)]
        if entry is None:
            raise DecodeError(BAD_CODE, "invalid code")
        symbol, length = entry
        reader.check(reader.position + length)
        reader.position += length
        return symbol, length


FIXED_LITLEN = None
FIXED_DIST   = None


def fixed_codes():
    global FIXED_LITLEN, FIXED_DIST
    if FIXED_LITLEN is None:
        FIXED_LITLEN = HuffmanCode(FIXED_LITLEN_LENGTHS, "literal_length")
        FIXED_DIST   = HuffmanCode(FIXED_DIST_LENGTHS, "distance")
    return FIXED_LITLEN, FIXED_DIST


# ----------------------------------------------------------------------------
# Block headers
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Block:
    kind:        int
    final:       bool
    litlen:      object = None
    distance:    object = None
    stored_left: int = 0


def read_block_header(reader, carried=False):
    final = reader.bits(1) == 1
    kind  = reader.bits(2)

    if kind == 3:
        raise DecodeError(BAD_HEADER, "block type 3")

    if kind == BLOCK_STORED:
        if carried:
            return Block(BLOCK_STORED, final)
        reader.align()
        length  = reader.bits(16)
        inverse = reader.bits(16)
        if length ^ inverse != 0xFFFF:
            raise DecodeError(BAD_HEADER, "stored LEN and NLEN disagree")
        return Block(BLOCK_STORED, final, stored_left=length)

    if kind == BLOCK_FIXED:
        litlen, distance = fixed_codes()
        return Block(BLOCK_FIXED, final, litlen, distance)

    # dynamic header
    litlen_count   = reader.bits(5) + 257
    distance_count = reader.bits(5) + 1
    code_count     = reader.bits(4) + 4
    if litlen_count > 286 or distance_count > 30:
        raise DecodeError(BAD_HEADER, "more than 286 literal/length or 30 distance codes")

    code_lengths = [0] * 19
    for index in range(code_count):
        code_lengths[CODE_LENGTH_ORDER[index]] = reader.bits(3)
    code_length_code = HuffmanCode(code_lengths, "code_length")

    total   = litlen_count + distance_count
    lengths = []
    while len(lengths) < total:
        symbol, _ = code_length_code.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise DecodeError(BAD_HEADER, "repeat with no previous length")
            value  = lengths[-1]
            repeat = 3 + reader.bits(2)
        elif symbol == 17:
            value  = 0
            repeat = 3 + reader.bits(3)
        else:
            value  = 0
            repeat = 11 + reader.bits(7)
        if len(lengths) + repeat > total:
            raise DecodeError(BAD_HEADER, "code lengths overrun")
        lengths.extend([value] * repeat)

    litlen_lengths   = lengths[:litlen_count]
    distance_lengths = lengths[litlen_count:]
    if litlen_lengths[256] == 0:
        raise DecodeError(BAD_HEADER, "no end-of-block code")
    litlen   = HuffmanCode(litlen_lengths, "literal_length")
    distance = HuffmanCode(distance_lengths, "distance")
    return Block(BLOCK_DYNAMIC, final, litlen, distance)


# ----------------------------------------------------------------------------
# Chunk descriptor
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Descriptor:
    out_len:       int
    first_bit:     int
    hdr_bits:      int
    stored_remain: int
    file_start:    bool
    back_reach:    int
    seq:           int = 0

    @classmethod
    def unpack(cls, word):
        return cls(out_len       = field(word, 0, 14),
                   first_bit     = field(word, 16, 7),
                   hdr_bits      = field(word, 24, 12),
                   stored_remain = field(word, 40, 16),
                   file_start    = bool(field(word, 56, 1)),
                   back_reach    = field(word, 57, 3),
                   seq           = field(word, 112, 16))

    def pack(self, with_seq=False):
        word  = self.out_len
        word |= self.first_bit << 16
        word |= self.hdr_bits << 24
        word |= self.stored_remain << 40
        word |= int(self.file_start) << 56
        word |= self.back_reach << 57
        if with_seq:
            word |= (self.seq & 0xFFFF) << 112
        return word

    @property
    def header_beats(self):
        return -(-self.hdr_bits // BEAT_BITS)


# ----------------------------------------------------------------------------
# Chunk decode
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class HistoryChunk:
    data: bytes
    good: bool


@dataclasses.dataclass
class ChunkDecode:
    data:        bytes
    bad_header:  bool = False
    bad_code:    bool = False
    index_error: bool = False
    reason:      str = ""
    copies:      list = dataclasses.field(default_factory=list)
    trace:       list = dataclasses.field(default_factory=list)

    @property
    def error(self):
        return self.bad_header or self.bad_code or self.index_error

    @property
    def error_bits(self):
        return (int(self.index_error) << 2) | (int(self.bad_code) << 1) | int(self.bad_header)


class Window:
    # Earlier chunks of the file, nearest last, as the copies of a chunk see them.
    def __init__(self, history, file_start, back_reach):
        self.chunks     = [] if file_start else list(history[-WINDOW_CHUNKS:])
        self.back_reach = back_reach
        self.prefix     = b"".join(chunk.data for chunk in self.chunks)
        self.starts     = []
        offset = -len(self.prefix)
        for chunk in self.chunks:
            self.starts.append(offset)
            offset += len(chunk.data)

    def reach(self, source):
        if source >= 0:
            return 0
        for index in range(len(self.chunks) - 1, -1, -1):
            if source >= self.starts[index]:
                return len(self.chunks) - index
        return None

    def check_defined(self, source, count):
        for index, chunk in enumerate(self.chunks):
            start = self.starts[index]
            end   = start + len(chunk.data)
            if not chunk.good and source < end and source + count > start:
                raise UndefinedResult("copy reads bytes of a chunk that ended in an error")


def decode_chunk(descriptor, beats, history=(), trace=False):
    header_beats = descriptor.header_beats
    header_data  = beats_to_bytes(beats[:header_beats])
    data_beats   = beats[header_beats:]
    window       = Window(history, descriptor.file_start, descriptor.back_reach)
    base         = len(window.prefix)
    output       = bytearray(window.prefix)
    target       = base + descriptor.out_len
    result       = ChunkDecode(b"")
    entries      = result.trace if trace else None

    try:
        block = None
        if descriptor.hdr_bits > 0:
            header_reader = BitReader(header_data, len(header_data) * 8, 0, descriptor.hdr_bits)
            block = read_block_header(header_reader, carried=True)
            if block.kind == BLOCK_STORED:
                block.stored_left = descriptor.stored_remain

        reader = BitReader(beats_to_bytes(data_beats), len(data_beats) * BEAT_BITS, descriptor.first_bit)
        while len(output) < target:
            if block is None:
                block = read_block_header(reader)
                continue

            # stored bytes
            if block.kind == BLOCK_STORED:
                if block.stored_left == 0:
                    block = end_block(block)
                    continue
                count = min(block.stored_left, target - len(output))
                reader.check(reader.position + 8 * count)
                if reader.position & 7 == 0:
                    start = reader.position >> 3
                    output.extend(reader.buffer[start:start + count])
                    reader.position += 8 * count
                else:
                    for _ in range(count):
                        output.append(reader.bits(8))
                block.stored_left -= count
                if entries is not None:
                    entries.append(("stored", count))
                continue

            # literal, length or end of block
            symbol, code_length = block.litlen.decode(reader)
            if symbol < 256:
                output.append(symbol)
                if entries is not None:
                    entries.append(("literal", code_length))
                continue
            if symbol == 256:
                if entries is not None:
                    entries.append(("end", code_length))
                block = end_block(block)
                continue
            if symbol > 285:
                raise DecodeError(BAD_CODE, f"literal/length symbol {symbol}")
            index  = symbol - 257
            length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])

            # distance
            distance_symbol, distance_length = block.distance.decode(reader)
            if distance_symbol > 29:
                raise DecodeError(BAD_CODE, f"distance symbol {distance_symbol}")
            distance = DIST_BASE[distance_symbol] + reader.bits(DIST_EXTRA[distance_symbol])
            if entries is not None:
                entries.append(("length", code_length))
                entries.append(("distance", distance_length))

            destination = len(output) - base
            count       = min(length, target - len(output))
            source      = destination - distance
            reach       = window.reach(source)
            legal       = reach is not None and reach <= descriptor.back_reach
            result.copies.append((destination, length, distance, reach))
            if not legal:
                result.index_error = True
                output.extend(bytes(count))
                continue
            if source < 0:
                window.check_defined(source, min(count, distance))
            start = base + source
            if distance >= count:
                output.extend(output[start:start + count])
            else:
                for offset in range(count):
                    output.append(output[start + offset])

    except DecodeError as error:
        if error.kind == BAD_HEADER:
            result.bad_header = True
        else:
            result.bad_code = True
        result.reason = error.reason

    data = bytes(output[base:target])
    result.data = data + bytes(descriptor.out_len - len(data))
    return result


def end_block(block):
    if block.final:
        raise DecodeError(BAD_CODE, "final block ended before out_len")
    return None


# ----------------------------------------------------------------------------
# Pattern and DFA
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Pattern:
    state_count: int
    accepting:   int
    rows:        list

    @classmethod
    def unpack(cls, beats):
        rows = []
        for beat in beats[1:PATTERN_BEATS]:
            for half in (0, 1):
                word = field(beat, 64 * half, 64)
                rows.append([field(word, 4 * state, 4) for state in range(STATE_COUNT)])
        return cls(field(beats[0], 0, 5), field(beats[0], 16, 16), rows)

    def pack(self):
        beats = [self.state_count | (self.accepting << 16)]
        for pair in range(128):
            beat = 0
            for half in (0, 1):
                row = self.rows[2 * pair + half]
                for state in range(STATE_COUNT):
                    beat |= row[state] << (64 * half + 4 * state)
            beats.append(beat)
        return beats


@dataclasses.dataclass
class Track:
    end_state: int
    count:     int
    first:     int
    last:      int


def scan_track(pattern, data, start_state):
    rows      = pattern.rows
    accepting = pattern.accepting
    state     = start_state
    count     = 0
    first     = -1
    last      = 0
    for offset, value in enumerate(data):
        state = rows[value][state]
        if (accepting >> state) & 1:
            if first < 0:
                first = offset
            last   = offset
            count += 1
    return Track(state, min(count, COUNT_LIMIT), max(first, 0), last)


def scan_all_states(pattern, data):
    return [scan_track(pattern, data, state) for state in range(STATE_COUNT)]


# ----------------------------------------------------------------------------
# Result records
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Record:
    seq:         int
    no_pattern:  bool = False
    order_error: bool = False
    index_error: bool = False
    bad_code:    bool = False
    bad_header:  bool = False
    start_state: int = 0
    end_state:   int = 0
    count:       int = 0
    first:       int = 0
    last:        int = 0

    def pack(self):
        word  = (self.seq & 0xFFF) << 52
        word |= int(self.no_pattern) << 51
        word |= int(self.order_error) << 50
        word |= int(self.index_error) << 49
        word |= int(self.bad_code) << 48
        word |= int(self.bad_header) << 47
        word |= self.start_state << 43
        word |= self.end_state << 39
        word |= self.count << 26
        word |= self.first << 13
        word |= self.last
        return word

    @classmethod
    def unpack(cls, word):
        return cls(seq         = field(word, 52, 12),
                   no_pattern  = bool(field(word, 51, 1)),
                   order_error = bool(field(word, 50, 1)),
                   index_error = bool(field(word, 49, 1)),
                   bad_code    = bool(field(word, 48, 1)),
                   bad_header  = bool(field(word, 47, 1)),
                   start_state = field(word, 43, 4),
                   end_state   = field(word, 39, 4),
                   count       = field(word, 26, 13),
                   first       = field(word, 13, 13),
                   last        = field(word, 0, 13))


def compare_records(expected, actual):
    # Records without order_error compare in order, order-error records as a multiset.
    problems = []
    expected_ordered = [word for word in expected if not field(word, 50, 1)]
    actual_ordered   = [word for word in actual if not field(word, 50, 1)]
    for index, (want, got) in enumerate(zip(expected_ordered, actual_ordered)):
        if want != got:
            problems.append(f"record {index}: expected {want:016x} {Record.unpack(want)}, "
                            f"got {got:016x} {Record.unpack(got)}")
    if len(expected_ordered) != len(actual_ordered):
        problems.append(f"{len(expected_ordered)} in-order records expected, {len(actual_ordered)} seen")

    expected_errors = collections.Counter(word for word in expected if field(word, 50, 1))
    actual_errors   = collections.Counter(word for word in actual if field(word, 50, 1))
    for word in sorted((expected_errors - actual_errors).elements()):
        problems.append(f"order-error record {word:016x} missing")
    for word in sorted((actual_errors - expected_errors).elements()):
        problems.append(f"order-error record {word:016x} not expected")
    return problems


def pack_lane_summary(error_bits, track):
    return (error_bits << 43) | (track.end_state << 39) | (track.count << 26) | (track.first << 13) | track.last


def lane_summary(decode, pattern):
    if decode.error:
        return [pack_lane_summary(decode.error_bits, Track(state, 0, 0, 0)) for state in range(STATE_COUNT)]
    return [pack_lane_summary(0, track) for track in scan_all_states(pattern, decode.data)]


# ----------------------------------------------------------------------------
# Packet decoder and scanner
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class ChunkEntry:
    descriptor: Descriptor
    pattern:    object
    beats:      list = dataclasses.field(default_factory=list)
    complete:   bool = False
    done_at:    int = 0


@dataclasses.dataclass
class ChunkResult:
    descriptor: Descriptor
    record:     Record
    decode:     ChunkDecode
    pattern:    object


class ScannerModel:
    def __init__(self):
        self.expected      = None
        self.in_flight     = collections.OrderedDict()
        self.exclusive     = None
        self.need_start    = False
        self.pattern       = None
        self.discarding    = set()
        self.accepted      = []
        self.order_errors  = []
        self.end_state     = 0
        self.history       = []
        self.results       = []

    # packet parsing
    def run(self, beats, trace=False):
        index = 0
        while index < len(beats):
            header = beats[index]
            kind   = field(header, 0, 4)
            count  = field(header, 8, 8)
            last   = bool(field(header, 16, 1))
            seq    = field(header, 32, 16)
            if kind == TYPE_IDLE:
                index += 1
                continue
            if kind not in (TYPE_PATTERN, TYPE_DESCRIPTOR, TYPE_SEGMENT):
                self.order_error(seq, index)
                index += 1
                continue
            payload = beats[index + 1:index + 1 + count]
            if len(payload) != count:
                raise ValueError(f"beat {index}: packet runs past the end of the stream")
            if kind == TYPE_PATTERN:
                if count != PATTERN_BEATS:
                    raise ValueError(f"beat {index}: pattern packet of {count} beats")
                self.on_pattern(seq, payload, index)
            elif kind == TYPE_DESCRIPTOR:
                if count != 1:
                    raise ValueError(f"beat {index}: descriptor packet of {count} beats")
                self.on_descriptor(seq, payload[0], index)
            else:
                if not 1 <= count <= 8:
                    raise ValueError(f"beat {index}: segment packet of {count} beats")
                self.on_segment(seq, last, payload, index + count)
            index += 1 + count
        return self.finish(trace)

    def order_error(self, seq, position):
        self.order_errors.append((position, Record(seq, order_error=True)))

    def on_pattern(self, seq, payload, position):
        if self.in_flight:
            self.order_error(seq, position)
            return
        self.pattern    = Pattern.unpack(payload)
        self.need_start = True

    def on_descriptor(self, seq, word, position):
        descriptor     = Descriptor.unpack(word)
        descriptor.seq = seq
        out_of_order   = self.expected is not None and seq != self.expected
        too_early      = any((seq - other) & 0xFFFF >= 8 for other in self.in_flight)
        reach_early    = descriptor.back_reach > 0 and bool(self.in_flight)
        held           = self.exclusive is not None
        no_start       = self.need_start and not descriptor.file_start
        if out_of_order or too_early or reach_early or held or no_start:
            self.order_error(seq, position)
            self.discarding.add(seq)
            return
        if not 1 <= descriptor.out_len <= MAX_OUT_LEN:
            raise ValueError(f"seq {seq}: out_len {descriptor.out_len} outside 1..8192")
        self.expected   = (seq + 1) & 0xFFFF
        self.need_start = False
        self.discarding.discard(seq)
        entry = ChunkEntry(descriptor, self.pattern)
        self.in_flight[seq] = entry
        self.accepted.append(entry)
        if descriptor.back_reach > 0:
            self.exclusive = seq

    def on_segment(self, seq, last, payload, position):
        if seq in self.in_flight:
            entry = self.in_flight[seq]
            entry.beats.extend(payload)
            if last:
                entry.complete = True
                entry.done_at  = position
                del self.in_flight[seq]
                if self.exclusive == seq:
                    self.exclusive = None
            return
        if seq in self.discarding:
            if last:
                self.discarding.discard(seq)
            return
        self.order_error(seq, position)
        if not last:
            self.discarding.add(seq)

    # chunk order
    def finish(self, trace=False):
        ordered = []
        ready   = 0
        for entry in self.accepted:
            if not entry.complete:
                break
            ready = max(ready, entry.done_at)
            result = self.process(entry, trace)
            self.results.append(result)
            ordered.append((ready, result.record))
        merged = sorted(ordered + self.order_errors, key=lambda item: item[0])
        return [record.pack() for _, record in merged]

    def process(self, entry, trace):
        descriptor = entry.descriptor
        if descriptor.file_start:
            self.history   = []
            self.end_state = 0
        decode = decode_chunk(descriptor, entry.beats, self.history, trace)
        self.history.append(HistoryChunk(decode.data, not decode.error))
        del self.history[:-WINDOW_CHUNKS]

        start  = self.end_state
        record = Record(descriptor.seq, start_state=start, end_state=start,
                        no_pattern=entry.pattern is None, index_error=decode.index_error,
                        bad_code=decode.bad_code, bad_header=decode.bad_header)
        if not decode.error and entry.pattern is not None:
            track = scan_track(entry.pattern, decode.data, start)
            record.end_state = track.end_state
            record.count     = track.count
            record.first     = track.first
            record.last      = track.last
        self.end_state = record.end_state
        return ChunkResult(descriptor, record, decode, entry.pattern)


# ----------------------------------------------------------------------------
# Decode rate
# ----------------------------------------------------------------------------

def decode_cycles(trace, index_bits=9, distance_index_bits=6):
    # One table entry a cycle. Two literals share an entry when both codes
    # together fit the index. A code longer than its table index costs one
    # more cycle. Stored bytes go two to a cycle.
    cycles = 0
    index  = 0
    while index < len(trace):
        kind, value = trace[index]
        if kind == "stored":
            cycles += (value + 1) // 2
        elif kind == "literal":
            cycles += 1 + int(value > index_bits)
            following = trace[index + 1] if index + 1 < len(trace) else None
            if following and following[0] == "literal" and value + following[1] <= index_bits:
                index += 1
        elif kind == "distance":
            cycles += 1 + int(value > distance_index_bits)
        else:
            cycles += 1 + int(value > index_bits)
        index += 1
    return cycles


def stream_rates(beats, index_bits=9, distance_index_bits=6):
    model = ScannerModel()
    model.run(beats, trace=True)
    rates = []
    for result in model.results:
        if result.decode.error:
            continue
        cycles = decode_cycles(result.decode.trace, index_bits, distance_index_bits)
        rates.append((result.descriptor.out_len, cycles))
    return rates


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_directory():
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def check_case(name, directory):
    beats    = read_hex(os.path.join(directory, f"{name}.stream.hex"))
    expected = read_hex(os.path.join(directory, f"{name}.results.hex"))
    return compare_records(expected, ScannerModel().run(beats))


def print_rates(directory, names):
    print(f"{'case':<16} {'chunks':>6} {'bytes':>8} {'cycles':>8} {'bytes/cycle':>11} "
          f"{'worst':>6} {'over 4096':>9} {'dist 9 bits':>11}")
    for name in names:
        beats   = read_hex(os.path.join(directory, f"{name}.stream.hex"))
        rates   = stream_rates(beats)
        loose   = stream_rates(beats, 9, 9)
        total   = sum(size for size, _ in rates)
        cycles  = sum(count for _, count in rates)
        worst   = min(size / count for size, count in rates)
        over    = sum(1 for _, count in rates if count > 4096)
        relaxed = total / sum(count for _, count in loose)
        print(f"{name:<16} {len(rates):>6} {total:>8} {cycles:>8} {total / cycles:>11.2f} "
              f"{worst:>6.2f} {over:>9} {relaxed:>11.2f}")


def main():
    parser = argparse.ArgumentParser(description="Deflate scanner reference model")
    parser.add_argument("command", choices=("check", "rates"))
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--directory", default=case_directory())
    arguments = parser.parse_args()

    if arguments.command == "rates":
        print_rates(arguments.directory, arguments.cases or ["english", "literal_heavy", "workload", "no_flush"])
        return 0

    failed = 0
    for name in arguments.cases:
        problems = check_case(name, arguments.directory)
        print(f"{name}: {'pass' if not problems else 'FAIL'}")
        for problem in problems[:20]:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
