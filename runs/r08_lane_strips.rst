=====================================
r08 trial: lane strips in stream order
=====================================

The floorplan of the plan puts the eight lanes in horizontal strips in stream
order, stream 0 at the north, between the merge strip and the sum tree. The
flow so far left the lanes to the placer, which packs each lane into a compact
patch wherever its neighbours pull it (``runs/r07_place.png``). This trial
holds each lane to its strip during global placement and compares the result
with the release run r08 at the same commit, whose placement has no strips.

Setup
=====

- Commit: the flow of the commit that adds this record, with ``lane_strips``
  set to 1 in ``flow/settings/place.tcl`` (it is 0 in the repository). The
  release run r08 (commit 96a4e25) ran the same stages with the strips off;
  its placement code is the same, since the strips block runs only when the
  setting is on.
- Strips: eight regions of 18.765 um (the core's height over eight) between
  12 and 66 um from the core's west edge, one group per lane
  (``flow/global_place.tcl``, LANE STRIPS). Synthesis keeps names only on
  registers, so a cell joins a lane when every pin it drives belongs to that
  lane; the K broadcast and the cells shared by lanes join none. The groups
  held 3,279 to 3,323 cells each, 59% of their strip's area. The global
  placer treats the strips as fenced: the other cells fill the rest of the
  core to 75.1%, against the target density of 70%.
- The regions are removed after global placement, so that port, repair and
  clock cells, which join no group, are not pushed out by legalization.
- Figures: ``scripts/place_compare.tcl`` on each database, at SS with ideal
  clocks and placement parasitics, as the placement stages see them. Wire
  length is the sum of the signal nets' half perimeters.

Results
=======

.. list-table:: After global placement (before port buffers and repair)
   :header-rows: 1

   * - figure
     - r08, no strips
     - strips
   * - wire length (um)
     - 179,638
     - 205,965 (+14.7%)
   * - K broadcast, table read to the lanes (ps)
     - +194.9
     - +221.9
   * - stall, lane stall register onwards (ps, failing)
     - -33.9, 26
     - -27.5, 25
   * - lanes to the sum (ps, failing)
     - +20.0, 0
     - -91.5, 9
   * - inside the lanes (ps, failing)
     - -57.1, 179
     - -64.9, 291
   * - all endpoints (ps, failing)
     - -190.3, 600
     - -233.5, 737

.. list-table:: After detailed placement (port buffers, repair, legalization)
   :header-rows: 1

   * - figure
     - r08, no strips
     - strips
   * - wire length (um)
     - 191,556
     - 223,633 (+16.7%)
   * - cells (without taps and macros), area
     - 53,206, 7,559.6 um2
     - 53,363, 7,579.5 um2
   * - K broadcast (ps)
     - +194.2
     - +201.1
   * - stall (ps)
     - +68.7
     - +103.8
   * - lanes to the sum (ps)
     - +16.3
     - +3.0
   * - inside the lanes (ps, failing)
     - +0.1, 0
     - -9.7, 16
   * - all endpoints (ps, failing)
     - +0.1, 0
     - -9.7, 16

Picture: ``runs/r08_lane_strips_place.png`` (strips) against
``runs/r08_place.png`` (no strips).

Reading
=======

The strips shorten the two broadcasts that they were meant for: the K
broadcast gains 7 to 27 ps and the stall paths 6 to 35 ps, since every lane
now lies within one strip's reach of the table and of its neighbours. Both
classes had over 60 ps to spare after repair in either placement, so the gain
buys nothing at sign-off.

Everything else loses. Without strips the placer puts four lanes north and
four south of the sum tree and candidate queue, which sit at mid-height in
the middle of the core (``runs/r08_place.png``), and packs each lane into a
patch. With strips each lane spreads along a strip 54 um long and 18.8 um
tall, and the sum tree and queue end up in a column east of the strips,
beside the heap (``runs/r08_lane_strips_place.png``), so that the northern
and southern lanes reach it over much of the core's height. Lanes to the sum
lose 13 to 111 ps; the paths inside the lanes, the lanes' binding class, lose
8 to 10 ps and fail on 16 endpoints after repair. Wire length grows by 15 to
17%, which costs power on every toggling net and routing tracks in the middle
of the core.

Decision: the strips are not kept. ``lane_strips`` stays 0, and the plan's
floorplan section now describes the lanes as placed by the placer in the
middle of the core, with this trial as the reason.

What this trial did not try: strips with the sum tree held at their east end
at mid-height, or vertical strips. Both would shorten the lane-to-sum class
but keep the elongated lanes that cost the internal paths.
