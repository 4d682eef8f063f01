====================================
r21e: ECO 3 on r21's 1.4 database
====================================

Run r21e made ECO 3 (release 1.5, plan section ECO 3) on release 1.4's
final database from run r21, in a working checkout at 98ef65a whose build
folder held a copy of r21's ``build/bse``. ``make eco3`` remade ECO 2 there
at 8 threads (its final DEF equals r21's byte for byte), then ran ECO 3's
stages, and ``make eco3-signoff RECORD=1`` signed it off at ``bse_eco3``
(sign-off at 6 threads on cores 8 to 14) with the own checks on the ECO's
database. It is a trial of the ECO on the release's database, not the
release: release 1.5 needs the one ``make signoff`` from a clean checkout
that builds 1.3, ECO 2 and ECO 3, and that make has not run.

Edit
====

Eleven spares, five pins tied to a group's high net and two pins moved to
other nets, with no cell added, removed, moved or resized. Every spare
chosen had two free M2 tracks at each pin it uses (252 of the 648 free
spares of the six types were left out for pin access).

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - to
   * - ``spare_62_or_1`` (OR2x2)
     - ``eco3_wrap_n``, no wrap of ``beat[2:0]``
     - the two below
   * - ``spare_62_xor_0`` (XOR2xp5), ``spare_62_and_1`` (AND2x2)
     - ``beat[3]`` next
     - ``bursts_left[5]_reg/D``, 12.26 um
   * - ``spare_62_and_0`` (AND2x2)
     - the old hold of ``beat[2]``
     - ``_81343_/B``, 9.41 um
   * - ``spare_69_or_0`` (OR2x2)
     - ``~(beat[2] & beat[3])``
     - ``_81489_/A``, ``_79470_/A``, ``_68412_/A1``, up to 22.23 um
   * - ``spare_61_or_0`` (OR2x2), ``spare_61_and_0`` (AND2x2)
     - ``word_valid`` next
     - ``hold11073/A``, the hold buffer before ``word_valid_reg/D``, 10.91 um
   * - ``spare_31_or_0`` (OR2x2)
     - RAM chip enable
     - ``ce_in``, 16.67 um
   * - ``spare_62_inv_0``, ``spare_67_and_0``, ``spare_62_inv_1``
     - ``last_entry[5]``, ``~last_entry[6]``, ``~last_entry[7]``
     - burst load of bits 1 to 3, up to 9.98 um

The old D logic of ``bursts_left[5]`` (``_81209_``) and the
``last_entry[3]`` XNOR (``_68450_``) are left without a load, and their nets
without wiring.

Trials in this run
==================

- The first form of the burst load, a multiplexer (AOI22 or OAI22 and an
  INVx2) at each ``bursts_left`` D pin, failed the pre-route check: setup at
  SS -53.9 ps into ``bursts_left[1]``, on the path from ``res_ready``
  through the beat wrap, where the multiplexer added about 95 ps. The
  committed edit changes the gate input where each bit's load value enters
  under ``drain_start`` instead.
- ``word_valid_reg/D`` lies behind a hold buffer. Moving the D pin itself
  left the buffer without a load and its net without an estimate, so the
  pre-route check stopped; the pin is now moved at the buffer's input.
- The router left the two loadless nets unrouted until the route stage
  learned to strip a loadless net's wiring without routing it.
- Route round 1 drew 7 M4 end-of-line markers at the tap on ``net9221``
  (``table_write`` for the chip enable's OR2x2) against the net's own kept
  wiring; as obstructions they grew to 59 and 423 in the next rounds. The
  route stage now frees a branch's own net in that case.

Pre-route check (placement estimates on the ECO's nets, extracted
parasitics elsewhere)::

   setup at SS: worst 50.3 ps through _81519_/Y to u_cmd.word_valid_reg/D
   hold at FF: worst 30.3 ps through hold11095/Y to u_cmd.word_field[7]_reg/SI
   eco3 check: 29 nets and 44 driver pins, 0 misses

Routing
=======

Two rounds. Round 1 left the markers on ``net9221`` above, which freed the
net; round 2 routed it whole and left no marker, and the route check found
no marker on the rerouted nets and no net over the antenna ratio::

   nets routed: 16 whole, 18 branches on 14 nets; 39 nets change their wiring (0.062% of the signal nets)
   shapes changed by layer (removed, added): M1 42 51, M2 116 355, M3 73 446, M4 12 163, V1 42 51, V2 38 180, V3 8 107
   connectivity: 39 of 39 rerouted nets in one piece with their pins

New wiring: M2 45.9 um, M3 167.5 um, M4 61.3 um. The stubs of ``_00142_``
and ``_28589_`` that rise to M5 keep their M5 parts.

Sign-off
========

::

   PASS  frozen       13 of 13 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 456 s
   PASS  routing      5 of 5 items passed, 724 s
   PASS  bench        15 of 15 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  drc          3 of 3 items passed, 943 s
   SIGNOFF PASS bse_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - 1.4 (r21, ``bse_eco2``)
     - ECO 3 (r21e, ``bse_eco3``)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (at most 625)
     - 28
     - 39
   * - setup at SS, TT, FF (ps)
     - +16.2, +154.7, +208.1
     - +16.2, +154.2, +208.0
   * - hold at SS, TT, FF (ps)
     - +17.2, +13.5, +8.5
     - +17.2, +13.5, +8.5
   * - power at TT (mW)
     - 43.70
     - 43.71
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4% (166 of 167)
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (the survivors of the verification notes)

Own checks on the ECO's database, every one passing: SLVT 14.8%, gated
99.4%, bank gates 16 of 16, scan chains 8 of 915 to 916 with 0 shift
mismatches over 980 cycles, clock skew 99.2 ps and insertion 449.9 ps,
spares (21 cells of ECO 2 and ECO 3 and 4 tie nets as listed, farthest cell
13.07 um), four-state 0 of 1,500 cycles on the patched RTL, standard cells
24.78 mW at full load, idle 4.5%, two-term 36.5%. The masks changed are M1,
V1, M2, V2, M3, V3 and M4, in 11 DRC windows. Every fault case passed; the
pre-route check's own (the chip enable's OR2x2 moved to the spare 160 um
away) was first written to expect the slew miss on the OR2x2's output, while
the check reported it on the OR2x2's inputs, and was corrected to that
line.

DRC seeds
=========

Sign-off's drc draws 36 of the 176 windows a run. Sign-off's own draw and
seeds 1 to 14 (``scripts/drc_seeds.sh``) drew 155 windows of the trial's
GDS with no marker beyond the stock rules, and every one of the 11 windows
that hold an ECO 3 shape among them (``runs/drc_windows_r21e.tsv``)::

   drc_coverage PASS: 11 of 11 ECO windows drawn in 15 runs

Window 2,9 was first drawn by seed 6. Seeds 15 to 20 were started and
stopped once the coverage was complete, and their folders removed.

Views
=====

``make eco3-views`` built 1.5's hand-off views from the trial's final
database and read them back (``views_readback PASS``, and its fault case
rejected an SDC with an unknown port): abstract 108.810 x 152.280 um with
496 signal pins, Liberty at the three corners, netlist of 62,962 cells,
setup +16.2 ps at SS and hold +8.5 ps at FF in ``func`` on the views, and
the GDS matching the abstract.

Figures of ``bse_eco3`` in ``runs/signoff.csv`` are this run's. The picture
``runs/r21e_eco3_layout.png`` marks the spares used and the edited cells.
