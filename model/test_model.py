# ----------------------------------------------------------------------------
# test_model.py  Tests of the reference model and vectors
# ----------------------------------------------------------------------------

import filecmp
import os
import random
import sys
import zlib

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
from gen_vectors import (BitWriter, compile_literals, write_dynamic_block, write_fixed_block,
                         write_stored_block)
from host_index import (LANES, MIN_OUT_LEN, ChunkItem, chunk_beats, deal, flatten, index_file,
                        pattern_packet, split_file)
from scanner_model import (BEAT_BITS, MAX_OUT_LEN, STATE_COUNT, Descriptor, HistoryChunk, Pattern,
                           Record, ScannerModel, bytes_to_beats, compare_records, decode_chunk,
                           decode_cycles, field, lane_summary, scan_track)

TOP_NAMES  = [builder.__name__[len("case_"):] for builder in gen_vectors.TOP_CASES]
LANE_NAMES = [builder.__name__[len("case_"):] for builder in gen_vectors.LANE_CASES]

# chunks that the generator breaks on purpose, by case
BROKEN = {"bad_header_len": 2, "errors": 8, "final_block": 16, "fixed_rebuild": 8, "late_release": 1}

# cases whose files are cut at set points into chunks shorter than the host index makes
SET_SPLITS = {"spanning_copies"}


# ----------------------------------------------------------------------------
# Fixtures
# ----------------------------------------------------------------------------

@pytest.fixture(scope="session")
def cases():
    built = {}
    for builder in gen_vectors.TOP_CASES + gen_vectors.LANE_CASES:
        case = builder()
        built[case.name] = case
    return built


@pytest.fixture(scope="session")
def runs(cases):
    results = {}
    for name in TOP_NAMES:
        model   = ScannerModel()
        records = model.run(cases[name].beats)
        results[name] = (model, records)
    return results


def chunk_map(case):
    mapping = {}
    for source in case.files:
        for chunk, item in zip(source.chunks, source.items):
            mapping[item.seq] = (source, chunk)
    return mapping


def plain_scan(pattern, data, state):
    # One track written out step by step, as the bench would read the records.
    matches = []
    for offset in range(len(data)):
        state = pattern.rows[data[offset]][state]
        if pattern.accepting & (1 << state):
            matches.append(offset)
    return state, matches


# ----------------------------------------------------------------------------
# Decoder against zlib
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", TOP_NAMES)
def test_decoder_matches_zlib(cases, runs, name):
    case = cases[name]
    model, _ = runs[name]
    mapping = chunk_map(case)
    for source in case.files:
        assert zlib.decompress(source.compressed, -15) == source.raw

    broken = 0
    for result in model.results:
        if result.decode.error:
            broken += 1
            continue
        source, chunk = mapping[result.descriptor.seq]
        expected = source.raw[chunk.out_start:chunk.out_start + chunk.out_len]
        assert result.decode.data == expected, f"{name} seq {result.descriptor.seq}"
    assert broken == BROKEN.get(name, 0)


@pytest.mark.parametrize("name", LANE_NAMES)
def test_lane_decoder_matches_zlib(cases, name):
    case = cases[name]
    for chunk in case.lane_chunks:
        decode = decode_chunk(chunk.descriptor, chunk.beats, chunk.history)
        if name == "lane_errors":
            continue
        if chunk.expected is None:
            assert decode.error
        else:
            assert not decode.error
            assert decode.data == chunk.expected


def test_lane_errors_flags(cases):
    errors = []
    for chunk in cases["lane_errors"].lane_chunks:
        errors.append(decode_chunk(chunk.descriptor, chunk.beats, chunk.history).error_bits)
    assert errors == [0b010, 0b001, 0b001, 0b001, 0b100, 0b010, 0b100, 0b000]


def test_lane_tracks_differ_by_start_state(cases):
    case  = cases["lane_basic"]
    chunk = case.lane_chunks[-1]
    rows  = lane_summary(decode_chunk(chunk.descriptor, chunk.beats), case.lane_pattern)
    assert len(set(rows[:case.lane_pattern.state_count])) >= 3


def test_lane_chunks_reach(cases):
    for name in LANE_NAMES:
        for chunk in cases[name].lane_chunks:
            if name == "lane_local_overlap":
                assert chunk.descriptor.back_reach > 0
            elif not chunk.history:
                assert chunk.descriptor.back_reach == 0


def test_lane_overlap_queues_local_copies(cases):
    # A local copy reading a byte that a far copy writes must wait for a fill.
    overlapping = 0
    for chunk in cases["lane_local_overlap"].lane_chunks:
        decode = decode_chunk(chunk.descriptor, chunk.beats, chunk.history)
        queued = set()
        for destination, length, distance, _ in decode.copies:
            source = destination - distance
            needed = range(source, source + min(length, distance))
            if source < 0 or any(offset in queued for offset in needed):
                overlapping += source >= 0
                queued.update(range(destination, destination + length))
    assert overlapping >= 20


def test_lane_short_copies_read_past_far_copies(cases):
    # Short copies after a far copy read only bytes past its end, so the span check leaves them local.
    near = 0
    for chunk in cases["lane_short_copies"].lane_chunks:
        decode  = decode_chunk(chunk.descriptor, chunk.beats, chunk.history)
        far_end = None
        for destination, length, distance, _ in decode.copies:
            if distance > 15:
                assert destination < distance
                far_end = destination + length
            elif far_end is not None:
                assert destination - distance >= far_end
                near += destination - far_end < 64
    assert near >= 200


# ----------------------------------------------------------------------------
# DFA
# ----------------------------------------------------------------------------

def test_scan_track_matches_plain_loop():
    rng = random.Random(30)
    for _ in range(20):
        count = rng.randint(1, STATE_COUNT)
        rows  = [[rng.randrange(count) for _ in range(STATE_COUNT)] for _ in range(256)]
        pattern = Pattern(count, rng.getrandbits(count), rows)
        data = bytes(rng.choice(b"abcdE\n,") for _ in range(rng.randint(1, 3000)))
        for start in range(count):
            track = scan_track(pattern, data, start)
            state, matches = plain_scan(pattern, data, start)
            assert track.end_state == state
            assert track.count == min(len(matches), 8191)
            assert track.first == (matches[0] if matches else 0)
            assert track.last == (matches[-1] if matches else 0)


def test_literal_dfa_finds_every_occurrence():
    rng = random.Random(31)
    for strings in (["ERROR"], ["ERROR", ",500,"], ["the ", "river"], ["aab", "ab", "b"], ["zzz", "ee", "  "]):
        pattern = compile_literals(strings)
        data = bytes(rng.choice(b"ERO,50 thervizab") for _ in range(5000))
        _, matches = plain_scan(pattern, data, 0)
        ends = sorted({start + len(text) - 1 for text in strings
                       for start in range(len(data)) if data.startswith(text.encode(), start)})
        assert matches == ends


def test_count_saturates(runs):
    _, records = runs["backref_runs"]
    assert any(Record.unpack(word).count == 8191 for word in records)


def test_pattern_packing_round_trip():
    pattern = compile_literals(["ERROR", "timeout"])
    again   = Pattern.unpack(pattern.pack())
    assert (again.state_count, again.accepting, again.rows) == (pattern.state_count, pattern.accepting, pattern.rows)


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["workload", "english", "no_flush", "odd_length", "multi_file",
                                  "backref_runs", "stored", "max_header"])
def test_stitching_matches_whole_file_scan(cases, runs, name):
    model, _ = runs[name]
    mapping  = chunk_map(cases[name])
    state    = 0
    for result in model.results:
        source, chunk = mapping[result.descriptor.seq]
        if chunk.file_start:
            state = 0
        data = source.raw[chunk.out_start:chunk.out_start + chunk.out_len]
        record = result.record
        end, matches = plain_scan(result.pattern, data, state)
        assert record.start_state == state
        assert record.end_state == end
        assert record.count == min(len(matches), 8191)
        assert record.first == (matches[0] if matches else 0)
        assert record.last == (matches[-1] if matches else 0)
        state = end


def test_odd_chunks_match_on_last_byte(runs):
    model, _ = runs["odd_length"]
    for result in model.results:
        assert result.descriptor.out_len % 2 == 1
        assert result.record.last == result.descriptor.out_len - 1


def test_error_keeps_start_state(runs):
    for name in ("errors", "bad_header_len"):
        _, records = runs[name]
        for word in records:
            record = Record.unpack(word)
            if record.bad_code or record.bad_header or record.index_error or record.no_pattern:
                assert record.end_state == record.start_state
                assert (record.count, record.first, record.last) == (0, 0, 0)


# ----------------------------------------------------------------------------
# Error flags
# ----------------------------------------------------------------------------

def single_chunk(compressed, out_len=None, **changes):
    index = index_file(compressed)
    chunk = split_file(index)[0]
    descriptor = chunk.descriptor()
    if out_len is not None:
        descriptor.out_len = out_len
    for key, value in changes.items():
        setattr(descriptor, key, value)
    return descriptor, chunk_beats(index, chunk)


def fixed_file(text=b"flags and codes, flags and codes"):
    writer = BitWriter()
    write_fixed_block(writer, list(text), True)
    return writer.finish()


def test_bad_code_symbol_286():
    writer = BitWriter()
    writer.write(1, 1)
    writer.write(1, 2)
    writer.write_code(0x30 + ord("a"), 8)
    writer.write_code(0b11000110, 8)
    descriptor = Descriptor(10, 0, 0, 0, True, 0)
    decode = decode_chunk(descriptor, bytes_to_beats(writer.finish()))
    assert decode.bad_code and decode.reason == "literal/length symbol 286"


def test_bad_code_bits_run_out():
    descriptor, beats = single_chunk(fixed_file(b"x" * 300))
    decode = decode_chunk(descriptor, beats[:-1])
    assert decode.bad_code and decode.reason == "bits ran out"


def test_bad_code_final_block_ends_early():
    descriptor, beats = single_chunk(fixed_file(b"short"))
    descriptor.out_len = 6
    decode = decode_chunk(descriptor, beats)
    assert decode.bad_code


def test_out_len_stops_decoding():
    descriptor, beats = single_chunk(fixed_file(b"abcdefgh" * 40))
    descriptor.out_len = 100
    decode = decode_chunk(descriptor, beats)
    assert not decode.error and decode.data == (b"abcdefgh" * 40)[:100]


@pytest.mark.parametrize("position,value,width,reason", [
    (1, 0b11, 2, "block type 3"),
    (17, 0b001001001, 9, "code_length code over-subscribed"),
    (3, 0b11111, 5, "more than 286 literal/length or 30 distance codes"),
])
def test_bad_header_dynamic(position, value, width, reason):
    writer = BitWriter()
    write_dynamic_block(writer, list(b"dynamic header test " * 20), True)
    descriptor, beats = single_chunk(writer.finish())
    gen_vectors.overwrite_bits(beats, position, value, width)
    decode = decode_chunk(descriptor, beats)
    assert decode.bad_header and decode.reason == reason


def test_bad_header_stored_length():
    writer = BitWriter()
    write_stored_block(writer, b"stored bytes", True)
    descriptor, beats = single_chunk(writer.finish())
    beats[0] ^= 1 << 30
    decode = decode_chunk(descriptor, beats)
    assert decode.bad_header


def test_bad_header_code_length_code_incomplete():
    writer = BitWriter()
    write_dynamic_block(writer, list(b"incomplete " * 30), True)
    descriptor, beats = single_chunk(writer.finish())
    gen_vectors.overwrite_bits(beats, 17, 0b001000000, 9)
    gen_vectors.overwrite_bits(beats, 26, 0, 3 * 16)
    decode = decode_chunk(descriptor, beats)
    assert decode.bad_header and decode.reason == "code-length code incomplete"


def test_carried_header_longer_than_stated(cases):
    english = cases["english"].files[0]
    chunk   = english.chunks[3]
    beats   = chunk_beats(english.index, chunk)
    history = [HistoryChunk(english.raw[other.out_start:other.out_start + other.out_len], True)
               for other in english.chunks[:3]]
    descriptor = chunk.descriptor()
    assert not decode_chunk(descriptor, beats, history).error
    descriptor.hdr_bits -= 1
    decode = decode_chunk(descriptor, beats, history)
    assert decode.bad_header and decode.reason == "carried header longer than hdr_bits"


def test_index_error_reach_and_file_start(cases):
    english = cases["english"].files[0]
    chunk   = english.chunks[4]
    beats   = chunk_beats(english.index, chunk)
    history = [HistoryChunk(english.raw[other.out_start:other.out_start + other.out_len], True)
               for other in english.chunks[:4]]
    descriptor = chunk.descriptor()
    reaches = [reach for _, _, _, reach in decode_chunk(descriptor, beats, history).copies]
    assert max(reaches) == descriptor.back_reach

    descriptor.back_reach -= 1
    assert decode_chunk(descriptor, beats, history).index_error
    descriptor.back_reach += 1
    descriptor.file_start = True
    assert decode_chunk(descriptor, beats, history).index_error


def test_error_reasons_in_errors_case(runs):
    model, _ = runs["errors"]
    flags = {}
    for result in model.results:
        record = result.record
        flags[record.seq] = "".join(letter for letter, flag in zip(
            "PIBH", (record.no_pattern, record.index_error, record.bad_code, record.bad_header)) if flag)
    assert list(flags.values()) == ["P", "P", "", "B", "B", "", "H", "H", "", "H", "", "", "", "I", "I", "", "B"]


def test_fixed_rebuild_faults_in_code_lengths(runs):
    model, _ = runs["fixed_rebuild"]
    reasons = [result.decode.reason for result in model.results]
    assert reasons[:8] == ["repeat with no previous length"] + ["code lengths overrun"] * 7
    assert reasons[8:] == [""] * 8
    assert [result.descriptor.seq % LANES for result in model.results] == list(range(LANES)) * 2


def test_no_pattern_then_loaded():
    raw = b"no pattern loaded yet " * 50
    compressed = zlib.compress(raw)[2:-4]
    descriptor, beats = single_chunk(compressed)
    items = [ChunkItem(0, descriptor, beats)]
    second = Descriptor(**{**descriptor.__dict__, "seq": 1})
    items += [pattern_packet(compile_literals(["loaded"]).pack()), ChunkItem(1, second, beats)]
    records = [Record.unpack(word) for word in ScannerModel().run(flatten(deal(items)))]
    assert [record.no_pattern for record in records] == [True, False]
    assert records[1].count == 50


# ----------------------------------------------------------------------------
# Dealing and order errors
# ----------------------------------------------------------------------------

def test_order_errors(cases):
    case = cases["order"]
    records = ScannerModel().run(case.beats)
    legal   = ScannerModel().run(flatten(case.legal))
    errors  = sorted(Record.unpack(word).seq for word in records if field(word, 50, 1))
    assert errors == sorted(seq & 0xFFF for seq in case.order_errors)
    assert [word for word in records if not field(word, 50, 1)] == legal
    assert not any(field(word, 50, 1) for word in legal)


@pytest.mark.parametrize("name", [name for name in TOP_NAMES if name != "order"])
def test_legal_dealing(cases, runs, name):
    _, records = runs[name]
    assert not any(field(word, 50, 1) for word in records)

    # replay the rules on the packet list
    finished  = set()
    in_flight = set()
    alone     = None
    for packet in cases[name].packets:
        if packet.kind == "pattern":
            assert not in_flight
        elif packet.kind == "descriptor":
            reach = field(packet.beats[1], 57, 3)
            assert alone is None
            assert all((packet.seq - seq) & 0xFFFF < LANES for seq in in_flight)
            assert not (reach and in_flight)
            in_flight.add(packet.seq)
            if reach:
                alone = packet.seq
        elif packet.kind == "segment":
            assert 1 <= len(packet.beats) - 1 <= 8
            assert packet.seq in in_flight
            assert alone in (None, packet.seq)
            if packet.last:
                in_flight.discard(packet.seq)
                finished.add(packet.seq)
                if alone == packet.seq:
                    alone = None
    assert not in_flight


@pytest.mark.parametrize("name", TOP_NAMES)
def test_host_index_rules(cases, runs, name):
    model, _ = runs[name]
    for source in cases[name].files:
        chunks = source.chunks
        for number, chunk in enumerate(chunks):
            assert 1 <= chunk.out_len <= MAX_OUT_LEN
            if number < len(chunks) - 1 and name not in SET_SPLITS:
                assert chunk.out_len >= MIN_OUT_LEN
            assert chunk.hdr_bits <= 2316
            assert 0 <= chunk.back_reach <= 5
    for result in model.results:
        if result.decode.error:
            continue
        reaches = [reach for _, _, _, reach in result.decode.copies]
        assert max(reaches, default=0) == result.descriptor.back_reach
        assert result.descriptor.first_bit < BEAT_BITS


def test_workload_chunks(cases):
    case = cases["workload"]
    chunks = case.files[0].chunks
    assert len(chunks) >= 4 * LANES
    assert all(chunk.out_len == 8192 and chunk.back_reach == 0 and chunk.hdr_bits == 0 for chunk in chunks)


def test_special_chunks(cases):
    stored = cases["stored"].files[0].chunks
    assert any(chunk.stored_remain > chunk.out_len for chunk in stored)
    assert any(0 < chunk.stored_remain < chunk.out_len for chunk in stored)
    header = cases["max_header"].files[0].chunks
    assert max(chunk.hdr_bits for chunk in header) == 2286
    assert any(chunk.back_reach > 0 for chunk in cases["no_flush"].files[0].chunks)
    assert any(chunk.back_reach > 0 for chunk in cases["backref_runs"].files[0].chunks)


# ----------------------------------------------------------------------------
# Records and the comparison helper
# ----------------------------------------------------------------------------

def test_record_round_trip():
    record = Record(0xABC, True, False, True, False, True, 9, 3, 8191, 4097, 8191)
    assert Record.unpack(record.pack()) == record


def test_comparison_passes_on_model_output(cases, runs):
    for name in TOP_NAMES:
        _, records = runs[name]
        assert compare_records(records, list(records)) == []


def test_comparison_catches_corrupted_record(runs):
    _, records = runs["workload"]
    corrupted = list(records)
    corrupted[5] ^= 1 << 13
    problems = compare_records(records, corrupted)
    assert len(problems) == 1 and "record 5" in problems[0]
    with pytest.raises(AssertionError):
        assert compare_records(records, corrupted) == []


def test_comparison_orders(runs):
    _, records = runs["order"]
    errors = [word for word in records if field(word, 50, 1)]
    others = [word for word in records if not field(word, 50, 1)]
    assert compare_records(records, list(reversed(errors)) + others) == []
    assert compare_records(records, errors + others[1:] + others[:1]) != []
    assert compare_records(records, errors[1:] + others) != []


# ----------------------------------------------------------------------------
# Decode rate
# ----------------------------------------------------------------------------

def test_decode_cycles_rule():
    trace = [("literal", 4), ("literal", 5), ("literal", 6), ("literal", 4),
             ("length", 7), ("distance", 5), ("literal", 10), ("length", 12), ("distance", 8), ("end", 7)]
    # pair, two singles, length, distance, long literal, long length, long distance, end
    assert decode_cycles(trace) == 1 + 2 + 1 + 1 + 2 + 2 + 2 + 1
    assert decode_cycles(trace, 9, 9) == 1 + 2 + 1 + 1 + 2 + 2 + 1 + 1


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def test_vector_files_are_current(tmp_path):
    gen_vectors.main_directory(str(tmp_path))
    written = sorted(os.listdir(tmp_path))
    # The folder also holds input files of other checks, which the generator does not write
    stored  = sorted(name for name in os.listdir(gen_vectors.CASE_DIRECTORY)
                     if name.endswith((".hex", ".info")) or name == "README.rst")
    assert written == stored
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, gen_vectors.CASE_DIRECTORY, written, shallow=False)
    assert mismatch == [] and errors == []


def test_vector_files_size_and_format():
    directory = gen_vectors.CASE_DIRECTORY
    total = sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
    assert total < 20 * 1024 * 1024
    assert os.path.exists(os.path.join(directory, "README.rst"))
    for name in TOP_NAMES:
        with open(os.path.join(directory, f"{name}.stream.hex")) as handle:
            lines = handle.read().split()
        assert all(len(line) == 32 for line in lines)
        with open(os.path.join(directory, f"{name}.info")) as handle:
            words = handle.read().split()
        assert words[0:3] == ["beats", str(len(lines)), "records"]
    for name in LANE_NAMES:
        with open(os.path.join(directory, f"{name}.lane.hex")) as handle:
            assert all(len(line) == 33 for line in handle.read().split())
        with open(os.path.join(directory, f"{name}.lane_sizes.hex")) as handle:
            chunks = int(handle.read().split()[1], 16)
        with open(os.path.join(directory, f"{name}.lane_summary.hex")) as handle:
            assert len(handle.read().split()) == 16 * chunks
        with open(os.path.join(directory, f"{name}.lane_bytes.hex")) as handle:
            assert len(handle.read().split()) == 1024 * chunks
