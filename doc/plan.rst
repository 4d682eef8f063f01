==================
Shaunavon-BSE plan
==================

Shaunavon-BSE scores documents for one query at a time with BM25 and keeps the
best k of them in a min-heap. Eight postings streams sorted by doc ID enter on
the west edge. Commands arrive and results leave on the east edge. The block
is hardened flat in ASAP7 at 1,066.6 MHz (period 937.5 ps) at SS, 0.63 V,
100 C, with about 48,000 placed cells and nine SRAM macros. The accelerator
carries 24 copies, so area is paid for 24 times and the outline is set at the
high end of utilization.

This document is the specification. What is seen at the ports, the command
words, the result beats and the outcome of every collision are given in the
Shaunavon-BSE interface specification, and are not repeated here.


Function
========

Merge and skip test
-------------------

The block works document at a time. Each active stream holds its postings in
ascending doc ID order. In every cycle the merge takes the lowest doc ID among
the stream heads and pops every stream whose head carries it, so equal doc IDs
on several streams form one document. The document carries the tf of each
present term and the length code of its lowest-numbered present stream.

Before a document is issued the merge adds the upper bounds of its present
terms and compares ``{ub_sum, ~doc}`` with a copy of the heap root. A document
whose bound key is not above the root cannot enter the top k, so it is
skipped. A skipped document still pops its streams and never reaches the
lanes.

A stream with no more postings sends an end marker (doc ID 0xFFFFFF with last
set). The merge pops it, marks the stream done and never scores it, whatever
its tf. A posting with last set and a real doc ID is scored and also ends the
stream.

Length table and lanes
----------------------

The length table is one 256 x 32 single-port SRAM that holds
K = k1(1 - b + b * len / avgdl) in Q8.8 for each length code, in bits 15:0 of
each word. It is loaded by TABLE commands, read once per issued document, and
K is broadcast to the eight lanes.

Lane s computes ``idf * tf(k1+1) / (tf + K)`` for term s with a restoring
divider that produces two quotient bits per stage. A lane whose term is not in
the query has its clock gates off and its inputs held at zero, so the K
broadcast and the tf bus do not toggle it. A lane whose term is absent from one
document does not load its stages for that document and gives 0.

Sum and accept
--------------

An adder tree sums the eight term scores into the 22-bit document score. A
pre-filter keeps a document only when its key ``{score, ~doc}`` is above the
current root, and the survivors enter a 12-entry candidate queue. The heap then
makes the final accept test (key strictly above the root) and replaces the root
in the same cycle.

The three tests (skip, pre-filter, accept) only drop documents that cannot
enter, so the final heap holds exactly the top k keys among the query's
documents. Ties on score go to the lower doc ID because the key carries the
inverted doc ID.

Top-k selection
---------------

The heap is a pipelined min-heap of 511 positions holding 46-bit keys
(22-bit score, inverted 24-bit doc ID). A query uses positions 1 to k. Every
position starts as EMPTY (key 0), which is below every real key, so the heap
fills by replacing its root while any EMPTY entry remains and needs no separate
insert operation. The heap takes one operation every two cycles.

Commands and results
--------------------

Commands are packets of 64-bit words on the command stream. TABLE loads length
table entries, OPEN starts a query with k, the term mask, k1+1 and one idf and
upper bound per active term, and CLOSE ends it. One command state machine
judges every header. Packets that are not legal in the current state are
errors and are dropped with their payload.

Drain and bursts
----------------

CLOSE waits until every active stream's last posting has been popped by the
merge and the pipeline, candidate queue and heap are empty. The heap is then
drained lowest key first by replacing the root with DRAINED (all ones) k times.
EMPTY entries are skipped and the real ones are packed into result bursts of
16 beats (128 bytes); releases 1.1 to 1.4 sent 8 (see ECO 1 and ECO 3). The
last burst of a query is padded and flagged, so a
query with no results still returns one burst. A sweep then writes EMPTY to
every heap entry before the next OPEN can be taken.


Number formats and arithmetic
=============================

All arithmetic truncates and is bit-exact with the reference model.

.. list-table:: Formats
   :header-rows: 1
   :widths: 22 14 10 54

   * - quantity
     - format
     - bits
     - source
   * - tf
     - integer
     - 8
     - posting
   * - length code
     - integer
     - 8
     - posting, table index
   * - doc ID
     - integer
     - 24
     - posting, 0xFFFFFF reserved
   * - k1+1
     - Q2.8
     - 10
     - OPEN header
   * - K
     - Q8.8
     - 16
     - length table
   * - idf
     - Q4.12
     - 16
     - OPEN payload
   * - upper bound
     - Q6.13
     - 19
     - OPEN payload
   * - ratio
     - Q2.10
     - 12
     - divider
   * - term score
     - Q6.13
     - 19
     - lane output
   * - document score
     - Q9.13
     - 22
     - sum tree
   * - key
     - {score, ~doc}
     - 46
     - compared unsigned

The lane computes::

   ratio = floor(tf * k1p1 * 2^10 / (tf * 2^8 + K))     (0 when tf = 0)
   term  = floor(idf * ratio / 2^9)

Numerator and denominator both carry eight fraction bits, so the quotient
carries the ten fraction bits of Q2.10. The product idf * ratio is Q6.22 and the
shift by 9 leaves Q6.13.

Intermediate widths follow from the largest operands (tf 255, k1p1 0x3FF,
K 0xFFFF, idf 0xFFFF):

.. list-table:: Intermediate widths
   :header-rows: 1
   :widths: 34 30 12 24

   * - value
     - largest
     - bits
     - stage
   * - tf * k1p1
     - 255 * 1023 = 260,865
     - 18
     - L0
   * - dividend tf * k1p1 * 2^10
     - 267,125,760
     - 28
     - L0
   * - divisor tf * 2^8 + K
     - 65,280 + 65,535 = 130,815
     - 17
     - L0
   * - ratio
     - 4,092 (0xFFC)
     - 12
     - L6
   * - idf * ratio
     - 65,535 * 4,092 = 268,169,220
     - 28
     - L7
   * - term score
     - 0x7FDF8
     - 19
     - L8
   * - sum of two terms
     - 0xFFBF0
     - 20
     - S0
   * - sum of four terms
     - 0x1FF7E0
     - 21
     - S0
   * - document score
     - 0x3FEFC0
     - 22
     - S1
   * - ub_sum
     - 8 * 0x7FFFF = 0x3FFFF8
     - 22
     - M1

The largest ratio comes from K = 0, where it equals 4 * k1p1 for every tf
above zero, so it is 4 * 1023 = 4,092 and fits in 12 bits. For tf above zero
the dividend is below four times the divisor (tf * k1p1 < 4 * tf * 2^8), so
the quotient never needs more than 12 bits and the divider stops after six
stages of two bits. The divisor is at least 256 whenever tf is above zero, so
there is no division by zero. The largest term is
floor(65,535 * 4,092 / 512) = 523,768 = 0x7FDF8, and eight of them give the
largest document score 0x3FEFC0.

The key's reserved values follow from these limits. EMPTY is key 0 (score 0,
doc 0xFFFFFF), and every real key is above it because no posting carries
doc 0xFFFFFF. DRAINED is all ones (score 0x3FFFFF, doc 0), and no document
reaches that score because the largest is 0x3FEFC0. Bounds in Q6.13 keep the
sum of eight within 22 bits, so the bound sum never wraps.


Pipeline
========

At most one document leaves the merge per cycle. The stages are:

.. list-table:: Stages
   :header-rows: 1
   :widths: 12 18 70

   * - stage
     - unit
     - work
   * - M0
     - bse_merge
     - 2-entry FIFO per stream, 28 pairwise compares of the head doc IDs, an
       is-minimum flag per stream (AND of seven), pop of the flagged streams
   * - P
     - bse_merge
     - tf per term, present mask and length code registered; bound sum of the
       present terms in carry-save form
   * - M1
     - bse_merge
     - final bound add, skip test against the root copy, table address
       registered
   * - M2 = L0
     - bse_ltable, bse_lane
     - K read and broadcast, tf * k1p1 and tf * 2^8 + K
   * - L1 to L6
     - bse_lane
     - restoring divider, two quotient bits per stage (radix 4: 1, 2 and 3
       times the divisor tried in parallel)
   * - L7, L8
     - bse_lane
     - idf * ratio, carry-save product at L7, final add and truncation to
       Q6.13 at L8
   * - S0, S1
     - bse_sum
     - adder tree of the eight term scores
   * - A0
     - bse_sum
     - pre-filter against the root, push into the 12-entry candidate queue
   * - H
     - bse_heap
     - accept test and root replacement in one cycle, then sift-down

M0 and the ports
----------------

Each stream has a 2-entry FIFO whose head is the merge's compare input.
post_ready is a flop loaded from the FIFO's next occupancy, with this cycle's
push and pop both counted. A FIFO holding one entry therefore accepts and pops
in the same cycle, and a stream sustains one posting per cycle. A ready that
simply fell on every pop would halve the rate of a stream that feeds every
document.

The 28 compares run in parallel, one per pair of streams, and a stream is the
minimum when it is not above any of the other seven. A done or inactive stream
counts as above every other. This keeps the pop loop to one compare level and
an AND gate.

The merge issues a document only when every active stream that is not done
holds a head, because an empty FIFO may still receive a lower doc ID. A stream
that runs dry therefore stops the merge until its next posting arrives.

Stall
-----

The only stall is a registered flag set while the candidate queue holds 11 or
more of its 12 entries. It turns off the unit clock gates of the lanes and of
the sum and holds the merge's pop and the M1 registers, so the pipeline freezes
in place and no stall enable reaches a stage register. The table SRAM's clock
is gated off during the stall, so its output keeps the K of the document
frozen at M2. Reading the held M1 address again would return the K of the
next document, which the lanes would then pair with the frozen one. The stream FIFOs keep accepting while frozen.

Because the flag is registered, one more candidate can enter after the count
reaches 11, so the queue holds at most 12 and never overflows. A thirteenth
entry would never be used, so the queue has twelve.

Root return
-----------

The root leaves the heap through two registers (root_q1, root_q2) to the skip
test at M1. A root written on edge t is in root_q2 after edge t+2 and decides
the skip registered on edge t+3, which meets the 3-cycle target. The root flop
sits at the north end of the east side and the skip test in the merge strip
about 80 um away, so the two registers also break that wire. Nothing else uses
these wires. The pre-filter at A0 takes the root straight from the heap's root
flop.

The exported root is always the heap minimum, so during a query it only rises.
A late root copy can only skip or filter fewer documents, never a document
that belongs in the top k.

Throughput
----------

While the heap fills, every document passes and the heap's rate of one
operation per two cycles sets the pace. After the fill, document n passes
with probability about k/n, so the survivors average fewer than one in two
documents and the merge issues one document per cycle. The queue absorbs
bursts of survivors without a stall. A burst of 16 survivors in a row arrives
at one per cycle, and the heap takes one every second cycle, the first a cycle
late because its unit clock wakes from idle. The queue therefore holds
16 - 7 = 9 entries after the burst's last survivor. The burst must not reach
the stall level, so the level is 10 plus one entry of margin, which gives 11,
and the registered flag adds one entry to make 12. The review's burst case
runs at one document per cycle.

The merge has one register stage (P) between the pop and M1, because the
bound sum and the skip compare did not fit behind the pop in one cycle. The
root copy still decides the skip 3 cycles after the root is written.


Heap
====

.. list-table:: Heap levels
   :header-rows: 1
   :widths: 12 14 20 54

   * - level
     - entries
     - storage
     - macro (two banks each)
   * - 0 to 4
     - 31
     - flops
     - none
   * - 5
     - 32
     - register file
     - fakeregfile_32x46, 16 words used
   * - 6
     - 64
     - register file
     - fakeregfile_32x46
   * - 7
     - 128
     - register file
     - fakeregfile_64x64, 46 bits used
   * - 8
     - 256
     - register file
     - fakeregfile_128x64, 46 bits used

Each register-file level is split into an even and an odd sibling bank, so
both children of a node are read with one address in one cycle. The macros
are 1R1W, clocked from the register clock tree. The length table is one
fakeram7_256x32, which makes nine macros. HEAP_FLOP_LEVELS sets the number of
flop levels (planned 5, legal 5 or 6). At 6, level 5 moves into flops (1,472
more flops) and the block has seven macros.

Operations
----------

Every operation is a replace of the root followed by a sift-down. Scoring
replaces the root with a candidate whose key is above it, and draining replaces
it with DRAINED. In the accept cycle the new root is the minimum of the
candidate and both level-1 children, computed beside the accept compare, and
the candidate moves to level 1 only when it loses. The root flop is therefore
the heap minimum at every edge, which is what the skip test and the pre-filter
need.

DRAINED loses to every child that is not drained itself, so at the root a
drain compares each present child with DRAINED for inequality instead of
magnitude. The drain flag then selects between the two compare results and is
kept off the compare operands, because it arrives late from the result unit.

A node whose position is above k is absent. It is never chosen as the smaller
child, so an operation that reaches a node without present children stops
there.

Hazards
-------

Every level takes one cycle. The compare at level L picks the child that the
operation moves to and in the same cycle launches the register-file read of
that child's two children, so the compare at level L+1 starts with its data in
the macro's output register. An operation may start every second cycle, so
operations stay two levels apart and no compare ever waits for a value that
another operation is computing in the same cycle.

One hazard remains. Operation n writes a node at level L on the same edge as
operation n+1, two levels behind, reads the sibling pair that contains it. The
macro returns the old word for a read and a write of one address on one edge,
so a forward register keeps the written address and data and one mux after
the macro output selects it when the addresses matched. The register-file read
path therefore passes through exactly one mux and one 3-way compare.

The three 46-bit compares of a stage (each child against the candidate, and
the two children against each other) are radix-4 prefix trees
(bse_key_compare): less-than and equal over groups of four bits, then over
groups of four groups, then over the key. The new key is a one-hot select of
child 0, child 1 and the candidate, taken straight from the compares, since a
child that is not below the candidate is never the lower child when its
sibling is below it. This replaced the generic compare and two muxes in series
after RTL freeze, because run r05 missed setup by 46.2 ps on this path, about
15 gate levels of which were the compare. On the stage alone at SS the new
form reaches the key 72 ps sooner (LVT, buffered), and the heap with it was
proven equivalent to the frozen one at 5 and 6 flop levels.

Synthesis maps the compare apart from the flat logic. abc's default script
(dc2 and dch) rebuilt the prefix tree of the flat netlist as a chain of about
15 gates, so in run r06 the compare was as slow as before. Mapped on its own
with structural mapping only, it keeps six levels, and a trial through
placement went from -17.4 to +1.4 ps of worst slack for 1,419 more cells,
most of them input inverters at the compare's boundary.

Sweep
-----

A sweep writes EMPTY to every word of every bank in 128 cycles (the depth of
the largest bank), and the flop levels clear in one cycle. It runs after reset
and after every drain, once the drain's last writes are done. The root copies
follow the sweep back to EMPTY, so the first documents of the next query are
never skipped against an old root.


Command state machine
=====================

One state machine in bse_cmd orders every packet. Packets execute in the order
received.

.. list-table:: States
   :header-rows: 1
   :widths: 16 42 42

   * - state
     - entered
     - left
   * - SWEEP
     - after reset, after DRAIN
     - sweep done, to IDLE
   * - IDLE
     - sweep done
     - last OPEN payload word accepted, to QUERY
   * - QUERY
     - OPEN complete
     - CLOSE accepted, streams ended and pipeline, queue and heap empty, to
       DRAIN
   * - DRAIN
     - as above
     - last beat of the final burst sent, to SWEEP

TABLE and OPEN are legal in IDLE, CLOSE in QUERY. cmd_ready is low from the
acceptance of CLOSE until the sweep that follows the drain has ended, so no
command is judged in DRAIN or SWEEP. The legal packets, errors and their
outcomes are tabled in the Shaunavon-BSE interface specification, section
Command state machine.


Reset
=====

rst_n is synchronous and active low. The handshake flops of the ports
(post_ready, cmd_ready, res_valid) take rst_n directly, and the rest of the
block takes a registered copy (active high). Each unit has its own copy
(command, merge, table, each lane, sum, heap and result), so that no single
flop drives the whole block and every clock gate enable; synthesis keeps the
copies apart. Control state is reset
(valids, state machines, counters, pointers, the error flag). Datapath
registers and the macros are not reset. Every clock gate has rst in its
enable, so gated control flops see the reset.

From the first edge that samples rst_n low, every ready and valid output is
low. A transfer on that edge is discarded. After rst_n rises the heap is swept,
and cmd_ready rises when the sweep ends. A query, packet or burst cut by reset
is lost. The length table keeps its contents.

The minimum reset length is 4 cycles of clk. It is set by the longest chain
from rst_n to a control flop behind a clock gate:

- edge 1 samples rst_n low and loads the registered copies,
- in the low phase of clk after that edge, the latch of every clock gate takes
  the forced enable (stage gates sit below unit gates, and their latches are
  open while the unit's gated clock is low, so both tiers take it in the same
  phase),
- edge 2 is the first gated edge, and every gated control flop is reset on it.

A gate whose forced enable passes through one register before its latch adds
one edge to that chain. We allow at most one such register, so the chain is at
most three edges, and the fourth cycle leaves one cycle of margin. The
testbench applies resets of exactly 4 cycles.


Clocking
========

clk is the only clock. It is the LPDDR5X-8533 controller clock at 1:8 and is
shared with the postings decoder.

.. list-table:: Clock
   :header-rows: 1
   :widths: 30 20 20 30

   * - mode
     - period
     - scan_en
     - uncertainty setup / hold
   * - func
     - 937.5 ps
     - 0
     - 28 ps / 8 ps
   * - shift
     - 5.0 ns
     - 1
     - 28 ps / 8 ps

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, each with 5% OCV
on extracted parasitics. The port budgets are the specification's limits for
this block:

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 14 52

   * - ports
     - mode
     - external delay
   * - post_* (in and out)
     - func
     - 375 ps, the decoder abuts
   * - cmd_*, res_* (in and out)
     - func
     - 470 ps, the NoC port is across the engine row
   * - rst_n, scan_*
     - func
     - 50% of the period
   * - every port
     - shift
     - 40% of 5 ns

Inputs are driven by BUFx2_ASAP7_75t_L (BUFx4_ASAP7_75t_L on clk) and outputs
load 4 fF. Every input is registered in its first stage and every output comes
straight from a flop, so 375 ps leaves about 480 ps for the port wire and the
first flop's setup.

There is one clock tree, entering from the north edge. The register files and
the length table are clocked from the same tree as the flops, not from a
separate macro tree. Hold buffers at a macro input go on the short branch of
the path, not at the pin, because a macro's pin face leaves room for about five
buffers an input.

The tree builder would give the macros a tree of their own, so their clock
pins are taken off before the tree is built and hung on it afterwards:

- Each register-file clock pin (rclk and wclk apart) gets a BUFx8 beside it,
  fed from the net of its own unit clock's buffer tree that arrives one
  buffer ahead of the registers' mean at SS.
- A register-file read sits in a loop. The parent's compare drives the read
  address, and the read data feeds the child's compare, so moving rclk only
  trades slack between the two halves. In run r05 both halves of the level-5
  loop were short by 10 to 20 ps before repair, so rclk stays where it is
  unless its data paths have more slack than its address paths.
- The write port only captures. wclk is delayed by a chain of BUFx2 ahead of
  its buffer until the write paths (the child's read, compare and select)
  reach 30 ps of setup slack, by at most the hold slack at FF plus 40 ps,
  which hold repair buys back on the short paths from the candidate
  register. Run r05 missed setup by up to 23.6 ps on these paths.
- The length table's clock gate drives the table alone and is an ICGx3, since
  an ICGx1 gave 150 ps of slew at its clock pin.

No macro pin is moved earlier up the tree. A tap on one of the tree's delay
chains loads the chain with the wire to the macro, and every register below
it then arrives later (a trial on run r05's placement lost 3.5 ps of setup).

A leaf net whose registers spread too far has its buffer cloned on the same
input beside it, and the registers are split by position between the two, so
each buffer drives half the load over half the span. The ungated control
registers (reset copies and port handshakes) are spread over the whole die,
and their leaf nets gave the 71.4 ps of clock slew at TT that run r05 showed
against sign-off's 60 ps. Those nets read 67 ps at SS on placement
parasitics, so the flow splits a net while a register's slew there is above
45 ps, in four rounds at most.

The tree builder balances each clock gate's branch on its own, so a group of
registers behind one gate can be clocked well before the registers that
launch into it. In run r08 the merge's P registers (the popped bounds in
carry-save form) were clocked about 70 ps before the stream heads, and their
inputs missed setup by 23 ps after repair while their outputs had 102 ps
(``runs/r08_release.rst``). A gate that drives only registers, whose
registers' inputs miss setup while their outputs have more slack, therefore
takes BUFx2 delay buffers ahead of its clock input, for half the difference
in whole buffers of 20 ps at SS, at most 80 ps: once on the built tree
before the SLVT swap, and once more after setup repair with the stage's
10 ps margin as the threshold. The delay is useful skew within the one
clock; hold on the paths into the delayed registers is repaired with every
other hold path, and sign-off times every path in both directions. No
register is delayed past 495 ps at SS on placement parasitics: the final
extraction of run r09 read the flops 30 to 36 ps earlier than the tree
stage's estimate, so that bound keeps the delayed groups within the insertion
budget below, and within the skew budget of an earliest flop near 410 ps.
A port register (one that an input port feeds or that feeds an output port
through logic, the scan chain ends among them) is delayed no later than
30 ps after the registers' mean at SS, since sign-off budgets the ports from
that mean and allows 46.9 ps of port skew. In run r11 the flop that ends scan
chain 3 sat behind a gate delayed by two buffers and missed by 0.3 ps. In run
r12 port skew passed (30.7 ps), but the merge's P gate, one of whose
registers is a port register, was no longer delayed, and setup into the P
registers missed by 6.1 ps at sign-off, on paths from LVT stream head flops
through SLVT logic only. The routed database's ECO stage therefore swaps
flops as well as logic cells to SLVT on setup misses, over every path under
its margin and the registers they end on; on r12's routed database that
gave +1.2 ps (``runs/r12_release.rst``).

The stage finds those cells by the slack at each cell's own pins, which is
the slack of the worst path through the cell, so every path under the margin
is seen. A list of paths per endpoint was not enough. On r17's routed
database ``p_len[2]`` and ``p_len[5]`` each had more than 1,000 paths under
the 10 ps margin, and the 20 listed into ``p_len[2]`` all came from two
stream head flops. After that list's 33 swaps, the LVT head flops of other
streams still launched into the same registers through logic that was SLVT
already, and setup read +5.3 ps after extraction
(``g_stream[6].head_doc_q[1]`` into ``p_len[2]``, at -2.7 ps before the
swaps). The hold buffers in front of the P registers are never swapped,
since their delay is the hold repair.

The swaps are made in rounds, at most four. Each round is timed in a session
of its own on the routed SPEF, with the swaps of earlier rounds made before
the parasitics are read, which is valid because a swap keeps the footprint
and the wiring. The rounds stop when no cell is left under the margin or
none can be swapped, and a cell is swapped once at most. A swap takes about
13% off a cell's delay at FF (4 to 6 ps on a flop's clock-to-output, 1 to
3 ps on a gate), so a cell on a setup miss is swapped only where its hold
slack is at least 20 ps. That is the stage's 8 ps hold margin with room for
a flop and a few gates on one hold path. On r17's routed database the first
round swapped 56 cells and left no path under the margin, and the final
extraction read +13.0 ps of setup at SS and +6.1 ps of hold at FF (the same
20 worst hold endpoints as before), with 14.8% of the cells SLVT.

The tree builder balances every branch against its deepest one with chains
of delay buffers, and on this design it overshoots. On r09's placement,
before gate skew, the command's slot term bounds and the lanes' idf
registers sat behind 286 ps of delay buffers and arrived at 509 ps at SS,
while the deepest branch with no delay buffer, the merge's P registers below
two gate tiers, arrived at 428 ps; 98% of the flops had delay buffers ahead
of them, 130 ps on average. After the tree is built, each chain of delay
buffers therefore gives back its last buffers while the latest register
below it is later than the deepest unbuffered register and the earliest stays
no earlier than the earliest register of the tree. Chains are judged from the
root down, each counting what was removed above it, so the tree gets neither
deeper nor wider. On r09's placement this removed 32 of 139 delay buffers and
brought the registers from 413.6 to 509 ps down to 413.6 to 456.3 ps before
gate skew (``runs/r10_release.rst``).

Hold repair is given a 20 ps margin at FF on placement parasitics, since hold
fell 12.8 ps from the tree to extraction in run r05. An endpoint that repair
leaves under that margin takes a delay cell in front of its pin where its
setup slack is at least 100 ps.

The first flop of each scan chain takes a delay cell in front of its SI pin.
A scan input reaches it through one port buffer and a wire, and in run r07
the one such path that hold repair had passed on the wire's estimated delay
missed hold by 7.9 ps at SS once extracted.


Clock gating
============

Clock gates sit in two tiers.

- One unit gate for each lane, the merge, the sum and queue, and the heap.
  Each is enabled by the unit's registered busy flag and, for the lanes and the
  sum, by the registered stall flag. A lane whose term is not in the query is
  gated for the whole query, and so is the FIFO of an unused stream.
- Stage gates below the unit gates, one per pipeline stage or register group,
  enabled straight from the previous stage's valid flop.

At least 90% of flops sit behind a gate. Of 7,500 to 8,000 flops, at most
about 750 may be ungated. Only the reset copies, the port handshake flops and
part of the command and result logic may be among them. The query registers
(k, mask, k1+1, idf and bounds, about 310 flops) change only at OPEN, so they
sit behind a gate enabled by the OPEN payload.

Every gate is a kit ICG cell (ICGx1_ASAP7_75t_L) behind the
wrapper bse_clock_gate. Its enable includes rst, and its SE pin takes scan_en,
so every gate is open in shift mode.


Scan
====

The block is full scan. Eight chains of about 1,000 flops each are stitched
after placement, in placement order. Synthesis maps to plain flops, and SDFH
scan flops are swapped in after synthesis. scan_in and scan_out are eight bits
each on the north edge, and scan_out is tied low in the RTL until stitching
rewires it. scan_en drives the SE pin of every clock gate. One chain load at
5 ns takes about 5 us.


Floorplan
=========

Outline
-------

The outline is a rectangle whose height is 1.4 times its width, at 56%
utilization counting macros.

.. list-table:: Outline estimate
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - standard cells, about 48,000 at about 0.11 um2
     - about 5,500 um2
   * - 4 x fakeregfile_32x46 (6.08 x 16.8 um)
     - 409 um2
   * - 2 x fakeregfile_64x64 (8.36 x 28.0 um)
     - 468 um2
   * - 2 x fakeregfile_128x64 (8.36 x 33.6 um)
     - 562 um2
   * - fakeram7_256x32 (8.36 x 42.0 um)
     - 351 um2
   * - total placed
     - about 7,290 um2
   * - core at 56%
     - about 13,000 um2

A core of 1.4 w^2 = 13,000 um2 gives w = 96 um and a height of 135 um. The
outline was recomputed from the cell area of each synthesis until RTL freeze.
At freeze, the synthesized and scan-swapped cells (7,179.2 um2) and the
macros (1,789.6 um2) at 56% give the frozen outline below, which the
floorplan script now builds whatever a later synthesis gives.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - width
     - height
     - area
   * - die
     - 108.810 um
     - 152.280 um
     - 16,569.6 um2
   * - core (four rows of margin)
     - 106.650 um
     - 150.120 um
     - 16,010.3 um2

Regions
-------

Regions follow the data flow from west to east and are sized from each unit's
share of the synthesized cell area (lanes 60%, heap 18%, merge 9%, sum and
queue 7%, command and result 6%).

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 12 40 30

   * - region
     - width
     - contents
     - estimated density
   * - west strip
     - about 12 um
     - merge, each stream's FIFO beside its pins, the length table at the east
       side at mid-height
     - about 52%
   * - middle
     - about 45 um
     - the eight lanes, placed by the placer, four north and four south of
       the sum tree and candidate queue, which sit at mid-height
     - about 61%
   * - east
     - about 40 um
     - heap macro pairs down the east side, and at the north end the command
       decoder, the heap flop levels, the root and the result packer
     - about 51%

The lanes were planned as horizontal strips in stream order. Held to such
strips during global placement (run record ``runs/r08_lane_strips.rst``), they
shortened the K broadcast and the stall paths, which had over 60 ps to spare
either way, but lengthened wire by 15 to 17% and the paths inside the lanes
and from the lanes to the sum tree, which then sat in a column beside the
heap. The lanes are therefore left to the placer, which packs each into a
patch around the sum tree.

The length table is placed MY so that its pin face, which is on the west side
of the macro in R0, opens east toward the lanes.

Each register-file level's two banks face each other across a channel that
holds that level's controller (compare, forward register, address mux). The
west bank is mirrored MY and the east bank is R0, so both pin faces open into
the channel. The pairs stack down the east side from level 5 at the top to
level 8 at the south end. Their heights (16.8, 16.8, 28.0 and 33.6 um) add to
95 um, about 101 um with the channels between them, so the east edge keeps
about 34 um at its north end for the command and result pins and the logic
behind them. A pair is about 27 um wide with a 10 um channel.

Macros block M1 to M4 only, so M5 to M7 route over them. Each macro keeps room
at its pin face for about five hold buffers an input.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 40 14 32

   * - edge
     - ports
     - pins
     - placement
   * - west
     - post_*
     - 344
     - stream order, stream 0 at the north end, each stream's bits together,
       about 0.39 um each
   * - east
     - cmd_*, res_*
     - 133
     - north end of the edge, above the macro stack, within about 34 um
   * - north
     - clk, rst_n, scan_en, scan_in, scan_out
     - 19
     - clk near the middle of the edge

Layers and power grid
---------------------

Signals use M1 to M7. M8 and M9 are the chip's grid. The block grid is M1 and
M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins,
where the chip's M8 straps land. Static IR drop is judged from source points
where the M8 straps cross the M7 pins and stays within 2% per rail, with
1.5 mW per heap macro and 2 mW for the table.

The heap banks set the grid. Sign-off counts each heap macro at 3.28 mW (its
Liberty power and the 1.5 mW), which at 0.7 V is 4.7 mA on each rail, or
0.43 mA on each of the 11 M4 supply bars of a 32x46 bank. Run r05's grid had
its M5 straps at 5.4 um and its M7 pairs at 10.8 um, and read 2.62% on VDD
and 2.77% on VSS at the level-5 and level-6 banks:

- A 6.08 um wide bank was crossed by one M5 strap of each rail near its edge,
  so each bar carried its current about 2.4 um along 0.096 um of M4
  (5.1 ohm/um), about 6 mV of the 18 mV seen. The macro grid now places its
  own M5 pairs (0.12 um) at 2.16 um over every bank, three on a 32x46 bank
  and four on the 8.36 um wide banks, so that no bar is more than about 1 um
  from a V4 via. This takes about 16 of the 126 M5 tracks over a 32x46 bank
  and none in the level channels.
- The odd banks of levels 5 and 6 had no ground strap over them. Their ground
  current came from the M7 strap at x = 100.28 um and crossed to the bank on
  three M6 straps. The M7 pairs now repeat every 5.4 um, the pitch of the M6
  straps, so that every bank column has a strap of each rail above it. The
  M7 straps take 387 of the 1,700 M7 tracks, where run r05 routed under 1% of
  its signal wire.

The source points follow the straps: every M8 strap crosses every M7 pin.
Static IR analysis of run r05's routed database with this grid rebuilt in it
gave a worst drop of 1.25% on VDD and 1.11% on VSS (an OpenROAD analysis set
up with sign-off's instance powers and source points, not sign-off itself).


Power workloads
===============

Power is standard-cell power from the testbench's activity. Three workloads
are run.

.. list-table:: Workloads
   :header-rows: 1
   :widths: 18 52 30

   * - workload
     - content
     - target
   * - full load
     - eight active terms, one document per cycle, every document carries
       every term
     - reference
   * - two-term
     - two active terms, six lanes gated and isolated, one document per cycle,
       every document carries both terms
     - at most 50% of full load
   * - idle
     - query open, every stream empty (no posting presented)
     - at most 15% of full load

Lanes take about 60% of full-load power, so two lanes leave about 15 points and
the rest of the block must stay under 35 points in the two-term load. The
gated FIFOs of unused streams and the zero inputs of gated lanes to the sum tree
provide that. In the idle load the merge waits on empty FIFOs and every unit
behind it is gated off.

On run r10's final netlist with its extracted parasitics, at TT, the
testbench's activity gave 26.16 mW of standard-cell power at full load
(workload run, 699 to 3,273 ns), 9.90 mW two-term (37.9%, 696 to 3,269 ns)
and 1.41 mW idle (5.4%, 408 to 2,284 ns), by ``make power-ratio``. Sign-off's
total at TT on the workload was 57.4 mW, of which 31.2 mW is the register
files' and table's estimate from their typical views and the specification's
macro power.


Budgets
=======

.. list-table:: Budgets
   :header-rows: 1
   :widths: 30 70

   * - item
     - budget
   * - setup at SS
     - about 860 ps for clock-to-Q, logic and setup
   * - register-file read path
     - about 700 ps (estimate)
   * - merge loop
     - about 460 ps
   * - cells
     - about 48,000 placed
   * - flops
     - 7,500 to 8,000
   * - SLVT
     - at most 25% of cells, LVT for flops and clock buffers
   * - clock skew among flops at SS
     - at most 100 ps
   * - clock insertion delay at SS
     - at most 500 ps

The setup budget is 937.5 ps less 28 ps of uncertainty, which leaves 909.5 ps,
less 5% OCV on the path, which leaves about 860 ps.

The register-file read path runs from the macro output through the forward
mux, the 3-way key compare and select, and the next read's address mux to the
next macro's address pin. The macro's clock-to-Q is 218 ps and its setup 50 ps
in a typical-only model, and we derate both by 10% to 240 ps and 55 ps. That
leaves about 405 ps of logic within the 700 ps budget and about 160 ps of the
860 ps for clock skew and wire. These figures rest on the typical-only SRAM
model and are estimates.

The skew budget is the part of the 160 ps left in the register-file read
path that the tree may take, with 60 ps kept for wire. The insertion delay
budget is about half the period, so that the chip's tree can balance the
block against the postings decoder, which shares clk, within one tier of
buffers. The ``check-clock-tree`` target measures both on the final database
with extracted parasitics, and checks that the core is the frozen outline.

The merge loop runs from a FIFO head register through one 24-bit compare, the
AND of seven, the pop and the head mux back to the head register, about
460 ps. The next-occupancy term of post_ready hangs one gate level after the
pop and stays within the 400 ps margin.

The root accept test and replacement use flops only (root and level 1) and
close in one cycle without a macro in the loop.

The SLVT cells, at most 25%, are spent on the three fixed loops (merge pop,
root accept, register-file read) and the stall flag's fanout to the unit
gates.


Throughput figure
=================

The sustained workload of the testbench prints ``FIGURE docs_per_cycle``. It is
the number of documents consumed by the merge divided by the cycles they took,
over a window that starts once the heap holds k entries and 4k documents have
been merged, and ends at the last posting. Skipped documents count as
consumed. The goal is 1.0. The workload has k = 64. With random scores the
merge issues one document per cycle from max(4k, 256) documents on, for any k.


Host rules
==========

Upper bounds
------------

The bound of term s must be at least the largest term score that the block's
own truncated arithmetic can give for that term::

   ub_s >= floor(idf_s * ratio(tf_max_s, K_min) / 2^9)

Here tf_max_s is the largest tf among the term's postings (255 if unknown) and
K_min is the smallest K in the table entries that the query's length codes
use. The ratio rises with tf and falls with K, so this is the maximum. Bounds
computed from exact BM25 are not enough because K is truncated down to Q8.8,
which can raise the block's ratio above the exact one. With a bound below the
rule, which documents are returned is not defined, since it depends on when
the root reaches the skip test.

Postings decoder reset
----------------------

The postings decoder is reset with the engine by the same rst_n and presents
no posting of an old query after a reset. Postings that wait while post_ready
is low belong to the next query. The block has no way to tell an old posting
from a new one, so a decoder that kept presenting the old query's postings
would have them scored in the next query.

Postings
--------

Doc IDs are strictly increasing within a stream, every active stream ends with
a last posting or an end marker, and no posting with doc ID 0xFFFFFF has last
clear. The outcome of a breach is not defined.


ECO 1: 64-byte result bursts
============================

The NoC's result channel takes bursts of at most 64 bytes from the chip's next
revision, so release 1.1 sends bursts of 8 beats where 1.0 sent 16 (the
interface specification, section Bursts in releases 1.1 to 1.4). The change is made
as a functional ECO on release 1.0.1's routed database, and the frozen design
stays buildable as it is: ``rtl/`` is locked at 1.0, and ``make`` applies the
patches in ``eco/`` to a copy of the RTL, model, benches and cases under
``build/eco1/src``.

Release 1.1 is rebuilt from commit c886c18, which holds the patches, stage
scripts and make rules named in this section. From release 1.2 on, ``rtl/``
carries the function, and the mainline no longer has these files.

In the result unit the beat count loses its top bit, since it counts to 8,
and the burst count gains one, since k = 511 now needs 64 bursts. Nothing
else in the RTL changes.

Cones
-----

The copy is synthesized by the released script. ``scripts/eco_cones.py``
compares the two synthesis netlists endpoint by endpoint (flop D pins, clock
gate enables, macro inputs, output ports), over the function of each fan-in
cone back to flops, ports and macros. An endpoint has changed when its cone
reads the removed or the added flop, or when random patterns on the cone's
leaves give other values than before. Synthesis maps the whole block again, so
cones are compared by function and not by their gates; eight rounds of 8,192
patterns are used, seven of them biased towards 0 or 1 a leaf, so that
conditions on many leaves (a counter at its last value) are met often. A
function that differs only under rarer conditions would be missed here, and
sign-off's equivalence check is what proves the result. Flops left with
generated names (recoded state bits of the command unit) are paired by their
D functions first.

Ten endpoints change: ``bursts_left[5:0]``, ``packing_done``, ``res_last``
and ``res_data[62:61]``. Their cones in the patched synthesis hold 75 gates,
and they read 48 flop outputs and the port ``res_ready``. ``beat[3]`` is
removed and ``bursts_left[5]`` added; both are clocked by the result unit's
gated clock.

Flow
----

``make eco1`` runs these stages on a copy of release 1.0.1's
``6_final.odb``, each in ``eco/`` and each rerun when its inputs' content
changes:

- Netlist (``eco1_netlist.tcl``). Fill is removed. The changed registers'
  D pins are freed. ``bursts_left[5]_reg`` is created on the removed
  ``beat[3]_reg``'s site, with its footprint, leaf clock net, scan enable
  and scan slot (scan in, and its output net to the next flop's scan in), so
  every chain keeps its length and inversion parity. Gates whose outputs
  then reach no pin are swept back to the registers. The 75 gates are
  created from the patched netlist; a flop output is found by its register's
  name and ``res_ready`` after its input buffers. Where repair has buffered
  a leaf, the new gate reads the copy (through plain buffers) whose driver is
  nearest the changed registers, so that the nets rerouted for the new pins
  stay local.
- Placement (``eco1_place.tcl``). Every start cell is locked. Each new gate
  starts at the centre of the pins it connects to, and the detailed placer
  fits it into the nearest free sites.
- Routing (``eco1_route.py``). The nets whose pins changed are routed, with
  the nets that have wires on the pin layers (M1, V1, M2, V2) over a new
  gate or over a start cell that a changed net now reaches at a new pin,
  since those would block the pins. A scratch session reads the patched
  layout from DEF with every other routed net held: made special, so that
  neither router routes it. The scratch session keeps only a region, the
  changed nets' pins with 10 um around them: held wiring, supply wiring and
  cells outside it are dropped, and every routing layer above M1 is blocked
  outside it, so that the router's passes do not cover the whole block. The
  global router reads the held shapes in the region as special wires; for
  the detailed router they become obstructions, since its checker sees an
  obstruction's corners and not a special wire's (on r10's database, with
  special wires, it left 26 corner spacing markers that sign-off found). The
  wiring of the routed nets is then copied opcode by opcode into the patched
  database.

  The router's checker can still miss a marker on a worker's edge or
  against an obstruction, so ``eco1_route_check.tcl`` runs it
  (``drt::check_drc``) over the new wiring in the patched database, where
  every net is a plain net again, twice: on the database's gcell grid and on
  one 1.5 times coarser, so that a marker on a tile's edge in one lies
  inside a tile in the other. Each marker that names a rerouted net becomes
  an obstruction on its layer (the marker's box, a nanometre larger on each
  side) in the next round. A marker that the router itself leaves against a
  held net frees that net, which is rerouted in the next round; one against
  an obstruction that it could not keep drops the obstruction and frees the
  held nets that its marker named. An obstruction whose held nets have all
  been freed is dropped, since it would stand in their way. The stage ends
  when a round leaves no marker, and fails after six rounds. The router's iterations are cut to 8
  for the ECO.

  Earlier versions held the nets as special wires for both routers and
  freed every held net that a marker named. On r10's database each round
  then named about 24 other held nets and the loop had not converged after
  three rounds; on r11's, blocking the markers' places instead took the
  markers from 45 to 13 and 9 in three rounds. The router's passes also
  covered the whole block, at about 45 minutes a round. The incremental
  recipe of the main flow's ECO stage is not used, because the router then
  took every net of the block (runs r07 and r08).
- Final views, by the released ``flow/final.tcl`` and ``flow/stream_gds.py``:
  fill, the database and DEF before extraction, extraction, the GDS.

Timing repair on the ECO's nets, if it is needed, is limited to
same-footprint flavour swaps and delay cells in free sites.

Targets
-------

The ECO's targets are goals of level ``bse_eco1``, set from the patch before
the first run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - derivation
   * - cells moved
     - 0
     - every start cell is locked
   * - cells added
     - at most 76
     - the 75 gates of the changed cones in the patched synthesis and the
       added register
   * - cells removed
     - at most 76
     - no more than the changed cones hold; the start database's cones of
       the same registers are swept, with their hold and repair buffers
   * - nets rerouted
     - at most 621
     - 1% of the block's 62,150 signal nets

Sign-off's ``[frozen]`` keeps ports, pins, pin order, outline, placement and
the clock tree from the start database. Its ``except`` list names the removed
gates, the removed register and the added register; ``eco/eco1_frozen.py``
writes it from the netlist stage's report and checks it on every run. The
timing, layout and deck checks are those of ``bse``, with no relaxed margin.

In run r13 (release 1.1) every target was met: 0 start cells moved or
resized, 76 cells added, 38 removed and 261 nets rerouted, with SIGNOFF PASS
at ``bse_eco1`` (``runs/r13_release.rst``).


Release 1.2: power recovery
===========================

Release 1.2 implements release 1.1's function again, at the same clock and in
the same outline and pin placement, with less power, because each engine's
power is paid 24 times in the accelerator. Its target is sign-off's power at
TT on the sustained workload of at most 46.0 mW, which is 80% of 1.1's
57.45 mW, with the specification's macro power included. Standard-cell power
at full load, from the project's power script, must fall to 24.9 mW or less
(95% of 1.1's 26.17 mW), and the idle and two-term ratios stay within 15% and
50%. Every other target stays as in 1.1. We also keep 5 ps of setup and of
hold at every corner and mode as the hand-off margin (goals ``setup_slack_ns``
and ``hold_slack_ns`` of level ``bse``), since the chip's flat timing can read
a few picoseconds worse than the block alone.

Where the power goes
--------------------

``make power-groups`` splits sign-off's power folder by group and by the stage
that made each cell (``runs/r13_power.rst``). On release 1.1 (run r13, level
``bse_eco1``, workload window 699 to 3,273 ns):

.. list-table:: Release 1.1 at TT on the workload
   :header-rows: 1
   :widths: 55 15 30

   * - group
     - mW
     - note
   * - register-file clock pins, 16 (rclk and wclk of eight banks)
     - 13.18
     - 1.345 pJ an edge, 788 clocked cycles of the window
   * - specification's macro power (8 x 1.5 mW, 2 mW for the table)
     - 14.00
     - fixed
   * - table clock pin, macros' other pins and leakage
     - 4.06
     - the table is read on every cycle of the workload
   * - clock buffers (1,195) and clock gates (159)
     - 7.50
     - 997 BUFx12 take 6.92 mW
   * - flop clock pins (7,322 flops)
     - 5.19
     - estimate from the flops' Liberty tables
   * - other standard-cell internal and switching power
     - 13.33
     -
   * - standard-cell leakage
     - 0.19
     -

The heap's banks were clocked by the heap's unit clock, so their pins toggled
on every cycle that the heap was busy, while a bank reads on 5% of those
cycles at most and writes on less. Of the cells added after synthesis, the
clock tree carries 7.24 mW, the buffers of timing-driven placement 1.35 mW and
the 6,108 hold cells 0.50 mW; the rest of the additions take almost nothing,
and leakage is 0.19 mW in all, so flavour choice matters little at TT.

Changes
-------

- Bank clock gates (RTL). Each bank's wclk runs on cycles with a write or a
  sweep write, through a gate whose enable is the bank's write enable. Its
  rclk runs on cycles whose stage r-2 holds a candidate (``valid_q[r-2]``):
  the read enable itself comes from that stage's compare, and for levels 6
  to 8 that compare starts at a bank's read data, too late for a gate whose
  clock leads the registers'. A registered copy of the read enable would
  clock the bank one edge late. Both gates are ``bse_clock_gate`` with SE on
  ``scan_en``.
- Tree stage. Before the tree is built, each bank gate's clock input is taken
  off the tree in place of the macro pin. Afterwards the gate takes the place
  where 1.1 put the pin's buffer, beside the pin, with its clock input tapped
  from the register tree's net nearest the registers' mean arrival less
  110 ps at SS (an ICGx3 into a bank pin and its wire), so the bank pins
  arrive as in 1.1. The read shift and the write delay go ahead of the gate.
- Read data check. The macro model returns unknown data after an rclk edge
  without a read, which a gated rclk no longer gives, so the bench alone
  would see a stale read only where the stale word changes a result.
  ``sim/bse_read_check.sv``, bound in by ``make bench-latency``, fails when
  stage r-1 uses a bank's data with no read of that bank on the edge before.
- Clock tree buffers. The tree is built from BUFx4 and BUFx8, with BUFx12 at
  the root. At the kit's tables a BUFx12 takes about 1.4 fJ an edge
  against 0.9 fJ for a BUFx8, and its input 1.25 fF against 0.88 fF. The
  builder still gives the root's cell to the last level of each gated
  net's tree and to its delay buffers (878 BUFx12 in r14), so after the
  build each of those that drives clock pins only, and each delay buffer,
  takes BUFx8; the net that feeds the 16 bank gates keeps a BUFx12 driver,
  since a BUFx8 there put the bank pins up to 21 ps after the registers'
  mean.
- Gate skew after hold repair. Hold repair took 27.7 ps of setup in r14 and
  left the merge's P registers at +8.2 ps at the end of the tree stage
  (-11.3 ps at sign-off, on ``p_len``), with 120 ps to spare on the paths
  out of them. A third gate-skew round reads the legalized result after
  hold repair, delays each gate whose registers are under the global route
  stage's setup margin (15 ps) by the rule of the first two rounds, and
  repairs hold again on what moved.
- Merge bound sum. The bounds change only with OPEN, so each stream pair's
  sum is formed ahead of the pop, and the pop selects one of four values a
  pair; two carry-save levels follow where a mask and four levels stood. In
  r13 the ten worst setup endpoints were all P bound registers, at +0.5 to
  +9.8 ps after 23 SLVT swaps, with 471 ps from the launch clock to
  ``present`` and about 290 ps behind it.
- Hold at the ports. Input ports share no clock path with the budgets'
  reference pin, so the derate takes more of their hold between the tree
  stage and sign-off (18 ps on ``rst_n`` into ``heap_rst_reg`` in r13). The
  tree stage holds those paths to 40 ps, and later stages keep 8 to 15 ps of
  margin over the hand-off margin.

Targets and their derivation
----------------------------

With the read gates on ``valid_q[r-2]`` and r13's activity, the 16 bank pins
come to about 0.9 mW (the duties of the enables times 2.87 mW a pin clocked on
every cycle), so sign-off's power falls by about 12.2 mW to about 45.2 mW with
the standard cells as they were. Of the banks' power, 1.03 mW is leakage,
which gating keeps. The standard-cell target needs 1.3 mW more, which the
tree's buffers can give: the 997 BUFx12 of r13 took 6.92 mW, and the same
tree in BUFx8 takes about a third less. The idle and two-term ratios rise
slightly as full load falls (about 5.6% and 39.7% at 24.9 mW).

Run r14 measured 44.97 mW at sign-off, with the 16 bank pins at 0.84 mW
(``runs/r14_gates.rst``). Its standard cells stayed at 26.04 mW, because 878
of the tree's 1,174 buffers were still BUFx12, and it missed setup at SS by
11.3 ps on the merge's ``p_len`` registers.

Release run r16 (``runs/r16_release.rst``), with the tree's last levels
and delay buffers in BUFx8 and the third gate-skew round, signed off at
43.75 mW, with the standard cells at 24.82 mW at full load (idle 4.7%,
two-term 36.7%), setup +18.4 ps at SS and hold +8.5 ps at FF. The clock
buffers came to 5.82 mW (939 BUFx8, 207 BUFx12), and the third round
delayed the P gate by two BUFx2, which took ``p_len`` to +28.3 ps.


Release 1.3: spare cells
========================

Release 1.3 implements release 1.2 again from the same RTL, at the same clock
and in the same outline and pin placement, with groups of spare cells spread
over the core, so that a later change of function can be made in the metal
layers alone. Every target of release 1.2 stays.

Spare groups
------------

A group is one row of 19 LVT cells, 7.398 um long, named ``spare_NN_ROLE_I``:

.. list-table:: Spare group
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - count
     - inputs held by
   * - INVx2, BUFx4, HB2xp67
     - 2, 1, 1
     - low tie
   * - NAND2xp5, AND2x2
     - 2, 2
     - high tie
   * - NOR2xp33, OR2x2
     - 2, 2
     - low tie
   * - AOI22xp5, OAI22xp5
     - 1, 1
     - high tie
   * - XOR2xp5
     - 1
     - low tie
   * - SDFHx1
     - 2
     - low tie (CLK, D, SE and SI)
   * - TIELOx1, TIEHIx1
     - 1, 1
     - drive nets ``spare_NN_low`` and ``spare_NN_high``

Outputs are left open. The flops are the design's own scan type, so a flop
that an ECO uses can take a chain slot. Their clock pins are tied low, so
they are no sinks of the tree and draw no clock power, and they stay off the
chains and out of every gated domain until an ECO uses them. Such an ECO
connects the clock pin to the nearest leaf net and the scan pins into the
nearest chain, and lists the flop under its frozen table's exceptions. The
BUFx4 drives a spread load such as a zero detect into several groups, and the
HB2xp67 mends a hold miss that an ECO creates.

Placement
---------

``flow/spares.tcl`` runs after the power grid and before global placement,
so the placer works around the groups and no later stage displaces their
neighbours. Groups stand on a 15 um grid over the core. A grid point over a
macro gets none, and every other point takes the nearest free span of one
row within 8 um in x and 1.6 um in y. Rows are already cut around the macros
and their halos, so a span inside one row keeps clear of both. Each heap
level's channel between its two banks must hold a group, where the level's
controller sits, and eight more groups stand over the command decoder and
result packer behind the east pins (release 1.2 placed those units at x 50
to 104 um and y 131 to 150 um). The groups are FIRM, and the cells and tie
nets are dont_touch, so repair neither resizes them nor buffers their ties.

On release 1.2's power grid (trial x1) the stage places 72 groups, 64 from
the grid (six points fall on macros) and 8 over the command and result
units, with two groups in each channel of levels 7 and 8 and one in those
of levels 5 and 6. That is 1,368 cells and 142 um² (0.9% of the core), and
no point of any row is farther than 13.2 um (x plus y) from a group.

Flow changes
------------

- The scan stitching leaves ``spare_*`` flops off the chains.
- The constraint check at global placement allows unclocked register pins
  only where they are spare flops' clocks on their group's low tie net, and
  still stops on any other. OpenSTA's own check lists those pins, while
  sign-off's passes a clock pin held by a tie (its constraint check passed
  on release 1.2's final netlist with the groups added, in both modes).
- The power split by origin counts the spare groups as their own origin.

Tree-stage power
----------------

The spares' own leakage is a few microwatts, but 1.3 places, builds the tree
and repairs hold again, and release 1.2 met its 24.9 mW standard-cell target
by 0.08 mW. Standard-cell power at full load is therefore read on the tree
stage's database with placement parasitics (``make cts-power``, the power
script on ``4_cts.odb``), and a run above 24.2 mW stops before routing. In
release 1.2's trial x5 the tree stage read 24.13 mW and sign-off 24.82 mW.

Checks
------

``make check-spares`` reads the final database against the spare stage's:
every group complete with its types and in its place, every spare input on
its group's tie net, no spare output connected, every spare flop's clock on
the low net, and the largest distance from a standard cell to its nearest
group against 15 um. Its fault case is a spare input left floating. The scan
and gating checks count spare flops apart by name, and the gated share is
given with and without them.


ECO 2: k = 0 opens the whole heap
=================================

Release 1.4 accepts an OPEN whose k field is 0 and opens the query with
k = 511, where release 1.3 drops it as an error. The change is made in metal
only on release 1.3's routed database, with spare cells, and the masks of
M5, M6 and M7 and of the vias up to them stay as they are. The patched RTL's
synthesis is the reference for sign-off's equivalence at level ``bse_eco2``.

Edit
----

Synthesis already forms the zero detect of ``word_field[8:0]``: ``_52373_``
(AND4x1 of the nine inverted field bits, in part through ``_52369_`` and
``_52372_``) drives net ``_15703_``, whose only load is input C of
``_52374_``, the OR3x1 that gives the inverted OPEN legality (``state[1]``,
term mask zero, k zero). Every reader of the OPEN accept (the header
registers, the term count, the slot gates and the slot registers) lies behind
that gate, so with input C tied low they all follow, and only the nine k
registers need new logic. The edit is:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pin
     - before
     - after
   * - ``_52374_/C``
     - ``_15703_`` (k zero)
     - the low tie net of the nearest spare group
   * - spare BUFx4 ``A``
     - its group's low tie
     - ``_15703_``
   * - spare BUFx4 ``Y``
     - open
     - ``eco2_k_zero``
   * - spare OR2x2 ``A``, one for each bit i
     - its group's low tie
     - the net that drove ``k[i]_reg/D`` (``word_field[i]``)
   * - spare OR2x2 ``B``, nine
     - its group's low tie
     - ``eco2_k_zero``
   * - spare OR2x2 ``Y``, nine
     - open
     - ``eco2_k_next_i``
   * - ``k[i]_reg/D``, nine
     - ``word_field[i]``
     - ``eco2_k_next_i``

The zero detect drives nine OR inputs spread over several groups, so it goes
through a BUFx4 rather than straight from the AND4x1. ``eco/eco2_netlist.tcl``
first checks that the start database has this structure (the cell types, the
nine field bits under ``_52373_``, the single load of ``_15703_``, each
``k[i]_reg/D`` one inverter from ``word_field[i]``'s register) and stops
with the difference otherwise. A spare's pins lie under its group's tie
wires and its neighbours' M2, so ``eco/eco2_access.py`` counts for each pin
the M2 tracks that cross it with no other M2 shape within 50 nm of the via
point, and a spare is used only where every pin that the edit needs has two.
An OR2x2 is then chosen for each register by the sum of its output's
distance to the D pin and its A input's distance to the nearest other pin of
the net that drove D, nearest pairs first. The BUFx4 is the one whose input
is nearest the zero detect, counting the spread of the nine OR inputs that it
drives. No cell is added, removed, moved or resized, and the filler cells
stay.

Before routing, ``eco/eco2_check.tcl`` reads the start database's extracted
parasitics for every unchanged net and placement estimates for the ECO's
nets, and requires no slew, capacitance or fanout miss on them and the
hand-off margin (+5 ps) of setup at SS and hold at FF on every path through
the edit's drivers. ``eco/eco2_masks.py`` lists each changed net with wiring
on M5 to M7 in the start database, which routing must leave as it is.

Routing
-------

A changed net keeps its wiring. From each pin that it lost, its wiring is
pruned back while the piece is a leaf, as far as the first branch point or
another pin, and a segment that the branch point leaves running past its
last contact is cut back to it. Pruning stops below M5: where a stub rises
above M4, its M5 part and the via to it stay in place with the M4 segment
under them, and the via below that segment goes with its landing (in r18e
a kept V3 left a lone M3 landing under the minimum area). A net left with
one pin loses its wiring and is routed whole, as are the new nets.

Each pin that a net gained is joined to the kept wiring at its nearest
segment on M2 to M4 that is at least 0.2 um long, where the net has one:
in r18e the router ended a branch 0.025 um short of a 0.046 um M4 pad
taken as its tap. ``eco/eco2_route.py`` routes the branches and the new
nets in a scratch session read from DEF, in which every other net is held:
made special, with its shapes as special wires for the global router and as
obstructions for the detailed router. A branch is routed as a two-pin net to a
temporary block cell whose pin is the tap: the segment with every shape of
the net on that layer that touches it, which are left out of the held
shapes. The scratch session routes on M2 to M4 only, so the new wiring has
no shape on M5 to M7 and no via up to them. Its wiring is copied into the
patched database after the kept wiring of each net, and the stage stops if a
changed net then differs from its start on M5, M6, M7 or V4 to V7, or does
not read back as written, or if a rerouted net is not one piece with its
pins. The detailed router runs four passes a round.

``eco/eco2_route_check.tcl`` then runs the router's checker over the new
wiring in the patched database twice, on two gcell grids, and the antenna
check on every rerouted net. A marker between a rerouted net and another
becomes an obstruction in the next round, for at most four rounds. A
router marker against held wiring instead frees the held nets with a shape
on its layer within 0.1 um, unless they have shapes on M5 to M7, and the
next round routes them whole: in r18 an obstruction on a marker at a spare's
pin access blocked that access further in every round. The final
views come from the released ``flow/final.tcl`` and ``flow/stream_gds.py``,
and ``make eco2`` also draws the routed layout with the spares used, the
OPEN legality gate and the k registers marked.

Sign-off at ``bse_eco2`` holds M5 to M7 in its frozen layers, and its goals
count the cells added, removed, moved and resized (none) and the nets
rerouted (at most 1% of the block's nets). The route stage's report gives the
shapes changed on each layer and the nets rerouted, and ``route_wires.txt``
the new wires' layers and lengths.

Checks
------

``make check-spares-eco2`` runs the spare check on the ECO's final database
against the start database, with the netlist stage's report as the list of
spares used (``SPARES_USED``). The ten cells and the tie net on that list
must be connected as listed, every other spare is held to the release 1.3
rules, and every spare, used or not, keeps its master, place, orientation
and FIRM status. It runs with the own checks of ``make eco2-signoff``, as do
the fault cases of the stages' checks:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - bad input, made from a copy
     - expected failure
   * - ``eco2-netlist-fault``
     - start database with M2 of the ground net over every spare BUFx4
     - ``no free spare BUFx4``
   * - ``eco2-check-fault``
     - netlist stage's database with ``eco2_k_zero`` driven by the group's
       HB2xp67 in place of its BUFx4
     - slew on ``eco2_k_zero`` over the limit
   * - ``eco2-route-check-fault``
     - routed database with a copy of an M3 wire of ``eco2_k_zero`` on its
       neighbour's track
     - a short with that neighbour
   * - ``check-spares-eco2-fault``
     - final database with an unlisted spare BUFx4 also driving
       ``eco2_k_zero``
     - ``spare_outputs_connected 1``

The access stage makes no decision of its own: it lists the spares without
room, and the netlist stage stops when too few are left. The route check
finds markers and antenna misses but no open, and the held masks are
compared by the route stage itself, so an open or a new shape on M5 is left
to that stage and to sign-off.


ECO 3: table writes across reset and 128-byte bursts
====================================================

Release 1.5 mends two faults of release 1.4 at its ports, in one change:

- A TABLE payload word accepted on one of the last edges before reset kept
  one or both of its entries out of the table. The command unit cleared its
  word register on the first edge that samples rst_n low, before the
  word's second entry was issued, and the table unit's RAM enable was held
  off by the unit's own reset copy, which rises one edge later, so that a
  write issued on that edge or the one before it was dropped. The table
  keeps its contents through reset (interface specification, sections TABLE
  and Reset), so every entry of an accepted word must be written.
- Result bursts are 16 beats (128 bytes) again, as the requirements ask,
  with at most 32 bursts a query.

The RTL changes (``eco/eco3_rtl.patch``, applied after ECO 2's):

- ``bse_cmd``: the word register keeps a TABLE payload word across the first
  reset edge until its second entry is issued, takes no new word on that
  edge, and is empty from the next. ``table_write`` follows ``table_entry``
  whatever the reset.
- ``bse_ltable``: reset holds reads off the RAM but never a write, so the
  enable is ``table_write | (~rst & read_now)``.
- ``bse_result``: ``beat`` counts 16 beats in four bits, ``bursts_left`` holds
  32 bursts in five and is loaded with ``last_entry[8:4]``, and ``res_last``
  is set on beat 16.

We make it in metal only on release 1.4's routed database, with the spare
cells of release 1.3 that ECO 2 left free, and hold the masks of M5 to M7 and
of the vias up to them, as in ECO 2. The change needs no new flop: the fourth
beat bit takes the flop that held the sixth burst bit, which the unit's own
gated clock already reaches and which keeps its scan slot. Its logic fits in
11 spares of four types beside the command and result units, five gate
inputs tied to a group's high net and two inputs moved to other nets. New cells placed from the patched
synthesis would change the base layers and the placement of 1.4, and the
placement stage that ECO 1 used left the mainline with release 1.2.

Edit
----

In the result unit the wrap of the three-bit beat count is the net of
``_67990_`` (``~(beat[0] & beat[1] & load)``) together with ``beat[2]``. The
edit takes ``bursts_left[5]_reg`` as ``beat[3]`` (its instance keeps its
name), makes the old burst bit read as 0 in every gate that read it, puts
``beat[3]`` into the wrap wherever burst, packing and ``res_last`` logic
uses it, and keeps the old wrap for ``beat[2]`` itself.

The burst load moves down one bit, from ``last_entry[i+3]`` to
``last_entry[i+4]``. Each bit's load value enters its D logic at one gate
input that counts only under ``drain_start`` (beside ``_68422_``, the load
enable, or ``~drain_start`` on another input), so the edit changes that
input and leaves the rest of the bit's logic, whose late input is the beat
wrap from ``res_ready``, as it is. A multiplexer at each D pin instead took
setup at SS to -53.9 ps in the pre-route check, on the path from
``res_ready`` through the wrap.

.. list-table:: Result unit
   :header-rows: 1
   :widths: 30 35 35

   * - pin or spare
     - before
     - after
   * - ``_48077_/A``, ``_68423_/A2``, ``_68424_/B``
     - ``bursts_left[5]_reg/QN``
     - a group's high net (the old sixth burst bit reads 0)
   * - OR2x2 ``eco3_wrap_n``
     - spare
     - ``~beat[2] | _67990_``, no wrap of the low three bits
   * - XOR2xp5 ``eco3_beat3_toggle``, AND2x2 ``eco3_beat3_next``
     - spares
     - ``beat[3]`` toggles on that wrap, cleared by reset and ``drain_start``
       (``_66944_``), into ``bursts_left[5]_reg/D``
   * - AND2x2 ``eco3_beat2_hold``
     - spare
     - the old wrap with ``~drain_start``, into ``_81343_/B`` (``beat[2]``)
   * - OR2x2 ``eco3_beat_high_n``
     - spare
     - ``~(beat[2] & beat[3])``, into ``_81489_/A`` (``res_last``), ``_79470_/A``
       (``packing_done``) and ``_68412_/A1`` (burst count hold)
   * - ``_68451_/B2`` (bit 0)
     - ``_28752_`` (``last_entry[3]``)
     - ``_28747_`` (``last_entry[4]``); ``_68450_`` is left without a load
   * - INVx2 ``eco3_last_entry5`` (bit 1)
     - spare
     - ``~_28739_`` (``last_entry[5]``), into ``_68446_/A2``
   * - AND2x2 ``eco3_last_entry6_n`` (bit 2)
     - spare
     - ``_28723_ & _28734_`` (``~last_entry[6]``), into ``_68436_/C``
   * - INVx2 ``eco3_last_entry7_n`` (bit 3)
     - spare
     - ``~_28725_`` (``~last_entry[7]``), into ``_68430_/A1`` with ``A2`` on a
       high net
   * - ``_68426_/A1`` (bit 4)
     - ``_28725_`` (``last_entry[7]``)
     - ``_30189_`` (``last_entry[8]``)

The old D logic of ``bursts_left[5]`` (``_81209_`` and its cone) is left
without a load, and stays in place.

.. list-table:: Command and table units
   :header-rows: 1
   :widths: 30 35 35

   * - pin or spare
     - before
     - after
   * - ``_67041_/A`` (``table_write_reg`` D)
     - ``~cmd_rst``
     - a group's high net
   * - OR2x2 ``eco3_word_kept``, AND2x2 ``eco3_word_valid_next``
     - spares
     - ``~cmd_rst & (D(word_valid) | _81512_)``, where ``_81512_`` is the
       condition that keeps a TABLE payload word for its second entry, into
       ``word_valid_reg/D``
   * - OR2x2 ``eco3_chip_enable``
     - spare
     - ``table_write | chip_enable``, into the RAM's ``ce_in``

``eco/eco3_netlist.tcl`` checks this structure on the start database first:
the gates, their types and the sources of their inputs through buffers,
every register's D source, and the loads of ``bursts_left[5]_reg/QN`` (the
three tied pins and one scan input). It stops with the difference
otherwise. Sign-off's equivalence check proves the edit as a whole,
the ``last_entry`` bits of the nets named above among it. A pin behind
buffers of its own, such as a D pin behind a hold buffer, is moved at the
first of them, so that hold repair's delay stays in the path. The spares come from the access check of ECO 2, extended to every
type used, and are chosen cheapest first by the distance from their pins to
the pins they will share a net with, counting the spares already chosen for
their neighbours in the edit. A spare input joins the net of its signal's
buffer tree nearest to it. No cell is added, removed, moved or resized.

Flow and checks
---------------

The stages are ECO 2's (access, netlist, masks, check before routing,
routing rounds, final views), run by ``eco/eco3.mk`` on
``build/eco2/6_final.odb`` into ``build/eco3``, with the scripts of ECO 2
taking the stage's name from the environment. The route stage strips the
wiring of a net that the edit leaves without a load, and where a marker at
a branch's tap frees no held net it frees the branch's own net, which the
next round routes whole. Sign-off at level
``bse_eco3`` compares the patched synthesis of the copy in ``build/eco3/src``
with the final netlist; ``bursts_left[5]_reg`` is matched to ``beat[3]`` by
function. The fault cases of the stages are ECO 2's with ECO 3's nets.

Targets
-------

Set before the first run; the timing, layout and deck limits are those of
``bse``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - derivation
   * - cells added, removed, moved, resized
     - 0
     - a metal-only change on spares placed in release 1.3
   * - nets rerouted
     - at most 625
     - 1% of the block's signal nets; the edit changes about 20 nets and
       makes 11
   * - ports, pins, pin order, outline, clock tree, base layers
     - as 1.4
     - the flop taken for ``beat[3]`` keeps its clock net and scan slot
   * - V4 to V7 and M5 to M7
     - as 1.4
     - held by the routing stage
   * - setup and hold, every corner
     - +5 ps
     - the hand-off margin of ``bse``
   * - power at TT
     - at most 46.0 mW
     - the specification's
   * - spares used
     - 11, with five tied pins and two moved inputs
     - every other spare tied, open and in place
   * - own checks
     - as 1.4's bars
     - SLVT, gated share, scan chains and shift, clock tree, standard-cell
       power and its ratios, four-state on the patched RTL


Status
======

RTL is frozen at commit 50e072d, with the outline in the Floorplan section.
The last changes before the freeze came from the first clock tree (run r04):
a reset copy per unit, and the drain flag taken off the heap root's compare
operands. A later RTL change needs a reason from a report, a review or a
failing test, recorded with the change. One came after the freeze: the
heap's key compares became prefix trees with a one-hot select (see
Hazards), because run r05 missed setup by 46.2 ps on that path. The figures
below come from run r13 in ``runs/``, the sign-off of release 1.0.1, with
every own check passing; release 1.0 was run r10 (r09 signed off first, and
missed the clock budgets).

.. list-table:: Measured against planned
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - planned
     - measured
   * - standard cells
     - about 48,000
     - 49,169 synthesized, 61,120 placed and routed
   * - flops
     - 7,500 to 8,000
     - 7,322
   * - clock gates
     - two tiers
     - 159
   * - standard-cell area, placed and routed
     - about 5,500 um2 after the scan swap
     - 8,595.2 um2
   * - core
     - about 96 x 135 um
     - 106.650 x 150.120 um (55.9% at the floorplan, 65.4% routed)
   * - docs_per_cycle
     - 1.0
     - 1.0000
   * - clock skew among flops at SS
     - at most 100 ps
     - 99.2 ps (365.5 to 464.7 ps, extracted)
   * - clock insertion delay at SS
     - at most 500 ps
     - 464.7 ps

HEAP_FLOP_LEVELS stays at 5. At 6, the heap alone grows from about 10,900
to 15,700 cells (trial synthesis of the heap), which would take the block
further from the planned 48,000 cells.

Synthesis maps each constant load to a tie cell of its own (555 of them).
The scan stage merges those that feed one macro into one for each value, 517
into 15. Where the other cells after synthesis come from is in
``runs/r05_cell_growth.rst``.
