=========================================================
r13: power of release 1.1 by group, and cells by origin
=========================================================

Release 1.2 has to bring sign-off's power on the sustained workload down
from 57.45 mW to 46.0 mW, and the standard cells' power down from 26.17 mW
to 24.9 mW. To find where that power can come from, we split r13's own
sign-off power run of the ECO database (level ``bse_eco1``, release 1.1,
TT, workload window 699 to 3,273 ns) into groups. We also counted r13's
standard cells by the stage that added them, with the power of each group.
Nothing was implemented or signed off again. Both tables come from r13's
sign-off folder and stage databases, read as they were left by the run.

What was run
============

The commands ran from the repository's root, on a copy of r13's build
folder (``$R13`` holds its ``bse/``, ``eco1/`` and ``signoff/``
folders)::

   POWER_GROUPS_STAGES="$R13/bse/1_scan.odb $R13/bse/3_1_global_place.odb \
     $R13/bse/3_place.odb $R13/bse/4_1_cts_tree.odb $R13/bse/4_cts.odb \
     $R13/bse/5_1_global_route.odb $R13/bse/5_2_route.odb $R13/bse/5_3_eco.odb \
     $R13/bse/6_final.odb $R13/eco1/eco1_1_netlist.odb $R13/eco1/eco1_2_place.odb \
     $R13/eco1/eco1_3_route.odb $R13/eco1/6_final.odb" \
   POWER_GROUPS_ODB=$R13/signoff/bse_eco1/layout/final.odb \
   POWER_GROUPS_OUT=origins.tsv \
     openroad -exit -no_init -threads 4 scripts/power_groups.tcl
   python3 scripts/power_groups.py $R13/signoff/bse_eco1 signoff/bse_eco1.toml origins.tsv

``scripts/power_groups.tcl`` (31 s) reads the stage databases in flow
order. It takes each instance's stage to be the first database that holds
its name, and gives every instance of the signed-off database an origin.
Cells in the scan database are synthesized. Later cells are named by the
stage that made them. OpenROAD's defaults give ``input``/``output`` (port
buffers), ``place`` (timing-driven placement), ``load_slew``/``wire``
(design repair), ``rebuffer``/``split``/``clone`` (setup repair) and
``hold``. The flow's own names are ``clkbuf_``, ``delaybuf_`` and
``clkdelay_`` (tree), ``chain_head_hold_`` and ``hold_patch_`` (hold) and
``NAME_splitN`` (the global route stage's load split). Cells first found in
ECO 1's netlist database are ECO 1's. An instance that matches no rule stops
the script, and none did.

``scripts/power_groups.py`` (20 s) reads the following from the sign-off
folder:

- the per-instance table (``power/instances.tsv``);
- the cells that sign-off counts in its clock figure (``power/clocks.log``);
- the Liberty files and the activity that ``power/power.tcl`` names;
- the clock pin slews in sign-off's TT timing facts
  (``timing/func/TT/sta.tsv``);
- ``power_mw`` from ``report.json``.

It takes the specification's macro power from ``[power.macro_mw]`` in the
configuration, which sign-off adds to each instance of the macro. The
groups must add up to ``power_mw`` within 0.001 mW, or the script fails.
It also fails on any line of the instance table that it cannot read, and
on any instance that is not in the origin list or the other way round.
The fault case ``tests/cases/power_instances_truncated.tsv`` is a table
cut off in the middle of a line. It was seen to fail::

   $ POWER_INSTANCES=tests/cases/power_instances_truncated.tsv python3 scripts/power_groups.py ...
   power_groups FAIL (tests/cases/power_instances_truncated.tsv line 5: 3 fields, 6 expected)

Exact figures and estimates
===========================

Every figure below is read straight from sign-off's table, except the
three listed here.

- Register-file and table clock pins. Sign-off's table gives each macro
  as one figure, so the clock pins are recomputed. The Liberty views
  charge 1.345 pJ on every edge of ``rclk``, ``wclk`` and ``clk``, the
  same at both table slews and with no condition. Each pin's power is that
  energy times the pin's transition density in the activity. All 16 bank
  pins have 6.12e8 transitions a second, which is 788 clocked cycles of the
  window, and the table has 2.13e9. This is the timer's own formula on a
  flat table, so these figures are exact. The data, address and enable
  pins are what is left of each macro's internal and switching power.
- Flop clock pins (an estimate). Sign-off's table gives a flop's internal
  power as one figure. The share of the clock pin was recomputed from the
  SEQ Liberty, in the same way as the timer works it out. Each internal
  power group of CLK has a rise and a fall energy, taken at the pin's rise
  and fall slew in sign-off's TT timing. The two are averaged, weighted by
  the probability of the group's ``when`` condition (computed from the
  pins' duties), and multiplied by CLK's transition density. We checked
  this on the 980 flops whose other pins never switch in the window, where
  sign-off's internal figure is the clock pin's alone. The recomputation
  gives 0.6488 mW, and sign-off's table gives 0.6488 mW (ratio 1.00000).
  The figure stays an estimate because sign-off's table does not split it
  out. Other standard-cell internal and switching power is the remainder,
  so it carries the same estimate.
- Register-file pins gated by their enables (an estimate, see below).

The register-file and table figures rest on the kit's fake memory views
and the specification's assumed macro power. So, as the README says, the
block's power is an estimate of the silicon. "Exact" here means that the
figures reproduce sign-off's own.

Power by group
==============

.. list-table:: r13, ``bse_eco1``, TT, mode func, workload window (mW)
   :header-rows: 1

   * - Group
     - mW
     - Note
   * - register-file clock pin, level 5 even rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 5 odd rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 6 even rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 6 odd rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 7 even rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 7 odd rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 8 even rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pin, level 8 odd rclk, wclk
     - 0.8235, 0.8235
     -
   * - register-file clock pins, all 16
     - 13.1762
     -
   * - register-file data, address and enable pins
     - 0.0089
     - remainder
   * - register-file leakage
     - 1.0312
     -
   * - length table macro, clock pin
     - 2.8677
     -
   * - length table macro, other pins
     - 0.0289
     - remainder
   * - length table macro, leakage
     - 0.1289
     -
   * - specification's assumed macro power, register files (8 x 1.5)
     - 12.0000
     - added by sign-off
   * - specification's assumed macro power, length table
     - 2.0000
     - added by sign-off
   * - clock buffers (1,195), internal and switching
     - 7.2355
     -
   * - clock gates (159), internal and switching
     - 0.2645
     -
   * - flop clock pins (7,322 flops), internal
     - 5.1851
     - estimate
   * - other standard-cell internal and switching
     - 13.3288
     - remainder
   * - standard-cell leakage
     - 0.1934
     -
   * - sum of the groups
     - 57.4491
     -
   * - sign-off ``power_mw``
     - 57.4491
     - difference 0.0000

The 16-pin row is a subtotal of the rows above it, and the sum counts it
once. The clock buffers and gates together are sign-off's clock figure
(7.51 mW), and the 1,195 clock buffers are the 1,195 tree cells of the
table below. By cell, they are 997 BUFx12 (6.915 mW, with the builder's
115 delay buffers at 0.828 mW among them), 181 BUFx8 (0.295 mW) and 17 BUFx2
(0.025 mW). The 16 register-file pin buffers and their delay chains (21
cells) take 0.082 mW.

Cells by origin
===============

.. list-table:: r13, ``bse_eco1``: standard cells of the signed-off database
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - First stage
   * - synthesized logic (clock gates included)
     - 41,223
     - 4,487.7
     - 5.277
     - 3.504
     - 0.128
     - 8.909
     - scan
   * - scan flops
     - 7,321
     - 2,668.5
     - 6.961
     - 1.119
     - 0.020
     - 8.100
     - scan
   * - tie cells
     - 30
     - 1.3
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - scan
   * - port buffers
     - 469
     - 34.2
     - 0.035
     - 0.054
     - 0.001
     - 0.089
     - placement
   * - buffers of timing-driven placement
     - 3,894
     - 342.6
     - 0.400
     - 0.918
     - 0.030
     - 1.348
     - global placement
   * - design repair (slew, capacitance, wire)
     - 602
     - 145.4
     - 0.000
     - 0.000
     - 0.004
     - 0.005
     - global placement (1), placement (22), tree (561), global route (18)
   * - setup repair (rebuffer, split, clone)
     - 215
     - 18.7
     - 0.008
     - 0.005
     - 0.003
     - 0.016
     - placement (206), tree (2), global route (7)
   * - load split clones
     - 25
     - 4.2
     - 0.001
     - 0.003
     - 0.000
     - 0.005
     - global route
   * - clock tree
     - 1,195
     - 265.5
     - 4.729
     - 2.507
     - 0.005
     - 7.241
     - tree
   * - hold cells
     - 6,108
     - 623.4
     - 0.252
     - 0.241
     - 0.002
     - 0.495
     - tree (6,107), global route (1)
   * - ECO 1 cells (75 gates, ``bursts_left[5]``)
     - 76
     - 7.5
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - ECO 1 netlist
   * - standard cells
     - 61,158
     - 8,598.8
     - 17.663
     - 8.351
     - 0.193
     - 26.207
     -
   * - macros (Liberty only)
     - 9
     - 1,789.6
     - 16.049
     - 0.033
     - 1.160
     - 17.242
     -

With the macros, the instances come to 43.449 mW, and sign-off adds the
specification's 14.0 mW to give 57.449 mW. The 184,872 fill and tap cells
draw nothing. The flop count is 7,321 scan flops and ``bursts_left[5]``
among the ECO cells. The script gives the same groups for release 1.0.1
(level ``bse`` of r13: 57.448 mW, 61,120 standard cells) to within
0.001 mW in every group.

What this means for release 1.2
===============================

Bank clock gating. The 16 register-file clock pins take 13.18 mW, 23% of
the total. Every pin carries the same activity, because the heap's unit
clock reaches every bank in the same 788 cycles whether it is accessed or
not. We then clocked each pin only in the cycles with its enable high
(``ren_in`` for ``rclk``, ``wen_in`` for ``wclk``, at the enables' duties
in the same window). That leaves 0.54 mW. Level 5's pins have duties of
1.5 to 4.5%, level 6's up to 3.1%, and level 7's reads 0.2%. The odd level
6 bank's writes, level 7's writes and every level 8 pin never rise. Gating
would therefore take off about 12.6 mW, which puts sign-off's power at
about 44.8 mW with standard cells unchanged, under the 46.0 mW target.
This is an estimate. It leaves out the new gates' own power (the 16 pin
buffers they replace take 0.082 mW), and it takes a cycle with the enable
high as a clocked cycle. The banks' leakage (1.03 mW) and the
specification's 12.0 mW stay as they are.

The length table's clock pin runs in every cycle of the window (2.87 mW,
the same density as the ``clk`` port). The table is read once per
document at one document a cycle, so gating it by access saves nothing on
this workload.

Standard cells. They take 26.21 mW in sign-off's table. The clock accounts
for 12.69 mW of it: the tree's buffers 7.24 mW, the gates 0.26 mW and the
flop clock pins 5.19 mW (an estimate). After synthesis, 12,584 cells were
added (61,158 against the 48,574 synthesized cells still in the database,
flops and ties included), and they carry 9.20 mW:

- the tree, 1,195 cells and 7.24 mW. 997 of them are BUFx12, the largest
  size in the builder's list (BUFx4, BUFx8, BUFx12), and none is BUFx4;
- buffers of timing-driven placement, 3,894 cells and 1.35 mW;
- hold cells, 6,108 cells and 0.50 mW. They are the most numerous of the
  added cells and take the largest area (623 um2), more than twice r05's
  2,801;
- port buffers, 469 cells and 0.09 mW;
- setup repair, load split and design repair, 842 cells and 0.03 mW
  together. 522 of the 526 ``load_slew`` buffers are on ``scan_en``
  (traced from the final database with a short OpenROAD query that was
  not kept), which is held low for the whole window. The design repair's
  602 cells take 145 um2 and no dynamic power;
- ECO 1's 76 cells, which draw no internal or switching power because the
  result unit's clock does not run in the window.

The 24.9 mW target needs 1.27 mW off the project's own figure
(26.17 mW). Outside the tree, all the added cells together carry only
1.96 mW. The placement buffers and hold cells could give that much only
if nearly all of them went. The tree and the flop clock pins, about
12.4 mW, are where standard-cell power can be recovered. The levers are
the tree's buffer sizes and the builder's delay buffers (0.83 mW). The flop
clock pins fall only where their gates are open for fewer cycles.

Open and unchecked
==================

- The flop clock pin figure is an estimate (see above). The gated bank
  figure is an estimate that counts no gate power.
- An instance's stage is the first database that holds its name. A name
  that a later stage reused would be counted in the earlier stage, which
  changes only the stage column.
- The register-file and table figures come from the kit's fake memory
  views and the specification's assumed power, as sign-off's note says.
- The fault case is not yet run by any make target.
