==========================================
r16: hold cells by path class
==========================================

Release 1.2's final database holds 6,649 cells that hold repair inserted:
6,452 from ``repair_timing -hold`` (``holdN``), 189 leftover patches of the
tree stage (``hold_patch_N``) and the 8 chain-head delay cells
(``chain_head_hold_N``). The ECO stage patched none. All but 40 are
HB4xp67 (LVT), and the 40 are BUFx4 (SLVT). We counted them by the class of path that they delay, as input for
work on the block's area.

The figures were measured on r16's final database,
``build/bse/6_final.odb`` of the release run, with
``scripts/hold_classes.tcl`` of e0759eb::

   make hold-classes OWN_ODB=<r16 build folder>/6_final.odb

It ran in about 55 s on one thread and wrote ``build/bse/reports/hold_classes.txt``.
No parasitics were read, since neither the classes nor the leakage depend on
them.

Method
======

Each hold cell is followed forward through buffers, inverters, other hold
cells and logic to the endpoints of its fanout cone, and back through the
same cells to the startpoints of its fanin cone. Each path through the cell
then takes one class:

- a scan chain link, when it ends on an SI pin or a ``scan_out`` port,
  whatever its start;
- a port path, when it starts at an input port or ends at another output
  port;
- a clock-gate enable, when it ends on ENA or SE of a clock gate;
- otherwise the unit of the register at its end (a flop's D or a macro's
  input), from the name's prefix up to the first dot, and top-level
  registers where the name has no dot.

A cell on paths of several classes is counted under each, and once more
under shared. The class counts less those extra counts must give every hold
cell found, or the script fails. Area is the cell's footprint, and leakage
comes from the kit's TT tables at OpenSTA's default state probabilities, so
it is not sign-off's figure on the testbench's activity.

For a chain link, the flop that drives the link and the flop whose SI it
reaches are each traced up their clock nets to the nearest clock gate. The
link runs across gates when the two gates differ.

Results
=======

Report lines::

   hold_scan_links cells 5225 across clock gates 2534 (links 2331 of 2622) within one gate 2681 (links 2680 of 4693) at a chain end 10 (links 8 of 16)
   hold_port_paths cmd_data 131, cmd_valid 1, post_doc 407, post_last 19, post_len 135, post_tf 131, post_valid 8, res_ready 1, rst_n 4, other 159
   hold_cells_total 6649 of 6649 found (8086 class counts less 1437 for shared cells) area_um2 678.60 leakage_uw 1.798 PASS

.. list-table:: Hold cells by path class, r16 final database
   :header-rows: 1

   * - Class
     - Cells
     - Of them shared
     - Area (um2)
     - Leakage at TT (uW)
   * - scan chain links
     - 5,225
     - 1,052
     - 533.26
     - 1.153
   * - ``g_lane[0]`` to ``g_lane[7]``
     - 65, 53, 59, 71, 57, 47, 46, 62 (460)
     - 42, 53, 44, 46, 41, 38, 43, 43 (350)
     - 46.95
     - 0.134
   * - ``u_merge``
     - 425
     - 295
     - 43.38
     - 0.201
   * - ``u_sum``
     - 350
     - 348
     - 35.72
     - 0.146
   * - ``u_heap`` (flops and register-file inputs)
     - 341
     - 196
     - 34.80
     - 0.098
   * - ``u_result``
     - 34
     - 20
     - 3.47
     - 0.006
   * - ``u_cmd``
     - 14
     - 14
     - 1.43
     - 0.003
   * - top-level registers
     - 116
     - 111
     - 11.84
     - 0.276
   * - port paths
     - 996
     - 159
     - 101.65
     - 0.517
   * - clock-gate enables
     - 125
     - 125
     - 12.76
     - 0.106
   * - shared (on two or more classes)
     - 1,233
     - 1,233
     - 125.84
     - 0.626
   * - all hold cells
     - 6,649
     -
     - 678.60
     - 1.798

No hold cell ends on the length table's inputs, so ``u_ltable`` has no row.

What it shows
=============

The scan chains take most of the hold cells: 5,225 of 6,649 (79%) sit on
a chain link, and 4,173 of them on nothing else. The hold cells come to
678.6 um2, 7.9% of r16's 8,583 um2 of standard cells, and the chain links
alone to 533.3 um2. Almost every link that has a hold cell has exactly one,
and links within one clock gate need them nearly as often as links across
gates: 2,680 of 4,693 links within a gate (57%) against 2,331 of 2,622
across gates (89%). The clock skew between gates therefore explains only part
of the count. The tree stage repairs hold with scan enable free and a margin
of 20 ps, so the direct QN to SI paths are repaired to that margin as well.

Port paths come next with 996 cells, 700 of them in buffer chains from the
postings inputs (``post_doc`` alone 407) and 133 from the command stream and
``res_ready``. These inputs have a minimum input delay of 0 ps against the
registers' mean, and the tree stage holds paths from input ports to a margin
of 40 ps.

The functional paths inside the units carry few cells: 460 in the eight
lanes (46 to 71 each), 425 in the merge, 350 in the sum, 341 in the heap,
116 on top-level registers and 48 in the result and command units. Most of
them are shared. A hold cell on a flop's QN net that also feeds the next
flop's SI counts under the scan links and the unit. A listing per cell from
the same walk (not committed) gave 299 of the sum's 350 cells and 27 to 40
of each lane's as shared with the scan links alone. The clock-gate enable
cells are all shared.

Leakage is small in every class: 1.80 uW in all, against 0.19 mW of
standard-cell leakage at TT in r16's sign-off.

Not covered
===========

- The classes are structural. A cell counts under every class that its
  fanout and fanin cones reach, through logic as well as buffers. It does not
  count under only the path whose hold miss made repair insert it. No hold
  slack was read.
- The script has no fault case, as it is a measurement and not one of the
  own checks. Its total was seen to fail on a copy of the database with one
  hold cell's output disconnected
  (``hold_cells_total 6648 of 6649 found ... FAIL``, exit status 1).
