==================
Verification notes
==================

The design is verified at three levels. The reference model
(``model/bse_model.py``) is written from the plan and the interface
specification, and its own tests check it against figures typed from the
specification. The generator replays every case through a fresh model before
it writes ``tests/cases/``. The top-level testbench (``tb/bse_tb.sv``)
replays those cases at the ports and compares every result beat, and the
heap has a unit bench of its own (``tb/heap``).

Testbench runs
==============

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - sustained eight-term full load, k = 64, 3,000 documents; prints
       ``FIGURE docs_per_cycle``
   * - two_term
     - the same documents on two streams, six lanes unused
   * - idle
     - query open and streams empty for 2,000 cycles, then end markers and
       CLOSE
   * - ties
     - equal scores, equal doc IDs on all eight streams (DR-10), tf 0, tied
       keys that fill the heap to depth at k = 511, 100 and 7, and the
       lowest-stream length-code case with posting gaps per stream
   * - k_limits
     - k = 1 with all bounds at their maximum (DR-9), k = 511, exactly 32
       results, no results
   * - empty_streams
     - empty streams whose end markers carry tf 255 (DR-3)
   * - backpressure
     - random gaps on every port with fixed seeds, and a result receiver
       that waits for res_valid before raising res_ready
   * - errors
     - every command error, each followed by a query whose final burst
       carries the error bit (DR-5, DR-6)
   * - resets
     - resets during postings, bursts, the sweep, TABLE and OPEN packets,
       4 to 11 cycles long, with an access in the first cycle after each
       (DR-6, DR-8)
   * - review
     - the review's directed cases (DR-2, DR-4, DR-9, DR-10, the tight
       bound) and the large bound-sum case
   * - bursts
     - result framing for n = 0, 1, 7, 8, 9, 16, 17 and 511, the error flag
       on the final burst, res_ready pauses inside and between bursts, and
       resets in mid-burst

Results
=======

All eleven runs pass under signoff's bench check, on the RTL and on the
synthesized and final netlists (run r21). Coverage over the eleven runs
reaches 100% of lines and 99.4% of branches (the one branch left is an
``else`` in ``bse_cmd.sv`` at line 320). The mutant check draws 30 mutants
over all modules and 20 more in control logic. On the RTL with the
prefix-tree key compare (``bse_key_compare.sv``), the benches catch 28 of 30
and 17 of 20 (one more is proved equivalent), against bars of 26 and 14.

The ties case was extended for the compare mutants of the prefix tree. Five of
them survived at first (24 of 30 caught), because a compare bit only matters
when two keys agree above it, and the old cases rarely gave tied keys that
first differ in a low doc ID bit deep in the heap. The case now fills the heap
with tied scores at k = 511, 100 and 7 over doc IDs spread on every scale,
stops a key at level 1 above a child that first differs from it in bit 3 or
bit 2 of each nibble, and fills k = 511 and k = 100 with zero scores
against empty entries, with one document more than k so that a lost entry
shows in the results.

Three survivors of an earlier mutant run were caught by better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that catches it
   * - ``bse_merge.sv`` line 273, ``bound_sum[21]`` inverted
     - case ``bound_sum`` in the review run: eight terms with bound sums
       near 0x2C0000 and a root just below the best scores, so a bound sum
       short by 2^21 skips all of the top four
   * - ``bse_merge.sv`` line 144, a stream's length-code load condition
       stuck at 1
     - case ``lowest_stream`` in the ties run, played with posting gaps on
       each stream in turn, so each stream is often the lowest present
       stream with one entry in its FIFO, and every posting has its own
       length code
   * - ``bse_result.sv`` line 126, the output register loads only when
       ``res_ready`` is high
     - a result receiver in the backpressure run that holds ``res_ready``
       low until it sees ``res_valid``, as a legal receiver may; the
       mutant deadlocks and the watchdog fails the run

The survivors of this and earlier runs change no output under any legal port
sequence:

- ``bse_heap.sv`` line 91, ``root_key[32]`` stuck at 0 in the DRAINED
  compare. The compare differs only for a root equal to DRAINED except bit
  32, which needs a score of 0x3FFEFF, above the largest reachable score
  0x3FEFC0.
- ``bse_heap.sv`` line 91, ``root_drained`` stuck at 1. It stops
  ``live_count`` from counting down during a drain, but the result unit
  reads ``live_count`` only when the drain starts, and every path from the
  drain to the next CLOSE passes through a sweep or a reset, which clear it.
- ``bse_heap.sv`` line 62, ``busy_q`` stuck at 1. The heap's unit clock
  then runs all the time and a request after an idle spell is taken one
  cycle earlier. Every transfer carries the same data in the same order;
  the interface leaves that latency free. The cost is idle clock power.
- ``bse_divider.sv`` line 74, a divider stage's gate enable stuck at 1. The
  stage's data registers also load when its input is not valid, and the
  next stage reads them only after a valid load, so no output changes.
- ``bse_sum.sv`` line 186, the shift condition of queue entry 3 compared
  with 0 instead of 4. The entry then also shifts on a pop while the queue
  holds one to four candidates. With four, a push in the same cycle writes
  entry 3 and takes priority over the shift, and without a push the entry is
  beyond the new count. With fewer, entry 3 is beyond the count before and
  after. No live entry changes.
- ``bse.sv`` line 178, one lane's reset copy stuck at 0. The lane's valid and
  busy flops are then not reset, so a stale valid can move through its
  pipeline. A stale valid only ever fills a pipeline slot that holds no
  document, and the sum reads a lane only in the slots of its own valid
  pipeline, so no score changes. The stale valids cost clock power only.

Each new test was seen to fail on a hand-made copy of the RTL with the
mutant in place, built with the same Verilator command as ``tb/run.sh``.

In run r05, sign-off's gate-level simulation ran the testbench on the final
netlist and passed, the scan shift simulation shifted through all eight
chains of the final netlist without a mismatch, and the four-state
simulation found no unknown control output after a 4-cycle reset
(``runs/r05_signoff.rst``).

Root latency checks
===================

The two root latency targets have a checker of their own
(``tb/bse_latency.sv``), bound into bse. It reads the heap and the merge from
inside, so it stays out of the sign-off bench, which also runs on netlists.
``make bench-latency`` builds the testbench with the checker and plays all ten
runs. Both checks sample at the falling edge.

- Root replacement. When the heap takes a candidate above the root, or a
  drain, the root at the heap's output after the next edge must be the lowest
  of the k keys that the heap then holds. The checker keeps its own copy of
  those keys and clears it on every sweep.
- Root return. A root written on edge t must be at the root input of the
  merge's skip test by the skip decision registered on edge t+3 (see Root
  return in the plan). The checker also counts the new roots against which at
  least one document was tested.

A run fails when either check never fired. The idle run is exempt because it
scores no document. The counts from ``make bench-latency`` on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Replacements (accepted, drains)
     - Root returns
     - Roots that tested a document
     - Longest return (cycles)
   * - workload
     - 380 (316, 64)
     - 318
     - 246
     - 3
   * - two_term
     - 376 (312, 64)
     - 314
     - 237
     - 3
   * - idle
     - 16 (0, 16)
     - 2
     - 0
     - 3
   * - ties
     - 7,615 (3,756, 3,859)
     - 3,804
     - 28
     - 3
   * - k_limits
     - 1,926 (771, 1,155)
     - 781
     - 125
     - 3
   * - empty_streams
     - 143 (83, 60)
     - 93
     - 4
     - 3
   * - backpressure
     - 7,231 (3,035, 4,196)
     - 3,187
     - 452
     - 3
   * - errors
     - 868 (572, 296)
     - 648
     - 41
     - 3
   * - resets
     - 1,874 (1,332, 542)
     - 1,350
     - 437
     - 3
   * - review
     - 1,734 (1,217, 517)
     - 1,329
     - 416
     - 3

``make bench-latency-fault`` applies two mutants to a copy of the RTL
(``tests/cases/root_latency_mutant.py``) and plays the workload on each. Both
were rejected:

- ``root_copy_late`` adds a register behind root_q2. The root written at cycle
  550 reaches the skip test after 4 cycles. Without the checker the workload
  and review runs pass on this mutant, because a late root only skips fewer
  documents.
- ``root_replace_late`` adds a register between the root flop and the heap's
  root output. The candidate taken at cycle 549 leaves the old root after the
  next edge.
