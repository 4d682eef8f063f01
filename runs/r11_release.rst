=========================================
r11: release run of 1.0.1, pins in bit order
=========================================

Run r11 took the design from a clean checkout at 3219c9a with an empty build
folder through every stage and sign-off in one ``make signoff RECORD=1``, at
8 threads, uninterrupted (sign-off ended 3 h 22 min after the start). Against r10 it
changes only the floorplan's pins: the east buses (``cmd_data``,
``res_data``) are placed in bit order from the north end, and the north
edge's scan buses in bit order either side of ``clk``. The floorplan check
now judges bit order on every edge, and rejects both r10's database (four
buses out of order) and its fault case (the east buses in name order).

Result::

   SIGNOFF FAIL bse (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0.1 is therefore not signed off by this run. The RTL is 1.0's, so
the function, logic, routing, deck and power checks passed as in r10; the
new pins moved the placement, and with it the two items below.

What failed
===========

- ``electrical``: maximum slew on 15 pins at SS, 20 at TT and 27 at FF, up
  to 330 ps at SS and 368 ps at FF against 320 ps. Every pin over the limit
  is an A2 input on one net, ``net7584``, which a placement buffer
  (``place7584``, BUFx10 SLVT) drives to 63 sinks spread over 38 um. The
  global route stage's electrical repair works to the limit itself, on
  global-route parasitics. Fix (6c56168): that repair now keeps a 15% slew
  margin (``route_slew_margin_pct``).
- ``clocks``: port skew 47.2 ps at SS against 46.9 ps, on one of the 840
  port registers, ``u_heap.entry_key[345]_reg`` (442.4 ps against a mean of
  395.2 ps). That flop ends scan chain 3 and drives ``scan_out[3]``; the
  chain ends moved with the scan pins. Its clock gate,
  ``u_heap.g_stage[3].g_node.u_stage_gate``, took two delay buffers of gate
  skew (its 418 registers had -6.8 ps of setup slack into them and 115.0 ps
  out). Fix: gate skew now leaves every port register within
  ``gate_port_skew_ps`` (30 ps) of the registers' mean at SS, on placement
  parasitics.

Two own checks failed as well, both through one weakness of the scan chain
check: its search from a flop's output to the next scan input stopped at 16
buffers, and timing repair at the placement stage had left a chain of more
than 20 buffers (``rebuffer10120`` to ``rebuffer10221``) between
``u_merge.g_stream[0].head_doc_q[21]_reg`` and the next flop of chain 3. So
``check-scan-chains`` read chain 3 as 463 flops long, and
``check-scan-shift`` could not trace the chains. The check now searches 256
levels; run by hand on r11's database afterwards, it reads the eight chains
as 915 to 916 flops, as the stitching made them.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Notes
   * - tree stage final
     - -0.4 ps / -0.4 ps
     - +18.5 ps
     - r10: -3.0 ps / -12.7 ps; 2,612 s
   * - global route, after repair
     - +5.3 ps / 0
     - +13.4 ps
     - r10: +5.1 ps; overflow 0; 724 s
   * - detailed route
     - -2.6 ps / -4.7 ps (ECO stage's reading)
     - +3.1 ps
     - 0 violations; 6,644 s
   * - ECO stage
     - 
     - +13.7 ps at SS, +3.1 ps at FF on sign-off's budgets
     - 27 cells to SLVT on setup, 1 to LVT on hold; one hold pin listed,
       not patched (the patch stays off)
   * - final, extracted
     - +3.2 ps / 0
     - +10.0 ps
     - r10: +12.6 ps and +9.9 ps

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r10
   * - setup at SS / TT / FF
     - +3.2 / +161.5 / +222.3 ps
     - +12.6 / +164.9 / +229.2 ps
   * - hold at SS / TT / FF
     - +17.8 / +11.0 / +4.2 ps
     - +27.3 / +20.3 / +10.6 ps
   * - worst setup path at SS
     - level-7 register-file read into the level-6 write port
       (``u_heap.g_rf_level[6].u_level.u_even.g_32x46.u_macro/wdata_in[23]``)
     - level-8 read into the level-7 write port
   * - worst hold path at FF
     - ``rst_n`` into ``heap_rst_reg/D``
     - ``res_ready`` into ``drain_done_reg/D``
   * - clock pin slew at TT
     - 49.3 ps
     - 46.8 ps
   * - port skew at SS
     - 47.2 ps of 46.9 ps (fails), mean arrival 395.2 ps
     - 33.9 ps, mean 411.1 ps
   * - clock skew at SS (sign-off's figure)
     - 98.9 ps
     - 87.9 ps
   * - maximum slew
     - up to 330 ps at SS, 368 ps at FF (fails)
     - within 320 ps
   * - routing, DRC, GDS
     - 0 opens, shorts and rule violations; 0 deck violations beyond the
       stock rules (36 of 176 windows); 0 shapes missing
     - the same
   * - static IR drop
     - 1.25% VDD
     - 1.25%
   * - power at TT
     - 57.4 mW (31.2 mW the macros' estimate, 7.5 mW the clock)
     - 57.4 mW
   * - cells
     - 49,169 synthesized, 61,143 placed, 8,595.0 um2
     - 49,169, 61,229, 8,602.9 um2
   * - wire length
     - 256,054 um, 566,223 vias
     - 258,002 um, 567,437 vias
   * - coverage, mutants
     - 100% lines, 99.4% branches; 28 of 30, 17 of 20
     - the same

Command and result ports
========================

Worst paths from the east ports in sign-off's tables (function mode):

.. list-table::
   :header-rows: 1

   * - path
     - r11
     - r10
   * - setup at SS from ``cmd_*``
     - +37.8 ps, ``cmd_data[60]`` to ``cmd_ready_reg/D``
     - +39.9 ps, ``cmd_data[63]`` to ``cmd_ready_reg/D``
   * - setup at SS from ``res_*``
     - +50.9 ps, ``res_ready`` to the output register's clock gate enable
     - +62.7 ps, the same path
   * - hold at FF from ``cmd_*``
     - +34.2 ps, ``cmd_data[50]`` to ``u_cmd.word_field[50]_reg/D``
     - +16.7 ps, ``cmd_valid`` to ``u_cmd.word_valid_reg/D``
   * - hold at FF from ``res_*``
     - +31.5 ps, ``res_ready`` to ``u_result.read_pointer_reg/D``
     - +10.6 ps, ``res_ready`` to ``drain_done_reg/D``

The bit order shortened nothing that was critical: the east ports' paths
stay 38 ps or more from setup, and their hold improved.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - r11
   * - four-state reset
     - 0 of 500 cycles unknown, PASS
   * - SLVT share
     - 15.2% (9,296 of 61,143), PASS
   * - gated share
     - 99.4% (7,277 of 7,322), PASS
   * - scan chains
     - FAIL in the run (chain 3 read as 463 flops, search depth); 915 to
       916 flops with the deeper search, run by hand afterwards
   * - scan shift
     - FAIL in the run (no chain trace); see below
   * - clock tree
     - skew 98.9 ps, insertion 464.7 ps at SS, PASS (limits 100 and 500 ps)
   * - power ratios
     - idle 5.3% (1.40 mW), two-term 37.8% (9.87 mW) of full load, PASS
   * - fault cases
     - every own check's fault case was rejected as it must be

DRC windows
===========

Sign-off's drc draws 36 of the die's 176 windows of 10 um a run, weighted
by wiring. On r11's GDS it was run again with seeds 1 to 14, 16 to 22 and
31 to 33, each with its own ``--out`` (``scripts/drc_seeds.sh``), and the
clips of every run were placed on the grid by ``scripts/drc_windows.py``
(``runs/drc_windows.tsv``, where row ``bse`` is r11's own sign-off run). The
25 draws covered 163 of the 176 windows; from the ninth draw on, a seed
added 0 to 4 new windows. No draw found a violation beyond the rules that
stock blocks break too (16,909 to 18,856 such markers a draw, not judged).
Never drawn: 13 windows, listed in the table, all over macros, whose windows
carry little wiring: 12 in columns 8 and 10 over the heap's register-file
banks and 1,6 over the length table. Seeds 23, 24, 34 and 35 were started
and stopped unfinished by the end of a working session, and are not
counted.

Not run for r11: the hand-off views (``make views``), since the run did not
sign off.

Pictures: ``runs/r11_route.png`` (routed layout) and
``runs/r11_congestion.png`` (global route).
