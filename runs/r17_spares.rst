=======================================
r17: release 1.2 again with spare cells
=======================================

Run r17 is the first run of release 1.3's flow: release 1.2's RTL, clock,
outline and pins, with 72 fixed spare groups placed at the floorplan (plan,
section Release 1.3). It is one ``make signoff`` from a clean checkout at
aca9fd3 with an empty build folder, uninterrupted, at 8 threads, in a
folder that had a copy of the lock beside it. It was a development run, so
it recorded nothing in ``runs/signoff.csv``. Sign-off passed::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  clocks       10 of 10 items passed, 992 s
   PASS  constrained  19 of 19 items passed, 992 s
   PASS  power        3 of 3 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1124 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of that checkout predate the spare-aware checks, so several
of them failed on the spares (below), and the run's clock skew was over the
plan's budget. Neither is a release: release 1.3 needs a run of a later
commit.

Trials before and beside the run
================================

- Trial x1 ran the new flow to the tree stage. Its first global placement
  stopped on its own constraint check, since OpenSTA's ``check_setup``
  lists the 144 spare flops' clock pins as unclocked registers; the check
  now allows exactly those (``flow/constraint_check.tcl``). Sign-off's early
  check then failed ``constrained`` on the same 144 pins, because the
  spares stage had connected signal pins only and left the flops' CLOCK
  pins open. With the clock pins on the low tie net, sign-off's constrained
  check passed (19 of 19 items, on release 1.2's final netlist with the
  groups added, and in r17), so it needs no own stand-in.
- x1's tree stage read 24.11 mW of standard-cell power at full load on
  placement parasitics (the stage's limit is 24.2 mW), setup +0.6 ps at
  SS and hold +19.5 ps at FF. Its clock skew on the same estimate was
  105.2 ps (393.4 to 498.6 ps), against 86.9 ps on r16's tree stage: gate
  skew had delayed lane 3's divider gate by three buffers and the third
  round by one more, up to the bound of 495 ps, while the earliest
  registers (the result packer's) came 11 ps earlier than in r16.
- r17's tree stage is x1's to the picosecond (same skew, same 24.1079 mW).
  Trial x2 replayed it on x1's placement with e903b70, which bounds every
  delayed register to the earliest register's arrival plus 88 ps: the third
  round no longer delayed lane 3's gate, skew fell to 86.0 ps (393.4 to
  479.4 ps), and the stage ended at setup +1.1 ps, hold +19.3 ps, 24.10 mW.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - r17
     - r16
   * - spares
     - 72 groups, 1,368 cells, 21 s
     - none
   * - global placement
     - -245.5 ps before repair, 328 s
     - -178.0 ps, 220 s
   * - detailed placement
     - +0.51 ps
     - +0.69 ps
   * - tree stage
     - setup +0.6 ps, hold +19.5 ps at FF, 2,376 s
     - -10.4 ps, +19.6 ps, 2,277 s
   * - tree-stage power (placement parasitics)
     - 24.11 mW, limit 24.2 (589 s)
     - 24.13 mW (trial x5 on r14's placement)
   * - global route
     - +8.5 ps, hold +10.4 ps, no overflow, 796 s
     - +2.5 ps, +10.9 ps, no overflow, 781 s
   * - detailed route
     - 0 markers after the 7th iteration, 7,152 s
     - 0 markers, 6,757 s
   * - ECO stage
     - 33 SLVT swaps, -15.5 to +5.3 ps at SS
     - no swap needed
   * - final, extracted
     - setup +5.3 ps at SS, hold +6.1 ps at FF
     - +18.4 ps, +8.5 ps

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r16 (release 1.2)
   * - power at TT on the workload
     - 43.72 mW
     - 43.75 mW
   * - setup at SS, TT, FF
     - +5.3, +154.7, +208.4 ps
     - +18.4, +156.4, +209.1 ps
   * - hold at SS, TT, FF
     - +17.8, +14.0, +6.1 ps
     - +34.6, +18.6, +8.5 ps
   * - port skew, clock pin slew
     - 37.3 ps, 47.6 ps
     - 28.4 ps, 45.8 ps
   * - placed cells, cell area
     - 63,025, 8,746.6 um2
     - 61,485, 8,583 um2
   * - utilization
     - 66.4%
     - 65.3%
   * - IR drop
     - 0.69% VDD, 0.61% VSS
     - 0.69% VDD, 0.74% VSS
   * - wire length
     - 262,221 um
     - not read

Both timing figures meet the hand-off margin of +5 ps, setup by 0.3 ps and
hold by 1.1 ps. The worst setup path at SS is the merge's again
(``u_merge.g_stream[6].head_doc_q[1]_reg`` to ``u_merge.p_len[2]_reg``),
where r16 had 18.4 ps, and the worst hold path at FF runs inside the heap
(``u_heap.candidate[149]_reg`` to ``u_heap.candidate[195]_reg``), whose
launching flop is also the port register with the largest port skew.

Power by group and cells by origin
----------------------------------

``make power-groups`` on r17's sign-off folder, at TT on the workload:

.. list-table::
   :header-rows: 1

   * - group
     - r17 mW
   * - register-file clock pins (16)
     - 0.84
   * - specification's macro power
     - 14.00
   * - length table clock pin, macros' other pins and leakage
     - 4.06
   * - clock buffers (1,160: 918 BUFx8, 210 BUFx12, 32 BUFx2)
     - 5.75
   * - clock gates (175)
     - 0.27
   * - flop clock pins (7,323 flops; the 144 spare flops draw none)
     - 5.19
   * - other standard-cell internal and switching
     - 13.44
   * - standard-cell leakage
     - 0.18

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - um2
     - mW
   * - synthesized logic and scan flops
     - 48,698
     - 7,172.3
     - 17.07
   * - spare groups (cells and ties)
     - 1,368
     - 143.8
     - 0.001
   * - port buffers, placement buffers, repair
     - 5,006
     - 527.0
     - 1.44
   * - clock tree
     - 1,160
     - 211.9
     - 5.75
   * - hold cells
     - 6,763
     - 690.2
     - 0.56

``make power-ratio`` on the final netlist with extracted parasitics gives
24.80 mW of standard cells at full load (target 24.9 mW; r16 24.82),
idle 4.5% and two-term 36.5%. From the tree stage to sign-off the figure
rose by 0.69 mW, as in release 1.2 (24.13 to 24.82 mW).

Hold cells by path class
------------------------

``make hold-classes`` on r17's final database: 6,763 hold cells, 690.2 um2
(r16: 6,649, 678.6 um2). 5,262 sit on scan chain links (2,515 on links
across two clock gates, 2,737 within one gate), 1,138 on port paths
(384 from ``post_doc``, 145 from ``cmd_data``), and 94 to 479 on each
unit's functional paths (merge 479, sum 349, heap 253, each lane 39 to
93), with 1,234 cells on more than one class. r16's figures are in
``runs/r16_hold_classes.rst``.

Spares
======

``make check-spares`` from the mainline on r17's final database, against
its spares stage::

   spare_groups_incomplete 0 limit 0 PASS (72 groups, ...)
   spare_cells_changed 0 limit 0 PASS (1368 cells compared with 2_4_spares.odb, ...)
   spare_inputs_untied 0 limit 0 PASS (2592 inputs other than flop clocks, ...)
   spare_outputs_connected 0 limit 0 PASS (1368 outputs, ...)
   spare_flop_clocks_untied 0 limit 0 PASS (144 flop clock pins, ...)
   spare_distance_um 13.07 limit 15 PASS (farthest of 61657 placed cells from its nearest group: hold16326 at (107.16, 105.17) um, nearest group spare_42)

The farthest cell is a hold cell against the east edge beside the level 5
odd bank. ``runs/r17_spares.png`` marks the 72 groups on the routed layout
(each mark is larger than its group).

Own checks
==========

The run's own checks were those of aca9fd3, which did not yet count the
spare flops apart: the gated share read 97.5% with the 144 spare flops
counted as ungated, the scan chain and scan shift checks failed on 144
flops on no chain, and the SLVT fault case stopped on a dont_touch spare.
The clock tree check failed on its own figure: skew 116.9 ps (350.6 to
467.5 ps at SS, extracted) against the plan's 100 ps, the tree x1 had
shown; insertion 467.5 ps passed. The power ratios and power groups
passed. The checks of the mainline were then run on r17's database, and
their figures are in the table below.

.. list-table:: Own checks of the mainline (cb88e37 and later) on r17's final database
   :header-rows: 1

   * - check
     - figure
     - result
   * - four-state
     - 0 of 500 cycles with an unknown control output
     - pass
   * - SLVT share
     - 14.7% (9,287 of 63,025 cells)
     - pass
   * - gated share
     - 99.4% of the design's 7,323 flops (97.5% with the 144 spare flops)
     - pass
   * - bank gates
     - 16 of 16 pins on a gate of their own
     - pass
   * - scan chains
     - 8 chains of 915 to 916 flops, no spare flop on a chain
     - pass
   * - scan shift
     - 0 mismatches over 980 cycles
     - pass
   * - clock tree
     - skew 116.9 ps (350.6 to 467.5 ps), insertion 467.5 ps, utilization
       66.4%
     - skew fails (limit 100 ps)
   * - spares
     - 6 of 6 items, farthest cell 13.07 um from a group
     - pass
   * - power ratios
     - 24.80 mW at full load, idle 4.5%, two-term 36.5%
     - pass

Every fault case was rejected (four-state, SLVT, gated and bank gates, scan
chains, clock tree, spares, scan shift, power ratios, power groups). The
SLVT fault case now leaves the dont_touch spares as they are, which it had
stopped on.

Not run or not judged
=====================

- Views were not built for r17.
- DRC seeds beyond sign-off's own draw were not run on r17's GDS.
- The register-file paths rest on typical-only macro views, and power and
  IR on the specification's macro power.
