diff -ruN a/model/bse_model.py b/model/bse_model.py
--- a/model/bse_model.py
+++ b/model/bse_model.py
@@ -9,6 +9,7 @@
 TERM_MASK = 0x7FFFF
 KEY_EMPTY = 0
 BURST_BEATS = 8
+HEAP_ENTRIES = 511
 
 TYPE_TABLE = 0x1
 TYPE_OPEN = 0x2
@@ -294,11 +295,12 @@
             k = word & 0x1FF
             mask = (word >> 16) & 0xFF
             k1p1 = (word >> 32) & 0x3FF
-            if self.state != "IDLE" or k == 0 or mask == 0:
+            if self.state != "IDLE" or mask == 0:
                 self._raise_error()
                 self.packet = {"kind": "DROP"}
             else:
-                query = Query(k, mask, k1p1)
+                # k 0 asks for the whole heap
+                query = Query(k or HEAP_ENTRIES, mask, k1p1)
                 self.packet = {"kind": "OPEN", "query": query, "terms": query.active(),
                                "remaining": bin(mask).count("1")}
             return []
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,9 +11,9 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from bse_model import (  # noqa: E402
-    BURST_BEATS, DOC_MASK, END_DOC, KEY_EMPTY, STREAMS, TERM_MASK, Engine, Posting, Query, bound_floor, close_word,
-    end_marker, filter_statistics, make_key, document_score, open_packet, open_header, open_payload, payload_word,
-    table_header, table_packet, table_payload, term, top_keys, unpack_posting,
+    BEAT_ERROR, BURST_BEATS, DOC_MASK, END_DOC, HEAP_ENTRIES, KEY_EMPTY, STREAMS, TERM_MASK, Engine, Posting, Query,
+    bound_floor, close_word, end_marker, filter_statistics, make_key, document_score, open_packet, open_header,
+    open_payload, payload_word, table_header, table_packet, table_payload, term, top_keys, unpack_posting,
 )
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -572,8 +572,8 @@
     case.send([(0x7 << 60) | 0x123, payload_word(5), close_word()])
     good_query(case)
 
-    # k 0 and mask 0; unused header bits set
-    case.send([open_header(0, 0xFF, K1P1, 0x0FFFFC00FF00FE00)] + [open_payload(0x1000, 0x1000)] * 8)
+    # mask 0, with k 0 and with k 7; unused header bits set
+    case.send([open_header(0, 0x00, K1P1, 0x0FFFFC00FF00FE00)] + [open_payload(0x1000, 0x1000)] * 8)
     good_query(case)
     case.send([open_header(7, 0x00, K1P1), open_payload(0x1000, 0x1000), open_payload(0x1000, 0x1000)])
     good_query(case)
@@ -957,9 +957,52 @@
     return case
 
 
+def case_k_zero():
+    case = Case("k_zero", 28)
+    rng = case.rng
+    case.table()
+
+    # a query of k 16 leaves its idf and bounds in the term slots of streams 0 to 3
+    documents = sparse_documents(rng, ascending_docs(rng, 80), 0x0F, density=0.6)
+    earlier = case.query(16, 0x0F, documents, idf={s: 0x0600 + 0x100 * s for s in range(4)}, margin=0x200,
+                         name="k-16-before")
+
+    # k 0 on streams 2 to 5 with bits 15:9 of the header set, and more documents than the heap holds
+    idf = {s: 0x6000 + 0x800 * s for s in range(2, 6)}
+    documents = sparse_documents(rng, ascending_docs(rng, 700, first=0x2000), 0x3C, density=0.6)
+    junk = rng.getrandbits(64) | 0xFE00
+    query = case.query(0, 0x3C, documents, idf=idf, margin=0x200, junk=junk, name="k-0-whole-heap")
+    record = case.engine.queries[-1]
+    assert record["query"].k == HEAP_ENTRIES
+    assert len(record["keys"]) == HEAP_ENTRIES < len(record["documents"])
+
+    # With the earlier query's idf left in the term slots the scores differ, and with its bounds the skip
+    # test would drop documents of the top 511.
+    stale = Query(HEAP_ENTRIES, 0x3C, K1P1, list(earlier.idf), list(earlier.bound))
+    assert top_keys(record["documents"], stale, case.engine.table) != record["keys"]
+    stale_bounds = Query(HEAP_ENTRIES, 0x3C, K1P1, list(query.idf), list(earlier.bound))
+    lost = lost_to_skip(record["documents"], stale_bounds, case.engine.table)
+    assert lost > 0
+    print(f"  k_zero: {len(record['keys'])} of {len(record['documents'])} documents returned, "
+          f"{lost} of the top {HEAP_ENTRIES} lost to the earlier query's bounds")
+
+    # k 0 with fewer documents than the heap holds
+    documents = sparse_documents(rng, ascending_docs(rng, 200, first=0x400000), 0x81, density=0.7)
+    case.query(0, 0x81, documents, margin=0x200, name="k-0-by-count")
+    assert len(case.engine.queries[-1]["keys"]) == 200
+
+    # k 0 with mask 0 stays an error, and the next query takes its own k and reports the error
+    case.send([open_header(0, 0x00, K1P1, junk)] + [open_payload(0x1000, 0x1000)] * 2)
+    documents = sparse_documents(rng, ascending_docs(rng, 40, first=0x600000), 0x03, density=0.8)
+    case.query(5, 0x03, documents, margin=0x200, name="k-5-after")
+    assert len(case.engine.queries[-1]["keys"]) == 5
+    assert case.part.beats[-1] & BEAT_ERROR
+    return case
+
+
 BUILDERS = [case_workload, case_two_term, case_idle, case_ties, case_k_limits, case_empty_streams, case_errors,
             case_review, case_survivor_bursts, case_random, case_reset_query, case_reset_table_cut,
-            case_reset_open_cut, case_bound_sum, case_lowest_stream, case_bursts, case_reset_bursts]
+            case_reset_open_cut, case_bound_sum, case_lowest_stream, case_bursts, case_reset_bursts, case_k_zero]
 
 README = """The case folders here are generated by model/gen_cases.py and must not be edited by hand.
 Regenerate them with: python3 model/gen_cases.py
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -204,7 +204,7 @@
 @pytest.mark.parametrize("words", [
     [close_word()],
     [(0x5 << 60) | 1, payload_word(1), payload_word(2)],
-    [open_header(0, 0xFF, 563, 0x0FFFFC00FF00FE00)] + [open_payload(1, 1)] * 8,
+    [open_header(0, 0x00, 563, 0x0FFFFC00FF00FE00)] + [open_payload(1, 1)] * 8,
     [open_header(3, 0x00, 563), open_payload(1, 1)],
     [table_header(0, 0)],
     [table_header(200, 57)] + [table_payload(1, 2)] * 29,
@@ -260,6 +260,57 @@
     good(engine, False)
 
 
+# K 0
+def many_documents(count):
+    return {0: [single(d, 1 + d % 5, d % 7) for d in range(1, count + 1)] + [end_marker()],
+            1: [single(d, 2 + d % 3, d % 7) for d in range(2, count + 1, 2)] + [end_marker()]}
+
+
+@pytest.mark.parametrize("junk", [0, 0x0FFFFC00FF00FE00])
+@pytest.mark.parametrize("count", [0, 1, 200, 511, 600])
+def test_k_zero_opens_the_whole_heap(count, junk):
+    engine = engine_with_table()
+    query = Query(0, 0x03, 563, [0x3000, 0x2800], [0x7FFFF] * 2)
+    feed(engine, many_documents(count))
+    beats = engine.run(open_packet(query, junk) + [close_word(junk)])
+    assert engine.queries[-1]["query"].k == 511
+    assert len(docs(beats)) == min(511, count)
+    assert not any(beat & BEAT_ERROR for beat in beats)
+
+
+def test_k_zero_returns_what_k_511_returns():
+    results = []
+    for k in (0, 511):
+        engine = engine_with_table()
+        query = Query(k, 0x03, 563, [0x3000, 0x2800], [0x7FFFF] * 2)
+        results.append(run_query(engine, query, many_documents(600)))
+    assert results[0] == results[1]
+
+
+def test_k_zero_takes_its_own_idf_and_bounds():
+    engine = engine_with_table()
+    low = term(9, 0x0400, 563, 0x135)
+    run_query(engine, Query(4, 0x03, 563, [0x0400, 0x0400], [low, low]),
+              {0: [single(1, 9), end_marker()], 1: [single(1, 9), end_marker()]})
+    query = Query(0, 0x06, 563, [0, 0x2000, 0x5000], [0, 0x7FFFF, 0x7FFFF])
+    beats = run_query(engine, query, {1: [single(3, 2), end_marker()], 2: [single(3, 4), single(5, 1, last=1)]})
+    assert scores(beats) == [term(1, 0x5000, 563, 0x135), term(2, 0x2000, 563, 0x135) + term(4, 0x5000, 563, 0x135)]
+
+
+def test_query_after_k_zero_takes_its_own_k():
+    engine = engine_with_table()
+    run_query(engine, Query(0, 0x03, 563, [0x3000, 0x2800], [0x7FFFF] * 2), many_documents(40))
+    beats = run_query(engine, Query(3, 0x03, 563, [0x3000, 0x2800], [0x7FFFF] * 2), many_documents(40))
+    assert len(docs(beats)) == 3
+
+
+def test_k_zero_with_mask_zero_is_dropped():
+    engine = engine_with_table()
+    engine.run([open_header(0, 0x00, 563), open_payload(1, 1)])
+    assert engine.state == "IDLE" and engine.query is None
+    good(engine, True)
+
+
 # GENERATED CASES
 def case_folders():
     return sorted(folder for folder in CASES.iterdir() if folder.is_dir()) if CASES.exists() else []
@@ -268,7 +319,7 @@
 def test_cases_exist():
     names = {folder.name for folder in case_folders()}
     assert {"workload", "two_term", "idle", "ties", "k_limits", "empty_streams", "errors", "review",
-            "reset_query", "reset_table_cut", "reset_open_cut", "bursts", "reset_bursts"} <= names
+            "reset_query", "reset_table_cut", "reset_open_cut", "bursts", "reset_bursts", "k_zero"} <= names
 
 
 @pytest.mark.parametrize("folder", case_folders(), ids=lambda folder: folder.name)
@@ -344,3 +395,13 @@
     assert all(beat & BEAT_ERROR for beat in before[0][-BURST:])
     assert [len(docs(query)) for query in after] == [9, 8]
     assert not any(beat & BEAT_ERROR for query in after for beat in query)
+
+
+def test_k_zero_case_counts_and_flags():
+    meta = gen_cases.read_hex(CASES / "k_zero" / "meta.hex", 32)
+    queries = split_queries(gen_cases.read_hex(CASES / "k_zero" / "expect.hex", meta[2]))
+    assert [len(docs(query)) for query in queries] == [16, 511, 200, 5]
+    assert [len(query) // BURST for query in queries] == [2, 64, 25, 1]
+    assert [bool(query[-1] & BEAT_ERROR) for query in queries] == [False, False, False, True]
+    assert meta[13] == 80 + 700 + 200 + 40
+    assert meta[27] == 511
diff -ruN a/tb/bse_tb.sv b/tb/bse_tb.sv
--- a/tb/bse_tb.sv
+++ b/tb/bse_tb.sv
@@ -168,6 +168,11 @@
       "k_limits":      add_play("k_limits", 0, 0, 100, "DR-9");
       "empty_streams": add_play("empty_streams", 0, 0, 100, "DR-3");
       "errors":        add_play("errors", 0, 0, 100, "DR-5");
+      "k_zero": begin
+        add_play("k_zero");
+        add_play("k_zero", 30, 30, 60);
+        add_waiting_play("k_zero", 10, 10);
+      end
       "backpressure": begin
         add_play("random", 30, 30, 60);
         add_play("ties", 50, 20, 40);
@@ -474,6 +479,13 @@
     return query_names[query];
   endfunction
 
+  // Name of the main part's query whose beats are due, for the beat check's message
+  function automatic string draining_query();
+    if (phase != PhaseMain || query_name(queries_done) == "")
+      return "";
+    return {" of query ", query_name(queries_done)};
+  endfunction
+
   task automatic report_play();
     $display("case %s: res_ready low %0d cycles inside bursts, %0d between bursts, %0d on a flagged beat 8",
              play_case[play], low_in_burst, low_between, held_flagged);
@@ -538,7 +550,7 @@
     if (kind == 4'h1 && !mirror_query && word[16:8] != 0 && (word[7:0] + word[16:8]) <= 256) begin
       mirror_packet = 1;
       mirror_left = (word[16:8] + 1) / 2;
-    end else if (kind == 4'h2 && !mirror_query && word[8:0] != 0 && word[23:16] != 0) begin
+    end else if (kind == 4'h2 && !mirror_query && word[23:16] != 0) begin  // k 0 opens the whole heap
       mirror_packet = 2;
       mirror_mask = word[23:16];
       mirror_left = $countones(word[23:16]);
@@ -703,7 +715,8 @@
       if (beat_queue.size() == 0)
         fail($sformatf("extra result beat %0d: got %s last %b", play_beats, hex64(res_data), res_last));
       else if (res_data !== beat_queue[0])
-        fail($sformatf("result beat %0d: expected %s got %s", play_beats, hex64(beat_queue[0]), hex64(res_data)));
+        fail($sformatf("result beat %0d%s: expected %s got %s", play_beats, draining_query(), hex64(beat_queue[0]),
+                       hex64(res_data)));
       void'(beat_queue.pop_front());
       play_beats++;
       if (phase == PhaseMain && res_last && res_data[62]) begin
diff -ruN a/tb/four_state/four_state_tb.sv b/tb/four_state/four_state_tb.sv
--- a/tb/four_state/four_state_tb.sv
+++ b/tb/four_state/four_state_tb.sv
@@ -3,7 +3,7 @@
 // Checks from an unknown start that no control output is X or Z after a minimum-length reset.
 module four_state_tb;
 
-  localparam int CYCLES = 500;
+  localparam int CYCLES = 1500;  // a k = 0 query drains all 511 positions, two cycles each
 
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -46,11 +46,11 @@
   always #0.5 clk = ~clk;
 
   // COMMANDS
-  // A two-entry table, a one-term query with k = 1, and its close
+  // A two-entry table, a one-term query with k = 0, which opens the whole heap, and its close
   logic [63:0] commands [5] = '{
     64'h1000_0000_0000_0200,
     64'hC000_0000_0133_0133,
-    64'h2000_0233_0001_0001,
+    64'h2000_0233_0001_0000,
     64'hC007_FFFF_0000_2000,
     64'h3000_0000_0000_0000
   };
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -3,7 +3,7 @@
 
 cd "$(dirname "$0")/.."
 build=${BENCH_BUILD:-build/bench}
-tests=(workload two_term idle ties k_limits empty_streams backpressure errors resets review bursts)
+tests=(workload two_term idle ties k_limits empty_streams backpressure errors resets review bursts k_zero)
 if [ $# -gt 0 ]; then
   tests=("$@")
 fi
