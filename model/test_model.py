import shutil
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from bse_model import (  # noqa: E402
    BEAT_ERROR, BEAT_FINAL, BEAT_VALID, BoundRuleError, Engine, Posting, Query, close_word, end_marker,
    make_key, open_header, open_packet, open_payload, payload_word, ratio, table_header, table_packet,
    table_payload, term, term_score,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
UNIT = 0x400
BURST = 8  # beats of a result burst, 64 bytes


# HELPERS
def engine_with_table(values=None):
    engine = Engine()
    engine.load_streams([[] for _ in range(8)])
    engine.run(table_packet(0, values or [0x0135] * 256))
    return engine


def feed(engine, per_stream):
    for s, postings in per_stream.items():
        engine.streams[s].extend(postings)


def single(doc, tf, length=0, last=0):
    return Posting(doc, tf, length, last)


def scores(beats):
    return [(beat >> 24) & 0x3FFFFF for beat in beats if beat & BEAT_VALID]


def docs(beats):
    return [beat & 0xFFFFFF for beat in beats if beat & BEAT_VALID]


def run_query(engine, query, per_stream):
    feed(engine, per_stream)
    return engine.run(open_packet(query) + [close_word()])


# ARITHMETIC
def test_largest_term():
    assert ratio(255, 0x3FF, 0) == 0xFFC
    assert term(255, 0xFFFF, 0x3FF, 0) == 0x7FDF8


def test_ratio_and_term_by_hand():
    assert ratio(1, 563, 309) == 1020
    assert term_score(0x2000, 1020) == 16320
    assert ratio(0, 563, 0) == 0
    assert ratio(1, 0x3FF, 0xFFFF) == 15
    assert term(1, 0xFFFF, 0x3FF, 0xFFFF) == 1919


def test_largest_score():
    engine = engine_with_table([0] * 256)
    query = Query(4, 0xFF, 0x3FF, [0xFFFF] * 8, [0x7FDF8] * 8)
    beats = run_query(engine, query, {s: [single(7, 255), end_marker()] for s in range(8)})
    assert scores(beats) == [0x3FEFC0]


def test_bound_sum_fits():
    assert 8 * 0x7FFFF == 0x3FFFF8
    assert 8 * 0x7FFFF < 1 << 22


# REVIEW CASES
def test_stale_root_case():
    # K 0 and k1+1 = 1.0 make every term score exactly 2 idf
    engine = engine_with_table([0] * 256)
    query = Query(3, 0x3F, 0x100)
    query.idf[:6] = [5 * UNIT, 6 * UNIT, 15 * UNIT // 2, 50 * UNIT, 20 * UNIT, UNIT]
    query.bound[:6] = [10 * UNIT, 12 * UNIT, 15 * UNIT, 100 * UNIT, 50 * UNIT, 2 * UNIT]
    per_stream = {s: [] for s in range(6)}
    for s, doc in enumerate((0x10, 0x11, 0x12, 0x13)):
        per_stream[s].append(single(doc, 1))
    per_stream[5] = [single(0x14 + i, 1) for i in range(48)]
    per_stream[4].append(single(0x50, 1))
    for s in per_stream:
        per_stream[s].append(end_marker())
    beats = run_query(engine, query, per_stream)
    assert scores(beats) == [15 * UNIT, 40 * UNIT, 100 * UNIT]
    assert docs(beats) == [0x12, 0x50, 0x13]


def test_all_bounds_at_maximum_k1():
    engine = engine_with_table()
    query = Query(1, 0xFF, 563, [0x3000 + 0x100 * s for s in range(8)], [0x7FFFF] * 8)
    per_stream = {s: [single(1, 3), single(2, 40), single(3, 1), end_marker()] for s in range(8)}
    per_stream[0] = [single(1, 3), single(3, 1), end_marker()]
    beats = run_query(engine, query, per_stream)
    assert docs(beats) == [2]
    assert len(beats) == BURST and beats[1:] == [BEAT_FINAL] * (BURST - 1)


def test_end_marker_never_scored():
    engine = engine_with_table()
    query = Query(8, 0x03, 563, [0x4000, 0x4000], [0x7FFFF, 0x7FFFF])
    beats = run_query(engine, query, {0: [single(5, 2), end_marker()], 1: [end_marker(255, 3)]})
    assert docs(beats) == [5]
    assert 0xFFFFFF not in docs(beats)


def test_equal_doc_ids_on_every_stream():
    table = [0x100 + i for i in range(256)]
    engine = engine_with_table(table)
    query = Query(4, 0xFF, 563, [0x1000] * 8, [0x7FFFF] * 8)
    per_stream = {s: [Posting(9, 4, 10 + s, 0), end_marker()] for s in range(8)}
    per_stream[0] = [end_marker()]
    beats = run_query(engine, query, per_stream)
    assert scores(beats) == [7 * term(4, 0x1000, 563, table[11])]


def test_tight_bound_is_legal_and_one_below_is_not():
    table = [0x120] * 256
    query = Query(2, 0x01, 563, [0x5000], [term(40, 0x5000, 563, 0x120)])
    engine = engine_with_table(table)
    beats = run_query(engine, query, {0: [single(1, 3), single(2, 40, last=1)]})
    assert scores(beats)[-1] == query.bound[0]

    query.bound[0] -= 1
    engine = engine_with_table(table)
    with pytest.raises(BoundRuleError):
        run_query(engine, query, {0: [single(1, 3), single(2, 40, last=1)]})


def test_bound_rule_uses_smallest_k_of_the_query():
    table = [0x200] * 256
    table[7] = 0x040
    query = Query(2, 0x03, 563, [0x5000, 0x5000], [term(40, 0x5000, 563, 0x200)] * 2)
    engine = engine_with_table(table)
    with pytest.raises(BoundRuleError):
        run_query(engine, query, {0: [single(1, 40), end_marker()], 1: [Posting(2, 1, 7, 1)]})


# TOP-K AND RESULTS
def test_ties_go_to_the_lower_doc_id():
    engine = engine_with_table()
    query = Query(3, 0x01, 563, [0x3000], [0x7FFFF])
    beats = run_query(engine, query, {0: [single(d, 5) for d in (4, 8, 2 + 8, 20, 21)] + [end_marker()]})
    assert docs(beats) == [10, 8, 4]
    assert make_key(1, 4) > make_key(1, 8)


def test_tf_zero_scores_zero_and_is_returned():
    engine = engine_with_table()
    query = Query(4, 0x03, 563, [0x3000, 0x3000], [0x7FFFF] * 2)
    beats = run_query(engine, query, {0: [single(3, 0), end_marker()], 1: [single(3, 0), single(6, 1, last=1)]})
    assert docs(beats) == [3, 6]
    assert scores(beats)[0] == 0


def test_burst_framing():
    engine = engine_with_table()
    query = Query(32, 0x01, 563, [0x3000], [0x7FFFF])
    beats = run_query(engine, query, {0: [single(d, 1 + d % 7) for d in range(1, 41)] + [end_marker()]})
    assert len(beats) == 32
    assert all(beat & BEAT_VALID for beat in beats)
    assert [bool(beat & BEAT_FINAL) for beat in beats] == [False] * 24 + [True] * 8
    assert scores(beats) == sorted(scores(beats))

    engine = engine_with_table()
    query = Query(511, 0x01, 563, [0x3000], [0x7FFFF])
    beats = run_query(engine, query, {0: [end_marker()]})
    assert beats == [BEAT_FINAL] * 8


@pytest.mark.parametrize("error", [False, True])
@pytest.mark.parametrize("count", [0, 1, 7, 8, 9, 16, 17, 511])
def test_bursts_of_eight_beats(count, error):
    engine = engine_with_table()
    if error:
        engine.run([payload_word(3)])
    query = Query(511, 0x01, 563, [0x3000], [0x7FFFF])
    beats = run_query(engine, query, {0: [single(d, 1 + d % 9) for d in range(1, count + 1)] + [end_marker()]})
    bursts = max(1, (count + BURST - 1) // BURST)
    final = BEAT_FINAL | (BEAT_ERROR if error else 0)
    assert len(beats) == bursts * BURST
    assert len(beats) <= 64 * BURST
    assert all(beat & BEAT_VALID and not beat & (BEAT_FINAL | BEAT_ERROR) for beat in beats[:-BURST])
    assert all(beat & (BEAT_FINAL | BEAT_ERROR) == final for beat in beats[-BURST:])
    assert all(beat & BEAT_VALID for beat in beats[:count])
    assert beats[count:] == [final] * (len(beats) - count)
    assert not engine.error


# COMMAND ERRORS
def good(engine, error):
    query = Query(2, 0x01, 563, [0x3000], [0x7FFFF])
    beats = run_query(engine, query, {0: [single(1, 2), end_marker()]})
    assert all(bool(beat & BEAT_ERROR) == error for beat in beats)


@pytest.mark.parametrize("words", [
    [close_word()],
    [(0x5 << 60) | 1, payload_word(1), payload_word(2)],
    [open_header(0, 0xFF, 563, 0x0FFFFC00FF00FE00)] + [open_payload(1, 1)] * 8,
    [open_header(3, 0x00, 563), open_payload(1, 1)],
    [table_header(0, 0)],
    [table_header(200, 57)] + [table_payload(1, 2)] * 29,
    [payload_word(7)],
    table_packet(0, [0x135] * 4) + [payload_word(7)],
    table_packet(0, [0x135] * 4)[:2],
    open_packet(Query(3, 0xFF, 563, [1] * 8, [0x7FFFF] * 8))[:5],
])
def test_error_reported_on_next_final_burst_and_cleared(words):
    engine = engine_with_table()
    engine.run(words)
    good(engine, True)
    good(engine, False)


def test_legal_edges_raise_no_error():
    engine = engine_with_table()
    engine.run(table_packet(200, [0x135] * 56) + table_packet(255, [0x135]))
    good(engine, False)


@pytest.mark.parametrize("inside", [
    table_packet(0, [0x7777] * 256),
    open_packet(Query(3, 0x0F, 563, [1] * 8, [0x7FFFF] * 8)),
    [payload_word(1)],
    [(0xE << 60), payload_word(1)],
])
def test_error_in_query_reported_on_that_query(inside):
    engine = engine_with_table()
    query = Query(2, 0x01, 563, [0x3000], [0x7FFFF])
    feed(engine, {0: [single(1, 2), end_marker()]})
    beats = engine.run(open_packet(query) + inside + [close_word()])
    assert all(beat & BEAT_ERROR for beat in beats)
    assert engine.table[0] == 0x135
    engine.run([close_word()])
    good(engine, True)


def test_truncated_table_keeps_written_entries():
    engine = engine_with_table()
    engine.run(table_packet(10, [1, 2, 3, 4, 5, 6])[:3])
    assert not engine.error
    engine.run(table_packet(100, [0x135, 0x135]))
    assert engine.table[10:16] == [1, 2, 3, 4, 0x135, 0x135]
    assert engine.error


def test_reset_clears_flag_and_keeps_table():
    engine = engine_with_table([0x99] * 256)
    engine.run([close_word()])
    engine.reset()
    assert engine.table[5] == 0x99
    good(engine, False)


# GENERATED CASES
def case_folders():
    return sorted(folder for folder in CASES.iterdir() if folder.is_dir()) if CASES.exists() else []


def test_cases_exist():
    names = {folder.name for folder in case_folders()}
    assert {"workload", "two_term", "idle", "ties", "k_limits", "empty_streams", "errors", "review",
            "reset_query", "reset_table_cut", "reset_open_cut", "bursts", "reset_bursts"} <= names


@pytest.mark.parametrize("folder", case_folders(), ids=lambda folder: folder.name)
def test_case_replays(folder):
    meta = gen_cases.read_hex(folder / "meta.hex", 32)
    for cut_point in (range(1, meta[24]) if meta[24] else [0]):
        gen_cases.replay(folder, cut_point)


def test_replay_catches_a_wrong_beat(tmp_path):
    folder = tmp_path / "ties"
    shutil.copytree(CASES / "ties", folder)
    lines = (folder / "expect.hex").read_text().splitlines()
    lines[3] = f"{int(lines[3], 16) ^ (1 << 24):016x}"
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(SystemExit):
        gen_cases.replay(folder, 0)


def split_queries(beats):
    queries, current = [], []
    for index in range(0, len(beats), BURST):
        burst = beats[index:index + BURST]
        current.extend(burst)
        if burst[0] & BEAT_FINAL:
            queries.append(current)
            current = []
    assert not current
    return queries


@pytest.mark.parametrize("folder", case_folders(), ids=lambda folder: folder.name)
def test_case_beat_layout(folder):
    meta = gen_cases.read_hex(folder / "meta.hex", 32)
    beats = gen_cases.read_hex(folder / "expect.hex", meta[2])
    queries = split_queries(beats)
    assert len(queries) == meta[11]
    for query in queries:
        final = query[-BURST:]
        error = final[0] & BEAT_ERROR
        assert all(beat & BEAT_FINAL and beat & BEAT_ERROR == error for beat in final)
        assert all(beat & BEAT_VALID and not beat & (BEAT_FINAL | BEAT_ERROR) for beat in query[:-BURST])
        valid = [beat for beat in query if beat & BEAT_VALID]
        assert query[:len(valid)] == valid
        assert all(beat == BEAT_FINAL | error for beat in query[len(valid):])
        assert all(beat & 0x1FFFC00000000000 == 0 for beat in query)
        keys = [make_key((beat >> 24) & 0x3FFFFF, beat & 0xFFFFFF) for beat in valid]
        assert keys == sorted(set(keys))
        assert 0xFFFFFF not in docs(valid)


def test_error_case_reports_on_the_expected_queries():
    meta = gen_cases.read_hex(CASES / "errors" / "meta.hex", 32)
    queries = split_queries(gen_cases.read_hex(CASES / "errors" / "expect.hex", meta[2]))
    flagged = [number for number, query in enumerate(queries, 1) if query[-1] & BEAT_ERROR]
    assert flagged == [1, 3, 5, 8] + list(range(9, 22)) + [23, 24, 25, 26, 27, 29, 30, 31, 34, 35, 36, 37]


def test_burst_case_counts_and_flags():
    meta = gen_cases.read_hex(CASES / "bursts" / "meta.hex", 32)
    queries = split_queries(gen_cases.read_hex(CASES / "bursts" / "expect.hex", meta[2]))
    assert [len(docs(query)) for query in queries] == [0, 1, 7, 8, 9, 16, 17, 511, 8]
    assert [len(query) // BURST for query in queries] == [1, 1, 1, 1, 2, 2, 3, 64, 1]
    assert [bool(query[-1] & BEAT_ERROR) for query in queries] == [True, False, True, False, True, False, True,
                                                                   True, False]


def test_reset_burst_case_flags_only_before_the_reset():
    meta = gen_cases.read_hex(CASES / "reset_bursts" / "meta.hex", 32)
    before = split_queries(gen_cases.read_hex(CASES / "reset_bursts" / "pre_expect.hex", meta[25]))
    after = split_queries(gen_cases.read_hex(CASES / "reset_bursts" / "expect.hex", meta[2]))
    assert [len(query) // BURST for query in before] == [3]
    assert all(beat & BEAT_ERROR for beat in before[0][-BURST:])
    assert [len(docs(query)) for query in after] == [9, 8]
    assert not any(beat & BEAT_ERROR for query in after for beat in query)
