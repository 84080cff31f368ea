#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dice_model as m
from hash_cycle import HashPipeline

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def distinct_values(count, seed=1):
    return random.Random(seed).sample(range(1 << 32), count)


def status_beats(engine):
    return [m.decode_status(beat.data) for beat in engine.dictionary if beat.kind == m.KIND_STATUS]


def page_beats(engine):
    return [beat for beat in engine.dictionary if beat.kind == m.KIND_PAGE]


def output_codes(engine):
    codes = []
    for beat in engine.codes:
        codes.extend(m.unpack_lanes(beat.data, 16, m.CODES_PER_BEAT))
    return codes


# Check the expression unit

@test
def opcodes():
    minus_one = 0xFFFFFFFF
    cases = [
        (m.op("PASS"), 7, 7),
        (m.op("ADD", 2), minus_one, 1),
        (m.op("SUB", 2), 1, minus_one),
        (m.op("RSUB", 10), 3, 7),
        (m.op("SHL", 33), 1, 2),
        (m.op("SHR", 4), 0x80000000, 0x08000000),
        (m.op("SRA", 4), 0x80000000, 0xF8000000),
        (m.op("MINU", 5), minus_one, 5),
        (m.op("MAXU", 5), minus_one, minus_one),
        (m.op("MINS", 5), minus_one, minus_one),
        (m.op("MAXS", 5), minus_one, 5),
        (m.op("CMPLT", 5), minus_one, 1),
        (m.op("CMPLT", 5), 5, 0),
        (m.op("CMPEQ", 9), 9, 1),
        (m.op("CMPEQ", 9), 8, 0),
        (m.op("SELLT", 5, 77), minus_one, 77),
        (m.op("SELLT", 5, 77), 6, 6),
        (m.op("SELEQ", 9, 77), 9, 77),
        (m.op("SELEQ", 9, 77), 8, 8),
        (m.op("CMPGT", minus_one), 5, 1),
        (m.op("CMPGT", 5), minus_one, 0),
    ]
    for operation, x, expected in cases:
        got = m.apply_operation(operation, x)
        assert got == expected, (operation, hex(x), hex(got), hex(expected))


@test
def stage_order_and_multiply():
    program = m.Program([m.op("ADD", 1), m.op("SHL", 4), m.op("SUB", 3), m.op("PASS")], multiply=True, multiplier=2)
    assert m.evaluate(program, 1) == 61
    program = m.Program([], multiply=True, multiplier=3)
    assert m.evaluate(program, 0x12345678) == 0x5678 * 3
    program = m.Program([], multiply=True, multiplier=0xFFFF)
    assert m.evaluate(program, 0xFFFF) == 0xFFFE0001


@test
def configuration_packet():
    program = m.Program([m.op("SELEQ", 0xDEADBEEF, 0x12345678), m.op("SHR", 3), m.op("CMPGT", 100), m.op("RSUB", 9)],
                        multiply=True, multiplier=0xBEEF)
    config = m.Config(program, size=4100, parity=1, send_pages=False, send_status=True, tail=17)
    word = m.encode_config(config)
    assert m.field(word, 0, 4) == 14
    assert m.field(word, 16, 32) == 0xDEADBEEF
    assert m.field(word, 48, 32) == 0x12345678
    assert m.field(word, 80, 4) == 5
    assert m.field(word, 320, 1) == 1
    assert m.field(word, 336, 16) == 0xBEEF
    assert m.field(word, 352, 13) == 4100
    assert m.field(word, 368, 3) == 0b101
    assert m.field(word, 384, 5) == 17
    assert m.decode_config(word) == config
    assert m.decode_config(word | (1 << 500) | (1 << 4)) == config
    bus = m.program_bus(program)
    assert m.field(bus, 0, 4) == 14 and m.field(bus, 4, 32) == 0xDEADBEEF and m.field(bus, 36, 32) == 0x12345678
    assert m.field(bus, 68, 4) == 5 and m.field(bus, 272, 1) == 1 and m.field(bus, 273, 16) == 0xBEEF
    assert bus >> 289 == 0


# Check the dedup hash

@test
def hash_function():
    assert [m.way_set(way, 0) for way in range(4)] == [0, 0, 0, 0]
    assert [m.way_set(way, 1) for way in range(4)] == [1, 128, 16, 2]
    assert m.way_set(0, 0x80000000) == 1 << 9
    assert m.way_set(0, (1 << 11) | 1) == 0
    assert all(0 <= m.way_set(way, value) < m.SETS for way in range(4) for value in distinct_values(200))


@test
def dense_first_seen_codes():
    result = m.dedup([40, 10, 40, 30, 10, 10, 50])
    assert result.codes == [0, 1, 0, 2, 1, 1, 3]
    assert result.new_values == [40, 10, 30, 50]
    assert result.new_count == 4 and result.unrecorded_count == 0


@test
def stash_and_unrecorded_values():
    state = m.DedupHash(set_function=lambda way, value: 0)
    result = m.dedup(list(range(40)) + [37, 3, 20, 37], state)
    assert result.codes == list(range(40)) + [40, 3, 20, 41]
    assert result.stash_peak == 32
    assert result.unrecorded_count == 6
    assert result.new_values == list(range(40)) + [37, 37]


@test
def epochs_per_dictionary():
    state = m.DedupHash()
    assert m.dedup([1, 2, 3], state).codes == [0, 1, 2]
    second = m.dedup([3, 4, 3], state)
    assert second.codes == [0, 1, 0] and second.new_values == [3, 4]
    for index in range(130):
        assert m.dedup([index, 7, index], state).codes == ([0, 1, 0] if index != 7 else [0, 0, 0])
    assert state.clears == 1 and state.epoch == 132 - 127


@test
def review_r1_sequential():
    program = m.Program([m.op("CMPGT", 100)])
    result = m.dedup([m.evaluate(program, value) for value in (5, 200, 7)])
    assert result.codes == [0, 1, 0] and result.new_values == [0, 1]


@test
def review_r1_pipeline():
    program = m.Program([m.op("CMPGT", 100)])
    keys = [m.evaluate(program, value) for value in (5, 200, 7)]
    assert HashPipeline().run(keys).codes == [0, 1, 0]
    broken = HashPipeline(inflight_cycles=1).run(keys)
    assert broken.codes == [0, 1, 2] and broken.new_values == [0, 1, 0]


@test
def review_r1_code_word_lane():
    first, second = same_word_pair()
    good = HashPipeline()
    assert good.run([first, 12345, second]).codes == [0, 1, 2]
    reference = m.DedupHash()
    m.dedup([first, 12345, second], reference)
    assert good.lost_lanes(reference) == []
    broken = HashPipeline(inflight_cycles=1)
    broken.run([first, 12345, second])
    assert broken.lost_lanes(reference) != []


def same_word_pair():
    words = {}
    for value in range(100, 100000):
        index = m.way_set(0, value)
        for other in words.get(index // 8, []):
            if m.way_set(0, other) != index:
                return other, value
        words.setdefault(index // 8, []).append(value)
    raise AssertionError("no pair of values shares a code word")


@test
def pipeline_equals_sequential():
    generator = random.Random(5)
    pool = []
    words = {}
    for value in range(1000, 200000):
        words.setdefault(m.way_set(0, value) // 8, []).append(value)
    for members in words.values():
        if len(members) >= 4:
            pool.extend(members[:4])
        if len(pool) >= 24:
            break
    caught = 0
    for trial in range(20):
        keys = [generator.choice(pool) for _ in range(300)]
        arrivals = [generator.random() < 0.8 for _ in range(2000)]
        reference = m.DedupHash()
        expected = m.dedup(keys, reference)
        pipeline = HashPipeline()
        assert pipeline.run(keys, arrivals) == expected, trial
        assert pipeline.lost_lanes(reference) == [], trial
        broken = HashPipeline(inflight_cycles=1)
        if broken.run(keys, arrivals) != expected or broken.lost_lanes(reference):
            caught += 1
    print("  pipeline without the R1 fix caught in %d of 20 streams" % caught)
    assert caught > 0


@test
def review_r8_way_choice():
    values = distinct_values(4096, seed=8)
    expected = m.dedup(values)
    assert expected.unrecorded_count == 0 and expected.stash_peak <= 17
    assert HashPipeline().run(values) == expected
    literal = HashPipeline(claim="way").run(values)
    assert literal.stash_peak == m.STASH_SIZE and literal.unrecorded_count > 0


# Check the remap table and the partition beats

@test
def remap_table_padding():
    codes = [index % 7 for index in range(100)]
    table = m.remap_table(codes)
    words = m.table_words(table)
    assert len(table) == 4096 and len(words) == 256
    assert m.unpack_lanes(words[6], 16, 16) == [codes[96], codes[97], codes[98], codes[99]] + [0xFFFF] * 12
    assert all(word == (1 << 256) - 1 for word in words[7:])
    assert m.translate(table, 99) == 99 % 7 and m.translate(table, 100) == 0xFFFF
    assert m.translate(table, 0x1000) == 0xFFFF and m.translate(table, 0xF005) == 0xFFFF


@test
def partition_beats():
    table = m.remap_table(list(range(50)))
    requests = m.partition_requests([3, 49, 50, 0x2001, 7, 8, 9, 10, 11, 12])
    assert [mask for _, mask in requests] == [0xFF, 0x03]
    data, mask = m.partition_response(table, m.unpack_lanes(requests[0][0], 16, 8), 0xFB)
    assert m.unpack_lanes(data, 16, 8) == [3, 49, 0, 0xFFFF, 7, 8, 9, 10] and mask == 0xFB


# Check the engine stream

def plain_chunk(values, codes, parity=0, size=None, program=None, **options):
    return m.chunk_beats(program or m.Program(), values, codes, parity, size, **options)


@test
def review_r2_sizes():
    for size in (0, 1, 17, 100, 4095, 4096, 4100):
        print("  size %d" % size)
        values = [7 * index + 3 for index in range(size)]
        codes = list(range(4112)) + [0x1000, 0xFFFF, 0x8001]
        engine = m.run_engine(plain_chunk(values, codes))
        effective = min(size, 4096)
        expected = [code if code < effective else 0xFFFF for code in codes]
        got = output_codes(engine)
        assert got[:len(codes)] == expected, size
        assert got[len(codes):] == [0] * (len(got) - len(codes))
        assert engine.codes[-1].last == 1 and sum(beat.last for beat in engine.codes) == 1
        pages = page_beats(engine)
        assert len(pages) == max(1, (effective + 15) // 16) and pages[-1].last == 1
        status, = status_beats(engine)
        assert status["configured_size"] == size and status["effective_size"] == effective
        assert status["new_size"] == effective and status["dropped"] == max(size - 4096, 0)
        assert status["cancelled"] == 0 and status["stream_errors"] == 0


@test
def review_r2_partial_word():
    values = [1000 + index % 60 for index in range(100)]
    engine = m.run_engine(plain_chunk(values, list(range(96, 112))))
    assert output_codes(engine)[:16] == [36, 37, 38, 39] + [0xFFFF] * 12


@test
def review_r6_back_to_back():
    first = [100 + index for index in range(22)] + [100 + index % 22 for index in range(17)] + [5]
    second = [5, 6, 5]
    beats = [m.config_beat(m.Config(size=40, parity=0, tail=3))] + m.dictionary_beats(first)
    beats += [m.config_beat(m.Config(size=3, parity=1, tail=4))] + m.dictionary_beats(second)
    beats += m.code_beats([39, 0, 22], 0) + m.code_beats([0, 1, 2, 3], 1)
    engine = m.run_engine(beats)
    assert [beat.kind for beat in engine.codes] == [2, 3]
    assert output_codes(engine)[:3] == [22, 0, 0] and output_codes(engine)[32:36] == [0, 1, 0, 0xFFFF]
    assert [result.codes for result in engine.results] == [list(range(22)) + list(range(17)) + [22], [0, 1, 0]]


@test
def overlap_of_dictionary_and_codes():
    first = distinct_values(40, seed=2)
    second = [9, 9, 8]
    beats = [m.config_beat(m.Config(size=40, parity=0, tail=0))] + m.dictionary_beats(first)
    beats += m.code_beats(list(range(32)), 0, last=False)
    beats += [m.config_beat(m.Config(size=3, parity=1, tail=1))] + m.dictionary_beats(second)
    beats += m.code_beats(list(range(8, 40)), 0) + m.code_beats([2], 1)
    engine = m.run_engine(beats)
    codes = output_codes(engine)
    assert codes[:64] == list(range(32)) + list(range(8, 40))
    assert codes[64:66] == [1, 0]
    assert [(beat.kind, beat.last) for beat in engine.codes] == [(2, 0), (2, 1), (3, 1)]
    assert [beat.kind for beat in engine.dictionary] == [1, 1, 1, 0, 1, 0]


@test
def tail_count_and_options():
    beats = plain_chunk([4, 5], [1, 0, 1, 5, 6], send_pages=False, send_status=False)
    engine = m.run_engine(beats)
    assert engine.dictionary == []
    assert m.unpack_lanes(engine.codes[0].data, 16, 32) == [1, 0, 1, 0xFFFF, 0xFFFF] + [0] * 27
    pages = page_beats(m.run_engine(plain_chunk([4, 5, 4], [0])))
    assert len(pages) == 1 and m.unpack_lanes(pages[0].data, 32, 16) == [4, 5] + [0] * 14


@test
def discard_after_reset():
    beats = m.code_beats([1], 0) + m.dictionary_beats([1, 2]) + plain_chunk([9], [0])
    engine = m.run_engine(beats)
    status, = status_beats(engine)
    assert status["discarded"] == 2 and output_codes(engine)[0] == 0


@test
def early_code_beat():
    beats = [m.config_beat(m.Config(size=32, parity=0))] + m.dictionary_beats(list(range(16)), last=False)
    beats += m.code_beats([3], 0) + m.dictionary_beats([1]) + m.code_beats([3], 0)
    beats += plain_chunk([8, 9], [1], parity=1)
    engine = m.run_engine(beats)
    first, second = status_beats(engine)
    assert [(beat.kind, beat.last) for beat in engine.dictionary] == [(1, 0), (0, 0), (1, 1), (0, 0)]
    assert first["cancelled"] == 1 and first["effective_size"] == 16 and first["new_size"] == 16
    assert first["stream_errors"] == 1 and first["discarded"] == 0
    assert second["cancelled"] == 0 and second["discarded"] == 2 and second["stream_errors"] == 1
    assert len(engine.codes) == 1 and output_codes(engine)[0] == 1


@test
def cancelled_dictionary_pages():
    values = list(range(1, 17)) + [100, 101, 102, 103] + list(range(1, 13))
    beats = [m.config_beat(m.Config(size=64))] + m.dictionary_beats(values, last=False) + m.code_beats([0], 0)
    engine = m.run_engine(beats)
    pages = page_beats(engine)
    assert len(pages) == 1 and pages[0].last == 0 and m.unpack_lanes(pages[0].data, 32, 16) == list(range(1, 17))
    status, = status_beats(engine)
    assert status["cancelled"] == 1 and status["effective_size"] == 32 and status["new_size"] == 20
    beats = [m.config_beat(m.Config(size=64))] + m.dictionary_beats([7] * 16, last=False) + m.code_beats([0], 0)
    assert [beat.kind for beat in m.run_engine(beats).dictionary] == [m.KIND_STATUS]


@test
def parity_mismatch():
    beats = plain_chunk([5, 6], [], parity=0)[:2] + m.code_beats([1], 1) + m.code_beats([1], 0)
    engine = m.run_engine(beats)
    assert engine.parity_mismatch == 1 and output_codes(engine)[0] == 1


@test
def configuration_cancels_open_dictionary():
    beats = [m.config_beat(m.Config(size=40))] + m.dictionary_beats(list(range(16)), last=False)
    beats += plain_chunk([3, 3], [0], parity=1)
    engine = m.run_engine(beats)
    first, second = status_beats(engine)
    assert first["cancelled"] == 1 and first["stream_errors"] == 1
    assert second["cancelled"] == 0 and second["parity"] == 1
    assert output_codes(engine)[0] == 0 and engine.codes[0].kind == 3


@test
def configuration_ahead_of_codes():
    beats = plain_chunk([1, 2], [], parity=0)[:2]
    beats += plain_chunk([3, 4], [], parity=1)[:2]
    beats += [m.config_beat(m.Config(size=1, parity=0))]
    beats += m.code_beats([0], 0) + m.dictionary_beats([7]) + plain_chunk([5, 6], [1, 0], parity=1)
    engine = m.run_engine(beats)
    assert engine.stream_errors == 1 and engine.discarded == 2
    assert output_codes(engine)[:2] == [1, 0] and len(engine.codes) == 1


@test
def configuration_waits_for_last_code_beat():
    beats = plain_chunk([1, 2], [1, 0], parity=0)[:2]
    beats += plain_chunk([3, 4], [], parity=1)[:2]
    beats += m.code_beats([1, 0], 0)
    beats += plain_chunk([5], [0], parity=0)[:2]
    beats += m.code_beats([0, 1], 1) + m.code_beats([0], 0)
    engine = m.run_engine(beats)
    assert engine.stream_errors == 0
    assert [output_codes(engine)[32 * beat:32 * beat + 2] for beat in range(3)] == [[1, 0], [0, 1], [0, 0]]


@test
def dictionary_end_rules():
    beats = [m.config_beat(m.Config(size=17))] + m.dictionary_beats(list(range(32)), last=False)
    beats += m.dictionary_beats([1]) + m.code_beats([16, 17], 0)
    engine = m.run_engine(beats)
    status, = status_beats(engine)
    assert status["effective_size"] == 17 and engine.discarded == 1
    assert output_codes(engine)[:2] == [16, 0xFFFF]
    beats = [m.config_beat(m.Config(size=40))] + m.dictionary_beats(list(range(16))) + m.code_beats([15, 16], 0)
    engine = m.run_engine(beats)
    assert status_beats(engine)[0]["effective_size"] == 16 and output_codes(engine)[:2] == [15, 0xFFFF]


@test
def stray_code_beat():
    beats = plain_chunk([1], [0]) + m.code_beats([0], 0)
    engine = m.run_engine(beats)
    assert engine.discarded == 1 and len(engine.codes) == 1


@test
def counters_saturate():
    engine = m.Engine()
    for _ in range(70000):
        engine.push(m.code_beats([0], 0)[0])
    engine.run(plain_chunk([1], [0]))
    assert status_beats(engine)[0]["discarded"] == 0xFFFF


@test
def expression_in_engine():
    program = m.Program([m.op("CMPGT", 100)])
    engine = m.run_engine(plain_chunk([5, 200, 7], [0, 1, 2, 3], program=program))
    assert output_codes(engine)[:4] == [0, 1, 0, 0xFFFF]
    assert m.unpack_lanes(page_beats(engine)[0].data, 32, 2) == [0, 1]


@test
def memory_file():
    beats = plain_chunk([1, 2], [0, 1])
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "case.hex")
        m.write_beats(path, beats, "Two-entry chunk")
        lines = open(path).read().splitlines()
    assert lines[0] == "// Two-entry chunk" and lines[1].startswith("// Generated by")
    assert len(lines) == 2 + len(beats) and all(len(line) == 129 for line in lines[2:])
    assert int(lines[2], 16) == m.encode_config(m.decode_config(beats[0].data))
    assert int(lines[-1], 16) >> 512 == 0b110


@test
def bench_cases():
    import dice_cases
    for name in sorted(dice_cases.CASES):
        title, beats, engine = dice_cases.build(name)
        assert engine.codes and engine.dictionary, name
    for name, first, second, expected in (("hash_same_value", 0, 2, [0, 1, 0]),
                                          ("hash_way_overwrite", 0, 2, [0, 1, 2, 0]),
                                          ("hash_code_word", 0, 2, [0, 1, 2, 0])):
        title, beats, engine = dice_cases.build(name)
        config = m.decode_config(beats[0].data)
        keys = [m.evaluate(config.program, value) for value in m.unpack_lanes(beats[1].data, 32, config.size)]
        assert engine.results[0].codes == expected, name
        assert m.way_set(0, keys[first]) // 8 == m.way_set(0, keys[second]) // 8, name
        reference = m.DedupHash()
        m.dedup(keys, reference)
        broken = HashPipeline(inflight_cycles=1)
        assert broken.run(keys).codes != expected or broken.lost_lanes(reference), name
    title, beats, engine = dice_cases.build("hash_distinct_4096")
    assert status_beats(engine)[0]["unrecorded"] == 0


@test
def cycle_model_bounds():
    import gather_cycle
    assert gather_cycle.latency(64, 8) == 7
    assert abs(gather_cycle.measure(24, 8, "sorted", 1000) - 24 / 4) < 0.01
    assert gather_cycle.measure(32, 8, "sorted", 1000) == 8.0
    assert gather_cycle.measure(32, 8, "clustered", 1000) == 8.0
    for depth in (32, 64, 96):
        assert gather_cycle.measure(depth, 8, "random", 1000) <= depth / 4


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        print("%s ..." % function.__name__, flush=True)
        try:
            function()
        except Exception:
            traceback.print_exc()
            print("FAIL %s" % function.__name__)
            failed += 1
        else:
            print("PASS %s" % function.__name__)
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
