=====================================================
r22: release 1.5, with releases 1.3 and 1.4 rebuilt
=====================================================

Run r22 took commit 362791c from a clean checkout, with an empty build
folder and a copy of the lock beside it, through one
``make signoff RECORD=1`` at 8 threads on cores 0 to 7, uninterrupted
(20:07 to 23:16 on the machine's clock). It built release 1.3 to GDS and
signed it off at ``bse``, made ECO 2 on 1.3's final database and signed
release 1.4 off at ``bse_eco2``, then made ECO 3 (plan section ECO 3) on
1.4's final database and signed release 1.5 off at ``bse_eco3``, each level
with the own checks and fault cases on its database. Then came
``make eco3-views``, ``make eco2-views``, and sign-off's drc with seeds 1 to
6 on 1.5's GDS. The make ended without an error.

This is the first run of ECO 3 from a clean checkout and the first of the
route stage's two rules that the trial r21e added (a net left without a load
loses its wiring; a marker at a branch's tap frees the branch's own net),
and of the shared test for a free spare (765211a).

Result
======

::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bse_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bse_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure in sign-off's report is the same as in the earlier runs at
each level, to the last digit (the check times apart): 110 figures at
``bse`` and 115 at ``bse_eco2`` as r21 gave them, and 115 at ``bse_eco3``
as the trial r21e gave them. The 22 figures that ``--record`` wrote at each
level left ``runs/signoff.csv`` as it was, byte for byte. The final DEFs of
1.3, 1.4 and 1.5 equal r21's and r21e's byte for byte; their GDS files
hold the same shapes, texts and placements on every layer as those runs'
(``scripts/gds_diff.py``), though the files are not equal byte for byte,
and the picture that ECO 3's stage draws
is r21e's byte for byte (``runs/r21e_eco3_layout.png``).

Release 1.5 at ``bse_eco3``, sign-off's figures:

.. list-table::
   :header-rows: 1

   * - item
     - r22
   * - frozen items
     - 13 of 13 (M5 to M7 and V4 to V7 held, outline, pins, placement,
       clock tree)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted (at most 625)
     - 39
   * - setup at SS, TT, FF (ps)
     - +16.2, +154.2, +208.0
   * - hold at SS, TT, FF (ps)
     - +17.2, +13.5, +8.5
   * - shift setup at SS, hold at FF (ps)
     - +2,517.4, +8.5
   * - clock skew, port skew (ps)
     - 99.2, 36.3
   * - power at TT on the workload (mW)
     - 43.705 (clock 6.02, macros 18.90, leakage 1.34)
   * - lines and branches covered
     - 100%, 99.4%
   * - mutants, all and control logic
     - 28 of 30, 17 of 20 (the survivors that the verification notes
       explain: ``bse_heap.sv`` line 91 twice and line 62, ``bse_sum.sv``
       line 186, ``bse.sv`` line 178)
   * - synthesized cells of the patched RTL
     - 49,307

ECO 3's stages
==============

The edit is the one of the trial (``runs/r21e_eco3.rst``, section Edit):
11 spares, five pins tied to a group's high net, two pins moved. Stage
lines::

   setup at SS: worst 50.3 ps through _81519_/Y to u_cmd.word_valid_reg/D
   hold at FF: worst 30.3 ps through hold11095/Y to u_cmd.word_field[7]_reg/SI
   eco3 check: 29 nets and 44 driver pins, 0 misses
   eco3 route check: 0 markers on rerouted nets in 20271 82263 91425 151449, 0 nets over the antenna ratio
   # masks changed: 7: M1 M2 V1 V2 M3 V3 M4
   gds_diff: 7 layers differ, 11 DRC windows hold a difference: 2,8 2,9 2,10 5,13 7,14 8,14 9,14 6,15 7,15 8,15 9,15

Routing took two rounds, as in the trial: round 1 left end-of-line markers
at the tap on ``net9221`` (``table_write`` for the chip enable's OR2x2),
which freed that net, and round 2 routed it whole with no marker. The two
nets left without a load (``_10066_`` from ``_81209_``, ``_28752_`` from
``_68450_``) lost their wiring. 39 of 62,635 signal nets changed their
wiring.

The pre-route check's two ``report_checks`` listings
(``check_setup.txt``, ``check_hold.txt``) left out the paths through
``u_result.beat[2]_reg/QN`` and ``u_result.bursts_left[5]_reg/QN``: the
list of pins was handed to ``get_pins`` as one string, whose escaped
brackets were doubled (four STA-0363 warnings in the stage's log). The
check's verdict did not depend on those listings: it timed each driver pin
on its own, and both pins were timed there with the margin met.

After the run (f983cda), the check looks each driver pin up on its own, stops when
one is not found, and lists the paths through the pins so found. On r22's
databases, ``make eco3-check`` (which ran ECO 2's check stage again too,
its script having changed) gave the same lines as above, and ECO 2's
``setup at SS: worst 179.1 ps``, ``hold at FF: worst 34.9 ps`` and
``eco2 check: 20 nets and 21 driver pins, 0 misses`` as in the run; both
logs are free of STA-0363, and ``check_hold.txt`` now lists paths through
both pins. ``make eco3-check-fault eco2-check-fault`` passed. The check
was run once with ``u_result.beat[2]_reg/NOSUCH`` added to ``ECO_THROUGH``
and stopped::

   eco3 check: driver pin u_result.beat[2]_reg/NOSUCH gives 0 pins in the timing graph

The whole make has not run since that change. The route stages' stamps
do not hash the check's reports, so a make with the new script runs the two
check stages again and no stage after them; ECO 3's ``check.txt`` is the
trial's byte for byte.

Own checks on 1.5's database
============================

Every own check and fault case passed, with the trial's figures:

::

   slvt_share_pct 14.8 limit 25 PASS (9334 of 62953 cells)
   gated_share_pct 99.4 limit 90 PASS
   bank_gate_pins 16 of 16 PASS
   scan_chains 8 flops 7323 of 7323 lengths 915 to 916 spread 1 limit 8 PASS
   scan_shift_mismatches 0 chains 8 flops 7323 cycles 980 PASS
   clock_skew_ps 99.2 limit 100 PASS
   insertion_delay_ps 449.9 limit 500 PASS
   spare_used_as_listed 0 limit 0 PASS (21 cells and 4 tie nets on the list)
   spare_distance_um 13.07 limit 15 PASS
   spare_check 7 of 7 items PASS
   four_state_unknown_cycles 0 of 1500 after a 4-cycle reset PASS
   idle_share_pct 4.5 limit 15 PASS
   two_term_share_pct 36.5 limit 50 PASS
   power_ratio PASS

Standard-cell power at full load reads 24.78 mW. The fault cases of ECO 3's
stages were rejected as they should be: a GDS without a change (masks), an
extra load on the old sixth burst bit (netlist), the chip enable's OR2x2 on
a spare 160 um away (pre-route check), an M3 wire on a neighbour's track
(route check), and an unlisted spare joined to an ECO 2 net (spares).

DRC seeds
=========

Sign-off's drc draws 36 of the 176 windows a run. Its own draw and seeds 1
to 6 (``scripts/drc_seeds.sh 1 6 3 2 bse_eco3``, on cores 8 to 13 while
sign-off ran) drew 127 windows of 1.5's GDS with no marker beyond the stock
rules, every window that holds an ECO 3 shape among them
(``runs/drc_windows_r22.tsv``)::

   drc_coverage PASS: 11 of 11 ECO windows drawn in 7 runs

Each seed drew the same windows as on the trial's GDS.

Views
=====

``make eco3-views`` built 1.5's hand-off views from the final database, one
OpenROAD session a corner, and read them back::

   readback: bse_fast.lib cell bse with 496 signal ports
   readback: netlist bse with 496 ports and 62962 cells
   readback: func setup 16.2 ps at SS, hold 8.5 ps at FF
   readback: shift setup 2552.3 ps at SS, hold 17.9 ps at FF
   readback: gds matches the abstract's 108.810 x 152.280 um
   views_readback PASS

and its fault case rejected an SDC with an unknown port. The timing models
are per corner (``res_valid``'s clock-to-output at the smallest load:
528.8 ps at SS, 386.4 ps at TT, 305.3 ps at FF). The abstract, netlist,
timing models and SDCs equal the trial's byte for byte, the parasitics
apart from their date line.

``make eco2-views`` then wrote 1.4's views of this run's ECO 2 database
(``views_readback PASS``, func setup 16.2 ps at SS and hold 8.5 ps at FF,
shift hold 17.9 ps at FF), so that 1.5's could be set beside them. 1.5's
abstract and both SDCs equal 1.4's byte for byte. Its timing models differ
from 1.4's by more than 1.2 ps at three inputs only, all in setup, and by
1.1 ps at most elsewhere (``post_last[2]``, ``post_ready[2]``):

.. list-table::
   :header-rows: 1

   * - input
     - largest rise of the setup constraint, SS / TT / FF (ps)
     - setup constraint in 1.5, SS (ps)
   * - ``cmd_valid``
     - 54.5 / 27.3 / 16.0
     - -76.1 rising, -39.0 falling
   * - ``res_ready``
     - 8.4 / 2.5 / 2.1
     - -38.4 rising, -61.6 falling
   * - ``cmd_data[60]``
     - 3.9 / 2.8 / 1.9
     - -120.5 rising, -105.3 falling

``cmd_valid`` now reaches ``word_valid``'s D pin through the ECO's OR2x2
and AND2x2, and ``res_ready`` the beat count through the new wrap logic.
Hold constraints moved by 0.1 ps at most. The comparison was made by
reading every ``values`` table of the two Liberty files at each corner.

Not run
=======

No DRC seeds beyond sign-off's draw were run on 1.3's or 1.4's GDS in this
run; the layouts are r20's, whose seeds are recorded in
``runs/r20_release.rst``.
