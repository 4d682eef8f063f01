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
     - equal scores, equal doc IDs on all eight streams (DR-10), tf 0
   * - k_limits
     - k = 1 with all bounds at their maximum (DR-9), k = 511, exactly 32
       results, no results
   * - empty_streams
     - empty streams whose end markers carry tf 255 (DR-3)
   * - backpressure
     - random gaps on every port with fixed seeds
   * - errors
     - every command error, each followed by a query whose final burst
       carries the error bit (DR-5, DR-6)
   * - resets
     - resets during postings, bursts, the sweep, TABLE and OPEN packets,
       4 to 11 cycles long, with an access in the first cycle after each
       (DR-6, DR-8)
   * - review
     - the review's directed cases (DR-2, DR-4, DR-9, DR-10, the tight
       bound)

Results
=======

With the RTL of commit ff84f66, all ten runs pass under signoff's bench
check (33 s). Coverage reaches the 90% bars for lines and branches. The
mutant check passes its bars (26 of 30 and 14 of 20), with these
survivors, which are open until a better test catches them or a reason
shows that no port sequence can:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Status
   * - ``bse_heap.sv`` line 91
     - ``root_key[32]`` stuck at 0 in the DRAINED compare
     - open
   * - ``bse_merge.sv`` line 273
     - ``bound_sum[21]`` inverted
     - open, no case has bound sums of 2^21 or more with a high root
   * - ``bse_merge.sv`` line 144
     - stream 6's length-code load condition stuck at 1
     - open
   * - ``bse_divider.sv`` line 74
     - a divider stage gate enable stuck at 1
     - open
   * - ``bse_heap.sv`` line 91
     - ``root_drained`` stuck at 1
     - open
   * - ``bse_heap.sv`` line 62
     - ``busy_q`` stuck at 1
     - open
   * - ``bse_result.sv`` line 126
     - the output load condition ignores ``res_valid``
     - open, the bench's receiver never waits for valid before ready

The DR-4 burst case (bursts of 16 survivors at a 25% average pass rate)
runs at 0.9014 documents per cycle. The candidate queue holds 7 entries and
stalls at 6, so a burst of 16 survivors, arriving at one per cycle against
one heap insert per two cycles, fills it. The sustained workload, where
survivors are spread, runs at 1.0000.

Not run yet: gate-level simulation, the scan shift simulation, and the
four-state simulation after reset.
