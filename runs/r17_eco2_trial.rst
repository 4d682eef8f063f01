==========================
ECO 2 trial on run r17
==========================

ECO 2 (plan, section ECO 2) was made on the final database of run r17
(``runs/r17_spares.rst``), the development run of release 1.3, with the
layout stages of ``eco/eco2.mk`` at 47918f6 and the patched synthesis of
``eco/eco2_src.mk``. Sign-off at ``bse_eco2`` then ran in a checkout of
1e2117f beside the lock, on that ECO database. It is a trial: release 1.4
comes from the same ``make signoff RECORD=1`` as release 1.3.

The edit
========

The netlist stage found the structure that the plan expects::

   zero detect: _52373_ AND4x1 of the inverted word_field[8:0], net _15703_, one load _52374_/C (OR3x1)
   tie: _52374_/C on spare_61_low, 7.59 um from spare_61_flop_1/SE
   spare BUFx4: spare_62_buf_0 for _15703_, input 6.90 um from _52373_/Y, load spread 75.43 um

.. list-table:: Spares used
   :header-rows: 1

   * - spare
     - serves
     - output to the pin it drives
   * - ``spare_62_buf_0`` (BUFx4)
     - the zero detect ``_15703_`` into nine OR2 inputs (``eco2_k_zero``)
     - 75.43 um spread of its loads
   * - ``spare_66_or_0``, ``spare_40_or_0``, ``spare_67_or_1``
     - ``k[0]_reg/D``, ``k[1]_reg/D``, ``k[2]_reg/D``
     - 7.12, 35.96, 38.71 um
   * - ``spare_48_or_1``, ``spare_67_or_0``, ``spare_48_or_0``
     - ``k[3]_reg/D``, ``k[4]_reg/D``, ``k[5]_reg/D``
     - 8.37, 35.04, 7.62 um
   * - ``spare_62_or_1``, ``spare_66_or_1``, ``spare_62_or_0``
     - ``k[6]_reg/D``, ``k[7]_reg/D``, ``k[8]_reg/D``
     - 58.97, 8.47, 1.52 um
   * - ``spare_61_low`` (tie net)
     - ``_52374_/C``
     - 7.59 um

A first choice by distance alone put ``k[2]`` on ``spare_47_or_0``, whose A
pin has no free M2 track (tie wires on two, other nets on two), and the
router left 11 markers there that later rounds made worse (56, then 311
when it was stopped). The stage now leaves out any spare whose pins have
fewer than two free M2 tracks (73 of the 216 OR2x2 and BUFx4 on r17).

Before routing the ECO's nets read a worst slew of 140.7 ps (limit
320 ps), setup +183.8 ps at SS through ``_52374_`` and hold +37.9 ps at FF
into ``k[0]_reg``.

Routing
=======

Three of the touched nets had M5 wiring in r17: ``net8902`` (k[6], 48.07
um), ``net8899`` (k[3], 35.45 um) and ``net8898`` (k[1], 0.12 um). A
changed net kept its wiring, lost the stub to the pin it no longer drives
(pruned to the first branch point or pin, never above M4), and gained its
new branch on M2 to M4. ``net8902``'s stub to ``k[6]_reg/D`` rises to M5,
so its M4 segment, the via and the M5 part stay in place, unconnected at
their far end.

One round, no router marker, no checker marker, no net over the antenna
ratio. 26 nets changed (16 existing, 10 new), 0.041% of the 62,696 signal
nets. New wire: 64.5 um on M2, 260.3 um on M3, 81.5 um on M4; the longest
new net is ``eco2_k_zero`` at 99.2 um.

.. list-table:: Shapes changed by layer
   :header-rows: 1

   * - layer
     - M1
     - V1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4 to V7, M5 to M7
   * - removed
     - 20
     - 20
     - 116
     - 61
     - 115
     - 15
     - 23
     - 0
   * - added
     - 30
     - 30
     - 456
     - 268
     - 682
     - 164
     - 248
     - 0

Extracted, the ECO's database reads setup +5.3 ps at SS and hold +6.1 ps
at FF, as r17 itself; the k registers' D pins have +455 to +521 ps of
setup and +37 to +87 ps of hold.

Sign-off at bse_eco2
====================

``signoff run signoff/bse_eco2.toml -j 8``::

   PASS  frozen       13 of 13 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 329 s
   FAIL  routing      4 of 7 items passed, 1152 s
           fail rules/Min_Area/M2: 1 in .../routing/violations.txt: net8900 at 78.489 118.413 um
           fail rules/Min_Area/M3: 1 in .../routing/violations.txt: u_cmd.word_field[0] at 74.457 143.325 um
           fail rules/Min_Area/M4: 1 in .../routing/violations.txt: net8901 at 79.317 126.780 um
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bse_eco2 (not signed off): 28 passed; failed: routing, record; not applicable: antenna, rebuilt, levels, faults

Equivalence with the patched synthesis passed, so the edit gives ECO 2's
function. The frozen check found no change to ports, pins, pin order,
outline, clock tree or base layers, and none on M5, M6, M7 or V4 to V7.
The goals: 0 cells added, removed, moved or resized, 26 nets rerouted
(at most 625), setup +5.3 ps and hold +6.1 ps (at least +5 ps), power
43.72 mW. The record check failed because ``runs/signoff.csv`` has no row
for ``bse_eco2`` yet; the release run writes it.

The routing check found three wire pieces below the minimum area, each on
a net that kept its wiring and lost a stub: ``net8900``, ``net8901`` and
``u_cmd.word_field[0]``. The router's own check in the scratch session, and
the stage's check after the splice, did not report them. Read against r17's
wiring, the first two sit on a via stack (M2, V2, an M3 pad, V3, M4) whose
M2 segment (``net8900``) or M4 segment (``net8901``) led to the lost k
register pin. Pruning removed that segment and stopped at the stack, which
it took for a branch point, so the via's landing on that layer was left
alone below the minimum area. Pruning must go on through a via whose far
side is left with nothing but its own pad, or the pad must be grown to the
layer's minimum area.

The route stage now treats a via joined on one of its metal layers only as
a leaf and prunes through it. Rerun on the same netlist stage in the same
checkout (route, route check, ``flow/final.tcl`` and ``flow/stream_gds.py``
by hand), it pruned 10 more items of ``net8900``, 2 of
``u_cmd.word_field[0]`` and 1 of ``net8901``, routed in one round with no
marker, read setup +5.3 ps and hold +6.1 ps again, and sign-off's routing
and frozen checks then passed::

   PASS  frozen       13 of 13 items passed, 208 s
   PASS  routing      5 of 5 items passed, 526 s

The other checks of ``bse_eco2`` were not run again on that database.

Own checks on the ECO's database
================================

Run from the same checkout with ``BUILD=build/eco2``: SLVT share 14.7%,
gated share 99.4% (97.5% with the spare flops), 16 bank gates, scan chains
8 of 915 to 916 flops with the spare flops off them, scan shift 0
mismatches, four-state on the patched RTL 0 of 1,500 cycles, power ratios
24.80 mW at full load, idle 4.5% and two-term 36.5%, and every fault case
rejected. The clock tree check failed on r17's skew (116.9 ps), which the
ECO did not change.

Not run or not judged
=====================

- ``make check-spares`` is not run on the ECO's database: the spares used
  are no longer tied, and the check has no list of them.
- The pin-access, pre-route and route checks of the ECO have not been
  seen to fail on a bad input.
- DRC seeds beyond sign-off's own draw were not run on the ECO's GDS, so
  the windows with the ECO's shapes may not all have been drawn.
- Views of the ECO's database were not built.

Picture: ``runs/r17_eco2_layout.png``, the ECO's database with the ten
spares used, ``_52374_`` and the nine k registers marked (each mark is
larger than its cell).
