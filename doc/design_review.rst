===========================
Shaunavon-BSE design review
===========================

The plan was reviewed before any design work, and the findings were worked
through from the requirements and the plan alone. Each finding is a concrete
case that fails under the plan as it stood, and the plan was fixed for every
one. DR-1 to DR-12 come from the first review. The revised plan was reviewed
again in the same way, which gave SR-1 to SR-3. The plan of ECO 1 (64-byte
result bursts) was reviewed in the same way, which gave ER-1 to ER-5, and so
was the plan of release 1.2 (power recovery), which gave PR-1, PR-2 and the
lesser points below them. The plan of releases 1.3 and 1.4 (spare cells and
the metal-only ECO 2) gave SC-1 to SC-5 and the lesser points below them. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With two cycles per heap level, one operation's compare waited on a
       value that the operation ahead was still computing, so a register-file
       read and two 46-bit compares in series took 1,000 to 1,270 ps against
       about 860 ps.
     - high
     - Every level takes one cycle and its compare launches the read of the
       chosen child's children. Operations stay two levels apart and only the
       same-edge forward remains.
     - tb/heap, placement timing report (heap register-file paths, merge loop)
   * - DR-2
     - With k = 3 and a heap of 10, 12 and 15, candidate 100 was exported as
       the root before it sifted down. A document with bound 50 and score 40
       was skipped, and 12, 15, 100 came back instead of 15, 40, 100.
     - high
     - In the accept cycle the new root is the minimum of the candidate and
       both level-1 children, and that value is exported.
     - +test=review, tb/heap
   * - DR-3
     - The end marker of an empty stream (doc 0xFFFFFF, tf 3) was merged as a
       document once the other streams ended, and it beat the EMPTY root into
       the results.
     - high
     - Doc 0xFFFFFF with last set is an end marker that the merge pops and
       never scores.
     - +test=empty_streams
   * - DR-4
     - With 16 credits on a 13-cycle credit loop, a burst of eight survivors
       at a 25% average pass rate already cost a cycle, so the merge fell
       below one document per cycle.
     - high
     - One registered stall flag, set at 11 entries of the candidate queue
       (which then holds at most 12), turns off the unit gates of lanes and
       sum. The throughput condition and the window of the figure are
       defined.
     - +test=workload (1.0000); +test=review plays the 16-survivor bursts,
       which run at 1.0000
   * - DR-5
     - A TABLE sent during a query waited for the query to end and blocked
       the CLOSE behind it for good. OPEN, OPEN, CLOSE and a CLOSE after reset
       hung the same way.
     - high
     - One command state machine judges every header. TABLE or OPEN in a query
       and CLOSE outside one are errors, dropped with their payload.
     - +test=errors
   * - DR-6
     - After a reset in word 40 of a 129-word TABLE, the next payload word was
       read as a header and could open a query with a random mask. No beat
       bit carried the error.
     - high
     - Bits 63:60 give every word's type and payload outside a packet is
       dropped. Bit 61 of every beat of the final burst carries the error
       flag.
     - +test=errors, +test=resets
   * - DR-7
     - From a random start the queue's unit gate was off, so its pointers
       missed a 4-cycle reset and stale keys entered the heap at the first
       OPEN.
     - high
     - Every clock gate is forced on during reset. The minimum reset length
       covers the registered copy, the gate latch and one gated edge.
     - sign-off gatesim, four-state Icarus run
   * - DR-8
     - With every input registered, cmd_ready stayed high for the cycle after
       rst_n was sampled low and took a word. Gating the outputs with the
       rst_n pin left -29 ps on cmd_ready.
     - high
     - The port handshake flops take rst_n directly and the rest of the block
       a registered copy. A transfer on the first edge that samples rst_n low
       is discarded.
     - +test=resets
   * - DR-9
     - With bounds in Q9.13 the bound sum wrapped (0x3FFFFF + 1 gives 0), so
       once the heap was full every document with both terms was skipped,
       the best one included.
     - high
     - Bounds use the term score format Q6.13, and eight of them sum to at
       most 0x3FFFF8.
     - +test=k_limits
   * - DR-10
     - An 8-way minimum tree of three 24-bit compare-and-select levels, with
       the pop and the head mux, came to about 1,130 ps derated.
     - high
     - 28 parallel pairwise compares give each stream an is-minimum flag (an
       AND of seven), about 460 ps.
     - placement timing report (heap register-file paths, merge loop),
       +test=ties
   * - DR-11
     - The macro pairs take about 101 um of the 135 um east edge, so there was
       no mid-height room for the east pins. A merge region of one third was
       18% full while the rest was 69% full.
     - high
     - Command and result pins sit at the north end of the east edge above the
       macro stack. Regions are sized from synthesized area (about 12, 45 and
       40 um).
     - CI floorplan check
   * - DR-12
     - With lanes at 60% of full load, two lanes leave 15 points and the rest
       had to fall from 40 to 35 points. With sparse documents the two-term
       ratio came to 62 to 83%.
     - high
     - The full and two-term loads carry every active term in every document.
       Unused streams' FIFOs are gated and gated lanes feed zero to the sum
       tree.
     - power script
   * - SR-1
     - After a reset in mid-query the postings decoder kept presenting the old
       query's postings, and the next query scored them.
     - high
     - The postings decoder is reset with the engine by the same rst_n and
       presents no old posting after reset.
     - +test=resets
   * - SR-2
     - The host took bounds from exact BM25. Because K is truncated down to
       Q8.8, the block's score could exceed the bound and the skip test dropped
       a document of the top k.
     - high
     - The host derives each bound from the block's own truncated arithmetic
       at the term's largest tf and the smallest K in use.
     - +test=review
   * - SR-3
     - post_ready fell on every pop, so a FIFO holding one posting could not
       accept and pop in one cycle, and a stream that feeds every document ran
       at half rate.
     - high
     - post_ready is registered from the FIFO's next occupancy, with the
       cycle's push and pop counted.
     - +test=workload, +test=backpressure
   * - ER-1
     - The incremental reroute of the main flow's ECO stage (destroy the
       changed nets' wires, incremental global route, detailed route) ran
       the router over every net of the block in runs r07 and r08, so the
       ECO's bound of 1% of the nets rerouted failed by method.
     - high
     - The ECO routes in a scratch session read from DEF, with every other
       routed net held (special wires for the global router, obstructions
       for the detailed router, which sees an obstruction's corners), in a
       region around the changed nets' pins, and copies the changed nets'
       wiring into the patched database; markers found by the router's
       checker go to another round.
     - sign-off goal nets_rerouted of ``bse_eco1``; in run r13, 261 nets
       of 621 allowed, with routing and drc passing
       (``runs/r13_release.rst``; before, the trials on r11's and r12's
       databases)
   * - ER-2
     - A frozen ``except`` entry that names an added gate matches no change
       of a start cell and fails sign-off, and a start cell resized by
       timing repair fails the placement item.
     - medium
     - ``except`` names only the removed start cells and the added
       register, written from the netlist stage's report and checked on
       every run. Repair is limited to the ECO's own cells.
     - ``make eco1-frozen-check`` at c886c18; sign-off frozen and goal
       cells_resized, both passing in run r13 (39 listed cells, 0 resized)
   * - ER-3
     - A new flop stitched onto another chain makes the chain lengths
       915 to 917, or changes the inversion parity of two chains in the
       scan table, and the scan shift simulation cannot see parity.
     - medium
     - The added register takes the removed register's cell, site, clock
       net and scan slot.
     - ``make eco1-scan-compare`` and its fault case at c886c18, both as
       they must be in run r13
   * - ER-4
     - The model tests assert 16 beats for n = 1 and 32, and the four-state
       bench passes only on 16, while the four-state check reads the
       locked ``rtl/``.
     - medium
     - The ECO's patches change the model, its tests, the benches and the
       cases in a copy, and the four-state check runs in the copy on the
       patched RTL.
     - ``make eco1-test eco1-test-fault`` at c886c18
   * - ER-5
     - Sign-off's DRC draws 36 of the die's 176 windows a seed, weighted by
       wiring, so one run leaves most windows undrawn, and full coverage
       takes about 25 to 30 seeds.
     - medium
     - Seeds are run on the release's GDS, each in a folder of its own,
       until every window has been drawn, and the windows are tabled per
       seed.
     - ``scripts/drc_seeds.sh``, ``scripts/drc_windows.py``; on r11's GDS
       167 of 176 windows drawn over 45 draws; 9 windows over the east
       register files never drawn (``runs/drc_windows.tsv``, open)
   * - PR-1
     - With a clock gate in front of a bank pin, the tree stage left the pin
       on its gate's output, which has no registers, and balanced the gate
       as a leaf, so the pin arrived one ICGx3 delay (66 to 75 ps at SS)
       after the flops that it feeds. A bank clocked 56 ps late read at
       -46.2 ps in r05, and the write clock's balance skipped the pins.
     - high
     - Each bank gate's clock input is taken off the tree before the build
       and the gate takes the place of 1.1's pin buffer, tapped 110 ps ahead
       of the registers' mean at SS; the read shift and write delay go ahead
       of the gate. Every read gate's enable is the valid flag of stage r-2.
     - the tree stage's arrivals at the 16 bank pins and the read classes'
       setup at SS: in run r14 the bank rclk pins arrived 6.1 to 20.6 ps
       before the registers' mean (1.1: 6.4 to 24.8 ps) and no read class
       was under 24.7 ps at sign-off (``runs/r14_gates.rst``); in release
       run r16, with BUFx8 leaves and the tapped net's driver kept at
       BUFx12, 9.0 to 23.7 ps before the mean and no read class under
       20.5 ps (``runs/r16_release.rst``); ``make check-gated`` finds each
       of the 16 pins on a gate of its own
   * - PR-2
     - The macro model returns unknown data after an rclk edge without a
       read, so a design that used a bank's data without a read failed the
       bench. With rclk gated by the read, no such edge comes and the bank
       keeps the last word read, which the bench sees only where it changes
       a result.
     - medium
     - ``sim/bse_read_check.sv``, bound into the heap for RTL runs, fails
       when stage r-1 uses a bank's data (not replaced by the same-edge
       forward) with no read of that bank on the edge before.
     - ``make bench-latency`` (no failure in the eleven runs) and
       ``make bench-latency-fault``: a level 5 read gate one cycle late and a
       level 7 read gate closed on every other cycle are rejected; the plain
       bench passes the second on the workload
   * - PR-L
     - Lesser points: a registered copy of the read enable would clock the
       bank one edge late; about 1 mW of the banks' power is leakage, which
       gating keeps; the standard-cell recovery must start from r13's cells
       and power by group, not r05's counts.
     - low
     - Read gates take the stage valid, not a copy of the read enable; the
       targets' derivation counts the leakage; the recovery is chosen from
       ``make power-groups`` on r13.
     - the read_gate_late mutant of ``make bench-latency-fault``;
       ``runs/r13_power.rst`` (13.18 mW of clock pins, 1.03 mW of leakage)
   * - SC-1
     - An OPEN with k = 0 and mask 0x03 in IDLE, with only the k registers,
       the header gate enable, the packet state and the error flag patched:
       the term count is not loaded, so the first payload word ends the
       packet with no slot loaded, the query scores with the previous
       query's idf and bounds, and the second payload word raises the
       error flag. The OPEN accept loads about 300 endpoints, whose cones
       the spares cannot hold.
     - high
     - ECO 2 is the smallest edit of 1.3's netlist: the pin that carries
       the k zero detect into the OPEN legality moves to a tie net, so every
       reader of the OPEN accept follows, and only a buffer and nine OR2
       into the k registers go on spares. Equivalence with the patched
       synthesis proves it.
     - ``+test=k_zero`` of the patched bench (a k = 0 query after one with
       other idf and bounds returns 511 entries scored with its own); the
       patched bench fails on 1.3's RTL (``make eco2-test-fault``);
       sign-off's equiv at ``bse_eco2`` (passed in release 1.4's run r20, as
       in r19e)
   * - SC-2
     - Rerouting a changed net in full moves its M5 and M6 shapes: the k
       registers' D nets also feed the slot registers, and three of them
       had M5 shapes in r16.
     - high
     - A changed net keeps its wiring, loses only the stub to the pin it no
       longer drives, and gains new branches on M1 to M4; the ECO lists
       every touched net with a shape on M5 to M7 before routing.
     - sign-off's frozen check at ``bse_eco2`` with M5 to M7 and their vias
       held; ``make eco2-masks`` (the layers whose shapes changed, with its
       fault case); in r20 (and r19e) frozen passed and the masks changed
       were M1 to M4 and V1 to V3
   * - SC-3
     - Spares inserted after global placement displace their neighbours,
       and the tree, hold and timing repair run again on a new placement.
       At r16's unit figures the 0.08 mW left under the 24.9 mW target is
       about 17 tree BUFx8 or 950 hold cells.
     - high
     - Spare groups are fixed at the floorplan, before global placement,
       and standard-cell power at full load is read at the tree stage on
       placement parasitics; a run above 24.2 mW stops before routing.
     - ``make cts-power`` in the flow (24.11 mW in run r17, 24.10 mW in
       r18 and in release 1.3's run r20)
   * - SC-4
     - A spare DFFHQNx1 has no scan input, so a used one sits outside every
       chain, which the floorplan check rejects, and a clock pin tied to a
       leaf net gives a kept tree a new sink.
     - high
     - The spare flops are SDFHx1, the design's scan type; a used one takes
       a chain slot and a leaf net, and that ECO's frozen table lists it.
     - ``make check-spares`` (types and ties), ``make check-spares-eco2``
       (the used spares as the edit lists them, every other spare as
       placed and tied) and ``make check-scan-chains`` (spare flops counted
       apart, none on a chain)
   * - SC-5
     - The zero detect drives nine OR2 inputs over at least five groups.
       From a NOR2xp33 that is about 386 ps of rise transition at SS against
       the 320 ps limit.
     - high
     - Spares are chosen with their loads in view: the zero detect is
       buffered by a group's BUFx4, and the ECO's nets are checked for
       slew, setup at SS and hold at FF before routing.
     - the ECO's pre-route check and its fault case (``make
       eco2-check-fault``: the group's HB2xp67 driving the zero detect
       gave 386.8 to 389.7 ps at the OR2 inputs on r17's ECO and was
       rejected);
       sign-off's electrical and slack at ``bse_eco2`` (passed in r20 and r19e,
       worst slew on the ECO's nets 164.7 ps before routing)
   * - SC-L
     - Lesser points: a group is about 6.5 x 0.27 um, so 63 groups take
       about 120 um2; each heap channel needs a group or the 15 um distance
       fails there; dont_touch on the flops stays unless the tree builder
       stops on them; each group needs a hold buffer; synthesis may recode
       the command unit's packet state.
     - low
     - The group of 19 cells is 7.398 um long and 72 groups take 142 um2;
       the spares stage puts a group in each channel; the flops stay
       dont_touch with their clocks tied (the builder does not see them);
       each group has an HB2xp67; the edit is made on 1.3's netlist, not by
       pairing registers.
     - ``make check-spares`` (distance, types) on runs r17, r18 and r20