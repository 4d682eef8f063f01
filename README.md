# Shaunavon-BSE

Shaunavon-BSE is a BM25 scoring engine with a top-k heap, one of 24 engines of
a search query accelerator. It merges eight postings streams sorted by doc ID,
scores one document per cycle in eight term lanes with pipelined dividers,
skips documents whose upper bound cannot beat the heap root, and keeps the best
k (up to 511) in a pipelined min-heap whose lower four levels live in register
files. Commands and results travel on 64-bit valid/ready streams. The block is
hardened flat in ASAP7 at 1,066.6 MHz (SS, 0.63 V, 100 C) with nine SRAM
macros.

<img src="runs/r08_place.png" width="300" alt="Placed layout of runs r08 to r10: merge on the west edge (orange), table macro west of centre, lanes (blue) north and south of the sum (teal), heap logic (red) and the register-file pairs down the east side">

The picture is the placed design of runs r08 to r10, whose placements are
the same (macros dark grey, unnamed combinational cells light grey); from
r11 on the pins are in bit order, so later placements differ in detail.
`runs/r20_route.png` shows the routed layout of r20 (release 1.3),
`runs/r20_spares.png` its 72 spare groups and `runs/r18_congestion.png`
its global route's use of each layer (r20's picture is r18's byte for
byte), and `runs/r20_eco2_layout.png` marks the cells and nets of ECO 2
(release 1.4) on it, and `runs/r21e_eco3_layout.png` the spares and cells
of ECO 3 (release 1.5; r22's picture is the same file); `runs/r16_route.png` is release
1.2's routed layout and `runs/r16_bank_gates.png` its 16 bank clock
gates; `runs/r13_route.png` is release 1.0.1's routed layout and
`runs/r13_eco1_layout.png` the cells that ECO 1 added and removed (release
1.1).

## Releases

| Release | Content | Commit | Run | Sign-off |
|---|---|---|---|---|
| 1.0 | first release | 81305f7 | r10 | SIGNOFF PASS at `bse`, every own check passing |
| 1.0.1 | 1.0 with the east and north buses' pins in bit order | c886c18 | r13 | SIGNOFF PASS at `bse`, every own check passing (r11 at 3219c9a and r12 at 43bf069 failed, see below) |
| 1.1 | ECO 1, result bursts of 64 bytes, as a functional ECO on 1.0.1's routed database | c886c18 | r13 (ECO part) | SIGNOFF PASS at `bse_eco1`, every own check passing on the ECO's database |
| 1.2 | power recovery: 1.1's function implemented again with a clock gate on each register-file bank pin, BUFx8 for most of the tree's inner buffers and the merge's bound sums formed ahead of the pop | 1c01ce8 | r16 | SIGNOFF PASS at `bse`, the power goal met (43.75 mW, at most 46.0), every own check passing |
| 1.3 | 1.2's RTL implemented again with 72 spare-cell groups placed at the floorplan | c851cfc | r20 | SIGNOFF PASS at `bse` with sign-off's lock check, the power goal met (43.70 mW), every own check passing (r18 at 35725dc passed too, its ECO part failed; r21 at 1c136d0 repeated it with the full bench list, and r22 at 362791c with the same figures) |
| 1.4 | ECO 2: an OPEN with k = 0 opens the query with k = 511, made in M1 to M4 with 1.3's spare cells on 1.3's routed database | c851cfc | r20 (ECO part) | SIGNOFF PASS at `bse_eco2`, every own check passing on the ECO's database (repeated by r21 and r22 with the same figures) |
| 1.5 | ECO 3: a TABLE payload word accepted before reset is written whole, and result bursts are 16 beats (128 bytes) again, made in M1 to M4 with 1.4's free spare cells on 1.4's routed database | 362791c | r22 (ECO 3 part) | SIGNOFF PASS at `bse_eco3`, every own check and fault case passing on the ECO's database (trial r21e at 98ef65a gave the same figures) |

## Status

Release 1.5 (ECO 3, plan section ECO 3) is signed off. It is run r22
(`runs/r22_release.rst`): one `make signoff RECORD=1` from a clean checkout
at 362791c with an empty build folder, uninterrupted, at 8 threads, beside
a copy of the lock. The make built 1.3 to GDS, made ECO 2 on its final
database and ECO 3 on 1.4's, and signed off all three levels, each with
its own checks and fault cases on its database: SIGNOFF PASS at `bse` (28
checks), at `bse_eco2` (29) and at `bse_eco3` (29: frozen 13 of 13 with M5
to M7 and V4 to V7 held, equivalence with the patched synthesis, 0 cells
added, removed, moved or resized, 39 nets rerouted, setup +16.2 ps at SS,
hold +8.5 ps at FF, power 43.71 mW). 1.5's views were built and read back,
and sign-off's drc with seeds 1 to 6 drew all 11 windows that hold an ECO 3
shape, with no marker beyond the stock rules. Every figure that sign-off
reports at the three levels equals r21's and the trial r21e's, and the
final DEFs are theirs byte for byte; `runs/signoff.csv` did not change.
The edit was first made and signed off on r21's 1.4 database in a working
checkout (trial r21e at 98ef65a, `runs/r21e_eco3.rst`).

Run r21 (1c136d0, `runs/r21_bench_list.rst`) repeated releases 1.3 and
1.4 from a clean checkout with the bursts run in `bse`'s bench list: SIGNOFF
PASS at `bse` (28 checks) and at `bse_eco2` (29), every own check passing,
and the figures that sign-off records unchanged from r20's. Sign-off's
bench, gate-level runs, coverage and mutants at `bse` now cover all eleven
testbench runs.

Releases 1.3 (spare cells, plan section Release 1.3) and 1.4 (ECO 2, an
OPEN with k = 0 opens the whole heap, plan section ECO 2) are signed off,
both from run r20 (`runs/r20_release.rst`): one `make signoff RECORD=1`
from a clean checkout at c851cfc with an empty build folder,
uninterrupted, at 8 threads, beside a copy of the lock. The make built 1.3
to GDS, signed it off with its own checks, then made ECO 2 on 1.3's final
database to GDS and signed that off with the own checks on the ECO's
database, recording both levels in `runs/signoff.csv`.

Release 1.3: sign-off gives SIGNOFF PASS at `bse` (28 checks passed,
sign-off's lock check among them), with power at 43.70 mW against at most
46.0 mW, setup +16.2 ps at SS and hold +8.5 ps at FF, and every own check
and fault case passes: the spare check (72 groups, 1,368 cells, the
farthest cell 13.07 um from a group), the clock skew (99.2 ps against the
plan's 100 ps), standard cells at full load 24.78 mW (24.10 mW at the tree
stage, limit 24.2 mW). The views of 1.3 were built and read back on r20's
database.

Release 1.4: sign-off gives SIGNOFF PASS at `bse_eco2` (29 checks
passed), with frozen (ports, pins, pin order, outline, clock tree, base
layers, and V4 to V7 and M5 to M7 unchanged), equivalence with the patched
synthesis, and the ECO's goals (0 cells added, removed, moved or resized,
28 nets rerouted of at most 625, setup +16.2 ps at SS, hold +8.5 ps at FF,
power 43.70 mW). Every own check on the ECO's database and every fault
case passed. The edit takes 10 spares (one BUFx4 for the zero detect and
nine OR2x2 into the `k` registers) and one tie net; the masks changed are
M1, V1, M2, V2, M3, V3 and M4, in 16 DRC windows, which sign-off's draw and
seeds 6, 14 and 28 covered with no marker beyond the stock rules. 1.4's
views were built and read back on r20's ECO database.

r20 is the third run of the one make. The first, r18 (35725dc), signed 1.3 off
with the same figures, but its ECO part failed in routing (a marker at a
spare's pin access between the group's own tie wires, made an obstruction
each round; 1, 1, 4 and 21 markers in four rounds). The route stage then
frees held nets beside such a marker (a467f8a), checks every rerouted net
for one piece with its pins (0883501), prunes a via with its landing under
a kept M5 stub and takes taps on segments of at least 0.2 um (7a94675). A
make of ECO 2 alone on r18's database at a467f8a (r18e) routed but failed
sign-off on one open net (`net8899`, a branch ending 0.025 um short of a
small M4 tap) and one lone M3 via landing; the next, r19e at 073110c,
passed (`runs/r18_eco2.rst`). The second run of the one make, r19
(073110c), was stopped in detailed routing by the end of its session and left no record.
r20 differs from r18 in the flow's ECO stage, whose flavour swaps now run
in rounds (1ced077, three SLVT swaps where r18 made two), and in ECO 2's
route stage above; synthesis to detailed routing gave r18's figures.

Release 1.2 (power recovery, plan section Release 1.2) is signed off. It
is run r16 (`runs/r16_release.rst`): one `make signoff RECORD=1` from a
clean checkout at 1c01ce8 with an empty build folder, uninterrupted, at 8
threads. Sign-off gives SIGNOFF PASS at `bse` (27 checks passed, the
pending list empty), with the power goal at 43.75 mW against at most
46.0 mW (1.1: 57.45 mW) and the hand-off margin goals at +18.4 ps of setup
and +8.5 ps of hold, and every own check and fault case passes. Sign-off's
lock check had no lock beside the release checkout and was not applicable
there; in a checkout of the same commit beside the lock it passed. The
views of 1.2 were built and read back on r16's database.

Release 1.2 keeps 1.1's function, ports, outline and pin placement. Its
changes: a clock gate of its own on each of the 16 register-file bank clock
pins, which the tree stage hangs where 1.1 hung the pin's buffer; BUFx8 in
place of BUFx12 for the tree's last levels and delay buffers; a third gate
skew round after hold repair; the merge's bound sums formed per stream pair
ahead of the pop; 40 ps of hold on input-port paths at the tree stage; the
read data check (`make bench-latency`), the bank gate check in
`make check-gated` and the split of sign-off's power by group
(`make power-groups`), each with its fault case. Run r14
(`runs/r14_gates.rst`) took the first of these changes to sign-off and
missed setup by 11.3 ps on the merge's `p_len`; run r15, a release attempt,
was stopped at global route when its third gate skew round passed the P
gate by (`runs/r16_release.rst`).

Signed off: releases 1.0, 1.0.1, 1.1, 1.2, 1.3, 1.4 and 1.5. Release 1.1 (ECO 1) is the
ECO part of the same run as 1.0.1, signed off at `bse_eco1` (section ECO 1
below). Release 1.0.1 (r10's RTL with the pins of every bus in bit order)
is run r13 (`runs/r13_release.rst`), signed off the same way as 1.2, with
28 checks passing. Release 1.0 is run r10 at 81305f7
(`runs/r10_release.rst`).

Between them, two release runs of 1.0.1 failed. Run r11
(`runs/r11_release.rst`, 3219c9a) failed maximum slew on one 63-load
placement buffer net (`net7584`) and port skew on the flop that ends scan
chain 3. Run r12 (`runs/r12_release.rst`, 43bf069) mended the port skew
(gate skew keeps port registers within 30 ps of the registers' mean) and
failed setup at SS (-6.1 ps into the merge's P registers, whose gate gate
skew no longer delays) and the same net's slew (up to 359.9 ps at FF against
320 ps). For r13 the ECO stage's flavour swaps take flops and every path
under their margin (54b8189), and the global route stage clones every
buffer that drives more than 48 loads, each copy at the centre of its group
of loads (c886c18, `flow/split_loads.tcl`): the slew on `net7584` was the
wire's (95 of 106.5 um on M2 and M3 to a dense column of inputs), which
neither a larger buffer nor the repair's estimate could mend, and a fanout
bound in the repair cost 9 to 39 ps of setup. In r13 the two halves of
that net reach 73.1 and 58.4 ps, and the block's worst slew is 252.9 ps.

Figures in this README are r20's (releases 1.3 and 1.4, commit c851cfc) unless they name another run; r22's (release 1.5, with 1.3 and 1.4 rebuilt with r20's figures) come from 362791c, r21's from 1c136d0 and r21e's (trial of ECO 3) from 98ef65a; r16's (release 1.2) come from 1c01ce8, r17's from aca9fd3, r18's from 35725dc, r18e's from a467f8a, r19e's from 073110c and trial x3's from 7a94675. Releases 1.3, 1.4 and 1.5 are rebuilt by one `make signoff` at 362791c (1.3 and 1.4 also at c851cfc), and release 1.2 by `make signoff` at 1c01ce8.

The frozen outline is 108.810 x 152.280 um (16,569.6 um2), with a core of
106.650 x 150.120 um (16,010.3 um2). After freeze the RTL changed with a
recorded reason: the heap's key compares became prefix trees with a one-hot
select, because run r05 missed setup by 46.2 ps on that path
(`runs/r06_tree_trials.rst`). A later change of form only (75f841e) lets
Icarus read the heap.

Release 1.3, run r20, with release 1.2's (r16) in brackets where it differs (1.0.1's and 1.1's figures are in `runs/r13_release.rst`, 1.0's in `runs/r10_release.rst`):

| Target | Limit | Measured (r20) | Source |
|---|---|---|---|
| Power at TT on the sustained workload, the specification's macro power included | at most 46.0 mW | 43.70 mW (43.75); register-file clock pins 0.84 mW, clock buffers 5.74 mW (5.82) | sign-off goals, `make power-groups` |
| Standard-cell power at full load | at most 24.9 mW | 24.78 mW (24.82), final netlist with extracted parasitics | `make power-ratio` |
| Standard-cell power at full load at the tree stage | at most 24.2 mW | 24.10 mW, placement parasitics (trial x5: 24.13) | `make cts-power` |
| Idle standard-cell power | at most 15% of full load | 4.5% (4.7%), idle run, window 408 to 2,284 ns | `make power-ratio` |
| Two-term standard-cell power | at most 50% of full load | 36.5% (36.7%), two_term run, 696 to 3,269 ns | `make power-ratio` |
| Setup at SS, 937.5 ps, 5% OCV, 28 ps uncertainty | slack >= 0, and +5 ps as the hand-off margin | +16.2 ps at SS (+18.4), +154.7 ps at TT, +208.0 ps at FF, both modes | sign-off slack, goals |
| Hold at SS, TT and FF | slack >= 0, and +5 ps as the hand-off margin | +17.2 ps at SS (+34.6), +13.5 ps at TT (+18.6), +8.5 ps at FF | sign-off slack, goals |
| Clock pin slew at TT | at most 60 ps | 48.2 ps (45.8) | sign-off clocks |
| Port skew at the port registers | at most 46.9 ps | 36.3 ps at SS (28.4) | sign-off clocks |
| Maximum slew and capacitance | 320 ps, 23.04 fF | 238.9 ps at SS (258.3); 16.3 fF at FF (12.4) | sign-off electrical |
| Routing and DRC | no marker beyond a stock block's | 0 router markers, 0 deck violations beyond the stock block's | sign-off routing, drc |
| GDS against the database | no shape missing | 0 missing | sign-off drc, lvs |
| Static IR drop | 2% per rail | 0.69% VDD, 0.61% VSS (0.74%) (macro power assumed) | sign-off ir |
| Throughput, sustained eight-term load | 1.0 docs/cycle | 1.0000 | sign-off bench, goals |
| Throughput, 16-survivor bursts at 25% pass rate | 1.0 docs/cycle | 1.0000 | sign-off bench |
| Cells | about 48,000 placed | 49,285 synthesized, 62,953 placed with the spares, tree and repair (61,485) | sign-off size, placement |
| Utilization | 56% at the floorplan | 66.3% placed and routed (65.3%) | `make check-clock-tree` |
| Outline | frozen, height 1.4 x width | core 106.650 x 150.120 um, die 16,569.6 um2 (goal at most 16,570) | sign-off goals, `make check-clock-tree` |
| Spare groups | about 63 groups of the plan's cells, each cell within about 15 um of one, one in each heap channel, eight beside the command decoder and result packer | 72 groups of 19 cells with their ties (1,368 cells, 143.8 um2), farthest cell 13.07 um, each heap channel one or two, 8 over the command and result units | `make check-spares` |
| SLVT share of cells | at most 25% | 14.8% (9,334 of 62,953; 17.6%) | `make check-slvt` |
| Flops behind clock gates | at least 90% | 99.4% of the design's 7,323 flops (97.5% with the 144 spare flops) | `make check-gated` |
| Register-file bank clock pins | each on a clock gate of its own | 16 of 16 | `make check-gated` |
| Scan chains | eight, balanced | 8 chains of 915 to 916 flops, no spare flop on a chain | `make check-scan-chains` |
| Scan shift through every chain | no mismatch | 0 mismatches over 980 shift cycles on the final netlist | `make check-scan-shift` |
| Clock skew and insertion delay at SS | at most 100 ps and 500 ps (plan budgets) | 99.2 ps and 449.9 ps (96.2 and 453.2), extracted parasitics | `make check-clock-tree` |
| No unknown control output after a 4-cycle reset | none | 0 of 500 cycles | `make check-four-state` |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches over the eleven runs (r21; r20's list of ten gave the same) | sign-off coverage |
| Mutants | sign-off's bars | 28 of 30, 17 of 20 in control logic over the eleven runs (r21) | sign-off mutants |
| Root accept test and replacement | one cycle | every replacement checked after the next edge (RTL, run by `make test`) | `make bench-latency` |
| New root at the merge's skip test | within 3 cycles | 3 cycles at most over every run (RTL, run by `make test`) | `make bench-latency` |
| Bank read data | never used without a read on the edge before | no failure in the eleven runs; the two read gate mutants rejected (RTL, run by `make test`) | `make bench-latency` |

Open:

- The check before routing of ECO 2 and ECO 3 looks each driver pin up on
  its own since f983cda, after r22's run; until then its path
  listings left out the pins of bracketed cell names (two in ECO 3), while
  its verdict covered them. The change was run on r22's databases (same
  verdicts, `runs/r22_release.rst`), but the whole `make signoff` has not
  run with it.
- ECO 3 leaves two gates without a load (`_81209_`, the old D logic of
  `bursts_left[5]`, and `_68450_`, the `last_entry[3]` XNOR), and the flop
  `u_result.bursts_left[5]_reg` holds `beat[3]` under its old name, which
  the integration's netlist readers must know.
- Why the router ended a branch 0.025 um short of a small M4 tap in r18e
  was not found; the route stage avoids such taps and checks every
  rerouted net for opens, and r19e and r20 routed without one.
- ECO 2: where a changed net's stub to a pin that it no longer drives rises
  to M5 (`net8902` and `net8899` in r18 and r20), the part from M4 up stays in
  place without a pin at its end, so that M5 is unchanged.
- ECO 2: the pin-access choice counts free M2 tracks over a spare's pins
  but not end-of-line spacing to the group's own tie wires, which is what
  failed in r18; the routing stage now frees such tie nets and routes
  them again. The route check reads the router's markers and antennas
  only; an open or a new shape on M5 to M7 is caught by the route stage's
  own comparison and by sign-off's routing and frozen checks.
- One buffer of timing-driven placement, `place8092` (BUFx2), drives a
  net without a load from global placement to the final databases of 1.3
  and 1.4 (found in r20's views, `runs/r20_release.rst`); sign-off passed
  with it, and the flow does not remove such buffers.
- Small margins in r20: the own check's clock skew is 99.2 of 100 ps, the
  standard cells take 24.78 of their 24.9 mW at full load, and hold at FF
  is +8.5 ps (`u_sum.g_entry[11].key_q[45]_reg`), 3.5 ps over the
  hand-off margin. Flat timing at the chip may read a few picoseconds
  worse than the block alone.
- The register-file read paths rest on the register files' typical-only
  timing views (derated by 10%), so their slack is an estimate.
- The ECO stage's hold patch stays off: routing only the patched nets was
  tried twice, and the detailed router took every net of the block both
  times (`runs/r07_release.rst`, `runs/r08_release.rst`). Hold misses are
  fixed before routing, or by the stage's flavour swaps, which need no
  routing.
- Lane placement as strips in stream order was tried at placement and not
  kept: wire length +15 to 17%, and the lanes' inner and lane-to-sum paths
  worse (`runs/r08_lane_strips.rst`).
- Power and IR rest on the macro power assumed by the specification, so
  both are estimates.
- Sign-off's DRC draws 36 of the die's 176 windows a run, weighted by
  wiring. On r11's GDS, 45 draws (its own run and seeds 1 to 14 and 16 to 45,
  `scripts/drc_seeds.sh`) covered 167 of the 176 windows with no
  violation beyond the stock rules (`runs/drc_windows.tsv`). The
  9 windows never drawn, all over the east register files (columns 8
  and 10), are listed there. On r16's GDS (release 1.2) the release run and seeds 1 to 8 covered
  144 windows with no violation (`runs/drc_windows_r16.tsv`), none of those
  nine among them. On r18's GDS sign-off's own draw and
  seeds 1 to 4 covered 110 windows with no violation
  (`runs/drc_windows_r18.tsv`), and on r20's GDS (release 1.3) the same
  five draws covered the same 110 windows with no violation
  (`runs/drc_windows_r20.tsv`), again without those nine. DRC coverage is open until every window has been
  drawn.

## ECO 3 (release 1.5)

Release 1.5 mends two faults of 1.4 at its ports. A TABLE payload word
accepted on one of the last edges before reset lost one or both of its
entries, because the word register was emptied on the first reset edge and
the table's RAM enable was held off by the table unit's own reset copy
(interface specification, sections TABLE and Reset). And result bursts go
back to 16 beats, as the requirements ask. As for ECO 2, `rtl/`, `tb/` and
`tests/cases/` stay at 1.3's, and `eco/` holds the patches, applied after
ECO 2's in the copy in `build/eco3/src`. The edit on 1.4's netlist (plan,
section ECO 3) uses 11 spares, five tied pins and two moved pins in M1 to
M4, and takes the flop of the old sixth burst bit as `beat[3]`.

Release 1.5, the ECO 3 part of run r22 (level `bse_eco3`; the limits are `bse`'s), with 1.4's (r22 at `bse_eco2`) in brackets where it differs; the trial r21e on r21's 1.4 database gave the same figures:

| Target | Limit | Measured (r22, `bse_eco3`) | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | none | 0, 0, 0, 0 | sign-off goals, frozen |
| Nets rerouted | at most 625 | 39 (28) | sign-off goals |
| Ports, pins, pin order, outline, clock tree, base layers; V4 to V7 and M5 to M7 | as 1.4 | 0 changes | sign-off frozen |
| Equivalence with the patched synthesis | equivalent | equivalent | sign-off equiv |
| Setup at SS, TT, FF | slack >= 0, and +5 ps | +16.2 ps, +154.2 ps (+154.7), +208.0 ps (+208.1) | sign-off slack, goals |
| Hold at SS, TT, FF | slack >= 0, and +5 ps | +17.2 ps, +13.5 ps, +8.5 ps | sign-off slack, goals |
| Power at TT, sustained workload | at most 46.0 mW | 43.71 mW (43.70) | sign-off goals |
| Routing, DRC, GDS | no marker beyond a stock block's | 0 router markers; 0 deck violations beyond the stock block's in sign-off's draw and seeds 1 to 6, which drew all 11 windows with an ECO shape (`runs/drc_windows_r22.tsv`); 0 shapes missing | sign-off routing, drc, lvs; `make eco3-drc-seeds` |
| Masks changed | M1 to M4 and V1 to V3 only | M1, V1, M2, V2, M3, V3, M4, in 11 DRC windows | `make eco3-masks` |
| ECO stage checks | each seen to fail on a corrupted copy of its input | the edit (an extra load on the flop taken for `beat[3]`), the pre-route check (the chip enable's OR2x2 on the farthest spare), the route check (an M3 wire on its neighbour's track) and the masks (a GDS without a change) rejected | `make eco3-netlist-fault eco3-check-fault eco3-route-check-fault eco3-masks-fault`, run by `make eco3-signoff` |
| Spares | 1.4's free spares, every other tied, open and in place | 11 used, 21 with ECO 2's, farthest cell 13.07 um from a group | `make check-spares-eco3` |
| SLVT, gated share, scan, shift, clock skew and insertion | as 1.4's bars | 14.8%, 99.4%, 8 of 915 to 916, 0 mismatches, 99.2 ps, 449.9 ps | own checks on `build/eco3` |
| Standard-cell power at full load; idle and two-term shares | 24.9 mW; 15%, 50% | 24.78 mW; 4.5%, 36.5% | power ratios on the ECO's netlist |
| No unknown control output after reset | none | 0 of 1,500 cycles on the patched RTL | four-state check in the copy |
| Coverage, mutants | 90%; sign-off's bars | 100% lines, 99.4% branches; 28 of 30, 17 of 20 | sign-off coverage, mutants |
| Views | built and read back | abstract and SDCs equal to 1.4's; timing models differ from 1.4's in setup at `cmd_valid` (up to 54.5 ps at SS), `res_ready` (8.4 ps) and `cmd_data[60]` (3.9 ps), elsewhere by 1.1 ps at most; views_readback PASS | `make eco3-views` |

The picture `runs/r21e_eco3_layout.png` marks the spares that ECO 3 uses and the cells that it edits; r22's is the same file byte for byte.

## ECO 2 (release 1.4)

Release 1.4 changes one rule at the command port: an OPEN whose k field is
0 opens the query with k = 511, where 1.3 drops it as an error (interface
specification, section OPEN). As for ECO 1, `rtl/`, `tb/` and the scripts
stay at 1.3's, and `eco/` holds the patches of the RTL, the model and the
testbench, which make applies to a copy in `build/eco2/src`. The edit on
1.3's netlist (plan, section ECO 2) ties the zero detect's input of the
OPEN check (an OR3 that gives the inverted legality) to a spare group's
low net, so that the k-nonzero term always holds, and gives each of the nine `k` registers the OR of
its field bit and the zero detect, on spare cells; it is wired in M1 to M4
only.

Release 1.4, the ECO part of run r20 (level `bse_eco2`; the limits are `bse`'s), with 1.3's (r20 at `bse`) in brackets where it differs; r19e, ECO 2 on r18's database, gave the same figures:

| Target | Limit | Measured (r20, `bse_eco2`) | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | none | 0, 0, 0, 0 | sign-off goals, frozen |
| Nets rerouted | at most 1% of the block's nets (625) | 28 | sign-off goals |
| Ports, pins, pin order, outline, clock tree, base layers | as 1.3 | 0 changes | sign-off frozen |
| V4 to V7 and M5 to M7 | as 1.3 | 0 changes | sign-off frozen |
| Equivalence with the patched synthesis | equivalent | equivalent | sign-off equiv |
| Setup at SS, TT, FF | slack >= 0, and +5 ps | +16.2 ps, +154.7 ps, +208.1 ps (+208.0) in func | sign-off slack, goals |
| Hold at SS, TT, FF | slack >= 0, and +5 ps | +17.2 ps, +13.5 ps, +8.5 ps | sign-off slack, goals |
| Power at TT, sustained workload | at most 46.0 mW | 43.70 mW | sign-off goals |
| Routing, DRC, GDS | no marker beyond a stock block's | 0 router markers; 0 deck violations beyond the stock block's in sign-off's 36 windows and seeds 6, 14 and 28, which drew all 16 windows with an ECO shape; 0 shapes missing | sign-off routing, drc, lvs; `scripts/drc_seeds.sh` |
| Masks changed | M1 to M4 and V1 to V3 only | M1, V1, M2, V2, M3, V3, M4 | `make eco2-masks` |
| Spares used | from 1.3's groups, with their loads in view | `spare_62_buf_0` (BUFx4) for the zero detect, nine OR2x2 into `k[0..8]_reg/D`, tie net `spare_61_low` | `make check-spares-eco2` |
| Spare groups after the ECO | every unused spare tied, open and in place | 7 of 7 items, farthest cell 13.07 um from a group | `make check-spares-eco2` |
| SLVT share, gated share | 25%, 90% | 14.8%, 99.4% (97.5% with the spare flops) | own checks on `build/eco2` |
| Scan chains, shift | eight balanced, no mismatch | 8 of 915 to 916, 0 mismatches | own checks on `build/eco2` |
| Clock skew and insertion at SS | 100 ps, 500 ps | 99.2 ps, 449.9 ps | `make check-clock-tree BUILD=build/eco2` |
| Standard-cell power at full load; idle and two-term shares | 24.9 mW; 15%, 50% | 24.78 mW; 4.5%, 36.5% | power ratios on the ECO's netlist |
| No unknown control output after reset | none | 0 of 1,500 cycles on the patched RTL | four-state check in the copy |
| Coverage, mutants | 90%; sign-off's bars | 100% lines, 99.4% branches on the patched RTL; 28 of 30, 17 of 20 in control logic | sign-off coverage, mutants |

## ECO 1 (release 1.1)

Release 1.1 shortens the result bursts from 16 beats to 8 (interface
specification, section Bursts in releases 1.1 to 1.4), as a functional ECO on
1.0.1's routed database (plan, section ECO 1). At the release commit
c886c18, `rtl/` stayed at 1.0; the patches in `eco/` are applied to a copy in
`build/eco1/src`, synthesized by
the released script, and `scripts/eco_cones.py` finds the changed
endpoints: `bursts_left[5:0]`, `packing_done`, `res_last` and
`res_data[62:61]`, whose cones in the patched synthesis hold 75 gates;
`beat[3]` is removed and `bursts_left[5]` added in its place, clock net and
scan slot. `make eco1` runs the netlist, placement, routing and final stages
on the released database, and `make eco1-signoff` signs off level
`bse_eco1` with the own checks.

Release 1.1 is run r13's ECO part (`runs/r13_release.rst`, ECO 1): the
same `make signoff RECORD=1` from the clean checkout at c886c18 went on from
1.0.1's sign-off into `make eco1-signoff`. The ECO removed 37 dead gates and
`beat[3]`, added 75 gates and `bursts_left[5]` in `beat[3]`'s place, moved
and resized no start cell, and routed 232 nets in four rounds with every
other wire held (checker markers 2, 2, 1, 0), in 66 minutes from the
patched copy to the GDS. Sign-off gives SIGNOFF PASS at `bse_eco1` (29
checks passed, the pending list empty), with frozen (no change outside the
39 listed cells) and the ECO's goals among them, and every own check on the
ECO's database passes (SLVT and gated shares, scan chains, scan shift with
the new flop on its chain, the chain comparison with 1.0.1, clock tree,
four-state on the patched RTL, power ratios, and every fault case).

Release 1.1, run r13 (ECO part, level `bse_eco1`; the limits are `bse`'s):

| Target | Limit | Measured (r13, `bse_eco1`) | Source |
|---|---|---|---|
| Start cells moved, resized | none | 0, 0 | sign-off goals, frozen |
| Cells added | at most the changed cones' 76 | 76 (75 gates, 1 register) | sign-off goals |
| Cells removed | at most 76 | 38 (37 dead gates, 1 register) | sign-off goals |
| Nets rerouted | at most 1% of the block's nets (621) | 261 | sign-off goals |
| Ports, pins, pin order, outline, placement, clock tree | as 1.0.1 | 0 changes beyond the 39 listed cells | sign-off frozen |
| Setup at SS, TT, FF | slack >= 0 | +0.5 ps, +160.3 ps, +222.6 ps, both modes | sign-off slack |
| Hold at SS, TT, FF | slack >= 0 | +13.0 ps, +5.8 ps, +2.1 ps | sign-off slack |
| Clock pin slew at TT, port skew at SS | 60 ps, 46.9 ps | 49.5 ps, 31.6 ps | sign-off clocks |
| Maximum slew and capacitance | 320 ps, 23.04 fF | 252.9 ps at SS; 11.5 fF | sign-off electrical |
| Routing, DRC, GDS | no marker beyond a stock block's | 0 router markers, 0 deck violations beyond the stock block's, 0 shapes missing | sign-off routing, drc, lvs |
| Equivalence with the patched synthesis | equivalent | equivalent | sign-off equiv |
| Static IR drop | 2% per rail | 1.25% VDD, 1.11% VSS | sign-off ir |
| Throughput | 1.0 docs/cycle | 1.0000 | sign-off bench, goals |
| Cells | about 48,000 placed | 49,259 synthesized, 61,158 placed | sign-off size, placement |
| SLVT share, gated share | 25%, 90% | 16.7% (10,221 of 61,158), 99.4% | `make check-slvt check-gated BUILD=build/eco1` |
| Scan chains, shift, chains against 1.0.1 | eight balanced, no mismatch, as 1.0.1 | 8 of 915 to 916, 0 mismatches, 8 chains as in 1.0.1 (lengths, inversions, ends) | own checks, `make eco1-scan-compare` |
| Clock skew and insertion delay at SS | 100 ps, 500 ps | 99.2 ps, 464.7 ps | `make check-clock-tree BUILD=build/eco1` |
| Power at TT; idle and two-term shares | none; 15%, 50% | 57.4 mW; idle 5.4%, two-term 37.8% | sign-off power, power ratios in the copy |
| No unknown control output after reset | none | 0 of 500 cycles on the patched RTL | four-state check on the patched RTL |
| Coverage, mutants | 90%; sign-off's bars | 100% lines, 99.4% branches; 28 of 30, 17 of 20 | sign-off coverage, mutants |

Earlier trials of the ECO on r10's, r11's and r12's databases
(`runs/eco1_trial_r11.rst`, `runs/eco1_trial_r12.rst`) shaped the routing
stage: the detailed router checks no corner spacing against special wires,
so held nets are obstructions for it (9f1d772), and an obstruction whose
held nets were all freed is dropped (bbc8438).

Since release 1.1 the mainline holds its function: both patches are
applied to `rtl/`, `model/` and `tb/`, and `tests/cases/` is regenerated by
`model/gen_cases.py`. The testbench and its cases are locked at 1.1's, and
`make test` runs the 1.1 model tests, testbench (with the burst tests of
n = 0, 1, 7, 8, 9, 16, 17 and 511, the error flag, `res_ready` pauses,
reset in mid-burst) and four-state check on `rtl/`. ECO 1's patches, stage
scripts and make rules (`eco/eco1.mk`, `eco/eco1_*`) have left the
mainline and are found at c886c18. Releases 1.0.1 and 1.1 are rebuilt from
that commit by `make signoff`, which runs the ECO after 1.0.1's sign-off; their
sign-off records are `runs/r13_release.rst` and `runs/signoff.csv`. The
testbench lock of release 1.2 no longer matches that commit (its `tb/` and
`tests/cases/` are 1.0's), so sign-off's lock check fails there today; the
records of r13 were made under the lock of their time.

The hand-off views of 1.0.1 (r13, `make views views-readback`) and of 1.1
(`make eco1-views`, in `build/eco1/views`) were built and read back, both
passing (sizes in `runs/r13_release.rst`). Those of 1.2 were built the same
way on r16's database, one OpenROAD session a corner, and read back
(`runs/r16_release.rst`). The integration notes (`doc/integration.rst`)
give r20's figures for 1.3 (r18's were the same in every table; 1.2's
are in r16's record), what of 1.3
holds for 1.4, the change at the result port for 1.1 and where each later
release differs from the one before.

Closed since r05: setup and hold at every corner, clock pin slew at TT, the
router and deck markers, the GDS shapes, static IR drop, the structure
items, and (in r10) the plan's clock skew and insertion delay budgets.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python tests use
pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, heap unit bench, the four-state reset check and its fault case, signoff's lock, design, bench, coverage and mutant checks, the flow through global placement with the floorplan check and its fault case, signoff's early check on the placed database, the root latency checks with their mutants, ECO 2's tests on its patched copy with their fault case, and ECO 3's tests on its own copy with their fault case |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each reruns when its inputs' content changes |
| `make signoff` | rebuilds what changed through GDS, then runs `signoff run signoff/bse.toml` and every own check with its fault case, then ECO 2 on the final database and its sign-off (`make eco2-signoff`), then ECO 3 on ECO 2's final database and its sign-off (`make eco3-signoff`); `RECORD=1` records the three levels in `runs/signoff.csv` |
| `make eco1`, `make eco1-signoff`, `make eco1-views`, `make eco1-test` | at c886c18 only: ECO 1 (release 1.1) on 1.0.1's final database, its sign-off at `bse_eco1`, its views and its tests on the patched copy |
| `scripts/drc_seeds.sh FIRST LAST [PARALLEL] [JOBS] [LEVEL] [ECO_WINDOWS]` | sign-off's drc on the level's GDS (`bse` by default) with more seeds, each in its own folder, then the table of windows drawn (`scripts/drc_windows.py`) and, given a list of windows, the check that each of them was drawn (`scripts/drc_coverage.py`) |
| `make cts-power` | standard-cell power at full load on the tree stage's database with placement parasitics; the flow stops before routing above 24.2 mW |
| `make eco2-test`, `make eco2-test-fault` | ECO 2's patched model tests, testbench (with the k = 0 case) and four-state check on the copy in `build/eco2/src`, and the patched bench failing on the unpatched RTL (run by `make test`) |
| `make eco2`, `make eco2-signoff` | ECO 2 (release 1.4) on release 1.3's final database to GDS, and its sign-off at `bse_eco2` with the own checks on the ECO's database |
| `make eco2-masks` | the ECO's GDS against the start GDS layer by layer (`scripts/gds_diff.py`), into `build/eco2/reports/masks_changed.txt`, with the DRC windows that hold a change in `eco_windows.txt` (`eco2-masks-fault` must see a GDS without a change rejected) |
| `make eco2-drc-seeds FIRST=N LAST=M` | sign-off's drc at `bse_eco2` with seeds N to M, then the check that every window of `eco_windows.txt` has been drawn on this GDS (`eco2-drc-coverage-fault` must see a table without one window rejected) |
| `make check-spares-eco2` | the spare check on the ECO's database: the spares that the edit lists as used, every other spare tied and open, every spare at its start place and master (`check-spares-eco2-fault` must see an unlisted spare driving a net rejected) |
| `make eco2-netlist-fault eco2-check-fault eco2-route-check-fault` | the ECO's edit, pre-route check and route check each seen to fail on a corrupted copy of its input (run by `make eco2-signoff`) |
| `make eco2-views` | 1.4's hand-off views from the ECO's final database in `build/eco2/views`, read back |
| `make eco3-test`, `make eco3-test-fault` | ECO 3's tests on the copy in `build/eco3/src`, which takes ECO 2's patches and then ECO 3's, with the table writes across reset (`+test=reset_table_write` in `tb/run.sh`, whose plays sign-off's list runs in `+test=resets`), and their fault cases on release 1.4's RTL (run by `make test`) |
| `make eco3`, `make eco3-signoff` | ECO 3 (release 1.5) on release 1.4's final database (`build/eco2/6_final.odb`, or `ECO3_START`) to GDS, and its sign-off at `bse_eco3` with the own checks on the ECO's database |
| `make eco3-masks` | ECO 3's GDS against 1.4's layer by layer, into `build/eco3/reports/masks_changed.txt`, with the DRC windows that hold a change in `eco_windows.txt` (`eco3-masks-fault` must see a GDS without a change rejected) |
| `make eco3-drc-seeds FIRST=N LAST=M` | sign-off's drc at `bse_eco3` with seeds N to M, then the check that every window of ECO 3's `eco_windows.txt` has been drawn on its GDS |
| `make check-spares-eco3` | the spare check on ECO 3's database, with the spares that ECO 2's and ECO 3's netlist stages list as used (`check-spares-eco3-fault` must see an unlisted spare driving a net rejected) |
| `make eco3-views` | 1.5's hand-off views from ECO 3's final database in `build/eco3/views`, read back |
| `make power-groups` | splits sign-off's power folder by group (macro clock pins, assumed macro power, clock tree, flop clock pins, other cells, leakage) and by the stage that made each cell, into `build/bse/reports/power_groups.txt` (`power-groups-fault` must see a truncated table rejected) |
| `make hold-classes` | counts hold repair's cells by the class of path they delay (scan chain links, each unit, ports, clock-gate enables, shared), with area and leakage at TT, into `build/bse/reports/hold_classes.txt`; `OWN_ODB` picks the database |
| `make bank-gates-image` | the routed picture with the 16 bank clock gates marked, `build/bse/bank_gates.png` |
| `make spares-image` | the routed picture with the spare groups marked, `build/bse/spares.png` (drawn by `make signoff`) |
| `make views` | the hand-off views from the final database (abstract LEF, Liberty and SPEF for each corner, a standalone SDC for each mode, netlist, GDS) in `build/bse/views` |
| `make views-readback` | reads every view back in OpenROAD and KLayout and writes `build/bse/views/readback.txt` (`views-readback-fault` must see it fail) |
| `make bench-latency` | the testbench runs with the root latency and read data checkers bound in (`bench-latency-fault` must see all four mutants fail) |
| `python3 scripts/timing_classes.py FILE` | splits a sign-off timing table's setup endpoints by path class |
| `python3 scripts/integration_tables.py --build DIR --signoff DIR --log FILE --run NAME [--beside RUN BUILD SIGNOFF LOG] [--doc doc/integration.rst]` | rewrites the measured tables of the integration notes (IR drop, power by group, clock arrival, clock tree, port budgets, scan chains, views readback, timing model arcs) from a run's build folder, its sign-off folder at the level and the log of the make that ran its own checks, with a second run's figures beside them where they differ; it stops on a missing source or a line it cannot read (`make integration-tables-fault CHECKS_LOG=FILE` must see a power report cut off in mid-line rejected) |
| `DEPTH_ODB=build/bse/4_cts.odb DEPTH_OUT=FILE THREADS=4 openroad -exit -no_init scripts/clock_tree_depth.tcl` | splits each register's clock arrival at SS into the tree builder's delay buffers, gate skew and the branch's own depth (needs `PLATFORM_DIR` and `BUILD_DIR` as the Makefile exports them) |
| `bash tb/run.sh` | the eleven testbench runs on the RTL |
| `make check-slvt check-gated check-scan-chains check-scan-shift check-four-state check-clock-tree check-spares power-ratio` | the project's own checks (each has a `-fault` target that must see it fail); `check-spares` holds the spare groups to the spares stage's database (`SPARES_ODB`, by default `build/bse/2_4_spares.odb`) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the macros and the clock-gate cell, and the read data checker |
| `model/` | reference model and test case generator |
| `tb/` | top-level testbench and heap unit bench |
| `tests/cases/` | generated test inputs and expected results |
| `flow/` | Yosys and OpenROAD scripts, settings by stage, SDC |
| `signoff/` | sign-off configurations (`bse`, `bse_eco1`, `bse_eco2`, `bse_eco3`) and the locked limits |
| `eco/` | ECO 2 and ECO 3: their patches, stage scripts and make rules (ECO 1's are at c886c18) |
| `designs/` | the design files of the ECOs' patched copies (ECO 1's as used at c886c18) |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface, design review, verification and integration notes |
| `runs/` | run table, run records and pictures |
