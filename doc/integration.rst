=================
Integration notes
=================

Shaunavon-BSE is delivered as a flat hard block for the engine row of the
search query accelerator. These notes give what the chip needs to place,
power, clock and connect one copy. The port behaviour is in the interface
specification, and the numbers behind the floorplan and budgets are in the
plan.

The measured figures below come from run r20, the one ``make signoff``
that gave releases 1.3 and 1.4 (record ``runs/r20_release.rst``). Its
sign-off passed at ``bse`` and every own check and fault case of
``make signoff`` passed::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The measured tables are written by ``scripts/integration_tables.py`` from
the run's build folder, its sign-off folder at ``bse`` and the log of its
``make signoff``, which holds the own checks' lines. Run r18, the first
sign-off of 1.3, gave the same figure in every one of these tables.
Release 1.2's figures (run r16), which earlier versions of these notes gave
beside 1.3's, are in ``runs/r16_release.rst``; the text below still names
some of them.

Release 1.4 (ECO 2) changes only M1 to M4 and V1 to V3 of 1.3's routed
database, and no clock, scan chain or port. The sections Outline and
layers, Pins, Supply, Keep-outs, Clock, Reset, Port timing and Test
therefore describe 1.4 too, and the section Spare cells does except for
the spares that the ECO uses. Its timing models and parasitics are its own.
Release 1.4 is the ECO part of run r20 (sign-off at ``bse_eco2``, record
``runs/r20_release.rst``, section ECO 2), and where its figures differ
from 1.3's the sections below give them. Its hand-off SDCs are the same as
1.3's, and its timing models differ from 1.3's by at most 0.3 ps (section
Hand-off views).

Release 1.5 (ECO 3) changes only M1 to M4 and V1 to V3 of 1.4's routed
database, and no clock, scan chain or port, so the same sections describe
1.5 too, as they describe 1.4. Release 1.5 is the ECO 3 part of run r22
(sign-off at ``bse_eco3``, record ``runs/r22_release.rst``), the one
``make signoff`` that built 1.3, 1.4 and 1.5 from a clean checkout. Every
figure that sign-off reports at ``bse`` and ``bse_eco2`` in r22 is r20's,
and at ``bse_eco3`` 1.5's power is 43.71 mW, setup +16.2 ps at SS and hold
+8.5 ps at FF, as 1.4's. Its hand-off SDCs and abstract are 1.4's, and its
timing models differ from 1.4's in setup at three inputs (section Hand-off
views).

Release 1.0.1's and 1.1's figures are in run r13's record
(``runs/r13_release.rst``), and release 1.0's in run r10's
(``runs/r10_release.rst``).

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - change
   * - 1.0
     - first sign-off (run r10)
   * - 1.0.1
     - the east buses' pins in bit order, the north edge's scan buses too;
       the RTL is 1.0's; signed off in run r13 (runs r11 and r12 failed)
   * - 1.1
     - result bursts of 8 beats (64 bytes), where 1.0 sent 16, made as a
       functional ECO on 1.0.1's routed database
   * - 1.2
     - release 1.1's function implemented again from its RTL for less
       power: a clock gate on each register-file bank clock pin,
       BUFx8 for most of the tree's inner buffers, the merge's bound sums
       formed ahead of the pop; signed off in run r16
   * - 1.3
     - release 1.2's RTL implemented again with 72 spare-cell groups placed
       at the floorplan (section Spare cells); signed off in run r20
   * - 1.4
     - an OPEN with k 0 opens the query with k = 511, made in M1 to M4 on
       1.3's routed database with spare cells (ECO 2); signed off in the
       same run r20
   * - 1.5
     - a TABLE payload word accepted before reset is written whole, and
       result bursts are 16 beats (128 bytes) again, made in M1 to M4 on
       1.4's routed database with spare cells (ECO 3); signed off in run
       r22, which built 1.3 and 1.4 again with r20's figures

At the result port, 1.1 differs from 1.0 only in the burst length: 8 beats a
burst, ``res_last`` on beat 8, up to 64 bursts a query, a query without
results returns one burst of 8 padding beats, and the error flag clears when
beat 8 of the final burst is accepted (interface specification, section
Bursts in releases 1.1 to 1.4). A NoC port that takes bursts of 64 bytes needs 1.1.
Release 1.1 keeps 1.0.1's outline, pins, pin order, placement and clock
tree. Its new register (``u_result.bursts_left[5]_reg``) takes the scan slot
of the register it replaces (``u_result.beat[3]_reg``), so every scan chain
keeps 1.0.1's length and inversion parity (run r13's record).

At the result port, 1.5 sends 16-beat bursts again, as 1.0 did:
``res_last`` on beat 16, up to 32 bursts a query, one burst of 16 padding
beats for a query without results, and the error flag cleared when beat 16
of the final burst is accepted (interface specification, section Bursts). A
NoC port sized for 1.1's 64-byte bursts must take 128 bytes from 1.5. A
TABLE packet whose last payload word is accepted before the first edge that
samples rst_n low now has every entry written, so a host may reset the
engine right after loading the table. Release 1.5 keeps 1.4's outline, pins,
placement, clock tree, scan chains and M5 to M7. In its netlist the flop
``u_result.bursts_left[5]_reg`` holds the beat count's top bit, ``beat[3]``,
under its old name and in its old scan slot, so a test program that reads
the chains by register name must take that bit as ``beat[3]``.

Release 1.2 keeps 1.1's ports, port behaviour, outline, pin placement and
supply pins, so it replaces 1.1 in the chip's layout and wiring without a
change outside the block. Its abstract is the same as 1.1's. It is placed
and routed anew, so its clock arrivals, port budgets in the hand-off SDC,
timing models, scan chains and power are its own (run r16's record). Scan chain 2 has one flop more than in 1.1, so the chip's test
program must count its inversions again (section Test).

Release 1.3 keeps 1.2's function, ports, outline, pin placement and supply
pins, so it replaces 1.2 without a change outside the block. It is placed
and routed anew around the spare groups, so its clock arrivals, port budgets,
timing models and power are its own (sections below). Its scan chains have
1.2's lengths and inversions (section Test).

Release 1.4 is signed off in run r20's ECO part. It differs
from 1.3 at the ports in one rule: an OPEN whose k field
is 0 opens the query with k = 511, where 1.3 drops it as an error (interface
specification, section OPEN). An OPEN with term mask 0 stays an error. A
host that never sends k = 0 sees no difference. The change is made in M1 to
M4 and V1 to V3 only, with spare cells that 1.3 already holds, so the
outline, pins, placement, clock tree, base layers and M5 to M7 are 1.3's,
and the chip's wiring over the block stays as it is. Its timing models and
parasitics are its own (section Hand-off views).

Outline and layers
==================

The outline is a rectangle of 108.810 x 152.280 um (core 106.650 x
150.120 um), fixed at RTL freeze. The floorplan script builds it from that
setting, whatever a later synthesis gives.

- Signals and the block's own grid use M1 to M7. No signal or clock wire
  of the block runs on M8 or M9, which belong to the chip.
- The nine SRAM macros block M1 to M4 only, so M5 to M7 run over them.

Pins
====

Every signal pin is a 0.192 x 0.024 um rectangle on M4 at the west or east
edge, or a 0.024 x 0.192 um rectangle on M5 at the north edge. Pins are
placed by the floorplan script and are fixed. Positions below are pin
centres from the block's origin in release 1.0.1 (the floorplan of run r11),
which the ECO of release 1.1 and release 1.2 keep. The abstract gives the
exact position of every pin. The bits of every bus run in bit order along
their edge: on the east edge from bit 0 at the north end, on the north edge
outwards from ``clk``. Release 1.0 placed the bits of ``cmd_data`` and
``res_data`` in name order (``cmd_data[0]``, ``cmd_data[10]``,
``cmd_data[11]`` and so on) and the scan bits alternately either side of
``clk``; 1.0.1 corrects both, and the floorplan check rejects a bus out of
bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position
     - Order
   * - west
     - M4
     - ``post_*``
     - 344
     - y = 2.076 to 150.204 um
     - stream 0 at the north end, each stream's 43 pins together over
       16.75 um (valid, ready, last, doc, tf, len from the north), 0.384 or
       0.432 um apart, 2.016 um between streams
   * - east
     - M4
     - ``cmd_*``, ``res_*``
     - 133
     - y = 126.204 to 150.204 um
     - ``cmd_valid``, ``cmd_ready``, then ``cmd_data[0]`` (y = 149.820 um)
       to ``cmd_data[63]`` (y = 138.396 um), then ``res_valid``,
       ``res_ready``, ``res_last``, then ``res_data[0]`` (y = 137.676 um)
       to ``res_data[63]`` (y = 126.204 um), 0.144 or 0.192 um apart
   * - north
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - x = 50.076 to 58.716 um
     - 0.48 um apart, ``clk`` at x = 54.396 um; west of it ``scan_en``,
       then ``scan_in[0]`` (x = 53.436 um) to ``scan_in[7]``
       (x = 50.076 um); east of it ``rst_n``, then ``scan_out[0]``
       (x = 55.356 um) to ``scan_out[7]`` (x = 58.716 um)

The postings decoder is expected to abut the west edge, and the command and
result ports reach the NoC port across the engine row.

Supply
======

The block's supply pins are its M7 straps, 19 for VDD and 20 for VSS,
running north to south from y = 1.071 to 151.209 um. Each is 0.544 um wide.

.. list-table::
   :header-rows: 1

   * - Pin
     - Strap centres
   * - VDD
     - x = 5.78 + 5.4k um, k = 0 to 18
   * - VSS
     - x = 3.08 + 5.4k um, k = 0 to 19

Below them the block has M5 and M6 straps at a 5.4 um pitch, M5 pairs at
2.16 um over every macro, and M1 and M2 rails under every row.

We assume that the chip's M8 straps run east to west with 20 um between
straps of one rail, VDD at y = 10 + 20k um and VSS at y = 20 + 20k um from
the block's origin, with a via stack at each crossing with an M7 strap of
the same rail. That gives 133 crossings for VDD and 140 for VSS, and these crossings
are the only source points of the sign-off IR drop. A chip grid with a wider
pitch, or one that does not land on every M7 strap, raises the block's drop
and must be checked again.

The drops of the block and of the chip add. The block's share is 2% per
rail, from the crossings to the cells. The chip's grid must hold its own
drop, from the bumps to the crossings, within what is left of the chip's
budget. The drop was computed with the specification's macro powers,
1.5 mW for each heap register file and 2 mW for the length table.

Sign-off's static drop is within the block's share on both rails. In r20
the worst point of both rails is the odd bank of heap level 5 near the east
edge, where in r16 (release 1.2) the worst VSS point, 0.74% (5.16 mV), was
a clock buffer of the merge near the west edge. Sign-off's ir check at ``bse_eco2``
(release 1.4) gives the same drops at the same points.

.. list-table:: Static IR drop, sign-off
   :header-rows: 1

   * - Rail
     - Figure
     - r20
   * - VDD
     - drop (limit 2%)
     - 0.69% (4.85 mV)
   * - VDD
     - worst point (um)
     - ``u_heap.g_rf_level[5].u_level.u_odd.g_32x46.u_macro`` at (104.668,
       94.176)
   * - VSS
     - drop (limit 2%)
     - 0.61% (4.26 mV)
   * - VSS
     - worst point (um)
     - ``u_heap.g_rf_level[5].u_level.u_odd.g_32x46.u_macro`` at (104.668,
       93.408)

Power
=====

Sign-off's power at TT on the testbench's sustained workload (mode func,
workload window 699 to 3,273 ns) is 43.70 mW in r20, against the plan's
goal of 46.0 mW, and 43.70 mW at ``bse_eco2`` (release 1.4). Release 1.2 read 43.75 mW in r16 and release 1.1
57.45 mW in r13. These figures include the specification's assumed macro
power of 14.0 mW (1.5 mW for each heap register file and 2 mW for the
length table), which sign-off adds to the macros' own Liberty power. The
macro figures are that assumption and the kit's fake memory views, not a
model of the silicon, so the total is an estimate.

``make power-groups`` splits sign-off's figure by group
(``build/bse/reports/power_groups.txt``), and the groups add up to it.

.. list-table:: Power by group at TT, sustained workload (mW)
   :header-rows: 1

   * - Group
     - r20
   * - register-file clock pins, all 16
     - 0.838
   * - register-file data, address and enable pins, and leakage
     - 1.038
   * - specification's assumed macro power (8 x 1.5 + 2)
     - 14.000
   * - length table macro (clock pin, other pins, leakage)
     - 3.023
   * - clock buffers
     - 5.745 (1,157 buffers)
   * - clock gates
     - 0.271 (175 gates)
   * - flop clock pins (estimate)
     - 5.185
   * - other standard-cell power (remainder)
     - 13.425
   * - standard-cell leakage
     - 0.180
   * - total, sign-off's power
     - 43.704

Against release 1.1 (r13), the bank clock gates of 1.2 took 12.34 mW off
the register-file clock pins, because each pin now runs only in the cycles
that its gate enables, where in 1.1 it ran whenever the heap was busy. The
smaller tree buffers took 1.41 mW off the clock buffers (181 of 1,195 were
BUFx8 in r13). In r20, 918 of the 1,157 clock buffers are BUFx8 (r16: 939
of 1,172). The flop clock pins are an estimate, because sign-off's table
gives a flop's internal power as one figure, and the other standard-cell
power is what is left.

The project's own power script (``make power-ratio``), which leaves the
macros out, read 24.78 mW of standard-cell power at full load on r20's
netlist and extracted parasitics (r16: 24.82 mW). Idle took 4.5% of that
and the two-term query 36.5% (r16: 4.7% and 36.7%), within the
specification's 15% and 50%.

Keep-outs
=========

- The abstract obstructs M1 to M7 over the whole block, except for a
  1.057 um strip along the south edge that holds no shape. The chip routes
  over the block on M8 and M9 only.
- The block's rows stop 1.08 um inside the outline on every side. No
  chip-level abutment check has been run, so any halo that the chip's cells
  or the abutting decoder need beside the outline is not known yet.

Clock
=====

``clk`` enters on the north edge and is the only functional clock. Its
period is 937.5 ps in functional mode and 5 ns in scan shift. The block's
tree includes its clock gates and the macros' clock pins.

The port budgets count from the mean clock arrival at the registers behind
the ports (the port registers), so the chip's tree must be balanced to
that arrival and not to the ``clk`` pin. The timing models give the whole
tree's insertion from the ``clk`` pin as min_clock_tree_path and
max_clock_tree_path arcs.

.. list-table:: Clock arrival
   :header-rows: 1

   * - Corner
     - Figure
     - r20
   * - SS
     - mean arrival at the port registers
     - 393.7 ps
   * - SS
     - port skew (limit 46.9 ps)
     - 36.3 ps, ``u_heap.candidate[149]_reg`` early
   * - SS
     - model insertion, rising edge, min to max
     - 284.6 to 438.9 ps
   * - SS
     - arrival added to the -max budgets
     - 420.1 ps (``u_cmd.g_slot[1].term_bound[11]_reg``)
   * - TT
     - mean arrival at the port registers
     - 289.0 ps
   * - TT
     - port skew (limit 46.9 ps)
     - 26.7 ps, ``u_heap.candidate[149]_reg`` early
   * - TT
     - model insertion, rising edge, min to max
     - 209.5 to 324.5 ps
   * - FF
     - mean arrival at the port registers
     - 229.6 ps
   * - FF
     - port skew (limit 46.9 ps)
     - 21.0 ps, ``u_heap.candidate[149]_reg`` early
   * - FF
     - model insertion, rising edge, min to max
     - 166.3 to 258.7 ps
   * - FF
     - arrival added to the -min budgets
     - 215.1 ps (``u_cmd.g_slot[1].term_bound[11]_reg``)
   * - all
     - port registers
     - 837

The arrival and port skew are sign-off's figures in functional mode, port
skew being the largest distance of a port register from the mean, and the
table names that register. The arrivals added to the budgets are those of
the register nearest the mean, as the hand-off SDC gives them (section Port
timing). The model's insertion covers every register and macro with the
block's own derates. Sign-off at ``bse_eco2`` (release 1.4) gives
1.3's mean arrivals and port registers, and a port skew of 36.2 ps at SS
where 1.3 has 36.3 ps (TT and FF as 1.3).

The own clock tree check (``make check-clock-tree``) reads every flop's
clock at SS on extracted parasitics. On 1.4's database it gave 1.3's
figures.

.. list-table:: Clock tree at SS, own check
   :header-rows: 1

   * - Figure
     - Plan's budget
     - r20
   * - skew over the flops
     - 100 ps
     - 99.2 ps (7,323 flops from 350.7 to 449.9 ps, mean 393.7 ps)
   * - insertion at the latest flop
     - 500 ps
     - 449.9 ps
       (``g_lane[3].u_lane.u_divider.g_stage[5].g_carry.divisor_q[16]_reg``)

The tree stage delays the clocks of some gated register groups on purpose
(gate skew, see the plan's Clocking section). It does so in three rounds:
after the tree is built, after setup repair, and after hold repair. In r20
(as in r18) it delayed 12 groups in all (11, none and 1 in the three rounds; r16: 8,
none and 2), each by at most three buffers. The third round took the
merge's P registers' gate two buffers later, as in r16. The rounds are
bounded so that no delayed register arrives after 495 ps at SS on the
placement estimate nor more than 88 ps after the earliest register (476.5 ps
in r20), and no port register more than 30 ps after the registers' mean.

The 16 bank clock gates, one on each register-file clock pin (``rclk`` and
``wclk`` of the eight heap banks), are placed beside their macros. Their
clock is tapped from the register tree about 110 ps ahead of the
registers' mean at SS (the gate's delay and its wire), so in r20 the bank
read pins arrive 1.0 to 15.8 ps before the mean on the tree stage's
estimate (r16: 9.0 to 23.7 ps).
They are part of the block's tree and need nothing from the chip.

Reset
=====

``rst_n`` is synchronous and active low. It is timed as a data input with
half the period outside the block, so the chip must drive it from a
register on ``clk``. It must be held low for at least 4 cycles of ``clk``.

The upstream postings decoder and the result receiver must be reset by the
same ``rst_n`` as the block. After a reset the decoder must present no
posting of an old query, because the block takes every posting after reset
as part of the next query. A transfer on the first edge that samples
``rst_n`` low is discarded by the block on every port. The outputs during
and after reset are given in the section Reset of the interface
specification.

Port timing
===========

Every input is registered in its first stage and every output comes from a
flop, through a port buffer beside the pin. Drivers are taken as
BUFx2_ASAP7_75t_L (BUFx4_ASAP7_75t_L on ``clk``) and loads as 4 fF.

Each budget is an external delay counted from the mean clock arrival at the
port registers. The hand-off SDC writes the budgets as numbers by adding the
arrival at the register nearest the mean, late at SS for the -max figures
and early at FF for the -min figures (table Clock arrival). The -max
figures therefore hold at SS and the -min figures at FF only.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - External delay
     - Input delay in the r20 SDC, max / min
     - Output delay in the r20 SDC, max / min
   * - ``post_*``
     - func
     - 375 ps
     - 795.1 / 215.1 ps
     - -45.1 / -215.1 ps
   * - ``cmd_*``, ``res_*``
     - func
     - 470 ps
     - 890.1 / 215.1 ps
     - 49.9 / -215.1 ps
   * - ``rst_n``, ``scan_*``
     - func
     - half the period
     - 888.8 / 215.1 ps
     - 48.7 / -215.1 ps
   * - every port
     - shift
     - 40% of 5 ns
     - 2,420.1 / 215.1 ps
     - 1,579.9 / -215.1 ps

Test
====

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, all on
``clk``. The scan flops (SDFH) have only an inverted output, so each flop
inverts the shifted data, and the chip's test program must count one
inversion per flop. ``scan_en`` is also the test enable of every clock
gate, so every flop shifts.

Releases 1.2 and 1.3 have 7,323 scan flops (1.1: 7,322), so chain 2 holds
916 flops and its data comes out as shifted in. The 144 spare flops of 1.3
are on no chain. The scan chain check on 1.4's database gave
1.3's chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flops in r20
     - Data at ``scan_out`` in r20
   * - 0 to 2
     - 916
     - as shifted in
   * - 3 to 7
     - 915
     - inverted

In shift mode ``scan_en`` is held at 1 and ``clk`` runs at 5 ns. Every port
then has 40% of the period outside the block, counted like the functional
budgets (see Port timing). In functional mode ``scan_en`` is held at 0 and
``scan_in`` is ignored.

Spare cells
===========

From release 1.3 the block carries 72 spare groups for changes in the metal
layers. Each group is one row of 19 LVT cells, 7.398 um long, with a
TIELOx1 and a TIEHIx1 that hold every spare input. Outputs are open.

.. list-table:: Spare group ``spare_NN``
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs on
   * - ``spare_NN_inv_0``, ``_1``
     - INVx2
     - ``spare_NN_low``
   * - ``spare_NN_buf_0``
     - BUFx4
     - ``spare_NN_low``
   * - ``spare_NN_hold_0``
     - HB2xp67
     - ``spare_NN_low``
   * - ``spare_NN_nand_0``, ``_1``
     - NAND2xp5
     - ``spare_NN_high``
   * - ``spare_NN_nor_0``, ``_1``
     - NOR2xp33
     - ``spare_NN_low``
   * - ``spare_NN_and_0``, ``_1``
     - AND2x2
     - ``spare_NN_high``
   * - ``spare_NN_or_0``, ``_1``
     - OR2x2
     - ``spare_NN_low``
   * - ``spare_NN_aoi_0``
     - AOI22xp5
     - ``spare_NN_high``
   * - ``spare_NN_oai_0``
     - OAI22xp5
     - ``spare_NN_high``
   * - ``spare_NN_xor_0``
     - XOR2xp5
     - ``spare_NN_low``
   * - ``spare_NN_flop_0``, ``_1``
     - SDFHx1
     - ``spare_NN_low`` (CLK, D, SE and SI)
   * - ``spare_NN_low_0``, ``spare_NN_high_0``
     - TIELOx1, TIEHIx1
     - drive ``spare_NN_low`` and ``spare_NN_high``

Groups 00 to 63 stand on a 15 um grid over the core, moved to the nearest
free row span, with none over a macro. Each heap level's channel between its
banks holds one or two of them. Groups 64 to 71 stand over the command
decoder and the result packer, behind the east pins. No point of any row is
farther than 13.2 um (x plus y) from a group. The cells are FIRM and
dont_touch, so they stay where the floorplan put them.

An ECO uses a gate by taking its inputs off the tie net and wiring them and
its output in M1 to M4. A gate that is no longer needed stays in place with
its output unread. A spare flop's clock pin is tied low, so it is no sink of
the tree and not in any chain. An ECO that uses one connects its clock pin
to the nearest leaf net of the tree, and its SI and QN into the nearest
chain between two flops, which lengthens that chain by one flop and turns
its inversion parity. The ECO's frozen table lists that flop, and the
chip's test program must take the new chain length.

Hand-off views
==============

``make views`` writes the views from the final database into
``build/bse/views``. Where the final database, netlist and GDS exist, it
takes them as they stand and does not rerun the flow.
``make views-readback`` reads every view back and writes the sizes and the
readers' lines to ``readback.txt`` in the same folder. None of the views is
committed. For release 1.3 both commands were run on r20's final
database, and the readback passed (they passed on r18's too).

.. list-table:: Views readback
   :header-rows: 1

   * - View
     - r20
   * - abstract
     - 108.810 x 152.280 um, 496 signal pins, VDD on 19 and VSS on 20 M7 shapes
   * - timing models
     - 496 signal ports at each corner
   * - netlist
     - 496 ports, 62,962 cells
   * - ``bse_func.sdc`` on the SPEF
     - setup 16.2 ps at SS, hold 8.5 ps at FF
   * - ``bse_shift.sdc`` on the SPEF
     - setup 2,552.3 ps at SS, hold 18.1 ps at FF
   * - GDS
     - 38 layers, outline 108.810 x 152.280 um as the abstract's
   * - result
     - views_readback PASS

For release 1.4, ``make eco2-views`` wrote the same views of r20's ECO
database into ``build/eco2/views`` and read them back (views_readback
PASS). Its abstract and SDCs are 1.3's byte for byte, and its netlist has
the same 62,962 cells. Functional setup and hold read from its views are
1.3's (16.2 ps at SS, 8.5 ps at FF), and shift hold at FF is 17.9 ps. Its
timing models differ from 1.3's only at ``res_ready`` (worst hold 0.2 to 0.3 ps larger
at each corner) and ``res_last`` (longest clock to output 693.1 ps at SS,
0.2 ps more).

For release 1.5, ``make eco3-views`` wrote the views of r22's ECO 3
database into ``build/eco3/views`` and read them back (views_readback
PASS): abstract and SDCs equal to 1.4's byte for byte, 62,962 cells,
functional setup 16.2 ps at SS and hold 8.5 ps at FF, shift hold 17.9 ps
at FF. Its timing models differ from 1.4's (r22's ``make eco2-views``) by
more than 1.2 ps only in the setup constraints of three inputs, each still
negative at SS: ``cmd_valid`` (up to 54.5 ps larger at SS, 27.3 at TT,
16.0 at FF; now -76.1 ps rising and -39.0 ps falling at SS), which reaches
the command word register through ECO 3's gates, ``res_ready`` (8.4 ps at
SS) and ``cmd_data[60]`` (3.9 ps at SS). Hold constraints and
clock-to-output arcs move by 1.1 ps at most. The hand-off SDC's input
delays are unchanged and sign-off's timing of 1.5 meets them.

Both commands were also run on the r13 database (and before on r10's), and
the readback passed (sizes in ``runs/r13_release.rst``). For release 1.1,
``make eco1-views`` at c886c18, the commit from which 1.1 is rebuilt, writes
the same views of the ECO's database into ``build/eco1/views`` and reads
them back. On r13's ECO database the readback passed too.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bse.gds``
     - layout, the kit's cells as instances of their layouts
   * - ``bse.lef``
     - abstract with the signal pins, the M7 supply pins and M1 to M7
       obstructions
   * - ``bse.v``
     - final netlist without fill and tap cells
   * - ``bse_slow.lib``, ``bse_typical.lib``, ``bse_fast.lib``
     - timing models at SS, TT and FF
   * - ``bse_slow.spef``, ``bse_typical.spef``, ``bse_fast.spef``
     - extracted parasitics, the same at every corner because the kit has
       one set of extraction rules
   * - ``bse_func.sdc``, ``bse_shift.sdc``
     - constraints of each mode in plain SDC (ps and fF), with the port
       budgets as numbers

Each corner's timing model is written by ``flow/views.tcl`` in an OpenROAD
session of its own, from the block's SDC without set_driving_cell, because
a model written with several corners loaded gets the slow corner's
clock-to-output and write_timing_model would count a driver's delay into
every arc. Its setup and hold arcs count from the ``clk`` pin. The models
are also written with these settings:

- ``scan_en`` free, so that one model carries the arcs of both modes.
- The block's own derates (5% on cells and nets, 10% on the macros), so the
  chip must not derate the model's arcs again.
- ``VDD`` and ``VSS`` appear as plain input pins without timing, as
  write_timing_model lists them.

The worst arcs of the models follow, with clock-to-output at the SDC's load.
``scripts/integration_tables.py`` rewrites this table with the others, and
``python3 scripts/liberty_arcs.py build/bse/views --run NAME --doc doc/integration.rst``
rewrites it alone.

.. list-table:: Timing model arcs, run r20
   :header-rows: 1

   * - Corner
     - Ports
     - Worst setup
     - Worst hold
     - Longest clock to output at 4 fF
     - Shortest clock to output at 4 fF
   * - SS
     - functional
     - 20.0 ps (``post_valid[4]``)
     - 261.6 ps (``res_ready``)
     - 692.9 ps (``res_last``)
     - 475.3 ps (``res_data[21]``)
   * - SS
     - scan
     - 1069.5 ps (``scan_en``)
     - 395.0 ps (``scan_en``)
     - 640.8 ps (``scan_out[7]``)
     - 524.6 ps (``scan_out[0]``)
   * - TT
     - functional
     - -3.2 ps (``post_valid[4]``)
     - 202.0 ps (``res_ready``)
     - 491.0 ps (``res_last``)
     - 346.9 ps (``res_data[21]``)
   * - TT
     - scan
     - 792.9 ps (``scan_en``)
     - 293.1 ps (``scan_en``)
     - 472.4 ps (``scan_out[7]``)
     - 381.6 ps (``scan_out[0]``)
   * - FF
     - functional
     - -12.3 ps (``post_valid[4]``)
     - 166.2 ps (``res_ready``)
     - 377.9 ps (``res_last``)
     - 272.6 ps (``res_data[21]``)
   * - FF
     - scan
     - 644.4 ps (``scan_en``)
     - 230.7 ps (``scan_en``)
     - 375.8 ps (``scan_out[7]``)
     - 298.1 ps (``scan_out[0]``)

Open items
==========

- Setup at SS has 16.2 ps of margin inside the block in r20, from the read
  data of heap level 8's even bank into the write data of level 7's odd
  bank (``u_heap.g_rf_level[7].u_level.u_odd.g_64x64.u_macro/wdata_in[12]``),
  and hold at FF 8.5 ps, from ``u_sum.candidate[45]_reg`` into
  ``u_sum.g_entry[11].key_q[45]_reg/D`` (release 1.2 in r16: 18.4 and
  8.5 ps). Sign-off at ``bse_eco2`` (release 1.4) reads the same
  paths and figures. Both are above the hand-off margin of 5 ps. Flat
  timing at the chip can read either a few picoseconds worse than the block
  alone.
- The register files and the length table have a typical view only, so the
  macro paths in the models and the power behind the IR drop are
  estimates.
- The hand-off SDC holds the arrival of one corner in each figure. Read
  with the r05 views at SS, its -min budgets gave -142.4 ps of hold at the
  inputs in functional mode, where sign-off read +4.9 ps; this was not
  measured again on r07, r09, r10, r13, r16, r18 or r20. Hold from this SDC is
  valid at FF only.
- OpenSTA passes no rising edge through a clock gate whose SE pin is held
  at 1, so the shift SDC read there leaves every register behind a gate
  untimed. Read with the r20 views, shift hold at FF was +18.1 ps, where
  functional hold from the same views was +8.5 ps and sign-off, which
  times those registers, read +8.5 ps in shift mode too (1.2's views in
  r16: +16.8 ps, sign-off +8.5 ps). Chip-level shift timing in OpenSTA has
  the same gap.
- Abutment and keep-outs beside the outline have not been checked at the
  chip level.
