==================================================
r18 ECO 2: release 1.4 attempts on release 1.3
==================================================

Release 1.4 is ECO 2 (an OPEN with k = 0 opens the query with k = 511),
made in metal on release 1.3's final database (run r18,
``runs/r18_release.rst``). It was tried three times on that database. The
third attempt, r19e, is signed off at ``bse_eco2`` with every own check
passing.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - how
     - result
   * - r18, ECO part
     - 35725dc
     - the ``make signoff RECORD=1`` of release 1.3 going on into
       ``make eco2-signoff``
     - routing failed after four rounds (markers 1, 1, 4, 21), so the ECO
       was not signed off
   * - r18e
     - a467f8a
     - ``make eco2-signoff RECORD=1`` from a clean checkout whose
       ``build/bse`` is r18's (``ECO2_START`` given by its path, so that
       make does not rebuild 1.3)
     - routed in two rounds; SIGNOFF FAIL at ``bse_eco2``: parasitics
       (``net8899`` open) and routing (one Min_Area piece on M3 of
       ``net8899``), 27 checks passed
   * - r19e
     - 073110c
     - as r18e, at 6 threads
     - routed in two rounds; SIGNOFF PASS at ``bse_eco2`` (29 checks
       passed), every own check and fault case passing

The edit
========

Both attempts made the same edit on r18's netlist (``eco/eco2_netlist.tcl``
report)::

   zero detect: _52373_ AND4x1 of the inverted word_field[8:0], net _15703_, one load _52374_/C (OR3x1)
   tie: _52374_/C on spare_61_low, 7.59 um from spare_61_flop_1/SE
   spare BUFx4: spare_62_buf_0 for _15703_, input 6.90 um from _52373_/Y, load spread 60.10 um

.. list-table:: Spares used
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

Seventeen nets changed their pins; two of them (``net8899`` and
``net8902``, the D nets of ``k[3]`` and ``k[6]``) had M5 shapes in 1.3
(16.6 and 16.4 um). The check before routing read 0 misses on the 20 ECO
nets: worst setup at SS +179.1 ps (``_52374_/Y`` into a slot gate enable),
worst hold at FF +34.9 ps (``k[0]_reg/D``), worst slew 164.7 ps (at
``_67035_/B2`` on ``u_cmd.word_field[2]``). The r18 attempt ran this
check at 35725dc, where it could not see an electrical miss on the ECO's
nets (5b8d00f); r18e's check is the mended one.

Routing
=======

In r18's ECO part every marker stood at ``spare_41_or_1/A`` (the branch of
``net8898``), whose M2 access lies among the group's own tie wires: one of
``spare_41_high`` crosses over the pin and one of ``spare_41_low`` runs
0.009 um above its top end. Each round turned the marker into an
obstruction, which blocked that access further (markers 1, 1, 4, 21).
a467f8a frees held nets beside such a marker instead: in r18e round 1
freed ``spare_41_high`` and ``spare_41_low``, and round 2 routed with no
router marker and a clean route check. 28 nets changed their wiring
(0.045% of the signal nets); the new wiring is 70.9 um on M2, 212.0 um on
M3 and 92.1 um on M4, with 367 shapes removed and 1,839 added on M1 to M4
and V1 to V3 (route stage's count).

Sign-off at ``bse_eco2`` (r18e)
===============================

::

   FAIL  parasitics   0 of 3 items passed, 199 s
           fail SS: 1 of 62526 loaded nets have no or partial parasitics (unrouted or open?): net8899
   PASS  slack        36 of 36 items passed, 208 s
   PASS  frozen       13 of 13 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 382 s
   FAIL  routing      4 of 5 items passed, 1078 s
           fail rules/Min_Area/M3: 1 in .../routing/violations.txt: net8899 at 74.457 123.516 um
   PASS  drc          3 of 3 items passed, 1079 s
   SIGNOFF FAIL bse_eco2 (not signed off): 27 passed; failed: routing, parasitics; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed with every held layer unchanged (V4 to V7, M5 to M7), and
the goals with 0 cells added, removed, moved or resized and 28 nets
rerouted of at most 625; setup +16.2 ps at SS and hold +8.5 ps at FF, as
in 1.3; power 43.70 mW. The GDS comparison (``scripts/gds_diff.py``, r18's
GDS against r18e's) finds changes on M1, V1, M2, V2, M3, V3 and M4 only
(M2 1.81 um2, M3 5.03 um2, M4 2.64 um2 of differing area, 597 vias placed
differently), in 16 DRC windows.

Both failures sit where ``net8899``'s stub to ``k[3]_reg/D`` rose to M4
and M5 at (74.45, 123.5) um. Stub pruning keeps the part from M4 up, so
that M5 is unchanged, and kept with it the V3 below the M4 pad, whose M3
landing is now alone (the Min_Area piece). The branch to
``spare_48_or_0/A`` took its tap on that M4 pad, and the router ended the
branch's M4 wire at x = 74.508 um with no extension, 0.025 um short of the
pad (74.437 to 74.483 um), so the net is in two pieces; sign-off's open
check did not count it, and extraction did.

After r18e
==========

0883501 makes the route stage check that every rerouted net is one piece
with its pins. Rerun on a copy of r18's ECO netlist (4 threads), round 1
freed ``spare_41_high`` and ``spare_41_low`` and round 2 routed with no
router marker, and the stage then stopped::

   net net8899: piece of 131 shapes on M1 M2 M3 M4 M5 V1 V2 V3 V4, 54.745 107.253 74.627 142.803 um
   net net8899: piece of 87 shapes on M1 M2 M3 M4 V1 V2 V3, 74.508 113.463 82.764 123.629 um
   eco2 route: nets in more than one piece after routing: net8899

So the open is now caught before the final stage, and the check has been
seen to fail on a real input. A change that drew the branch's end segment
on into the tap was written and tried in the same rerun; it did not act on
this branch, and it was taken out unlanded.

Two changes to the route stage followed, and were tried on the same copy
(trial x3, 4 threads, with the two tie nets freed from the start, as round
1 had left them):

- Stub pruning now removes a via with its lower landing where the stub
  meets a segment on the via's upper metal, which then holds the via to
  M5. ``net8899`` lost 28 items (27 before), the V3 and its M3 landing
  among them.
- A tap is taken on a segment of at least 0.2 um where the net has one on
  M2 to M4. ``net8899``'s branch took its tap on M3, 18.29 um from the pin,
  where it had taken the 0.046 um M4 pad under the M5 stub.

Round 1 routed with no router marker, every one of the 28 rerouted nets
in one piece, and a clean route check. The final stage gave setup +16.2 ps
at SS and hold +8.5 ps at FF. Sign-off at ``bse_eco2`` with ``--only
routing,parasitics,frozen`` on that GDS and database (the patched
synthesis and copy of r18e)::

   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  frozen       13 of 13 items passed, 205 s
   PASS  routing      5 of 5 items passed, 469 s
   SIGNOFF PARTIAL bse_eco2 (not signed off): 3 passed; not run: lock, design, bench, ...

The other checks of ``bse_eco2`` and the own checks were not run on trial
x3, and the copy's route ran at 4 threads where ``make`` runs 8, so a
release run may route differently.

Own checks on r18e's database
=============================

``make eco2-signoff`` ran the own checks after sign-off. Those that ran
passed, and every fault case that ran rejected its input: SLVT, gated share
(99.4%, 16 of 16 bank gates), scan chains (8 of 915 to 916, no spare
flop on a chain), scan shift (0 mismatches over 980 cycles), clock tree
(skew 99.2 ps, insertion 449.9 ps), the spare check on the ECO's database
(7 of 7: the 10 listed spares and the tie net as listed, 2,573 inputs and
1,358 outputs of unused spares tied and open, every spare at its start
place and master) and its fault case. The rest of the list is given in
the section below as far as it ran.

r19e: sign-off at ``bse_eco2``
===============================

r19e is ``make eco2-signoff RECORD=1`` from a clean checkout at 073110c,
whose ``build/bse`` links to r18's folder, with ``ECO2_START`` given by
path, at 6 threads on 6 cores; it took 70.6 minutes from the patched copy
to the last own check. The edit was the same as in r18 and r18e (section
The edit). Routing took two rounds: round 1 routed all 27 changed nets in
one piece with one router marker, on M2 at (68.107, 98.748) um beside
``spare_41_or_1/A``, which freed ``spare_41_high`` and ``spare_41_low``;
round 2 routed the 28 nets with no marker and a clean route check. Both
kept M5 stubs (``net8899``, ``net8902``) stayed in place without a lone
landing. The final stage read setup +16.2 ps at SS and hold +8.5 ps at FF
on extracted parasitics, as in 1.3.

``runs/r19e_eco2_layout.png`` is r19e's routed layout with the spares
that the edit uses and the ECO's nets marked.

::

   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  frozen       13 of 13 items passed, 367 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  routing      5 of 5 items passed, 832 s
   PASS  drc          3 of 3 items passed, 1303 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bse_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Frozen and goal items at ``bse_eco2``, r19e
   :header-rows: 1

   * - item
     - limit
     - r19e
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

The new wiring of the 23 nets that gained wire (``reports/route_wires.txt``)
is 75.8 um on M2, 213.5 um on M3 and 86.9 um on M4, the longest being the
zero detect's ``eco2_k_zero`` (12.3, 55.5 and 17.5 um). The route stage
counted 631 shapes removed and 1,852 added on M1 to M4 and V1 to V3. The
GDS comparison with r18's (``reports/masks_changed.txt``) finds changes on
seven layers, every other layer identical:

.. list-table:: Masks changed, r19e against r18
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
5,11, 6,11, 7,11, 8,11, 7,12, 8,12, 7,13, 8,13, 7,14, 8,14, 7,15 and 8,15,
the same as r18e's.

Every own check of ``make eco2-signoff`` passed on r19e's database, and
every fault case rejected its input: SLVT 14.8% (9,333 of 62,953 cells),
gated share 99.4% (97.5% with the spare flops) with 16 of 16 bank gates,
scan chains 8 of 915 to 916 flops with no spare flop on a chain, scan shift
0 mismatches over 980 cycles, clock skew 99.2 ps and insertion 449.9 ps at
SS, the spare check on the ECO's database (7 of 7 items, the 10 listed
spares and the tie net as listed, farthest cell 13.07 um from a group), the
masks comparison and its fault case, the ECO's edit, pre-route check and
route check fault cases, four-state (0 of 1,500 cycles) on the patched
RTL, and the power ratios on the ECO's netlist (24.78 mW at full load, idle
4.5%, two-term 36.5%).

DRC on the ECO's windows (r19e)
===============================

Sign-off's own draw at ``bse_eco2`` took 4 of the 16 ECO windows. Seeds 6,
14 and 28, which drew most ECO windows on r18e's GDS (the draw depends on the
wiring, which the ECO barely changes), were run on r19e's GDS with
``scripts/drc_seeds.sh`` at ``bse_eco2``, each in its own folder. Together
with the own draw they covered 99 of the 176 windows and all 16 ECO windows,
with no marker beyond the stock rules (``runs/drc_windows_r19e.tsv``)::

   build/signoff/bse_eco2: drc pass, 36 windows, 36 new, 36 of 176 covered, 0 markers
   build/signoff/drc_seeds_bse_eco2/seed6: drc pass, 36 windows, 25 new, 61 of 176 covered, 0 markers
   build/signoff/drc_seeds_bse_eco2/seed14: drc pass, 36 windows, 22 new, 83 of 176 covered, 0 markers
   build/signoff/drc_seeds_bse_eco2/seed28: drc pass, 36 windows, 16 new, 99 of 176 covered, 0 markers
   drc_coverage PASS: 16 of 16 ECO windows drawn in 4 runs

The 9 windows over the east register files that no draw has reached on any
GDS stay undrawn here too; none of them holds an ECO shape.

Views of r19e
=============

``make eco2-views`` (ECO2_START given by path, 6 threads) wrote 1.4's
views from r19e's final database into ``build/eco2/views``, one OpenROAD
session a corner, in 12.9 minutes, and read them back; the fault case
rejected an SDC with an unknown port::

   readback: netlist bse with 496 ports and 62962 cells
   readback: func setup 16.2 ps at SS, hold 8.5 ps at FF
   readback: shift setup 2552.3 ps at SS, hold 17.9 ps at FF
   readback: gds matches the abstract's 108.810 x 152.280 um
   views_readback PASS

The abstract and the three Liberty views have the same sizes as
r18's (77,809 bytes of LEF), and the netlist, GDS and SPEF are larger by
the ECO's wiring and connections.

Open
====

- Why the router ended a branch short of the 0.046 um M4 pad in r18e was
  not found; the route stage now avoids such taps and checks every net for
  one piece, and r19e routed with both kept M5 stubs clean.
- r19e routed at 6 threads, where the release make routes at 8, so a make
  at 8 threads may route the edit differently (the route stage's own
  checks and sign-off judge whatever it gives).
- The 9 windows over the east register files are undrawn on r19e's GDS as
  on every earlier one.
