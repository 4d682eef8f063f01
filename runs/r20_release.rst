=================================================
r20: releases 1.3 and 1.4 from one make
=================================================

Run r20 took release 1.2's RTL from a clean checkout at c851cfc with an
empty build folder to GDS and sign-off in one ``make signoff RECORD=1``,
uninterrupted, at 8 threads (cores 0 to 7), in a folder with a copy of the
lock beside it. After 1.3's sign-off and own checks the same make ran ECO 2
on 1.3's final database to GDS and signed it off at ``bse_eco2`` with the
own checks on the ECO's database, so releases 1.3 and 1.4 both come from
this one make. It recorded ``bse``'s and ``bse_eco2``'s figures in
``runs/signoff.csv``. The make took 153 minutes (00:54 to 03:28 on its
machine's clock): 1.3 to GDS in 85 minutes, its sign-off 13 and own checks 17, then ECO 2 to
GDS in 8, its sign-off 13 and the own checks on its database 17.

Against r18, whose ECO part failed in routing, the flow and ECO 2's
stages differ in two places: the flow's ECO stage times its flavour swaps in rounds on
every cell with a pin under the margin (1ced077), and ECO 2's route stage
frees held nets beside a marker, checks every rerouted net for one piece
and takes its taps on segments of at least 0.2 um (a467f8a, 0883501,
7a94675). Synthesis to detailed routing gave r18's figures in every stage
report read (table below), and the ECO stage swapped three cells where r18
swapped two.

Release 1.3 at ``bse``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  bench        13 of 13 items passed, 163 s
   PASS  crossings    2 of 2 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  routing      5 of 5 items passed, 437 s
   PASS  macros       19 of 19 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  constrained  19 of 19 items passed, 569 s
   PASS  clocks       10 of 10 items passed, 569 s
   PASS  sdc          20 of 20 items passed, 570 s
   PASS  power        3 of 3 items passed, 606 s
   PASS  rtl          6 of 6 items passed, 612 s
   PASS  gatesim      20 of 20 items passed, 644 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power at TT on the workload is 43.70 mW against the goal of 46.0 mW, setup
at SS +16.2 ps and hold at FF +8.5 ps, both over the hand-off margin of
5 ps. Sign-off's lock check compared the locked files with the copy beside
the checkout and passed.

Release 1.4 at ``bse_eco2``, in the same make::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  corners      11 of 11 items passed, 150 s
   PASS  crossings    2 of 2 items passed, 152 s
   PASS  bench        15 of 15 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  frozen       13 of 13 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  macros       19 of 19 items passed, 270 s
   PASS  routing      5 of 5 items passed, 471 s
   PASS  power        3 of 3 items passed, 543 s
   PASS  exceptions   3 of 3 items passed, 569 s
   PASS  clocks       10 of 10 items passed, 570 s
   PASS  constrained  19 of 19 items passed, 570 s
   PASS  sdc          20 of 20 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 665 s
   PASS  drc          3 of 3 items passed, 681 s
   PASS  rtl          6 of 6 items passed, 697 s
   PASS  ir           2 of 2 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 757 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bse_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check on both databases passed, and every fault case rejected its
input. The make's log held no error and no failing check line.

Flow
====

.. list-table:: Stages (the make's log; times on this machine)
   :header-rows: 1

   * - stage
     - r20 (1.3)
     - r18
     - r16 (1.2)
   * - synthesis
     - 49,294 cells in the flow's count, 49,285 in sign-off's, 23 s
     - 49,285 in sign-off's count
     - 49,285 in sign-off's count
   * - spares
     - 72 groups (64 on the grid, 8 over the command and result units),
       1,368 cells, farthest row point 13.2 um, 11 s
     - the same
     - none
   * - tree stage
     - setup +1.1 ps, hold +19.3 ps at FF, 826 s
     - +1.1 ps, +19.3 ps
     - -10.4 ps, +19.6 ps
   * - tree-stage power (placement parasitics)
     - 24.1009 mW, limit 24.2 (313 s)
     - 24.10 mW
     - 24.13 mW (trial x5)
   * - global route
     - +14.1 ps, hold +10.4 ps, no overflow, 348 s
     - +14.1 ps, +10.4 ps
     - +2.5 ps, +10.9 ps
   * - detailed route
     - 0 violations, 3,078 s
     - 0 markers
     - 0 markers
   * - ECO stage
     - routed +1.8 ps; round 1: 47 cells on paths under 10 ps, 3 take
       SLVT; round 2: +16.2 ps, nothing under 10 ps; 197 s
     - routed +1.8 ps, 2 SLVT swaps
     - no swap
   * - final, extracted
     - setup +16.2 ps at SS, hold +8.5 ps at FF (+17.2 ps at SS)
     - +16.2 ps, +8.5 ps
     - +18.4 ps, +8.5 ps

Detailed routing took 3,078 s here and 5,563 s in r18 on another machine
of the same kind, so times are not compared.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (1.3)
     - r18
     - r16 (1.2)
   * - power at TT on the workload
     - 43.70 mW (43.7041)
     - 43.70 mW (43.7038)
     - 43.75 mW
   * - setup at SS, TT, FF
     - +16.2, +154.7, +208.0 ps
     - +16.2, +154.7, +208.0 ps
     - +18.4, +156.4, +209.1 ps
   * - hold at SS, TT, FF
     - +17.2, +13.5, +8.5 ps
     - +17.2, +13.5, +8.5 ps
     - +34.6, +18.6, +8.5 ps
   * - port skew at SS, clock pin slew at TT
     - 36.3 ps, 48.2 ps
     - 36.3 ps, 48.2 ps
     - 28.4 ps, 45.8 ps
   * - worst slew at SS, capacitance at FF
     - 238.9 ps (``place8966/A``), 16.3 fF
     - 238.9 ps, 16.3 fF
     - 258.3 ps, 12.4 fF
   * - placed cells, cell area
     - 62,953, 8,739.5 um2
     - 62,953, 8,739.5 um2
     - 61,485, 8,583 um2
   * - utilization
     - 66.3%
     - 66.3%
     - 65.3%
   * - IR drop
     - 0.69% VDD, 0.61% VSS
     - 0.69% VDD, 0.61% VSS
     - 0.69% VDD, 0.74% VSS
   * - wire length (M5), vias
     - 261,854 um (27,111 um), 577,057
     - the same
     - not read

The worst setup path at SS is a register-file read, from level 8's even
bank into level 7's odd bank write port (+16.2 ps). The worst hold path at
FF is inside the sum (``u_sum.candidate[45]_reg`` to
``u_sum.g_entry[11].key_q[45]_reg``, +8.5 ps), as in r18.

.. list-table:: Worst setup slack by class at SS, func (ps, ``scripts/timing_classes.py`` on sign-off's table)
   :header-rows: 1

   * - class
     - r20 (1.3)
     - r18
     - r16 (1.2)
   * - read, level 5, to flop / read pin
     - 35.6 / 62.5
     - 35.6 / 62.5
     - 78.8 / 166.2
   * - read, level 6, to flop / read pin / write pin
     - 99.6 / 143.9 / 36.4
     - 99.6 / 143.9 / 36.4
     - 101.1 / 121.4 / 20.5
   * - read, level 7, to flop / read pin / write pin
     - 70.3 / 100.6 / 19.2
     - 70.3 / 100.6 / 19.2
     - 117.0 / not listed / not listed
   * - read, level 8, to flop / write pin
     - 72.4 / 16.2
     - 72.4 / 16.2
     - 58.6 / 21.5
   * - other heap paths
     - 42.1
     - 42.1
     - 34.7
   * - lanes and dividers
     - 39.6
     - 39.6
     - 25.1
   * - merge and skip test
     - 21.0
     - 16.7
     - 18.4
   * - sum and accept
     - 42.2
     - 42.2
     - 32.0
   * - result and command units
     - 104.0
     - not listed
     - not listed
   * - ports
     - 48.5
     - 48.5
     - 53.1
   * - clock-gate enables
     - 51.5
     - 51.5
     - 41.1

The one class that moved is the merge: the ECO stage's rounds took a third
cell to SLVT on the P registers' paths (1ced077), and the merge's worst
path went from +16.7 to +21.0 ps. The register-file paths rest on the
macros' typical-only views with sign-off's 10% derate, as in 1.2, so the
worst path's slack is an estimate.

Power and cells by origin
=========================

``make power-groups`` on sign-off's power folder (TT, workload window 699
to 3,273 ns) gave r18's groups to 0.001 mW:

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - r20 (1.3)
     - r16 (1.2)
   * - register-file clock pins, 16
     - 0.84
     - 0.84
   * - register-file data pins and leakage
     - 1.04
     - 1.04
   * - table macro (clock pin, other pins, leakage)
     - 3.02
     - 3.03
   * - specification's macro power
     - 14.00
     - 14.00
   * - clock buffers (918 BUFx8, 210 BUFx12, 29 BUFx2)
     - 5.74
     - 5.82
   * - clock gates (175)
     - 0.27
     - 0.27
   * - flop clock pins (7,323 flops; the 144 spare flops draw none)
     - 5.19
     - 5.18
   * - other standard-cell internal and switching
     - 13.42
     - 13.37
   * - standard-cell leakage
     - 0.18
     - 0.19
   * - sign-off power_mw
     - 43.70
     - 43.75

.. list-table:: Cells by origin, r20 (``make power-groups``)
   :header-rows: 1

   * - origin
     - cells
     - um2
     - mW
   * - synthesized logic, clock gates and ties
     - 41,405
     - 4,504.6
     - 8.95
   * - scan flops
     - 7,323
     - 2,669.2
     - 8.12
   * - spare groups (cells and ties)
     - 1,368
     - 143.8
     - 0.001
   * - port buffers, placement buffers, repair
     - 5,008
     - 527.1
     - 1.44
   * - clock tree
     - 1,157
     - 211.7
     - 5.75
   * - hold cells
     - 6,692
     - 683.0
     - 0.55

``make power-ratio`` on the final netlist with extracted parasitics gives
24.78 mW of standard cells at full load (24.7762; target 24.9 mW; r16
24.82), idle 4.5% (1.12 mW) and two-term 36.5% (9.05 mW), with 99.43% of
the pins annotated. From the tree stage (24.10 mW) to sign-off the figure
rose by 0.68 mW, as in r18.

Hold cells by path class
------------------------

``make hold-classes`` on r20's final database in the release checkout,
after 1.3's own checks: 6,692 hold cells, 683.0 um2 and 1.95 uW of
leakage, as in r18 (r16 6,649). 5,244 sit on scan chain links (2,500 on
links across two clock gates, 2,734 within one gate, 10 at a chain end),
1,125 on port paths (384 from ``post_doc``, 145 from ``cmd_data``, 128 each
from ``post_len`` and ``post_tf``), 136 on clock-gate enables, 94 on
top-level registers, and on each unit's functional paths: merge 470, sum
349, heap 230, each lane 39 to 64, table 12, command 3, result 2; 1,204
cells serve more than one class. 6,125 came from the tree stage's hold
repair, 559 from its patch of endpoints left under the margin and 8 in
front of chain heads; 6,642 are HB4xp67 and 50 BUFx4 (SLVT). Nothing was
changed for this count.

Spares
======

``make check-spares`` in the run, against its spares stage::

   spare_groups_incomplete 0 limit 0 PASS (72 groups, each of the 19 cells of spare_group, ...)
   spare_cells_changed 0 limit 0 PASS (1368 cells compared with 2_4_spares.odb, ...)
   spare_inputs_untied 0 limit 0 PASS (2592 inputs other than flop clocks, ...)
   spare_outputs_connected 0 limit 0 PASS (1368 outputs, 0 of them connected beyond their own tie net, ...)
   spare_flop_clocks_untied 0 limit 0 PASS (144 flop clock pins, each must be on its group's low net)
   spare_distance_um 13.07 limit 15 PASS (farthest of 61585 placed cells from its nearest group: hold16234 at (107.16, 105.17) um, nearest group spare_42)

The 72 groups take 1,368 cells and 143.8 um2, 64 on the 15 um grid (six
grid points fell over macros and moved off them), one or two in each heap
channel and eight over the command decoder and result packer.
``runs/r20_spares.png`` marks them on the routed layout.

Own checks
==========

Run by ``make signoff`` after sign-off; each passed, and every fault case
rejected its input:

.. list-table::
   :header-rows: 1

   * - check
     - r20 (1.3)
   * - four-state
     - 0 of 500 cycles with an unknown control output
   * - SLVT share
     - 14.8% (9,334 of 62,953 cells)
   * - gated share
     - 99.4% of the design's 7,323 flops (97.5% with the 144 spare flops)
   * - bank gates
     - 16 of 16 pins on a gate of their own
   * - scan chains
     - 8 chains of 915 to 916 flops, no spare flop on a chain
   * - scan shift
     - 0 mismatches over 980 cycles
   * - clock tree
     - skew 99.2 ps (350.7 to 449.9 ps at SS, extracted), insertion
       449.9 ps, utilization 66.3%
   * - spares
     - 6 of 6 items, farthest cell 13.07 um from a group
   * - power ratios
     - 24.78 mW at full load, idle 4.5%, two-term 36.5%
   * - power groups
     - groups sum to sign-off's 43.70 mW

Views of 1.3
============

``make views views-readback views-readback-fault`` ran in the release
checkout on r20's final database while the make went on into ECO 2 (one
OpenROAD session a corner: 63, 53 and 52 s, the SDCs 60 s), and the
readback passed, its fault case rejecting an SDC with an unknown port:
abstract 108.810 x 152.280 um with 496 signal pins, VDD on 19 and VSS on 20
M7 shapes, three Liberty views of 496 signal ports, a netlist of 62,962
cells, ``bse_func.sdc`` reading setup +16.2 ps at SS and hold +8.5 ps at FF
on the SPEF, ``bse_shift.sdc`` +2,552.3 ps and +18.1 ps, and a GDS of 38
layers matching the abstract's outline. Reading the SPEF, OpenSTA named
1,322 drivers without parasitics. Listed after the run
(``report_parasitic_annotation -report_unannotated`` on the netlist and
typical SPEF), they are drivers of nets without a load: the outputs of the
1,224 spare logic cells, 88 register-file and table macro read data bits
that the design does not read (18 on each of the four 64-bit heap banks of
levels 7 and 8, 16 on the table), the 9 unread inputs ``cmd_data[51]`` to
``cmd_data[59]`` that sign-off's design check lists, and one buffer,
``place8092`` (BUFx2), whose output net ``net8092`` has no load. That
buffer has had no load since timing-driven global placement
(``3_1_global_place.odb``) and the flow never removed it; it costs one
cell and its leakage.
Sizes: GDS 83.0 MB, LEF 77.8 kB, netlist 7.7 MB, Liberty 0.31 MB each,
SPEF 87.5 MB each, SDC 2.7 and 1.8 kB, as r18's.

ECO 2 in this run (release 1.4)
===============================

The edit
--------

The make went on to ``make eco2-signoff`` on r20's final database. The
edit is the one that r18, r18e and r19e made on r18's database
(``eco/eco2_netlist.tcl`` report)::

   zero detect: _52373_ AND4x1 of the inverted word_field[8:0], net _15703_, one load _52374_/C (OR3x1)
   tie: _52374_/C on spare_61_low, 7.59 um from spare_61_flop_1/SE
   spare BUFx4: spare_62_buf_0 for _15703_, input 6.90 um from _52373_/Y, load spread 60.10 um

Input C of ``_52374_``, the OR3x1 that gives the inverted OPEN legality,
took the zero detect; it moves to the nearest group's low tie net, so every
reader of the OPEN accept follows (plan, section ECO 2). The zero detect
goes through a spare BUFx4, and each of the nine ``k`` registers takes the
OR of its field bit and the zero detect from a spare OR2x2:

.. list-table:: Spares used (distances from the report)
   :header-rows: 1

   * - spare
     - type
     - serves
     - output to its pin (um)
     - input A to the nearest other pin of its net (um)
   * - ``spare_62_buf_0``
     - BUFx4
     - the zero detect ``_15703_``
     - 9 OR2 inputs, spread 60.10
     - 6.90 from ``_52373_/Y``
   * - ``spare_67_or_0``
     - OR2x2
     - ``k[0]_reg/D``
     - 14.14
     - 3.79
   * - ``spare_41_or_1``
     - OR2x2
     - ``k[1]_reg/D``
     - 20.35
     - 21.52
   * - ``spare_47_or_0``
     - OR2x2
     - ``k[2]_reg/D``
     - 19.71
     - 16.52
   * - ``spare_48_or_0``
     - OR2x2
     - ``k[3]_reg/D``
     - 8.05
     - 34.02
   * - ``spare_67_or_1``
     - OR2x2
     - ``k[4]_reg/D``
     - 34.72
     - 3.54
   * - ``spare_47_or_1``
     - OR2x2
     - ``k[5]_reg/D``
     - 18.90
     - 19.44
   * - ``spare_48_or_1``
     - OR2x2
     - ``k[6]_reg/D``
     - 29.00
     - 32.22
   * - ``spare_66_or_0``
     - OR2x2
     - ``k[7]_reg/D``
     - 8.80
     - 6.69
   * - ``spare_62_or_0``
     - OR2x2
     - ``k[8]_reg/D``
     - 1.52
     - 4.81

The pin-access stage left out 73 of the 216 spare OR2x2 and BUFx4 with a
pin on fewer than two free M2 tracks. Seventeen nets changed their pins;
two of them had M5 shapes in 1.3, listed before routing::

   eco2 masks: 2 of 17 changed nets have shapes on M5 to M7 in the start database: net8902, net8899
   net8902 M5:16.39 VIA45:2
   net8899 M5:16.61 VIA45:5

The check before routing read 0 misses on the 20 ECO nets and 21 driver
pins: worst setup at SS +179.1 ps (``_52374_/Y`` into
``u_cmd.g_slot[7].u_slot_gate.u_icg/ENA``), worst hold at FF +34.9 ps
(``k[0]_reg/D``), worst slew 164.7 ps (``_67035_/B2`` on
``u_cmd.word_field[2]``); the zero detect's new net ``eco2_k_zero`` reads
75.4 ps at its farthest OR2 input.

Routing
-------

Round 1 routed the changed nets with one router marker, on M2 at
(68.107, 98.748) um beside ``spare_41_or_1/A``, which freed the group's tie
nets ``spare_41_high`` and ``spare_41_low``; round 2 routed 13 nets whole
and 10 branches on 10 nets with no marker, every one of the 28 rerouted
nets in one piece with its pins, and no net over the antenna ratio. 28 of
62,624 signal nets changed their wiring (0.045%). Both kept M5 stubs
(``net8899``, ``net8902``) stayed in place, and each branch took its tap on
a segment of M2 to M4 (``net8899``'s on M3, 18.29 um from the pin). The
final stage read setup +16.2 ps at SS and hold +8.5 ps at FF on extracted
parasitics, as in 1.3.

The new wiring of the 23 nets that gained wire
(``reports/route_wires.txt``) is 75.8 um on M2, 213.5 um on M3 and
86.9 um on M4, the longest being the zero detect's ``eco2_k_zero`` (12.3,
55.5 and 17.5 um). The route stage counted the shapes changed by layer
(removed, added): M1 48 58, V1 48 58, M2 218 454, V2 89 231, M3 171 622,
V3 23 170, M4 34 259, so 631 removed and 1,852 added. These are r19e's
figures on r18's database, to the shape.

The GDS comparison with 1.3's (``make eco2-masks``,
``reports/masks_changed.txt``) finds changes on seven layers, every other
layer identical, and no cell placement changed:

.. list-table:: Masks changed, r20's ECO against r20's 1.3
   :header-rows: 1

   * - layer
     - polygons differing
     - area added (um2)
     - area removed (um2)
   * - M1
     - 26
     - 0.0025
     - 0.0020
   * - V1
     - 102
     - 0.0181
     - 0.0149
   * - M2
     - 169
     - 1.2302
     - 0.6639
   * - V2
     - 310
     - 0.0732
     - 0.0272
   * - M3
     - 250
     - 3.6334
     - 1.7329
   * - V3
     - 191
     - 0.0730
     - 0.0095
   * - M4
     - 95
     - 2.1315
     - 0.3899

The changes lie in 16 DRC windows (column, row): 8,9, 6,10, 7,10, 8,10,
5,11, 6,11, 7,11, 8,11, 7,12, 8,12, 7,13, 8,13, 7,14, 8,14, 7,15 and 8,15.
``runs/r20_eco2_layout.png`` is the ECO's routed layout with the spares
that the edit uses and the ECO's nets marked.

Sign-off's frozen and goal items
--------------------------------

.. list-table:: Frozen and goal items at ``bse_eco2``, r20
   :header-rows: 1

   * - item
     - limit
     - r20
   * - ports, pins, pin order, outline, clock tree, base layers
     - no change
     - 0 changes each
   * - V4, M5, V5, M6, V6, M7, V7
     - no change
     - 0 changes each
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 625 (1% of the block's nets)
     - 28
   * - setup at SS, hold at FF
     - at least +5 ps
     - +16.2 ps, +8.5 ps
   * - power at TT, sustained workload
     - at most 46.0 mW
     - 43.704 mW
   * - die area
     - at most 16,570 um2
     - 16,570 um2
   * - throughput
     - at least 1 document a cycle
     - 1

Elsewhere sign-off at ``bse_eco2`` read setup +16.2, +154.7 and +208.1 ps
and hold +17.2, +13.5 and +8.5 ps at SS, TT and FF, port skew 36.2 ps at
SS, worst slew 239.2 ps at SS (``place8886/A``), 0 of 62,624 nets open,
IR drop 0.69% VDD and 0.61% VSS, and equivalence with the patched
synthesis.

Own checks on the ECO's database
--------------------------------

Every own check of ``make eco2-signoff`` passed, and every fault case
rejected its input: SLVT 14.8% (9,334 of 62,953 cells), gated share 99.4%
(97.5% with the spare flops) with 16 of 16 bank gates, scan chains 8 of
915 to 916 flops with no spare flop on a chain, scan shift 0 mismatches
over 980 cycles, clock skew 99.2 ps and insertion 449.9 ps at SS, the spare
check on the ECO's database (7 of 7 items: the 10 listed spares and the tie
net as listed, 2,573 inputs and 1,358 outputs of unused spares tied and
open, every spare at its start place and master, farthest cell 13.07 um
from a group), the masks comparison and its fault case, the ECO's edit,
pre-route check and route check fault cases, four-state (0 of 1,500 cycles)
on the patched RTL, and the power ratios on the ECO's netlist (24.78 mW at
full load, idle 4.5%, two-term 36.5%).

DRC on the ECO's windows
------------------------

Sign-off's own draw at ``bse_eco2`` took 4 of the 16 ECO windows. Seeds 6,
14 and 28, which drew all of them on r19e's GDS, were run on r20's ECO GDS
with ``scripts/drc_seeds.sh`` at ``bse_eco2`` after the make, each in its
own folder (2 jobs each), and the table was then made with the ECO's
window list (``runs/drc_windows_r20_eco2.tsv``)::

   build/signoff/bse_eco2: drc pass, 36 windows, 36 new, 36 of 176 covered, 0 markers
   build/signoff/drc_seeds_bse_eco2/seed6: drc pass, 36 windows, 25 new, 61 of 176 covered, 0 markers
   build/signoff/drc_seeds_bse_eco2/seed14: drc pass, 36 windows, 22 new, 83 of 176 covered, 0 markers
   build/signoff/drc_seeds_bse_eco2/seed28: drc pass, 36 windows, 16 new, 99 of 176 covered, 0 markers
   drc_coverage PASS: 16 of 16 ECO windows drawn in 4 runs

No draw found a marker beyond the stock rules. The 9 windows over the east
register files that no draw has reached on any GDS stay undrawn here too;
none of them holds an ECO shape.

Views of 1.4
------------

``make eco2-views`` wrote 1.4's views from the ECO's final database into
``build/eco2/views`` after the make (8 threads, one OpenROAD session a
corner: 52, 47 and 42 s), and read them back; the fault case rejected an
SDC with an unknown port::

   readback: netlist bse with 496 ports and 62962 cells
   readback: func setup 16.2 ps at SS, hold 8.5 ps at FF
   readback: shift setup 2552.3 ps at SS, hold 17.9 ps at FF
   readback: gds matches the abstract's 108.810 x 152.280 um
   views_readback PASS

The abstract and both SDCs are 1.3's byte for byte. The timing models
differ from 1.3's only at ``res_ready`` (worst hold 261.9, 202.2 and
166.4 ps at SS, TT and FF, 0.2 to 0.3 ps more) and ``res_last`` (longest
clock to output 693.1 ps at SS, 0.2 ps more) (``scripts/liberty_arcs.py``
on both folders). Reading the SPEF, OpenSTA named 1,312 drivers without
parasitics (1.3: 1,322), the 10 spares that the edit connects fewer.
The netlist (7,747,234 bytes) and SPEF
(87,578,859 bytes each) are larger than 1.3's by the ECO's connections and
wiring; the GDS is 82,999,198 bytes.

Not run or not judged
=====================

- r18's build folder was not on the machine that ran r20, so r20 was
  compared with r18 by the figures of r18's record and of
  ``runs/signoff.csv``, not file by file.
- Sign-off's drc drew 36 of the die's 176 windows on 1.3's GDS, and
  ``scripts/drc_seeds.sh 1 4 2 3 bse`` drew seeds 1 to 4 in the release
  checkout after 1.3's sign-off: the five draws cover the same 110 windows
  as on r18's GDS, with no violation beyond the stock rules
  (``runs/drc_windows_r20.tsv``). 66 windows were not drawn on 1.3's GDS
  and 77 on 1.4's, the 9 over the east register files that no draw has
  reached on any release among them.
- The register-file read paths rest on typical-only macro views, derated
  by sign-off, and the macro power is the specification's assumption.
- Small margins: clock skew 99.2 of 100 ps, standard cells 24.78 of
  24.9 mW, hold at FF +8.5 ps against +5 ps.
- One buffer of timing-driven placement, ``place8092`` (BUFx2), drives
  a net without a load in every stage from global placement to 1.3's and
  1.4's final databases; sign-off passed with it, and nothing removes it.
- Why the router ended a branch short of a small M4 pad in r18e was not
  found; r20's route stage avoided such taps and its one-piece check
  passed.
