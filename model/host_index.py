# ----------------------------------------------------------------------------
# host_index.py  Host chunk index and stream dealing
# ----------------------------------------------------------------------------

import bisect
import dataclasses

from scanner_model import (BEAT_BITS, BLOCK_STORED, DIST_BASE, DIST_EXTRA, LENGTH_BASE,
                           LENGTH_EXTRA, MAX_OUT_LEN, TYPE_DESCRIPTOR, TYPE_PATTERN,
                           TYPE_SEGMENT, BitReader, Descriptor, bytes_to_beats,
                           read_block_header)

MIN_OUT_LEN      = 7168
SEGMENT_BEATS    = 8
LANES            = 8


# ----------------------------------------------------------------------------
# File index
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class IndexBlock:
    start_bit:  int
    header_end: int
    kind:       int
    final:      bool
    out_start:  int
    out_end:    int = 0
    data_bit:   int = 0


@dataclasses.dataclass
class Token:
    bit:      int
    end_bit:  int
    out:      int
    length:   int
    distance: int
    block:    int


@dataclasses.dataclass
class FileIndex:
    data:    bytes
    output:  bytes
    blocks:  list
    tokens:  list
    flushes: list


def index_file(data):
    reader  = BitReader(data, len(data) * 8)
    output  = bytearray()
    blocks  = []
    tokens  = []
    flushes = []
    while True:
        start = reader.position
        block = read_block_header(reader)
        entry = IndexBlock(start, reader.position, block.kind, block.final, len(output))
        blocks.append(entry)

        if block.kind == BLOCK_STORED:
            entry.data_bit = reader.position
            count = block.stored_left
            if count == 0:
                flushes.append(len(output))
            first = reader.position >> 3
            output.extend(data[first:first + count])
            reader.position += 8 * count
        else:
            while True:
                bit = reader.position
                symbol, _ = block.litlen.decode(reader)
                if symbol < 256:
                    tokens.append(Token(bit, reader.position, len(output), 1, 0, len(blocks) - 1))
                    output.append(symbol)
                    continue
                if symbol == 256:
                    break
                index    = symbol - 257
                length   = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
                code, _  = block.distance.decode(reader)
                distance = DIST_BASE[code] + reader.bits(DIST_EXTRA[code])
                tokens.append(Token(bit, reader.position, len(output), length, distance, len(blocks) - 1))
                for _ in range(length):
                    output.append(output[-distance])
        entry.out_end = len(output)
        if block.final:
            break
    return FileIndex(bytes(data), bytes(output), blocks, tokens, flushes)


# ----------------------------------------------------------------------------
# Chunks
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Chunk:
    out_start:     int
    out_len:       int
    start_bit:     int
    end_bit:       int
    block_bit:     int
    hdr_bits:      int
    stored_remain: int
    file_start:    bool
    back_reach:    int = 0

    def descriptor(self, seq=0):
        return Descriptor(self.out_len, self.start_bit % BEAT_BITS, self.hdr_bits,
                          self.stored_remain, self.file_start, self.back_reach, seq)


def boundaries(index):
    token_starts = [token.out for token in index.tokens]
    stored = [(block.out_start, block.out_end) for block in index.blocks
              if block.kind == BLOCK_STORED and block.out_end > block.out_start]
    return token_starts, stored


def is_boundary(position, token_starts, stored):
    spot = bisect.bisect_left(token_starts, position)
    if spot < len(token_starts) and token_starts[spot] == position:
        return True
    return any(start <= position < end for start, end in stored)


def split_points(index, max_len=MAX_OUT_LEN, min_len=MIN_OUT_LEN):
    # The longest chunk up to max_len that ends on a token boundary, except
    # that a flush point at min_len or more ends the chunk there.
    total = len(index.output)
    token_starts, stored = boundaries(index)
    starts = [0]
    while total - starts[-1] > max_len:
        start   = starts[-1]
        flushes = [point for point in index.flushes if start + min_len <= point <= start + max_len]
        if flushes:
            starts.append(max(flushes))
            continue
        end = start + max_len
        while not is_boundary(end, token_starts, stored):
            end -= 1
        starts.append(end)
    return starts


def split_file(index, starts=None, file_start=True):
    if starts is None:
        starts = split_points(index)
    total       = len(index.output)
    ends        = starts[1:] + [total]
    token_outs  = [token.out for token in index.tokens]
    chunks      = []
    for number, (start, end) in enumerate(zip(starts, ends)):
        block = next(entry for entry in index.blocks if entry.out_start <= start < entry.out_end)
        chunk = Chunk(start, end - start, 0, 0, block.start_bit, 0, 0, file_start and number == 0)

        # chunk start
        if start == block.out_start:
            chunk.start_bit = block.start_bit
        elif block.kind == BLOCK_STORED:
            chunk.start_bit     = block.data_bit + 8 * (start - block.out_start)
            chunk.hdr_bits      = 3
            chunk.stored_remain = block.out_end - start
        else:
            token = index.tokens[bisect.bisect_left(token_outs, start)]
            chunk.start_bit = token.bit
            chunk.hdr_bits  = block.header_end - block.start_bit

        # chunk end
        last = next(entry for entry in index.blocks if entry.out_start < end <= entry.out_end)
        if last.kind == BLOCK_STORED:
            chunk.end_bit = last.data_bit + 8 * (end - last.out_start)
        else:
            token = index.tokens[bisect.bisect_left(token_outs, end) - 1]
            chunk.end_bit = token.end_bit

        # back reach
        first_token = bisect.bisect_left(token_outs, start)
        last_token  = bisect.bisect_left(token_outs, end)
        for token in index.tokens[first_token:last_token]:
            source = token.out - token.distance
            if token.distance and source < start:
                reach = number - (bisect.bisect_right(starts, source) - 1)
                chunk.back_reach = max(chunk.back_reach, reach)
        chunks.append(chunk)
    return chunks


def bit_slice(data, start, count):
    value = int.from_bytes(data, "little") >> start
    return value & ((1 << count) - 1)


def chunk_beats(index, chunk):
    beats = []
    if chunk.hdr_bits:
        header = bit_slice(index.data, chunk.block_bit, chunk.hdr_bits)
        for beat in range(-(-chunk.hdr_bits // BEAT_BITS)):
            beats.append((header >> (BEAT_BITS * beat)) & ((1 << BEAT_BITS) - 1))
    first = chunk.start_bit // BEAT_BITS
    last  = -(-chunk.end_bit // BEAT_BITS)
    file_beats = bytes_to_beats(index.data[16 * first:16 * last])
    return beats + file_beats


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def header_beat(kind, beats, last=False, seq=0):
    return kind | (beats << 8) | (int(last) << 16) | ((seq & 0xFFFF) << 32)


@dataclasses.dataclass
class Packet:
    kind:  str
    seq:   int
    beats: list
    last:  bool = False


def pattern_packet(pattern_beats):
    return Packet("pattern", 0, [header_beat(TYPE_PATTERN, len(pattern_beats))] + list(pattern_beats))


def descriptor_packet(seq, descriptor):
    return Packet("descriptor", seq, [header_beat(TYPE_DESCRIPTOR, 1, seq=seq), descriptor.pack()])


def segment_packets(seq, beats, sizes=None):
    packets  = []
    position = 0
    number   = 0
    while position < len(beats):
        size = SEGMENT_BEATS if sizes is None else sizes(number)
        part = beats[position:position + size]
        position += len(part)
        number   += 1
        last = position == len(beats)
        packets.append(Packet("segment", seq, [header_beat(TYPE_SEGMENT, len(part), last, seq)] + part, last))
    return packets


# ----------------------------------------------------------------------------
# Dealing
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class ChunkItem:
    seq:        int
    descriptor: Descriptor
    beats:      list
    sizes:      object = None


def deal(items):
    # Round-robin over the chunks in flight. A chunk starts once every chunk
    # up to seq - 8 has its last segment. A chunk with back_reach > 0, and a
    # pattern, go alone after every earlier chunk is complete.
    packets   = []
    in_flight = []

    def one_round():
        for entry in list(in_flight):
            packets.append(entry[1].pop(0))
            if not entry[1]:
                in_flight.remove(entry)

    def drain():
        while in_flight:
            one_round()

    for item in items:
        if isinstance(item, Packet):
            if item.kind == "pattern":
                drain()
            packets.append(item)
            continue
        segments = segment_packets(item.seq, item.beats, item.sizes)
        if item.descriptor.back_reach > 0:
            drain()
            packets.append(descriptor_packet(item.seq, item.descriptor))
            packets.extend(segments)
            continue
        while any((item.seq - entry[0]) & 0xFFFF >= LANES for entry in in_flight):
            one_round()
        packets.append(descriptor_packet(item.seq, item.descriptor))
        in_flight.append((item.seq, segments))
        if len(in_flight) == LANES:
            one_round()
    drain()
    return packets


def flatten(packets):
    return [beat for packet in packets for beat in packet.beats]
