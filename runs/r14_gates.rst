==========================================================
r14: bank clock gates, BUFx8 tree and pair bound sums
==========================================================

Run r14 is the first run of release 1.2's changes. It ran ``make place``,
``make cts``, the global route stage and ``make gds`` in the working build
folder at 8 threads (cores 0 to 7), then ``signoff run signoff/bse.toml``
at 10 jobs beside the own checks, on the tree of commit 0dcbf8e (the flow
scripts and settings of b88f6df and 0e38935). It was not a release run: the
build folder was not empty, and sign-off and the own checks were started
by hand rather than by ``make signoff``. Against release 1.1 it changes:

- the RTL: a clock gate of its own on each of the 16 bank clock pins
  (bcaeeec), and the merge's bound sums formed per stream pair ahead of
  the pop (d2e8168);
- the tree stage: each bank gate takes the place of 1.1's pin buffer, the
  tree is built from BUFx4 and BUFx8 with BUFx12 at the root only, and
  paths from input ports are held to 40 ps of hold (b88f6df);
- the margins after the tree: global route setup 15 ps, ECO setup 10 ps
  and hold 8 ps (0e38935).

Result::

   FAIL  slack        35 of 36 items passed, 271 s
           fail setup/func/SS: -0.011256 ns (at least 0), u_merge.g_stream[2].head_doc_q[7]_reg/QN to u_merge.p_len[0]_reg/D; 5 of 15319 endpoints miss, by 0.03545 ns in all

   FAIL  goals        4 of 5 items passed, 0 s
           fail setup_slack_ns: -0.011256 (at least 0.005)
   FAIL  record       23 of 24 items passed, 0 s
           fail power_mw: 44.969, recorded as 57.448 (within 1.15)
   SIGNOFF FAIL bse (not signed off): 26 passed; failed: slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, drc (36 windows), lvs, routing, ir, clocks,
electrical, equivalence and the bench among them. The power goal
(``power_mw`` at most 46.0) passed at 44.969 mW, and hold ended at +8.8 ps
at FF, over the 5 ps hand-off margin. The record check compares power with
``runs/signoff.csv``, which holds 1.0.1's figure, so it fails until a
release run records 1.2's. Setup at SS missed by 11.3 ps on five
endpoints.

A first tree-stage run on the gated placement with the BUFx12 tree stopped
with a Tcl parse error after its setup repair ("823 extra characters after
close-quote"): the stage's script had been edited while it ran, and
OpenSTA's ``source`` reads a script as it goes. Its tree and bank pin
arrivals were read from its log before it stopped (below); the run was not
repeated.

Bank pins on the tree
=====================

The tree stage's log gives each bank pin's arrival at SS on placement
parasitics after the macro clock balance, against the registers' mean:

.. list-table:: Bank rclk arrival at SS before the registers' mean (ps)
   :header-rows: 1

   * - level
     - r13 (1.1, pin buffers)
     - first run (gates, BUFx12 tree)
     - r14 (gates, BUFx8 tree)
   * - 5
     - 6.4
     - 19.4
     - 16.7
   * - 6
     - 24.8
     - 20.5
     - 20.6
   * - 7
     - 17.7
     - 12.4
     - 12.6
   * - 8
     - 13.1
     - 5.8
     - 6.1

Every gate was tapped from the net nearest the registers' mean less 110 ps
(308.5 ps against a mean of 425.5 ps in r14), and the write clocks of
levels 6 and 7 took 31 to 65 ps of delay ahead of their gates. The bank pins
arrive within 21 ps before the registers' mean, as in 1.1, where PR-1's
case put them one gate delay after it. ``make check-gated`` finds each of
the 16 pins on a gate of its own in the final database
(``bank_gate_pins 16 of 16 PASS``), and ``runs/r14_bank_gates.png`` marks
the gates (read and write gates of a bank stand side by side, so eight
squares show).

Register-file read classes at sign-off (SS, func, ``scripts/timing_classes.py``
on sign-off's table):

.. list-table:: Worst setup slack by class (ps)
   :header-rows: 1

   * - class
     - r13 (1.1)
     - r14
   * - read, level 5, to flop
     - 49.2
     - 73.5
   * - read, level 5, to macro read pin
     - 122.2
     - 153.7
   * - read, level 6, to flop / read pin / write pin
     - not listed
     - 127.5 / 152.6 / 58.7
   * - read, level 7, to flop
     - 87.1
     - 128.9
   * - read, level 7, to macro read pin / write pin
     - 71.4 / 25.7
     - not listed
   * - read, level 8, to flop
     - 103.7
     - 64.5
   * - read, level 8, to macro write pin
     - 21.9
     - 24.7
   * - merge and skip test
     - 0.5
     - -11.3
   * - other heap paths
     - 15.7
     - 35.9

The script names a class by the macro that starts the path, so a class
that has no endpoint among the worst is not listed. No read class is
under 24.7 ps.

Timing through the flow
=======================

.. list-table:: Setup and hold by stage (ps)
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
   * - placement
     - +0.7
     -
   * - tree stage, after SLVT on 9,851 cells and setup repair
     - +19.4
     - -44.1
   * - tree stage, final (after hold repair and 178 delay cells)
     - -8.3
     - +17.1
   * - global route, final (no overflow)
     - +2.1
     - +10.7
   * - routed, extracted
     - -17.7
     - +7.9
   * - after the ECO stage's 22 flavour swaps (final)
     - -11.3
     - +8.8

The misses are five ``p_len`` registers of the merge (the length code of
the lowest-numbered present stream, a priority select behind ``present``),
from -11.3 to -1.0 ps. The bound sums, which held r13 to +0.5 ps, are now
at +6.6 ps and later. On r14's databases the P registers and the stream
heads that launch into them are clocked within 3 ps of each other at mid
arrival; the 61 ps between launch and capture in the report is the 5%
derate on two long unshared branches, less 30 ps of pessimism removed.
The tree's gate skew did not delay the P gate: on its first reading the
gate's registers had -40.9 ps into them and -33.9 ps out of them (the skip
test, before the SLVT swap), so half the difference was no delay buffer;
its second reading came after the setup repair, with the block at +19.4 ps
and the threshold met. Hold repair then took 27.7 ps of setup. On a copy of
the global route database, two BUFx2 ahead of the P gate moved ``p_len``
from +2.1 to +38.1 ps, with the skip test at +59.7 ps and hold into the P
registers at -3.3 ps at FF before repair.

Power
=====

``make power-groups`` on sign-off's power folder (TT, workload window 699
to 3,273 ns), against release 1.1 (r13, ``runs/r13_power.rst``):

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - r13 (1.1)
     - r14
   * - register-file clock pins, 16
     - 13.18
     - 0.84
   * - register-file data pins and leakage
     - 1.04
     - 1.04
   * - table macro (clock pin, other pins, leakage)
     - 3.03
     - 3.02
   * - specification's macro power
     - 14.00
     - 14.00
   * - clock buffers
     - 7.24
     - 7.05
   * - clock gates
     - 0.26
     - 0.27
   * - flop clock pins (estimate)
     - 5.19
     - 5.19
   * - other standard-cell internal and switching
     - 13.33
     - 13.36
   * - standard-cell leakage
     - 0.19
     - 0.20
   * - sign-off power_mw
     - 57.45
     - 44.97

The bank gates took the 16 clock pins from 13.18 to 0.84 mW. The read
gates of levels 7 and 8 run on the valid flag of stage r-2, so they clock
their banks on more cycles than they read (0.089 mW on level 7's against
0.005 mW with the read enable itself); that is 0.30 mW in all over a gate
on each read.

The standard cells did not come down: 26.04 mW at full load from
``make power-ratio`` (r13: 26.17 mW), with the idle and two-term shares at
5.1% and 37.1%. The tree still holds 878 BUFx12 (6.41 mW) of its 1,174
buffers, against 997 in r13, although BUFx12 was taken out of the buffer
list: the stage still names it as the root buffer, and the tree builder's
log shows BUFx8 as its characterization and sink buffer. The BUFx12 are
the levels of each gated net's tree (``clkbuf_*__f_*``, 176 of them under
the dividers' stage gates) and the builder's 108 balancing delay buffers
(``delaybuf_*``), all in the root buffer's cell; the builder also has a
``-tree_buf`` option, which the stage leaves unset. At the kit's
tables a BUFx8 draws about two thirds of a BUFx12's internal energy an
edge, which would be about 2 mW on 878 buffers.

Own checks
==========

Run by hand beside sign-off (``make -k`` of every own check and fault
case, then ``make power-groups power-groups-fault``); each passed:

- four-state: 0 of 500 cycles with an unknown control output;
- SLVT share 17.8% (10,900 of 61,318 cells); gated share 99.4%;
- bank gates 16 of 16 pins on a gate of their own;
- scan chains 8 of 915 to 916 flops, scan shift 0 mismatches;
- clock skew 98.0 ps (358.6 to 456.5 ps), insertion delay 456.5 ps;
- power ratios: idle 5.1%, two-term 37.1% of 26.04 mW;
- every fault case rejected its input.

``make power-groups`` first stopped on one instance named ``split`` (a
setup repair buffer without a number), which its origin rules did not
match; the rule now takes the name with or without a number.

A tree-stage trial
==================

A tree stage on r14's placement with BUFx8 also as the root buffer, in a
folder of its own, was stopped in its hold repair so that the work could
land. Its log shows the cost of the weaker taps: the tree's registers
moved later (406.6 to 456.5 ps at SS after the trim, against 397.6 to
444.0 ps in r14), and the bank rclk pins arrived 6.8 to 21.2 ps after the
registers' mean instead of before it, since the net that feeds all 16
gates was now driven by a BUFx8. BUFx8 as the root buffer therefore needs
the bank gates' tap to follow the drive of the net it taps. The trial
reached no power figure, and the third gate skew round that it also
carried was not reached.

What follows
============

- A third gate skew round after hold repair, with hold repaired again on
  what it moves: on r14's tree database the existing rules then delay the
  P gate by two buffers.
- BUFx8 for the gated nets' tree levels and delay buffers (root buffer or
  ``-tree_buf``), for the standard-cell power target, with the bank gates'
  tap set from the tapped net's drive (trial above).
- The global route repair stalled at +1.5 ps on the sum's entry gate and
  repaired 20% of the failing endpoints a pass; three classes (lane
  divider, the sum's gate enable, lane term score) stood at +11 to +13 ps,
  under the margin that +5 ps at sign-off needs.
