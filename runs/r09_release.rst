=====================================
r09: release run, SIGNOFF PASS
=====================================

Run r09 took the design from a clean checkout at 543e5b9 with an empty build
folder through every stage and sign-off in one ``make signoff RECORD=1``, at
8 threads, uninterrupted. It carries r08's flow (the chain-head delay cells
and the empty pending list) and adds gate skew at the tree stage
(``runs/r08_release.rst``). Its placement repeats r08's exactly.

Result::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but ``check-clock-tree``, whose skew and insertion
delay budgets the gate skew broke (below), so ``make signoff`` exited with
an error.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Notes
   * - synthesis
     - not timed
     - not timed
     - 49,178 cells (sign-off counts 49,169); 154 s global and 285 s
       detailed placement
   * - tree built, leaf slew repaired
     - -73.8 ps / -8.8 ns
     - -66.6 ps
     - as r08
   * - gate skew, first round
     - -70.3 ps / -7.8 ns
     - -66.9 ps
     - 15 gates, 24 BUFx2
   * - SLVT (9,594 cells), setup repair
     - -2.6 ps / -14.6 ps
     - -67.2 ps
     - r08: -23.1 ps / -512 ps
   * - gate skew, second round, repair
     - +20.5 ps / 0
     - -67.2 ps
     - the P registers' gate, 3 more BUFx2
   * - tree stage final
     - -1.1 ps / -1.5 ps
     - +19.3 ps
     - 8 chain-head delay cells, hold repair (98 cells)
   * - global route, after repair
     - +1.1 ps / 0
     - +12.0 ps
     - r08: -40.3 ps; overflow 0; 13 minutes
   * - detailed route
     - +1.2 ps / 0 (ECO stage's reading)
     - +10.0 ps
     - 12,949, 1,909 and so on to 0 violations, 6,296 s
   * - ECO stage
     - 
     - +30.5 ps at SS, +10.0 ps at FF on sign-off's budgets
     - nothing to swap or patch
   * - final, extracted
     - +1.2 ps / 0
     - +6.6 ps
     - 

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r07
   * - setup at SS / TT / FF
     - +1.2 / +163.4 / +219.4 ps
     - +9.2 / +145.6 / +209.9 ps
   * - hold at SS / TT / FF
     - +30.5 / +17.7 / +10.0 ps
     - -7.9 / -2.7 / -1.9 ps
   * - clock pin slew at TT
     - 48.7 ps (post_ready[1]_reg)
     - 46.5 ps
   * - port skew at SS
     - 43.5 ps of 46.9 ps
     - 37.2 ps
   * - routing, DRC, GDS
     - 0 opens, shorts and rule violations; 0 deck violations beyond the
       stock rules (36 of 176 windows); 0 shapes missing
     - the same
   * - static IR drop
     - 1.25% VDD, 1.11% VSS
     - 1.25%, 1.11%
   * - power at TT
     - 57.7 mW (31.2 mW the macros' estimate)
     - 57.2 mW
   * - cells
     - 49,169 synthesized, 61,382 placed, 8,622.4 um2
     - 49,595, 60,909, 8,574.6 um2
   * - wire length
     - 257,702 um
     - 
   * - coverage, mutants
     - 100% lines, 99.4% branches; 28 of 30, 17 of 20
     - the same

The worst setup path at SS runs from a stream head into the P register of
the popped length, through the pop and the length select, and ends in a hold
cell that hold repair put on the D pin once the P registers were clocked
later::

   Startpoint: u_merge.g_stream[2].head_doc_q[7]_reg
   Endpoint: u_merge.p_len[7]_reg
   0.4663 ^ u_merge.g_stream[2].head_doc_q[7]_reg/CLK
   1.2658 ^ _79846_/Y (OAI21x1_ASAP7_75t_SL)
   1.3392 ^ hold13000/Y (HB4xp67_ASAP7_75t_L)
   capture clock through clkdelay_48146_0 to _3 (BUFx2) and u_merge.u_p_gate
   slack +0.00123 ns

The worst hold path at FF (and SS, TT) runs between two stages of lane 1's
divider, from remainder_q[0] to divisor_q[1]/SI (a scan path, +10.0 ps at
FF): the stage-5 gate of lane 1 took four delay buffers.

.. list-table:: Setup endpoints by class at SS, r09 (sign-off's table)
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst slack (ps)
     - TNS (ps)
   * - heap register-file read, level 5, to flop
     - 740
     - 0
     - 55.6
     - 0.0
   * - heap register-file read, level 5, to macro read pin
     - 4
     - 0
     - 132.2
     - 0.0
   * - heap register-file read, level 6, to flop
     - 26
     - 0
     - 102.4
     - 0.0
   * - heap register-file read, level 6, to macro write pin
     - 28
     - 0
     - 25.2
     - 0.0
   * - heap register-file read, level 7, to flop
     - 46
     - 0
     - 52.4
     - 0.0
   * - heap register-file read, level 7, to macro read pin
     - 2
     - 0
     - 220.4
     - 0.0
   * - heap register-file read, level 7, to macro write pin
     - 92
     - 0
     - 8.1
     - 0.0
   * - heap register-file read, level 8, to flop
     - 39
     - 0
     - 82.4
     - 0.0
   * - heap register-file read, level 8, to macro write pin
     - 78
     - 0
     - 10.8
     - 0.0
   * - other heap paths
     - 3522
     - 0
     - 26.2
     - 0.0
   * - lanes and dividers
     - 5676
     - 0
     - 21.1
     - 0.0
   * - merge and skip test
     - 1583
     - 0
     - 1.2
     - 0.0
   * - sum and accept
     - 1935
     - 0
     - 24.9
     - 0.0
   * - result and command units
     - 868
     - 0
     - 57.6
     - 0.0
   * - ports
     - 552
     - 0
     - 51.9
     - 0.0
   * - clock-gate enables
     - 141
     - 0
     - 52.3
     - 0.0
   * - other
     - 37
     - 0
     - 77.2
     - 0.0
   * - all setup endpoints
     - 15369
     - 0
     - 1.2
     - 0.0

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-four-state
     - 0 of 500 cycles with an unknown control output, PASS
   * - check-slvt
     - 17.6% (10,777 of 61,382 cells), PASS
   * - check-gated
     - 99.4% (7,277 of 7,322 flops), PASS
   * - check-scan-chains
     - 8 chains of 915 to 916 flops, PASS
   * - check-scan-shift
     - 0 mismatches over 980 shift cycles on the final netlist, PASS
   * - check-clock-tree
     - utilization 65.6% in the frozen core, PASS; skew 145.6 ps against the
       plan's 100 ps and insertion delay 519.9 ps against 500 ps (flops from
       374.3 to 519.9 ps at SS, extracted parasitics, latest at
       g_lane[1].u_lane.u_divider.g_stage[5].g_carry.divisor_q[1]_reg), FAIL
   * - power-ratio
     - at TT on the final netlist with extracted parasitics, 99.40% of pins
       annotated: full load 26.42 mW (workload run, 699 to 3,273 ns), idle
       1.50 mW (5.7%), two-term 10.06 mW (38.1%), PASS
   * - fault cases
     - each own check rejected its bad input

The clock tree miss
===================

The skew and insertion budgets of the plan measure how far apart the flops'
clocks arrive. Gate skew moves the registers of 15 gates later on purpose, by
up to 80 ps (27 BUFx2 in all: lane 1's divider stage 5 four, the merge's P
registers four over both rounds, lane 2's stage 5 three, the rest one or
two), so the spread
that r07 kept at 66.7 ps grew to 145.6 ps and the latest flop to 519.9 ps.
The tree itself also came out deeper than r07's: at the tree stage the
registers' mean arrival was 446.9 ps at SS on placement parasitics, against
391.7 ps in r07, from the same tree settings on a different placement.
Sign-off's own clock checks (slew, port skew at the 840 port registers)
pass, and setup and hold pass in every mode and corner, so the spread costs
no path here. The insertion budget was set so that the chip's tree can
balance the block within one tier of buffers; the port registers, which the
chip sees, arrive at 424.8 ps on average at SS with 43.5 ps of skew.

The check stays as it is and stands as a miss.

A trial at the tree stage only, on r09's placement, bounded each gate's
delay so that none of its registers would arrive after 480 ps at SS on
placement parasitics (a copy of the stage with that bound and a report of
the arrivals; the copy was not kept). Twelve gates took delays instead of
15, and the P registers' gate one buffer in the second round instead of
three. The stage ended at -0.1 ps of setup (r09's stage: -1.1 ps), but the
register clock pins still arrived from 371.9 to 508.7 ps at SS, 821 of
7,331 after 480 ps. The latest were the term-bound registers of the command
unit's slot 5 and lane 5's idf registers, which no gate skew had touched:
on this placement the tree builder's own branches reach past the plan's
insertion budget, so bounding gate skew alone does not meet the budgets.
Why those branches are deep (the builder's balancing chains, or the spread
of the ungated control registers) was not traced.

Views
=====

``make views`` built the hand-off views from r09's final database (each
corner's model and parasitics in an OpenROAD session of its own) and
``make views-readback`` read them back. Sizes and lines from
``readback.txt``::

   81984332 bytes  bse.gds
      77809 bytes  bse.lef
    7575743 bytes  bse.v
     308121 bytes  bse_slow.lib
     307935 bytes  bse_typical.lib
     307838 bytes  bse_fast.lib
   85871119 bytes  bse_slow.spef (the same for typical and fast)
       2684 bytes  bse_func.sdc
       1807 bytes  bse_shift.sdc
   readback: netlist bse with 496 ports and 61391 cells
   readback: func setup 1.2 ps at SS, hold 10.0 ps at FF
   readback: shift setup 2502.0 ps at SS, hold 13.0 ps at FF
   readback: gds matches the abstract's 108.810 x 152.280 um
   views_readback PASS

Commits
=======

- Layout, sign-off, own checks: the checkout at 543e5b9, by one
  ``make signoff RECORD=1`` (``runs/signoff.csv``).
- Views: ``make views`` and ``make views-readback`` in the same checkout
  after sign-off.
- Pictures: ``runs/r09_route.png``, ``runs/r09_congestion.png`` from the
  run; ``runs/r08_place.png`` is r09's placement too.
