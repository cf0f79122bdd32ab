#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py  Test vectors for the scanner benches
# ----------------------------------------------------------------------------

import argparse
import base64
import collections
import dataclasses
import heapq
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from host_index import (ChunkItem, Packet, chunk_beats, deal, descriptor_packet, flatten,
                        header_beat, index_file, pattern_packet, segment_packets, split_file)
from scanner_model import (BEAT_BITS, CODE_LENGTH_ORDER, DIST_BASE, DIST_EXTRA,
                           FIXED_DIST_LENGTHS, FIXED_LITLEN_LENGTHS, LENGTH_BASE, LENGTH_EXTRA,
                           STATE_COUNT, BitReader, Descriptor, Pattern, ScannerModel,
                           beats_to_bytes, bytes_to_beats, decode_chunk, field, fixed_codes,
                           lane_summary, reverse_bits, HistoryChunk)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ----------------------------------------------------------------------------
# Text sources
# ----------------------------------------------------------------------------

WORDS = """
the of and to in is was for on that with as by at from it his her they this which
be are were had have not but or an one all their there been has when who will more
no if out so said what up its about into than them can only other new some could time
these two may then do first any my now such like our over man me even most made after
also did many before must through back years where much your way well down should because
each just those people how too little state good very make world still own see men work
long get here between both life being under never day same another know while last might
us great old year off come since against go came right used take three river stone water
harbor bridge market village garden window morning evening winter summer valley forest
mountain island station letter paper number engine signal circuit voltage current memory
channel buffer register counter clock reset lane chunk window table symbol pattern record
quiet bright narrow heavy early late simple careful steady common modern ancient northern
walked carried opened closed followed turned watched measured counted wrote read found
held kept brought left sent built moved placed reached passed crossed filled lifted
""".split()

HOSTS  = ["web01", "web02", "web07", "db03", "cache11", "queue04", "edge09", "auth02"]
PATHS  = ["/api/v1/items", "/api/v1/users", "/api/v2/orders", "/static/app.js",
          "/health", "/api/v1/search", "/login", "/api/v2/cart"]
VERBS  = ["GET", "GET", "GET", "POST", "PUT", "DELETE"]
LEVELS = ["INFO"] * 12 + ["DEBUG"] * 4 + ["WARN"] * 2 + ["ERROR"]


def english_text(rng, size):
    parts  = []
    length = 0
    while length < size:
        words = [rng.choice(WORDS) for _ in range(rng.randint(5, 17))]
        words[0] = words[0].capitalize()
        if rng.random() < 0.3:
            words[rng.randint(1, len(words) - 1)] += ","
        sentence = " ".join(words) + rng.choice([".", ".", ".", "?", "!"])
        sentence += "\n" if rng.random() < 0.15 else " "
        parts.append(sentence)
        length += len(sentence)
    return "".join(parts).encode()[:size]


def log_records(rng, size, start=0):
    lines  = []
    length = 0
    number = start
    while length < size:
        number += 1
        host   = rng.choice(HOSTS)
        status = rng.choice([200] * 20 + [201, 204, 301, 404, 500])
        if rng.random() < 0.5:
            level = rng.choice(LEVELS)
            note  = " note=upstream timeout" if level == "ERROR" and rng.random() < 0.5 else ""
            line  = (f"t={number * 7 + rng.randint(0, 6):010d}.{rng.randint(0, 999):03d} node={host} "
                     f"level={level} op={rng.choice(VERBS)} path={rng.choice(PATHS)}/{rng.randint(1, 9999)} "
                     f"status={status} ms={rng.randint(1, 400)}{note}\n")
        else:
            line = (f"{number},{host},{rng.choice(VERBS)},{rng.choice(PATHS)},{status},"
                    f"{rng.randint(64, 65535)},{rng.randint(1, 900)}\n")
        lines.append(line)
        length += len(line)
    return "".join(lines).encode()[:size]


def base64_text(rng, size):
    raw  = bytes(rng.getrandbits(8) for _ in range(size))
    text = base64.b64encode(raw)
    return b"\n".join(text[index:index + 76] for index in range(0, len(text), 76))[:size]


# ----------------------------------------------------------------------------
# Literal-string DFA
# ----------------------------------------------------------------------------

def compile_literals(strings):
    # Aho-Corasick automaton made total over all 256 byte values.
    children  = [{}]
    accepting = [False]
    for text in strings:
        state = 0
        for value in text.encode():
            if value not in children[state]:
                children.append({})
                accepting.append(False)
                children[state][value] = len(children) - 1
            state = children[state][value]
        accepting[state] = True
    count = len(children)
    if count > STATE_COUNT:
        raise ValueError(f"{strings} needs {count} states")

    failure = [0] * count
    order   = collections.deque(children[0].values())
    while order:
        state = order.popleft()
        for value, child in children[state].items():
            fallback = failure[state]
            while fallback and value not in children[fallback]:
                fallback = failure[fallback]
            failure[child] = children[fallback].get(value, 0) if state else 0
            accepting[child] = accepting[child] or accepting[failure[child]]
            order.append(child)

    rows = [[0] * STATE_COUNT for _ in range(256)]
    for state in range(count):
        for value in range(256):
            probe = state
            while probe and value not in children[probe]:
                probe = failure[probe]
            rows[value][state] = children[probe].get(value, 0)
    mask = sum(1 << state for state in range(count) if accepting[state])
    return Pattern(count, mask, rows)


# ----------------------------------------------------------------------------
# Deflate writer
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.output      = bytearray()
        self.accumulator = 0
        self.count       = 0

    def write(self, value, width):
        self.accumulator |= value << self.count
        self.count       += width
        while self.count >= 8:
            self.output.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count       -= 8

    def write_code(self, code, length):
        self.write(reverse_bits(code, length), length)

    def align(self):
        if self.count:
            self.write(0, 8 - self.count)

    @property
    def position(self):
        return 8 * len(self.output) + self.count

    def finish(self):
        self.align()
        return bytes(self.output)


def canonical_codes(lengths):
    counts = [0] * 16
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * 16
    code = 0
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def huffman_lengths(frequencies, limit):
    frequencies = list(frequencies)
    used = [symbol for symbol, value in enumerate(frequencies) if value]
    if len(used) == 0:
        return [0] * len(frequencies)
    if len(used) == 1:
        lengths = [0] * len(frequencies)
        lengths[used[0]] = 1
        return lengths
    while True:
        heap = [(frequencies[symbol], symbol, [symbol]) for symbol in used]
        heapq.heapify(heap)
        depth = [0] * len(frequencies)
        serial = len(frequencies)
        while len(heap) > 1:
            weight_a, _, group_a = heapq.heappop(heap)
            weight_b, _, group_b = heapq.heappop(heap)
            for symbol in group_a + group_b:
                depth[symbol] += 1
            heapq.heappush(heap, (weight_a + weight_b, serial, group_a + group_b))
            serial += 1
        if max(depth) <= limit:
            return depth
        frequencies = [(value + 1) // 2 if value else 0 for value in frequencies]


def length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[index]:
            if index == 27 and length == 258:
                continue
            return 257 + index, LENGTH_EXTRA[index], length - LENGTH_BASE[index]
    raise ValueError(length)


def distance_symbol(distance):
    for index in range(len(DIST_BASE) - 1, -1, -1):
        if distance >= DIST_BASE[index]:
            return index, DIST_EXTRA[index], distance - DIST_BASE[index]
    raise ValueError(distance)


def encode_code_lengths(lengths, repeats=True):
    items = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run   = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        if not repeats:
            items.append((value, 0, 0))
            index += 1
            continue
        if value == 0 and run >= 11:
            take = min(run, 138)
            items.append((18, 7, take - 11))
        elif value == 0 and run >= 3:
            take = run
            items.append((17, 3, take - 3))
        elif value != 0 and run >= 4:
            items.append((value, 0, 0))
            take = min(run - 1, 6) + 1
            items.append((16, 2, take - 1 - 3))
        else:
            take = 1
            items.append((value, 0, 0))
        index += take
    return items


def write_tokens(writer, tokens, litlen_lengths, distance_lengths, end=True):
    litlen_codes   = canonical_codes(litlen_lengths)
    distance_codes = canonical_codes(distance_lengths)
    for token in tokens:
        if isinstance(token, int):
            writer.write_code(litlen_codes[token], litlen_lengths[token])
            continue
        length, distance = token
        symbol, extra, value = length_symbol(length)
        writer.write_code(litlen_codes[symbol], litlen_lengths[symbol])
        writer.write(value, extra)
        symbol, extra, value = distance_symbol(distance)
        writer.write_code(distance_codes[symbol], distance_lengths[symbol])
        writer.write(value, extra)
    if end:
        writer.write_code(litlen_codes[256], litlen_lengths[256])


def write_fixed_block(writer, tokens, final):
    writer.write(int(final), 1)
    writer.write(1, 2)
    write_tokens(writer, tokens, FIXED_LITLEN_LENGTHS, FIXED_DIST_LENGTHS)


def write_stored_block(writer, data, final):
    writer.write(int(final), 1)
    writer.write(0, 2)
    writer.align()
    writer.write(len(data), 16)
    writer.write(len(data) ^ 0xFFFF, 16)
    for value in data:
        writer.write(value, 8)


def token_frequencies(tokens):
    litlen   = [0] * 286
    distance = [0] * 30
    litlen[256] = 1
    for token in tokens:
        if isinstance(token, int):
            litlen[token] += 1
        else:
            litlen[length_symbol(token[0])[0]] += 1
            distance[distance_symbol(token[1])[0]] += 1
    if not any(distance):
        distance[0] = 1
    return litlen, distance


def write_dynamic_block(writer, tokens, final, litlen_lengths=None, distance_lengths=None,
                        code_lengths=None, repeats=True, end=True):
    if litlen_lengths is None:
        litlen_frequencies, distance_frequencies = token_frequencies(tokens)
        litlen_lengths   = huffman_lengths(litlen_frequencies, 15)
        distance_lengths = huffman_lengths(distance_frequencies, 15)
        while len(litlen_lengths) > 257 and litlen_lengths[-1] == 0:
            litlen_lengths = litlen_lengths[:-1]
        while len(distance_lengths) > 1 and distance_lengths[-1] == 0:
            distance_lengths = distance_lengths[:-1]

    items = encode_code_lengths(list(litlen_lengths) + list(distance_lengths), repeats)
    if code_lengths is None:
        frequencies = [0] * 19
        for symbol, _, _ in items:
            frequencies[symbol] += 1
        code_lengths = huffman_lengths(frequencies, 7)
    code_count = 19
    while code_count > 4 and code_lengths[CODE_LENGTH_ORDER[code_count - 1]] == 0:
        code_count -= 1
    codes = canonical_codes(code_lengths)

    writer.write(int(final), 1)
    writer.write(2, 2)
    writer.write(len(litlen_lengths) - 257, 5)
    writer.write(len(distance_lengths) - 1, 5)
    writer.write(code_count - 4, 4)
    for index in range(code_count):
        writer.write(code_lengths[CODE_LENGTH_ORDER[index]], 3)
    for symbol, extra, value in items:
        writer.write_code(codes[symbol], code_lengths[symbol])
        writer.write(value, extra)
    write_tokens(writer, tokens, litlen_lengths, distance_lengths, end)


def zlib_raw(data, level=9, strategy=zlib.Z_DEFAULT_STRATEGY, flush_every=None, flush_at=()):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 9, strategy)
    points     = sorted(set(flush_at) | set(range(flush_every, len(data), flush_every) if flush_every else []))
    output     = bytearray()
    position   = 0
    for point in points:
        output += compressor.compress(data[position:point])
        output += compressor.flush(zlib.Z_FULL_FLUSH)
        position = point
    output += compressor.compress(data[position:])
    output += compressor.flush(zlib.Z_FINISH)
    return bytes(output)


def file_tokens(compressed):
    index  = index_file(compressed)
    tokens = []
    for token in index.tokens:
        if token.distance:
            tokens.append((token.length, token.distance))
        else:
            tokens.append(index.output[token.out])
    return tokens, index.output


def split_tokens(tokens, sizes):
    # Splits a token list into runs of about the given output sizes.
    groups  = []
    current = []
    produced = 0
    for token in tokens:
        current.append(token)
        produced += 1 if isinstance(token, int) else token[0]
        if len(groups) < len(sizes) and produced >= sizes[len(groups)]:
            groups.append(current)
            current  = []
            produced = 0
    if current:
        groups.append(current)
    return groups


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class SourceFile:
    raw:        bytes
    compressed: bytes
    index:      object
    chunks:     list
    items:      list


@dataclasses.dataclass
class Case:
    name:         str
    packets:      list = dataclasses.field(default_factory=list)
    files:        list = dataclasses.field(default_factory=list)
    order_errors: list = dataclasses.field(default_factory=list)
    kind:         str = "top"
    lane_chunks:  list = dataclasses.field(default_factory=list)
    lane_pattern: object = None
    legal:        list = None

    @property
    def beats(self):
        return flatten(self.packets)


class StreamBuilder:
    def __init__(self, seq=0):
        self.seq   = seq
        self.items = []
        self.files = []

    def pattern(self, pattern):
        self.items.append(pattern_packet(pattern.pack()))

    def idle(self):
        self.items.append(Packet("idle", 0, [header_beat(0, 0)]))

    def add_file(self, compressed, raw=None, starts=None, sizes=None, count=None, file_start=True):
        index  = index_file(compressed)
        if raw is not None:
            assert index.output == raw
        chunks = split_file(index, starts, file_start)
        if count is not None:
            chunks = chunks[:count]
        items = []
        for chunk in chunks:
            item = ChunkItem(self.seq, chunk.descriptor(self.seq), chunk_beats(index, chunk), sizes)
            self.seq = (self.seq + 1) & 0xFFFF
            items.append(item)
            self.items.append(item)
        source = SourceFile(index.output, compressed, index, chunks, items)
        self.files.append(source)
        return source

    def packets(self):
        return deal(self.items)


def bit_position(chunk, item, file_bit):
    # Position in the chunk's beat list of a bit of the compressed file.
    return BEAT_BITS * item.descriptor.header_beats + file_bit - BEAT_BITS * (chunk.start_bit // BEAT_BITS)


def overwrite_bits(beats, position, value, width):
    data = bytearray(beats_to_bytes(beats))
    for offset in range(width):
        bit  = position + offset
        mask = 1 << (bit & 7)
        if (value >> offset) & 1:
            data[bit >> 3] |= mask
        else:
            data[bit >> 3] &= ~mask & 0xFF
    beats[:] = bytes_to_beats(bytes(data))


def flip_bit(beats, position):
    beats[position // BEAT_BITS] ^= 1 << (position % BEAT_BITS)


def build_case(name, builder):
    return Case(name, builder.packets(), builder.files)


def block_kind(index, chunk):
    return next(block.kind for block in index.blocks if block.start_bit == chunk.block_bit)


# ----------------------------------------------------------------------------
# Top-level cases
# ----------------------------------------------------------------------------

# Cases start at different seqs, so that chunks with far copies use many of the
# scheduler's table slots (seq mod 64). Cases about decoding use a permutation
# pattern, whose end state depends on every byte.

def case_workload():
    rng  = random.Random(1)
    raw  = log_records(rng, 32 * 8192)
    builder = StreamBuilder(0)
    builder.pattern(compile_literals(["ERROR", ",500,"]))
    builder.add_file(zlib_raw(raw, flush_every=8192), raw)
    return build_case("workload", builder)


def case_english():
    rng = random.Random(2)
    raw = english_text(rng, 4 * 8192 + 1500)
    builder = StreamBuilder(10)
    builder.pattern(compile_literals(["the ", "river"]))
    builder.add_file(zlib_raw(raw), raw)
    return build_case("english", builder)


def case_literal_heavy():
    rng = random.Random(3)
    raw = base64_text(rng, 4 * 8192 - 77)
    builder = StreamBuilder(16)
    builder.pattern(permutation_pattern(3, 0xFF))
    builder.add_file(zlib_raw(raw), raw)
    return build_case("literal_heavy", builder)


def case_no_flush():
    rng = random.Random(4)
    raw = log_records(rng, 5 * 8192 - 300)
    builder = StreamBuilder(20)
    builder.pattern(permutation_pattern(4, 0xFF))
    builder.add_file(zlib_raw(raw), raw)
    return build_case("no_flush", builder)


def stored_file():
    rng    = random.Random(5)
    raw    = log_records(rng, 40000)
    tokens, output = file_tokens(zlib_raw(raw))
    assert output == raw
    writer = BitWriter()
    # fixed 5000, stored 12000 (crosses the first chunk end), stored 9000
    # (holds all of the second chunk's start), dynamic rest, stored tail
    groups = split_tokens(tokens, [5000, 12000, 9000, 9000])
    position = 0
    for number, group in enumerate(groups):
        produced = sum(1 if isinstance(token, int) else token[0] for token in group)
        piece    = raw[position:position + produced]
        final    = number == len(groups) - 1
        if number == 0:
            write_fixed_block(writer, group, final)
        elif number in (1, 2):
            write_stored_block(writer, piece, False)
            if number == 2:
                write_stored_block(writer, b"", False)
        elif number == 3:
            write_dynamic_block(writer, group, final)
        else:
            write_stored_block(writer, piece, final)
        position += produced
    compressed = writer.finish()
    assert zlib.decompress(compressed, -15) == raw
    return raw, compressed


def case_stored():
    raw, compressed = stored_file()
    builder = StreamBuilder(26)
    builder.pattern(permutation_pattern(5, 0xFF))
    builder.add_file(compressed, raw)
    return build_case("stored", builder)


def case_fixed():
    rng = random.Random(6)
    raw = log_records(rng, 2 * 8192 - 999)
    builder = StreamBuilder(32)
    builder.pattern(permutation_pattern(6, 0xFF))
    builder.add_file(zlib_raw(raw, strategy=zlib.Z_FIXED), raw)
    return build_case("fixed", builder)


def max_header_file(rng, size):
    # Every literal/length and distance symbol has a code, and each code length
    # is sent alone with a 7-bit code: 3 + 14 + 19 * 3 + 316 * 7 = 2286 bits.
    raw = english_text(rng, size)
    tokens, output = file_tokens(zlib_raw(raw))
    assert output == raw
    litlen_lengths   = [8] * 226 + [9] * 60
    distance_lengths = [4] * 2 + [5] * 28
    code_lengths     = [0] * 19
    for symbol, length in ((0, 1), (1, 2), (2, 3), (3, 4), (15, 5), (4, 7), (5, 7), (8, 7), (9, 7)):
        code_lengths[symbol] = length
    writer = BitWriter()
    groups = split_tokens(tokens, [size // 2])
    for number, group in enumerate(groups):
        write_dynamic_block(writer, group, number == len(groups) - 1, litlen_lengths, distance_lengths,
                            code_lengths, repeats=False)
    compressed = writer.finish()
    assert zlib.decompress(compressed, -15) == raw
    return raw, compressed


def case_max_header():
    rng = random.Random(7)
    raw, compressed = max_header_file(rng, 2 * 8192 - 100)
    builder = StreamBuilder(37)
    builder.pattern(permutation_pattern(7, 0xFF))
    builder.add_file(compressed, raw)
    return build_case("max_header", builder)


def file_ending_in_carried_header(builder, raw, minimum=300):
    # A chunk that ends in an error is the last of its file, so no later chunk copies from it.
    compressed = zlib_raw(raw)
    chunks = split_file(index_file(compressed))
    number = next(number for number, chunk in enumerate(chunks) if chunk.hdr_bits > minimum)
    return builder.add_file(compressed, raw, count=number + 1).items[-1]


def case_bad_header_len():
    rng = random.Random(8)
    builder = StreamBuilder(40)
    builder.pattern(compile_literals(["ERROR", "the "]))

    # carried header cut to fewer beats
    target = file_ending_in_carried_header(builder, english_text(rng, 4 * 8192))
    header_beats = target.descriptor.header_beats
    target.descriptor.hdr_bits = 128 * (header_beats - 2) + 40
    target.beats = target.beats[:header_beats - 1] + target.beats[header_beats:]
    assert target.descriptor.header_beats == header_beats - 1

    # carried header one bit longer than stated
    target = file_ending_in_carried_header(builder, log_records(rng, 4 * 8192))
    target.descriptor.hdr_bits -= 1

    raw = english_text(rng, 2 * 8192)
    builder.add_file(zlib_raw(raw), raw)
    return build_case("bad_header_len", builder)


def odd_file(rng, count):
    # Full flushes at odd output positions, each flushed piece ending in the
    # pattern, so a chunk ends with a match on its last byte.
    pieces = []
    lengths = []
    for number in range(count):
        length = rng.randrange(7169, 8192, 2)
        body   = log_records(rng, length - 4, start=number * 1000)
        pieces.append(body + b"END;")
        lengths.append(length)
    raw = b"".join(pieces)
    flush_at = []
    position = 0
    for length in lengths[:-1]:
        position += length
        flush_at.append(position)
    return raw, zlib_raw(raw, flush_at=flush_at), lengths


def random_sizes(seed):
    rng = random.Random(seed)
    return lambda number: rng.randint(1, 8)


def case_odd_length():
    rng = random.Random(9)
    raw, compressed, lengths = odd_file(rng, 10)
    builder = StreamBuilder(0)
    builder.pattern(compile_literals(["END;", "ERROR"]))
    source = builder.add_file(compressed, raw, sizes=random_sizes(90))
    assert [chunk.out_len for chunk in source.chunks] == lengths
    return build_case("odd_length", builder)


def case_multi_file():
    rng = random.Random(10)
    builder = StreamBuilder(4092)
    builder.pattern(compile_literals(["river", "stone"]))
    raw = english_text(rng, 2 * 8192 - 2000)
    builder.add_file(zlib_raw(raw), raw)
    builder.idle()
    builder.pattern(permutation_pattern(10, 0xFF))
    raw = log_records(rng, 3 * 8192 + 100)
    builder.add_file(zlib_raw(raw), raw)
    raw = log_records(rng, 3 * 8192, start=500)
    builder.add_file(zlib_raw(raw, flush_every=8192), raw)
    raw = base64_text(rng, 2 * 8192 - 5)
    builder.add_file(zlib_raw(raw), raw)
    return build_case("multi_file", builder)


def fixed_distance_position(index, token):
    # Bit position of the distance code of a copy token in a fixed block.
    litlen, _ = fixed_codes()
    reader = BitReader(index.data, len(index.data) * 8, token.bit)
    symbol, _ = litlen.decode(reader)
    reader.bits(LENGTH_EXTRA[symbol - 257])
    return reader.position


def case_errors():
    rng = random.Random(11)
    builder = StreamBuilder(200)

    # no pattern yet
    raw = log_records(rng, 2 * 8192, start=100)
    builder.add_file(zlib_raw(raw, flush_every=8192), raw)
    builder.pattern(compile_literals(["ERROR"]))

    # bad codes in fixed blocks: literal/length 286, distance 30
    raw = log_records(rng, 4 * 8192, start=200)
    source = builder.add_file(zlib_raw(raw, strategy=zlib.Z_FIXED, flush_every=8192), raw)
    chunk, item = source.chunks[1], source.items[1]
    token = next(token for token in source.index.tokens if token.out >= chunk.out_start + 3000)
    overwrite_bits(item.beats, bit_position(chunk, item, token.bit), reverse_bits(0b11000110, 8), 8)
    chunk, item = source.chunks[2], source.items[2]
    token = next(token for token in source.index.tokens
                 if token.out >= chunk.out_start + 5000 and token.distance)
    position = fixed_distance_position(source.index, token)
    overwrite_bits(item.beats, bit_position(chunk, item, position), reverse_bits(0b11110, 5), 5)

    # bad headers: block type 3, over-subscribed code-length code, stored NLEN
    raw = log_records(rng, 3 * 8192, start=300)
    source = builder.add_file(zlib_raw(raw, flush_every=8192), raw)
    chunk, item = source.chunks[0], source.items[0]
    overwrite_bits(item.beats, item.descriptor.first_bit + 1, 0b11, 2)
    chunk, item = source.chunks[1], source.items[1]
    assert item.descriptor.hdr_bits == 0 and block_kind(source.index, chunk) == 2
    overwrite_bits(item.beats, item.descriptor.first_bit + 17, 0b001001001, 9)
    raw = log_records(rng, 8192 + 3000, start=350)
    writer = BitWriter()
    write_stored_block(writer, raw[:8192], False)
    write_fixed_block(writer, list(raw[8192:]), True)
    source = builder.add_file(writer.finish(), raw)
    flip_bit(source.items[0].beats, 24)

    # index errors: reach understated, and a copy before the file start
    raw = english_text(rng, 4 * 8192)
    source = builder.add_file(zlib_raw(raw), raw, count=3)
    assert source.items[2].descriptor.back_reach >= 2
    source.items[2].descriptor.back_reach -= 1
    raw = english_text(rng, 3 * 8192)
    index  = index_file(zlib_raw(raw))
    chunks = split_file(index)
    middle = chunks[1]
    middle.file_start = True
    middle.back_reach = 0
    item = ChunkItem(builder.seq, middle.descriptor(builder.seq), chunk_beats(index, middle))
    builder.seq += 1
    builder.items.append(item)
    builder.files.append(SourceFile(raw, index.data, index, [middle], [item]))

    # truncated last chunk
    raw = log_records(rng, 2 * 8192 - 3000, start=400)
    source = builder.add_file(zlib_raw(raw), raw)
    item = source.items[-1]
    item.beats = item.beats[:len(item.beats) - 3]
    return build_case("errors", builder)


class DecoderState:
    # Dealing state seen by the packet decoder, for placing broken packets.
    def __init__(self):
        self.expected  = None
        self.in_flight = set()
        self.exclusive = None

    def step(self, packet):
        if packet.kind == "descriptor":
            self.expected = (packet.seq + 1) & 0xFFFF
            self.in_flight.add(packet.seq)
            if field(packet.beats[1], 57, 3):
                self.exclusive = packet.seq
        elif packet.kind == "segment" and packet.last:
            self.in_flight.discard(packet.seq)
            if self.exclusive == packet.seq:
                self.exclusive = None


def whole_chunk(item, descriptor=None):
    descriptor = descriptor or item.descriptor
    return [descriptor_packet(item.seq, descriptor)] + segment_packets(item.seq, item.beats, item.sizes)


def find_place(packets, predicate):
    state = DecoderState()
    for position, packet in enumerate(packets):
        if predicate(state, packet):
            return position
        state.step(packet)
    raise ValueError("no place for the broken packets")


def case_order():
    rng = random.Random(12)
    builder = StreamBuilder(100)
    first_pattern = compile_literals(["ERROR"])
    builder.pattern(first_pattern)
    raw = log_records(rng, 12 * 8192, start=600)
    file_a = builder.add_file(zlib_raw(raw, flush_every=8192), raw)
    raw = english_text(rng, 4 * 8192 - 100)
    file_b = builder.add_file(zlib_raw(raw), raw)
    builder.pattern(compile_literals(["timeout"]))
    raw = log_records(rng, 3 * 8192 - 10, start=700)
    file_c = builder.add_file(zlib_raw(raw, flush_every=8192), raw)
    legal   = builder.packets()
    items   = {item.seq: item for source in (file_a, file_b, file_c) for item in source.items}
    assert [len(file_a.items), len(file_b.items), len(file_c.items)] == [12, 4, 3]
    first_c = file_c.items[0].seq
    inserts = []

    def before_descriptor(seq):
        return lambda state, packet: packet.kind == "descriptor" and packet.seq == seq

    def insert(packets, predicate):
        inserts.append((find_place(legal, predicate), packets))

    # rule 1: a descriptor out of sequence, a segment before its descriptor
    insert(whole_chunk(items[103]), before_descriptor(102))
    stray = segment_packets(105, items[105].beats)[0]
    assert not stray.last
    insert([stray], before_descriptor(105))

    # rule 2: a ninth chunk in flight
    insert(whole_chunk(items[109]), lambda state, packet: state.expected == 109 and 101 in state.in_flight)

    # rule 3: a reaching chunk before its predecessors end, a chunk inside a reaching chunk
    reaching = [item.seq for item in file_b.items if item.descriptor.back_reach > 0]
    early, held = reaching[0], reaching[1]
    insert(whole_chunk(items[early]), lambda state, packet: state.expected == early and state.in_flight)
    insert(whole_chunk(items[held + 1]),
           lambda state, packet: state.exclusive == held and packet.kind == "segment")

    # rule 4: a pattern with chunks in flight, a chunk after a pattern without file_start
    insert([pattern_packet(first_pattern.pack())], lambda state, packet: len(state.in_flight) >= 4)
    lost_start = dataclasses.replace(items[first_c].descriptor, file_start=False)
    insert(whole_chunk(items[first_c], lost_start), before_descriptor(first_c))

    # unknown packet type, idle beat with a beat count
    insert([Packet("unknown", 0x777, [header_beat(9, 0, seq=0x777)])], before_descriptor(107))
    insert([Packet("idle", 0, [header_beat(0, 3)])], before_descriptor(104))

    packets = list(legal)
    for position, insertion in sorted(inserts, key=lambda entry: entry[0], reverse=True):
        packets[position:position] = insertion

    case = Case("order", packets, builder.files, legal=legal)
    case.order_errors = sorted([103, 105, 109, early, held + 1, 0, first_c, 0x777])
    return case


def joined_block_file(raw, piece=8192):
    # Pieces compressed on their own and sent in one dynamic block, so a chunk
    # starts inside the block without reaching an earlier chunk.
    tokens = []
    for start in range(0, len(raw), piece):
        part, output = file_tokens(zlib_raw(raw[start:start + piece]))
        assert output == raw[start:start + piece]
        tokens += part
    writer = BitWriter()
    write_dynamic_block(writer, tokens, True)
    compressed = writer.finish()
    assert zlib.decompress(compressed, -15) == raw
    return compressed


def runs_tokens(rng, size):
    # Text with copies from 9,000 to 20,000 bytes back, each followed at once
    # by runs of distance 1 or 2, 5 and 8 whose sources overlap the far copy,
    # and a copy from 9 to 40 bytes back.
    tokens  = []
    output  = bytearray()

    def emit(token):
        tokens.append(token)
        if isinstance(token, int):
            output.append(token)
        else:
            for _ in range(token[0]):
                output.append(output[-token[1]])

    text = english_text(rng, size)
    for value in text[:20000]:
        emit(value)
    while len(output) < size:
        for value in text[len(output) % 40000:len(output) % 40000 + rng.randint(200, 900)]:
            emit(value)
        emit((rng.randint(12, 40), rng.randint(9000, 20000)))
        emit((rng.randint(3, 258), rng.choice([1, 2])))
        emit((rng.randint(10, 60), 5))
        emit((rng.randint(8, 80), 8))
        emit((rng.randint(10, 60), rng.randint(9, 40)))
    # a run of one byte longer than two chunks, for count saturation
    for _ in range(17000):
        emit(ord("z"))
    for _ in range(20):
        emit((258, 1))
    for value in b" end of runs\n":
        emit(value)
    return tokens, bytes(output)


def runs_file(seed, size):
    rng = random.Random(seed)
    tokens, raw = runs_tokens(rng, size)
    writer = BitWriter()
    groups = split_tokens(tokens, [12000, 12000, 12000, 12000, 12000])
    for number, group in enumerate(groups):
        write_dynamic_block(writer, group, number == len(groups) - 1)
    compressed = writer.finish()
    assert zlib.decompress(compressed, -15) == raw
    return raw, compressed


def case_backref_runs():
    raw, compressed = runs_file(13, 7 * 8192)
    builder = StreamBuilder(52)
    builder.pattern(compile_literals(["zzz", "ee", "  "]))
    builder.add_file(compressed, raw)
    return build_case("backref_runs", builder)


def run_piece(rng, size):
    # A short random period repeated by copies of 258, decoded far faster than it is scanned
    period = rng.randint(9, 31)
    tokens = [rng.randrange(256) for _ in range(period)]
    produced = period
    while produced < size:
        length = min(258, size - produced)
        tokens.append((length, period))
        produced += length
    return tokens


def short_copy_piece(rng, size):
    # Literals from a small alphabet and copies of 3 to 10 bytes from 9 to 23
    # bytes back, so that most copies read words that are still being written
    tokens = [rng.choice(b"abcdefgh") for _ in range(24)]
    produced = 24
    while produced < size:
        if rng.random() < 0.4:
            tokens.append(rng.choice(b"abcdefgh"))
            produced += 1
            continue
        length = min(rng.randint(3, 10), size - produced)
        if length < 3:
            tokens.extend(rng.choice(b"abcdefgh") for _ in range(length))
            produced += length
            continue
        tokens.append((length, rng.randint(9, 23)))
        produced += length
    return tokens


def case_buffered_copies():
    # Eight chunks that decode fast and scan slowly, then eight of short copies
    # whose window rows are still being scanned, so the copier holds its words
    # in its write buffer and takes copy sources from them
    rng    = random.Random(28)
    pieces = [run_piece(rng, 8192) for _ in range(8)] + [short_copy_piece(rng, 8192) for _ in range(8)]
    writer = BitWriter()
    for number, tokens in enumerate(pieces):
        write_dynamic_block(writer, tokens, number == len(pieces) - 1)
    compressed = writer.finish()
    raw        = zlib.decompress(compressed, -15)
    builder    = StreamBuilder(61)
    builder.pattern(permutation_pattern(28, 0xFF))
    source = builder.add_file(compressed, raw)
    assert [chunk.back_reach for chunk in source.chunks] == [0] * 16
    return build_case("buffered_copies", builder)


def case_final_block():
    # A final block that ends before out_len, followed by another block that
    # would complete the chunk. Eight chunks end in a fixed block and eight in
    # a stored block, so every lane takes one of each, and every record must
    # carry bad_code.
    rng     = random.Random(29)
    builder = StreamBuilder(90)
    builder.pattern(permutation_pattern(29, 0xFF))
    for number in range(16):
        first  = log_records(rng, rng.randint(100, 400))
        second = log_records(rng, 400)
        writer = BitWriter()
        if number < 8:
            write_fixed_block(writer, list(first), True)
        else:
            write_stored_block(writer, first, True)
        write_fixed_block(writer, list(second), True)
        descriptor = Descriptor(len(first) + 300, 0, 0, 0, True, 0, builder.seq)
        item = ChunkItem(builder.seq, descriptor, bytes_to_beats(writer.finish()))
        builder.seq += 1
        builder.items.append(item)
    return build_case("final_block", builder)


def case_fixed_rebuild():
    # Each lane first takes a dynamic header that fails in its code lengths, so
    # the parser stops part way through the code-length store, then a fixed
    # block whose tables must be built afresh. The faults stop the store at
    # different indices, in the literal/length and in the distance lengths.
    rng     = random.Random(30)
    builder = StreamBuilder(232)
    builder.pattern(permutation_pattern(30, 0xFF))
    code_lengths = huffman_lengths([1] * 19, 7)
    length_run   = lambda count: [(8, 0, 0)] * count
    faults = [
        (257, 1,  [(16, 2, 1)] + length_run(255)),        # repeat with no previous length
        (257, 1,  length_run(121) + [(18, 7, 127)]),      # zeros past HLIT + HDIST
        (257, 1,  length_run(200) + [(18, 7, 127)]),
        (257, 1,  length_run(255) + [(16, 2, 3)]),        # repeat past HLIT + HDIST
        (257, 30, length_run(270) + [(18, 7, 127)]),      # zeros past the distance lengths
        (257, 1,  length_run(250) + [(17, 3, 7)]),
        (257, 30, length_run(283) + [(16, 2, 3)]),        # repeat past the distance lengths
        (257, 1,  length_run(130) + [(18, 7, 127)]),
    ]
    for litlen_count, distance_count, items in faults:
        writer = BitWriter()
        write_dynamic_header(writer, True, litlen_count, distance_count, code_lengths, items)
        descriptor = Descriptor(100, 0, 0, 0, True, 0, builder.seq)
        builder.items.append(ChunkItem(builder.seq, descriptor, bytes_to_beats(writer.finish() + bytes(16))))
        builder.seq += 1
    for _ in range(len(faults)):
        raw    = log_records(rng, rng.randint(200, 700))
        writer = BitWriter()
        write_fixed_block(writer, list(raw), True)
        builder.add_file(writer.finish(), raw)
    return build_case("fixed_rebuild", builder)


def piece_file(pieces, dynamic=False):
    # One block for each token list, so every chunk starts on a block boundary.
    writer = BitWriter()
    for number, tokens in enumerate(pieces):
        final = number == len(pieces) - 1
        if dynamic:
            write_dynamic_block(writer, tokens, final)
        else:
            write_fixed_block(writer, tokens, final)
    compressed = writer.finish()
    raw = token_output([token for tokens in pieces for token in tokens])
    assert zlib.decompress(compressed, -15) == raw
    starts = [0]
    for tokens in pieces[:-1]:
        starts.append(starts[-1] + len(token_output(tokens)))
    return raw, compressed, starts


def spanning_copy_file(rng, lengths, copy_at, source_back, length):
    # Literal chunks of the given lengths, then a chunk with copy_at literals, one
    # copy whose source starts source_back bytes before the copying chunk, and a
    # literal tail. Byte 0xFF is left out, so that no byte merges the tracks.
    letters = b"abcdefghijklmnopqrstuvwxyz0123456789"
    pieces  = [[rng.choice(letters) for _ in range(size)] for size in lengths]
    copying = [rng.choice(letters) for _ in range(copy_at)]
    copying.append((length, source_back + copy_at))
    copying += [rng.choice(letters) for _ in range(10)]
    return piece_file(pieces + [copying])


def case_spanning_copies(seed=34):
    # Copies whose source starts near the end of a 300-byte chunk and runs through
    # a chunk of 1, 9 or 40 bytes into a later chunk: the copying chunk itself, or
    # a third chunk before it. Some copies are longer than their distance. A copy
    # at offset 0 whose period ends with the short chunk reads no third chunk.
    rng     = random.Random(seed)
    builder = StreamBuilder(300)
    builder.pattern(permutation_pattern(seed, 0xFF))
    variants = []
    for short in (1, 9, 40):
        tail = short // 3 + 2
        variants += [
            ([300, short], 6, 3 + short, 3 + short + 3),                   # A's end, B, C's start
            ([300, short], 6, 3 + short, 3 + short + 6 + 15),              # the same, repeating
            ([300, short], 6, 100 + short, 100 + short + 5),               # 100 bytes of A
            ([300, short], 0, 2 + short, 2 + short + 12),                  # period ending with B
            ([300, short], 2, 2 + short, 2 + short + 2 + 12),              # period into C
            ([300, short, 300], 6, 303 + short, 3 + short + 5),            # copy in D
            ([300, short, tail], 6, 3 + short + tail, 3 + short + tail + 16),  # all of a short C, repeating
        ]
    for lengths, copy_at, source_back, length in variants:
        raw, compressed, starts = spanning_copy_file(rng, lengths, copy_at, source_back, length)
        source = builder.add_file(compressed, raw, starts=starts)
        assert [chunk.out_len for chunk in source.chunks[:-1]] == lengths
        assert source.chunks[-1].back_reach == len(lengths)
    return build_case("spanning_copies", builder)


def reading_pair(rng, size):
    # A chunk of 8,192 bytes, then a chunk of short copies from it
    text   = log_records(rng, 8192)
    first, output = file_tokens(zlib_raw(text))
    assert output == text
    second   = []
    produced = 0
    while produced < size:
        if rng.random() < 0.2:
            second.append(rng.choice(b"abcdefgh"))
            produced += 1
            continue
        length = rng.randint(4, 24)
        start  = rng.randrange(8192 - length)
        second.append((length, 8192 + produced - start))
        produced += length
    return piece_file([first, second], dynamic=True)


def filler_file(builder, rng):
    raw = log_records(rng, rng.randint(150, 400))
    builder.add_file(zlib_raw(raw), raw)


def case_late_release(seed=33):
    # Chunk 0's release waits for the fills of chunk 1. Chunk 8, in the same lane,
    # ends with bad_header before it writes a word, so chunk 16 starts while the
    # releases of chunks 0 and 8 are both owed. Chunk 17 then copies from chunk 16
    # while chunk 24, again in that lane, decodes 8,000 bytes fast.
    rng     = random.Random(seed)
    start   = 136
    builder = StreamBuilder(start)
    builder.pattern(permutation_pattern(seed, 0xFF))
    for number in range(25):
        if number in (0, 16):
            raw, compressed, starts = reading_pair(rng, 2048)
            source = builder.add_file(compressed, raw, starts=starts)
            assert [chunk.back_reach for chunk in source.chunks] == [0, 1]
        elif number == 8:
            # carried fixed header (BFINAL 0, BTYPE 01) of 3 bits stated as 2
            tokens = list(log_records(rng, 500))
            writer = BitWriter()
            write_tokens(writer, tokens, FIXED_LITLEN_LENGTHS, FIXED_DIST_LENGTHS)
            descriptor = Descriptor(len(tokens), 0, 2, 0, False, 0, builder.seq)
            builder.items.append(ChunkItem(builder.seq, descriptor, [0b010] + bytes_to_beats(writer.finish())))
            builder.seq += 1
        elif number == 24:
            tokens = run_piece(rng, 8000)
            builder.add_file(dynamic_bytes(tokens), token_output(tokens))
        elif number not in (1, 17):
            filler_file(builder, rng)
    assert builder.seq == start + 25
    return build_case("late_release", builder)


# ----------------------------------------------------------------------------
# Lane-level cases
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class LaneChunk:
    descriptor: object
    beats:      list
    history:    list
    expected:   bytes


def lane_chunks(compressed, numbers, history=False, change=None):
    index  = index_file(compressed)
    chunks = split_file(index)
    picked = []
    for number in numbers:
        chunk = chunks[number]
        earlier = []
        if history:
            earlier = [HistoryChunk(index.output[other.out_start:other.out_start + other.out_len], True)
                       for other in chunks[:number]]
        lane = LaneChunk(chunk.descriptor(), chunk_beats(index, chunk), earlier,
                         index.output[chunk.out_start:chunk.out_start + chunk.out_len])
        if change:
            change(lane, index, chunk)
        picked.append(lane)
    return picked


def lane_case(name, pattern, chunks):
    case = Case(name, kind="lane")
    case.lane_pattern = pattern
    for number, chunk in enumerate(chunks):
        chunk.descriptor.seq = 8 * number
    case.lane_chunks = chunks
    return case


def case_lane_basic():
    rng = random.Random(20)
    chunks = []
    raw = log_records(rng, 3 * 8192)
    chunks += lane_chunks(zlib_raw(raw, flush_every=8192), [0, 1])
    raw = base64_text(rng, 3 * 8192)
    picked = lane_chunks(joined_block_file(raw), [1])
    assert picked[0].descriptor.back_reach == 0 and picked[0].descriptor.hdr_bits > 3
    chunks += picked
    raw = log_records(rng, 2 * 8192 - 1000)
    chunks += lane_chunks(zlib_raw(raw, strategy=zlib.Z_FIXED, flush_every=8192), [0, 1])

    # the first bytes finish a match only from some start states
    raw = b"ROR,500," + log_records(rng, 5000)
    chunks += lane_chunks(zlib_raw(raw), [0])
    return lane_case("lane_basic", compile_literals(["ERROR", ",500,"]), chunks)


def case_lane_local_overlap():
    raw, compressed = runs_file(21, 4 * 8192)
    chunks = lane_chunks(compressed, [2, 3], history=True)
    rng = random.Random(21)
    raw = log_records(rng, 3 * 8192)
    chunks += lane_chunks(zlib_raw(raw), [2], history=True)
    assert all(chunk.descriptor.back_reach > 0 for chunk in chunks)
    return lane_case("lane_local_overlap", compile_literals(["zzz", "ERROR"]), chunks)


def case_lane_odd():
    rng = random.Random(22)
    raw, compressed, lengths = odd_file(rng, 4)
    chunks = lane_chunks(compressed, [0, 1, 2, 3])
    assert [chunk.descriptor.out_len for chunk in chunks] == lengths
    return lane_case("lane_odd", compile_literals(["END;"]), chunks)


def case_lane_errors():
    rng = random.Random(23)
    raw = log_records(rng, 4 * 8192)
    compressed = zlib_raw(raw, strategy=zlib.Z_FIXED, flush_every=8192)
    index  = index_file(compressed)
    chunks = []

    def bad_symbol(lane, index, chunk):
        token = next(token for token in index.tokens if token.out >= chunk.out_start + 2000)
        position = lane_bit(lane, chunk, token.bit)
        overwrite_bits(lane.beats, position, reverse_bits(0b11000111, 8), 8)
    chunks += lane_chunks(compressed, [0], change=bad_symbol)

    def block_type(lane, index, chunk):
        overwrite_bits(lane.beats, lane.descriptor.first_bit + 1, 0b11, 2)
    chunks += lane_chunks(compressed, [1], change=block_type)

    raw = english_text(rng, 3 * 8192)
    compressed = zlib_raw(raw)

    def short_header(lane, index, chunk):
        lane.descriptor.hdr_bits  -= 7
        lane.descriptor.back_reach = 0
    picked = lane_chunks(compressed, [1], change=short_header)
    assert picked[0].descriptor.hdr_bits > 300
    chunks += picked

    def over_subscribed(lane, index, chunk):
        assert block_kind(index, chunk) == 2
        start = 0 if lane.descriptor.hdr_bits else lane.descriptor.first_bit
        overwrite_bits(lane.beats, start + 17, 0b001001001, 9)
        lane.descriptor.back_reach = 0
    chunks += lane_chunks(compressed, [2], change=over_subscribed)

    def reach_zero(lane, index, chunk):
        assert lane.descriptor.back_reach > 0
        lane.descriptor.back_reach = 0
    chunks += lane_chunks(compressed, [1], change=reach_zero)

    def truncate(lane, index, chunk):
        lane.beats = lane.beats[:-2]
    chunks += lane_chunks(zlib_raw(raw[:6000]), [0], change=truncate)

    # a reach one short, found only when the scheduler answers the queue with fill_error
    def reach_short(lane, index, chunk):
        assert lane.descriptor.back_reach >= 2
        lane.descriptor.back_reach -= 1
    chunks += lane_chunks(compressed, [2], history=True, change=reach_short)

    raw = log_records(rng, 8192)
    chunks += lane_chunks(zlib_raw(raw), [0])
    return lane_case("lane_errors", compile_literals(["ERROR", "river"]), chunks)


def shifted_beats(data, first_bit):
    # The file's bits moved up to first_bit of the first beat.
    value = int.from_bytes(data, "little") << first_bit
    return bytes_to_beats(value.to_bytes(len(data) + 16, "little"))


def own_chunk(data, out_len, expected=None, first_bit=0, beats=None, **changes):
    # A chunk that is a whole file of its own, with back_reach 0.
    descriptor = Descriptor(out_len, first_bit, 0, 0, True, 0)
    for key, value in changes.items():
        setattr(descriptor, key, value)
    if beats is None:
        beats = shifted_beats(data, first_bit)
    return LaneChunk(descriptor, beats, [], expected)


def permutation_pattern(seed, merge_value):
    # Every row but one is a permutation, so the 16 tracks stay apart for the
    # whole chunk. The row of merge_value sends every state to an accepting one.
    rng  = random.Random(seed)
    rows = []
    for _ in range(256):
        row = list(range(STATE_COUNT))
        rng.shuffle(row)
        rows.append(row)
    accepting = rng.sample(range(STATE_COUNT), 6)
    rows[merge_value] = [accepting[0]] * STATE_COUNT
    return Pattern(STATE_COUNT, sum(1 << state for state in accepting), rows)


def quiet_tail(rng, pattern, merge_value, count):
    # Random bytes that lead every track from the merged state through states that do not accept.
    state = pattern.rows[merge_value][0]
    tail  = bytearray()
    for _ in range(count):
        value = rng.choice([value for value in b"abcdefghijklmnopqrstuvwxyz"
                            if not pattern.accepting & (1 << pattern.rows[value][state])])
        tail.append(value)
        state = pattern.rows[value][state]
    return bytes(tail)


def case_lane_states():
    # The bench takes start states in turn, so each track is checked in four chunks.
    # Every chunk ends in the merge byte and a quiet tail, which puts the last match
    # of every track at an offset of residue 4, 1, 2 and 7 modulo 8 in turn.
    rng     = random.Random(24)
    pattern = permutation_pattern(24, 0xFF)
    chunks  = []
    for number in range(63):
        length = rng.randint(300, 8000) if number % 4 else rng.randint(7000, 8000)
        if number % 3 == 0:
            raw = log_records(rng, length, start=100 * number)
        elif number % 3 == 1:
            raw = english_text(rng, length)
        else:
            raw = bytes(rng.choice(b"abcdefgh01234567") for _ in range(length))
        residue = [4, 1, 2, 7][(number + number // STATE_COUNT) % 4]
        raw     = raw[:len(raw) - (len(raw) - residue) % 8] + bytes([0xFF]) + quiet_tail(rng, pattern, 0xFF, 9)
        chunks.append(own_chunk(zlib_raw(raw), len(raw), raw))

    # every byte accepting from every start state, so the count saturates
    raw = bytes([0xFF]) * 8192
    chunks.append(own_chunk(zlib_raw(raw), len(raw), raw))
    return lane_case("lane_states", pattern, chunks)


def write_dynamic_header(writer, final, litlen_count, distance_count, code_lengths, items):
    # A dynamic block header from explicit code-length symbols.
    code_count = 19
    while code_count > 4 and code_lengths[CODE_LENGTH_ORDER[code_count - 1]] == 0:
        code_count -= 1
    codes = canonical_codes(code_lengths)
    writer.write(int(final), 1)
    writer.write(2, 2)
    writer.write(litlen_count - 257, 5)
    writer.write(distance_count - 1, 5)
    writer.write(code_count - 4, 4)
    for index in range(code_count):
        writer.write(code_lengths[CODE_LENGTH_ORDER[index]], 3)
    for symbol, extra, value in items:
        writer.write_code(codes[symbol], code_lengths[symbol])
        writer.write(value, extra)


def dynamic_bytes(tokens, final=True, litlen_lengths=None, distance_lengths=None, then=None):
    writer = BitWriter()
    write_dynamic_block(writer, tokens, final and then is None, litlen_lengths, distance_lengths)
    if then is not None:
        write_fixed_block(writer, list(then), True)
    return writer.finish()


def token_output(tokens):
    output = bytearray()
    for token in tokens:
        if isinstance(token, int):
            output.append(token)
        else:
            for _ in range(token[0]):
                output.append(output[-token[1]])
    return bytes(output)


def case_lane_headers():
    rng = random.Random(25)
    chunks = []
    text = english_text(rng, 3000)

    # one distance symbol, so a single distance code of length 1
    tokens = list(text[:40])
    while len(token_output(tokens)) < 2500:
        tokens.append((rng.randint(3, 258), 3))
        tokens += list(text[rng.randrange(2000):][:rng.randint(1, 30)])
    raw = token_output(tokens)
    chunks.append(own_chunk(dynamic_bytes(tokens), len(raw), raw))

    # an empty block whose literal/length code is a single length-1 code for 256,
    # with an empty and with a single length-1 distance code
    tail = text[:700]
    chunks.append(own_chunk(dynamic_bytes([], False, [0] * 256 + [1], [0], then=tail), len(tail), tail))
    chunks.append(own_chunk(dynamic_bytes([], False, [0] * 256 + [1], [1], then=tail), len(tail), tail))

    # a short chunk, whose header is parsed after the last beat is in
    raw = b"short chunk, short chunk, short"
    chunks.append(own_chunk(dynamic_bytes(list(raw)), len(raw), raw))

    # a copy with an empty distance code
    tokens = list(b"abcdefgh") + [(10, 4)] + list(b"tail")
    lengths = [0] * 286
    for symbol in list(b"abcdefghijklmt") + [256, 264]:
        lengths[symbol] = 4
    chunks.append(own_chunk(dynamic_bytes(tokens, True, lengths, [0] * 4), 100))

    # incomplete literal/length code, incomplete distance code, over-subscribed literal/length code
    lengths = [0] * 257
    for symbol, length in ((ord("a"), 2), (ord("b"), 2), (ord("c"), 3), (256, 3)):
        lengths[symbol] = length
    chunks.append(own_chunk(dynamic_bytes(list(b"abcabc"), True, lengths, [1]), 100))
    lengths = [0] * 257
    for symbol, length in ((ord("a"), 1), (ord("b"), 2), (256, 2)):
        lengths[symbol] = length
    chunks.append(own_chunk(dynamic_bytes(list(b"abba"), True, lengths, [2, 2]), 100))
    lengths[ord("c")] = 2
    chunks.append(own_chunk(dynamic_bytes(list(b"abba"), True, lengths, [1]), 100))

    # no code for 256
    lengths = [0] * 258
    for symbol, length in ((ord("a"), 1), (257, 1)):
        lengths[symbol] = length
    writer = BitWriter()
    items = encode_code_lengths(lengths + [1])
    write_dynamic_header(writer, True, 258, 1, huffman_lengths([1] * 19, 7), items)
    chunks.append(own_chunk(writer.finish() + bytes(16), 100))

    # a repeat with no previous length, repeats past HLIT + HDIST
    code_lengths = huffman_lengths([1] * 19, 7)
    writer = BitWriter()
    write_dynamic_header(writer, True, 257, 1, code_lengths, [(16, 2, 1)] + [(8, 0, 0)] * 255)
    chunks.append(own_chunk(writer.finish() + bytes(16), 100))
    writer = BitWriter()
    write_dynamic_header(writer, True, 257, 1, code_lengths, [(18, 7, 127), (18, 7, 127), (8, 0, 0)])
    chunks.append(own_chunk(writer.finish() + bytes(16), 100))

    # HLIT above 286, HDIST above 30, incomplete code-length code
    for edits in ([(3, 0b11110, 5)], [(8, 0b11110, 5)], [(17, 0b001000000, 9), (26, 0, 48)]):
        beats = bytes_to_beats(dynamic_bytes(list(text[:500])))
        for position, value, width in edits:
            overwrite_bits(beats, position, value, width)
        chunks.append(own_chunk(b"", 500, beats=beats))

    # bits that run out in the block type, in HLIT to HCLEN, in the code-length
    # code and in the code lengths
    compressed = dynamic_bytes(list(text))
    for first_bit in (126, 120, 100):
        chunks.append(own_chunk(compressed, 3000, first_bit=first_bit, beats=shifted_beats(compressed, first_bit)[:1]))
    chunks.append(own_chunk(compressed, 3000, beats=bytes_to_beats(compressed)[:2]))

    # a single code of each length from 2 to 15, in the literal/length and in the distance code
    for length in range(2, 16):
        chunks.append(own_chunk(dynamic_bytes([], True, [0] * 256 + [length], [1]), 100))
        lengths = [0] * 257
        lengths[ord("a")] = 1
        lengths[256] = 1
        chunks.append(own_chunk(dynamic_bytes(list(b"aaaa"), True, lengths, [0, 0, length]), 100))

    # complete codes with codes of every length up to 14 or 15
    chunks.append(chain_chunk(rng, list(range(1, 14)) + [14, 14], list(range(1, 15)) + [15, 15]))
    chunks.append(chain_chunk(rng, list(range(1, 15)) + [15, 15], [1, 2, 3, 4, 5, 5]))

    # over-subscribed codes, of length 1 only and with a Kraft sum of 3, which a
    # completeness check on the low bits of the code space would take for 1
    lengths = [0] * 257
    for symbol in b"abc":
        lengths[symbol] = 1
    lengths[256] = 1
    chunks.append(own_chunk(dynamic_bytes(list(b"abc"), True, lengths, [1]), 100))
    lengths = [0] * 257
    for symbol, length in zip(list(b"abcdefg") + [256], [1] * 4 + [2] * 4):
        lengths[symbol] = length
    chunks.append(own_chunk(dynamic_bytes(list(b"abc"), True, lengths, [1]), 100))
    lengths = [0] * 258
    for symbol, length in ((ord("a"), 1), (256, 2), (257, 2)):
        lengths[symbol] = length
    chunks.append(own_chunk(dynamic_bytes(list(b"aaa"), True, lengths, [1, 1, 1]), 100))
    chunks.append(own_chunk(dynamic_bytes(list(b"aaa"), True, lengths, [1] * 4 + [2] * 4), 100))

    # the distance code that a single length-1 code leaves unused, and a distance
    # with an empty code, each followed by zero bits
    for distance_lengths, stray_bits in (([1], 1), ([0], 0)):
        writer = BitWriter()
        write_dynamic_block(writer, [ord("a")] * 20, True, lengths, distance_lengths, end=False)
        writer.write_code(canonical_codes(lengths)[257], lengths[257])
        writer.write(stray_bits, distance_lengths[0])
        chunks.append(own_chunk(writer.finish(), 100))

    # a good chunk last
    raw = text[:2000]
    chunks.append(own_chunk(zlib_raw(raw), len(raw), raw))
    return lane_case("lane_headers", compile_literals(["the ", "river", "abc"]), chunks)


def chain_chunk(rng, literal_lengths, distance_lengths):
    # Literals, copies of length 3 (symbol 257) and end of block take the
    # literal/length code lengths in random order; the distance symbols
    # 0 to len(distance_lengths) - 1 take the distance code lengths.
    values  = rng.sample(range(ord("a"), ord("z") + 1), len(literal_lengths) - 2)
    symbols = values + [256, 257]
    order   = list(literal_lengths)
    rng.shuffle(order)
    litlen_lengths = [0] * 258
    for symbol, length in zip(symbols, order):
        litlen_lengths[symbol] = length
    distances = list(distance_lengths)
    rng.shuffle(distances)

    tokens = [rng.choice(values) for _ in range(300)]
    while len(token_output(tokens)) < 4000:
        if rng.random() < 0.5:
            tokens.append(rng.choice(values))
            continue
        symbol   = rng.randrange(len(distances))
        distance = DIST_BASE[symbol] + rng.randrange(1 << DIST_EXTRA[symbol])
        if distance <= len(token_output(tokens)):
            tokens.append((3, distance))
    raw = token_output(tokens)
    return own_chunk(dynamic_bytes(tokens, True, litlen_lengths, distances), len(raw), raw)


def stored_pieces(pieces):
    # Blocks from (kind, bytes) pieces, the last one final.
    writer = BitWriter()
    for number, (kind, data) in enumerate(pieces):
        final = number == len(pieces) - 1
        if kind == "stored":
            write_stored_block(writer, data, final)
        elif kind == "fixed":
            write_fixed_block(writer, list(data), final)
        else:
            write_dynamic_block(writer, list(data), final)
    compressed = writer.finish()
    raw = b"".join(data for _, data in pieces)
    assert zlib.decompress(compressed, -15) == raw
    return raw, compressed


def case_lane_stored():
    rng = random.Random(26)
    chunks = []

    # stored blocks met in the data, a chunk starting inside one with a block
    # header after it, and a last chunk inside a final stored block
    raw, compressed = stored_pieces([("fixed", log_records(rng, 3001)), ("stored", log_records(rng, 8999)),
                                     ("stored", b""), ("dynamic", log_records(rng, 2000)),
                                     ("stored", log_records(rng, 4000))])
    chunks += lane_chunks(compressed, [0, 1, 2])

    # a chunk inside a stored block longer than itself
    raw, compressed = stored_pieces([("stored", english_text(rng, 20000)), ("fixed", english_text(rng, 1000))])
    chunks += lane_chunks(compressed, [1, 2])
    assert [chunk.descriptor.stored_remain > chunk.descriptor.out_len for chunk in chunks[3:]] == [True, False]

    # a final stored block shorter than out_len, NLEN not LEN's complement,
    # bits that run out in LEN and in the stored bytes
    raw, compressed = stored_pieces([("stored", log_records(rng, 300))])
    chunks.append(own_chunk(compressed, 400))
    beats = bytes_to_beats(compressed)
    flip_bit(beats, 30)
    chunks.append(own_chunk(b"", 300, beats=beats))
    chunks.append(own_chunk(compressed, 300, first_bit=100, beats=shifted_beats(compressed, 100)[:1]))
    chunks.append(own_chunk(compressed, 300, beats=bytes_to_beats(compressed)[:5]))

    raw = log_records(rng, 3000)
    chunks.append(own_chunk(zlib_raw(raw), len(raw), raw))
    return lane_case("lane_stored", compile_literals(["ERROR", "the "]), chunks)


def case_lane_carried_stored():
    # A carried stored header with nothing left, so a block header starts at first_bit
    rng = random.Random(27)
    chunks = []
    for first_bit in (5, 0, 77):
        writer = BitWriter()
        tail = log_records(rng, 900)
        write_fixed_block(writer, list(tail), True)
        chunk = own_chunk(writer.finish(), len(tail), tail, first_bit=first_bit, file_start=False, hdr_bits=3)
        chunk.beats = [0] + chunk.beats
        chunks.append(chunk)
    raw = log_records(rng, 3000)
    chunks.append(own_chunk(zlib_raw(raw), len(raw), raw))
    return lane_case("lane_carried_stored", compile_literals(["ERROR", "the "]), chunks)


def short_copy_tokens(rng, size):
    # Text, then far copies, each followed by 16 literals and a burst of copies
    # of 3 to 10 bytes from 1 to 15 bytes back. The burst reads only bytes after
    # the far copy, so the span check leaves it local, and it reads words that
    # the copier still holds while the far copy's words are being filled.
    tokens = []
    output = bytearray()

    def emit(token):
        tokens.append(token)
        if isinstance(token, int):
            output.append(token)
        else:
            for _ in range(token[0]):
                output.append(output[-token[1]])

    text = english_text(rng, size + 1024)
    for value in text[:8192]:
        emit(value)
    while len(output) < size:
        for value in text[len(output):len(output) + rng.randint(20, 60)]:
            emit(value)
        emit((rng.randint(20, 258), rng.randint(8200, min(len(output), 16000))))
        for value in text[len(output):len(output) + 16]:
            emit(value)
        for _ in range(rng.randint(10, 20)):
            if rng.random() < 0.2:
                emit(rng.choice(text))
            emit((rng.randint(3, 10), rng.randint(1, 15)))
    return tokens, bytes(output)


def case_lane_short_copies():
    rng = random.Random(31)
    tokens, raw = short_copy_tokens(rng, 2 * 8192 + 4000)
    writer = BitWriter()
    groups = split_tokens(tokens, [6000, 6000, 6000])
    for number, group in enumerate(groups):
        write_dynamic_block(writer, group, number == len(groups) - 1)
    compressed = writer.finish()
    assert zlib.decompress(compressed, -15) == raw
    chunks = lane_chunks(compressed, [1, 2], history=True)
    assert all(chunk.descriptor.back_reach > 0 for chunk in chunks)
    return lane_case("lane_short_copies", compile_literals(["the ", "river"]), chunks)


def inner_chunk(head, body, dynamic=False, repeats=True, first_bit=None):
    # A chunk that starts at a token inside a block that is not final. Each of head and body
    # copies only from itself, so the chunk has back_reach 0.
    tokens = file_tokens(zlib_raw(head))[0] + file_tokens(zlib_raw(body))[0]
    writer = BitWriter()
    if dynamic:
        write_dynamic_block(writer, tokens, False, repeats=repeats)
    else:
        write_fixed_block(writer, tokens, False)
    write_fixed_block(writer, [], True)
    index = index_file(writer.finish())
    chunk = split_file(index, [0, len(head)])[1]
    lane  = LaneChunk(chunk.descriptor(), chunk_beats(index, chunk), [], body)
    assert not lane.descriptor.file_start and lane.descriptor.back_reach == 0

    # data moved to another first_bit
    if first_bit is not None:
        data = (int.from_bytes(index.data, "little") >> chunk.start_bit).to_bytes(len(index.data), "little")
        lane.beats = lane.beats[:lane.descriptor.header_beats] + shifted_beats(data, first_bit)
        lane.descriptor.first_bit = first_bit
    return lane


def case_lane_release():
    # A good, B ends in its carried header before its first word, then C and D good. No chunk
    # has a dynamic header, which would hold back its first word by about 1,000 cycles.
    rng = random.Random(34)
    raw = log_records(rng, 1000)
    writer = BitWriter()
    write_stored_block(writer, raw, True)
    chunks = [own_chunk(writer.finish(), len(raw), raw)]

    bad = inner_chunk(log_records(rng, 200), log_records(rng, 2400))
    assert bad.descriptor.hdr_bits == 3 and bad.beats[0] == 0b010
    bad.descriptor.hdr_bits = 2
    bad.expected = None
    assert decode_chunk(bad.descriptor, bad.beats).error_bits == 0b001
    chunks.append(bad)

    for size in (800, 600):
        raw = log_records(rng, size)
        chunks.append(own_chunk(zlib_raw(raw, strategy=zlib.Z_FIXED), len(raw), raw))
    return lane_case("lane_release", compile_literals(["ERROR", "=404"]), chunks)


def case_lane_carried_runout():
    # A carried dynamic header of exactly 540 bits, whose segments end in its header beats
    rng  = random.Random(35)
    head = english_text(rng, 200)
    size = 1000
    while True:
        body  = english_text(random.Random(size), size)
        whole = inner_chunk(head, body, dynamic=True, repeats=False, first_bit=5)
        if whole.descriptor.hdr_bits == 540:
            break
        size += 1
        assert size < 3000

    # Segments that end after 4 or 1 of the 5 header beats run out within hdr_bits, so bad_code.
    # With hdr_bits 512 the read passes hdr_bits where the bits run out, so bad_header.
    header = whole.beats[:5]
    chunks = []
    for beats, hdr_bits in ((4, 540), (1, 540), (4, 512)):
        descriptor = Descriptor(40, 5, hdr_bits, 0, False, 0)
        chunks.append(LaneChunk(descriptor, header[:beats], [], None))
    whole.descriptor.out_len = 40
    whole.expected = body[:40]
    chunks.append(whole)
    flags = [decode_chunk(chunk.descriptor, chunk.beats).error_bits for chunk in chunks]
    assert flags == [0b010, 0b010, 0b001, 0b000]
    return lane_case("lane_carried_runout", compile_literals(["the ", "river"]), chunks)


def case_lane_carried_fixed():
    # Chunks inside a fixed or dynamic block, with a stored_remain that applies only under a
    # carried stored header
    rng = random.Random(36)
    chunks = []
    for remain in (100, 1, 7, 4096, 65535, 0):
        chunk = inner_chunk(log_records(rng, 300), log_records(rng, 1200))
        assert chunk.descriptor.hdr_bits == 3 and chunk.beats[0] == 0b010
        chunk.descriptor.stored_remain = remain
        chunks.append(chunk)
    chunk = inner_chunk(english_text(rng, 300), english_text(rng, 1200), dynamic=True)
    assert chunk.descriptor.hdr_bits > 3
    chunk.descriptor.stored_remain = 100
    chunks.append(chunk)
    return lane_case("lane_carried_fixed", compile_literals(["ERROR", "the "]), chunks)


def lane_bit(lane, chunk, file_bit):
    return BEAT_BITS * lane.descriptor.header_beats + file_bit - BEAT_BITS * (chunk.start_bit // BEAT_BITS)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

TOP_CASES = [case_workload, case_english, case_literal_heavy, case_no_flush, case_stored, case_fixed,
             case_max_header, case_bad_header_len, case_odd_length, case_multi_file, case_errors,
             case_order, case_backref_runs, case_buffered_copies, case_final_block, case_fixed_rebuild,
             case_spanning_copies, case_late_release]
LANE_CASES = [case_lane_basic, case_lane_local_overlap, case_lane_odd, case_lane_errors, case_lane_states,
              case_lane_headers, case_lane_stored, case_lane_carried_stored, case_lane_short_copies,
              case_lane_release, case_lane_carried_runout, case_lane_carried_fixed]


@dataclasses.dataclass
class TopVectors:
    stream:  list
    records: list
    bytes:   int


def top_vectors(case):
    beats   = case.beats
    model   = ScannerModel()
    records = model.run(beats)
    total   = sum(result.descriptor.out_len for result in model.results)
    return TopVectors(beats, records, total)


@dataclasses.dataclass
class LaneVectors:
    feed:      list
    summaries: list
    words:     list


def lane_vectors(case):
    feed = []
    pattern_beats = case.lane_pattern.pack()
    for number, beat in enumerate(pattern_beats):
        feed.append((2 | (int(number == len(pattern_beats) - 1) << 2), beat))
    summaries = []
    words     = []
    for chunk in case.lane_chunks:
        feed.append((0, chunk.descriptor.pack(with_seq=True)))
        for number, beat in enumerate(chunk.beats):
            feed.append((1 | (int(number == len(chunk.beats) - 1) << 2), beat))
        decode = decode_chunk(chunk.descriptor, chunk.beats, chunk.history)
        summaries.extend(lane_summary(decode, case.lane_pattern))
        padded = decode.data + bytes(8192 - len(decode.data))
        words.extend(int.from_bytes(padded[offset:offset + 8], "little") for offset in range(0, 8192, 8))
    return LaneVectors(feed, summaries, words)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(case, directory):
    if case.kind == "lane":
        vectors = lane_vectors(case)
        write_lines(os.path.join(directory, f"{case.name}.lane.hex"),
                    [f"{flags:x}{beat:032x}" for flags, beat in vectors.feed])
        write_lines(os.path.join(directory, f"{case.name}.lane_summary.hex"),
                    [f"{word:012x}" for word in vectors.summaries])
        write_lines(os.path.join(directory, f"{case.name}.lane_bytes.hex"),
                    [f"{word:016x}" for word in vectors.words])
        write_lines(os.path.join(directory, f"{case.name}.lane_sizes.hex"),
                    [f"{len(vectors.feed):x}", f"{len(case.lane_chunks):x}"])
        total = sum(chunk.descriptor.out_len for chunk in case.lane_chunks)
        return case.name, len(vectors.feed), len(case.lane_chunks), total

    vectors = top_vectors(case)
    write_lines(os.path.join(directory, f"{case.name}.stream.hex"), [f"{beat:032x}" for beat in vectors.stream])
    write_lines(os.path.join(directory, f"{case.name}.results.hex"), [f"{word:016x}" for word in vectors.records])
    write_lines(os.path.join(directory, f"{case.name}.info"),
                [f"beats {len(vectors.stream)} records {len(vectors.records)} bytes {vectors.bytes}"])
    write_lines(os.path.join(directory, f"{case.name}.sizes.hex"),
                [f"{len(vectors.stream):x}", f"{len(vectors.records):x}", f"{vectors.bytes:x}"])
    return case.name, len(vectors.stream), len(vectors.records), vectors.bytes


CONTENTS = {
    "workload":           "log and CSV records, full flush every 8,192 bytes, self-contained chunks",
    "english":            "English-like text, dynamic blocks, no flush",
    "literal_heavy":      "base64 text, few copies, literal codes too long to pair, permutation pattern",
    "no_flush":           "log and CSV records without flush, chunks sent whole, permutation pattern",
    "stored":             "stored blocks, a chunk inside one, a block across chunks, permutation pattern",
    "fixed":              "fixed-Huffman blocks, permutation pattern",
    "max_header":         "dynamic headers of 2,286 bits carried in 18 beats, permutation pattern",
    "bad_header_len":     "carried headers longer than hdr_bits",
    "odd_length":         "odd chunk lengths, match on each last byte, segments of 1 to 8 beats",
    "multi_file":         "four files, reload to a permutation pattern, seq from 4,092 across the 12-bit wrap",
    "errors":             "no pattern, bad codes, bad headers, index errors, truncated chunk",
    "order":              "each dealing rule broken once, then the chunk sent again",
    "backref_runs":       "runs of distance 1, 5 and 8 behind far copies, count saturation",
    "buffered_copies":    "fast chunks scanned slowly, then short copies from words the copier still holds",
    "final_block":        "final fixed and stored blocks that end before out_len, another block after them",
    "fixed_rebuild":      "dynamic headers that fail in their code lengths, then a fixed block in each lane",
    "spanning_copies":    "copy sources from a chunk's end through a chunk of 1, 9 or 40 bytes into a later chunk",
    "late_release":       "a bad header behind a late release in one lane, then copies from that lane's next chunk",
    "lane_basic":         "flushed, carried-header and fixed chunks, matches that depend on the start state",
    "lane_local_overlap": "far copies and local copies that read them (back_reach above 0)",
    "lane_odd":           "odd chunk lengths with a match on the last byte",
    "lane_errors":        "bad codes, bad headers, index errors, truncated chunk, then a good chunk",
    "lane_states":        "16-state permutation pattern, a chunk a file, last matches at set residues, count saturation",
    "lane_headers":       "length-1, over-subscribed and unused codes, header errors, bits that run out in a header",
    "lane_stored":        "stored blocks in the data and around chunk starts, stored block errors",
    "lane_carried_stored": "carried stored headers with nothing left, block headers at first_bit",
    "lane_short_copies":  "far copies, each followed by copies of 1 to 15 bytes back from the bytes after it",
    "lane_release":       "a bad header that ends its chunk before the first word, between good chunks",
    "lane_carried_runout": "a carried dynamic header of 540 bits whose segments end in its header beats",
    "lane_carried_fixed": "chunks inside fixed and dynamic blocks with a nonzero stored_remain",
}


def write_readme(directory, rows):
    top  = [row for row in rows if not row[0].startswith("lane_")]
    lane = [row for row in rows if row[0].startswith("lane_")]
    lines = [
        "Test vectors",
        "============",
        "",
        "The files in this folder are generated by ``model/gen_vectors.py`` from data that the",
        "generator makes itself with fixed random seeds, compressed by zlib or by the generator's",
        "own Deflate writer. They must not be edited by hand. To rebuild them, run the generator",
        "from the repository root::",
        "",
        "    python3 model/gen_vectors.py",
        "",
        "The tests in ``model/test_model.py`` fail when these files differ from the generator's",
        "output. The file formats are those of the Interface specification, section 7.",
        "",
        "1. Top-level cases",
        "------------------",
        "",
        "Each case has a stream file, a results file, an info line and a sizes file. Bytes is the",
        "sum of out_len over the chunks that get an in-order record. The cases are listed below.",
        "",
    ]
    lines += rst_table(["Case", "Beats", "Records", "Bytes", "Content"],
                       [[name, str(beats), str(records), str(total), CONTENTS[name]]
                        for name, beats, records, total in top])
    lines += [
        "",
        "2. Lane-level cases",
        "-------------------",
        "",
        "Each case has a feed file, a summary file (16 start states a chunk), a bytes file",
        "(1,024 words a chunk) and a sizes file. The cases are listed below.",
        "",
    ]
    lines += rst_table(["Case", "Beats", "Chunks", "Bytes", "Content"],
                       [[name, str(beats), str(chunks), str(total), CONTENTS[name]]
                        for name, beats, chunks, total in lane])
    write_lines(os.path.join(directory, "README.rst"), lines)


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule   = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main_directory(directory, names=()):
    os.makedirs(directory, exist_ok=True)
    rows = []
    for builder in TOP_CASES + LANE_CASES:
        name = builder.__name__[len("case_"):]
        if names and name not in names:
            continue
        rows.append(write_case(builder(), directory))
    if not names:
        write_readme(directory, rows)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Writes the scanner test vectors")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    for name, beats, count, total in main_directory(arguments.directory, arguments.cases):
        print(f"{name:<20} beats {beats:6d} records or chunks {count:3d} bytes {total:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
