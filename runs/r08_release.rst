=================================================
r08: release attempt, stopped at global route
=================================================

Run r08 started ``make signoff RECORD=1`` from a clean checkout at 96a4e25
with an empty build folder, at 8 threads. It carried r07's flow with one fix
for r07's only miss (a delay cell in front of each scan chain's first SI pin
at the tree stage) and an empty pending list. It was stopped in detailed
routing, because setup at global route was 40 ps short and the class that
missed could not be closed by routing or the ECO stage.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Notes
   * - synthesis
     - not timed
     - not timed
     - 49,178 cells (r07 49,604; the RTL's generate-branch form of 75f841e
       synthesizes differently)
   * - placement
     - +0.1 ps (ideal clocks)
     - not timed
     - 53,206 cells, 7,559.6 um2 (``scripts/place_compare.tcl``)
   * - tree built, leaf slew repaired
     - -73.8 ps / -8.8 ns
     - -66.6 ps
     - 15 clock buffers cloned
   * - SLVT (11,556 cells), setup repair
     - -23.1 ps / -0.5 ns
     - -67.1 ps
     - repair stalled on the merge's P registers
   * - tree stage final
     - -23.3 ps / -0.9 ns
     - +9.5 ps
     - 8 chain-head delay cells, 1 leftover patch
   * - global route, after repair
     - -40.3 ps / -0.9 ns
     - +10.1 ps
     - stopped in detailed routing

r07 had reached +5.8 ps at global route from -7.1 ps at the tree. The chain
heads cannot explain the difference: they sit on scan inputs, which setup
repair does not time (scan enable is held low). The placements differ,
because the netlist of the RTL's later form differs from r07's.

The missing class
=================

Every one of the 20 worst endpoints at the tree and at global route was a
bit of ``u_merge.p_bound_sum`` or ``u_merge.p_bound_carry``, the registers
that hold the popped streams' upper bounds in carry-save form (the merge's
M0 stage: head compare, pop, bound select, four carry-save levels). The tree
stage's worst path::

   launch  u_merge.g_stream[2].head_doc_q[7]_reg/CLK   clock 495.4 ps
   capture u_merge.p_bound_carry[6]_reg/CLK           clock 396.2 ps, +29.7 ps pessimism removed
   data 840.3 ps, setup 23.1 ps, uncertainty 28 ps    slack -23.3 ps

On r08's tree database, read on placement parasitics (the probe script
reads the same timing as the tree stage):

.. list-table::
   :header-rows: 1

   * - group
     - clock arrival at SS
     - worst setup at SS
   * - stream head registers (328)
     - 461.1 to 498.7 ps
     - +112.8 ps into them
   * - P registers (143)
     - 454.5 to 486.9 ps
     - -23.3 ps into them, +102.0 ps out of them
   * - M1 registers (33)
     - 451.2 to 484.9 ps
     -

r07's tree database had the P registers clocked 412.4 to 426.2 ps and the
heads 400.2 to 425.7 ps, and the class then missed by 43 ps at most before
repair, which closed it. In r08 the P registers' gate branch arrives well
before the head branches that launch into them, and the paths out of the P
registers (the skip test's carry-propagate add and compare) had over 100 ps
to spare.

Fix: gate skew
==============

The tree stage now moves the clock of a gate's registers later where their
inputs miss and their outputs have slack (``flow/cts.tcl``, GATE SKEW): a
gate that drives only registers takes BUFx2 delay buffers ahead of its
clock input, half the difference between output and input slack in whole
buffers of 20 ps at SS, at most 80 ps over two rounds. The first round runs
on the built tree before the SLVT swap, with a threshold of 0 ps; the second
after setup repair, with the stage's setup margin of 10 ps as threshold,
followed by setup repair again. Hold is repaired afterwards, as for every
path.

Trial on r08's tree database (``4_1_cts_tree.odb``), with the stage's own
code from GATE SKEW to the chain heads:

.. list-table::
   :header-rows: 1

   * - step
     - r08 as run
     - with gate skew
   * - first round
     - 
     - 15 gates delayed (P registers 1 buffer, sum S0 2, the heap's third
       stage 2, lane gates 1 to 4)
   * - SLVT swap
     - -28.5 ps / -484 ps, 11,556 cells
     - -8.0 ps / -30.5 ps, 9,594 cells
   * - setup repair
     - -23.1 ps / -512 ps
     - -2.6 ps / -14.6 ps
   * - second round and repair
     - 
     - P registers 3 more buffers; +20.5 ps / 0
   * - P registers, in and out
     - -23.3 ps, +102.0 ps
     - +49.2 ps, +63.0 ps

Hold before hold repair read -67.1 ps and -32.0 ns at FF in r08, and
-67.2 ps and -32.4 ns with gate skew. Run r09 carries the fix; its placement repeats
r08's exactly (same figures through the clock pin slew repair).

ECO hold patch: second routing attempt
======================================

r07's ECO hold patch (one delay cell in front of the SI pin of r07's hold
miss) reran the detailed router over the whole block after an incremental
global route in a session of its own. A second form was tried on the same
routed database of r07, at 7 threads, with the stage's code changed as
follows (the trial's script was not kept): no global routing at all; the two
nets of the patch lost their wires and took guides on M1 to M3 over the
gcells of the new cell and its load, added to the old net's guides; every
other net kept its wires and guides. The router's first iterations skip nets
that have wires of their own when the block holds any, so only the patched
nets were expected to be routed.

It was not so. Pin access took 7.5 minutes (52 CPU minutes) for every
instance, track assignment took every guide of the block (259,826 vertical
and 177,020 horizontal wires, as in r07's attempt), and the first iteration
went at the pace of a full route (10% in 3.5 minutes, 20% in 8, memory
growing to 14.5 GB) before it was stopped. The router read the block's
wires as no initial routing in a fresh session, and why was not found. The
patch therefore stays off (``eco_patch`` 0), and hold misses are fixed
before routing (the chain heads above) or by the flavour swaps of the ECO
stage, which need no routing.
