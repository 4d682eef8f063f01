===============================================
ECO 1 trial on r12's database (not a release)
===============================================

A trial of ``make eco1-signoff`` on a copy of r12's build folder, in a clean
checkout at c005d7e, at 7 threads (``THREADS=7``). The copy's frozen design
was first taken from r12's routed database through the ECO stage of
54b8189 (flop swaps on setup misses) and the final stage, which read setup
+1.2 ps at SS and hold +1.3 ps at FF; so the start is r12 with that one
stage redone, not a signed-off release. The make target then ran every ECO
stage by the Makefile's rules, sign-off at ``bse_eco1`` without ``RECORD``,
and the ECO's own checks.

Netlist and placement::

   eco1_frozen PASS: 39 cells listed, as the netlist stage changed them
   eco1 netlist: 182091 fill cells removed, 37 dead cells and 1 register removed, 75 cone cells and 1 register added
   eco1 place: 75 new cells placed, largest move from the seed 1.76 um, 0 start cells moved

Routing, four rounds of about 15 minutes (14:05 to 15:06), from
``build/eco1/reports/route_N.txt``:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router markers
     - checker markers on rerouted nets
     - carried to the next round
   * - 1
     - 219
     - 15
     - 7 (6 against held nets)
     - 5 held nets freed (``_01434_``, ``_28201_``, ``net7222``, a leaf
       clock net of the result's output gate, a heap stage's gate enable);
       7 obstructions
   * - 2
     - 224
     - 0
     - 5 (1 against a held net)
     - 5 obstructions; 6 of round 1's dropped, since their held nets were
       freed
   * - 3
     - 224
     - 0
     - 3 (2 against held nets)
     - 3 obstructions
   * - 4
     - 224
     - 0
     - 0
     - done

The final stage then read setup +1.2 ps at SS and hold +1.6 ps at FF.
Before the rule that drops a freed net's obstructions (bbc8438), the second
round on the same start left 15 checker markers, shorts among them, where a
freed net met its own old obstruction.

Picture: ``runs/eco1_trial_r12_layout.png``, the layout with the ECO's cells
marked.

Sign-off::

   SIGNOFF FAIL bse_eco1 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

- Passed, among the 28: frozen (ports, pins, pin order, outline, placement,
  clock tree, with the 39 ``except`` entries), goals (cells moved 0,
  resized 0, added 76 of at most 76, removed 38 of at most 76, nets
  rerouted 253 of at most 621), routing, drc, lvs, equiv, rtl, slack (setup
  +1.2 ps at SS, ``u_merge.g_stream[3].head_doc_q[17]_reg`` to
  ``u_merge.p_bound_sum[2]_reg``; hold +2.2 ps at FF, ``rst_n`` into
  ``heap_rst_reg/D``), clocks (port skew 30.7 ps), bench, coverage,
  mutants, gatesim, power (57.4 mW), ir.
- electrical: the start's own maximum slew miss on ``net7584`` (up to
  328.9 ps at SS and 360.2 ps at FF), which the ECO does not touch; it is
  open for release 1.0.1.
- record: ``runs/signoff.csv`` has no ``bse_eco1`` row, since a trial is not
  recorded.

Own checks on the ECO's database, run by the same make after sign-off:

- passed: SLVT share 16.6% (10,120 of 61,137), gated share 99.4%, scan
  chains (8 of 915 to 916 flops), scan shift (0 mismatches over 980
  cycles, the new flop on its chain), the chain comparison with the start
  database (8 chains as in the start), clock tree (skew 98.0 ps, insertion
  463.7 ps), four-state on the patched RTL (0 of 500 cycles), and every
  fault case;
- failed: the power ratios, which could not build their cell models: the
  check runs in the patched copy, which then held no ``flow/`` for
  ``flow/platform.tcl``. The copy holds ``flow/`` since 7508fa5; run again
  by hand on this trial's database with that copy
  (``build/eco1/src/scripts/power_ratio.sh``), it passed: idle 5.4% and
  two-term 37.8% of full load.
