# Shaunavon-BSE

Shaunavon-BSE is a BM25 scoring engine with a top-k heap, one of 24 engines of
a search query accelerator. It merges eight postings streams sorted by doc ID,
scores one document per cycle in eight term lanes with pipelined dividers,
skips documents whose upper bound cannot beat the heap root, and keeps the best
k (up to 511) in a pipelined min-heap whose lower four levels live in register
files. Commands and results travel on 64-bit valid/ready streams. The block is
hardened flat in ASAP7 at 1,066.6 MHz (SS, 0.63 V, 100 C) with nine SRAM
macros.

<img src="runs/r03_place.png" width="300" alt="Placed layout: merge on the west edge (orange), table macro west of centre, lanes (blue), sum (teal), heap logic (red) and the register-file pairs down the east side">

The picture is the placed design of run r03 (macros dark grey, unnamed
combinational cells light grey).

## Status

Not signed off. The RTL, reference model, testbench, own checks and the flow
through detailed placement with stitched scan chains are in place and meet
their targets at placement. The clock tree and global route are built, but routing, GDS and the full
sign-off run are not complete, so hold, IR drop and every
sign-off check after placement are open. RTL is not frozen. Figures come from
commit e18e82b (RTL, flow and scan) unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 937.5 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | +0.6 ps after placement (ideal clocks) | r03 |
| Placed timing within 5% of the period | >= -47 ps | +0.6 ps | r03 |
| Hold at FF | slack >= 0 | not timed yet | none |
| Throughput, sustained eight-term load | 1.0 docs/cycle | 1.0000 | bench, +test=workload |
| Throughput, 16-survivor bursts at 25% pass rate | 1.0 docs/cycle | 1.0000 | bench, +test=review |
| Cells | about 48,000 placed | 47,979 synthesized, 52,263 placed | r03 |
| Utilization at the floorplan | 56% | 56.0% (59.1% after placement with taps and repair) | r03 |
| Outline | height 1.4 x width | core 106.38 x 149.85 um, outline 108.54 x 152.01 um | r03 |
| SLVT share of cells | at most 25% | 3.2% (`make check-slvt`) | r03 |
| Flops behind clock gates | at least 90% | 99.6%, 7,277 of 7,309 (`make check-gated`) | r03 |
| Scan chains | eight, balanced | 8 chains of 913 to 914 flops (`make check-scan-chains`) | r03 |
| Scan shift through every chain | no mismatch | 0 mismatches over 978 shift cycles on the placed netlist (`make check-scan-shift`) | r03 |
| Idle standard-cell power | at most 15% of full load | 1.4% (placement parasitics, no clock tree) | `make power-ratio` on r03 |
| Two-term standard-cell power | at most 50% of full load | 33.6% (placement parasitics, no clock tree) | `make power-ratio` on r03 |
| No unknown control output after a 4-cycle reset | none | 0 of 500 cycles (`make check-four-state`) | RTL |
| Static IR drop | 2% per rail | not measured | none |
| Root accept test and replacement | one cycle | one cycle by construction, checked by the heap unit bench | tb/heap |
| New root at the merge's skip test | within 3 cycles | two registers on dedicated wires, 3 cycles by construction; no committed test measures it | none |

Open items, each listed in `signoff/pending`: the clock tree and global
route are built (run r04: setup -18.3 ps at SS, hold -80.2 ps at FF, no
overflow) but hold is not repaired, detailed routing was stopped in its
second iteration, and no GDS, hand-off views or full `make signoff` run exist
yet, so every layout, timing and deck check of sign-off is open. Also open:
one tie cell drives 107 loads at 1,799 ps of slew; lane placement as strips
in stream order; RTL freeze. The r04 record gives the causes of the clock-tree
misses and the changes they call for.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python tests use
pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, heap unit bench, the four-state reset check and its fault case, signoff's lock, design, bench, coverage and mutant checks, the flow through global placement with the floorplan check and its fault case, and signoff's early check on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns when its inputs' content changes |
| `bash tb/run.sh` | the ten testbench runs on the RTL |
| `make check-slvt check-gated check-scan-chains check-scan-shift check-four-state power-ratio` | the project's own checks (each has a `-fault` target that must see it fail) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the macros and the clock-gate cell |
| `model/` | reference model and test case generator |
| `tb/` | top-level testbench and heap unit bench |
| `tests/cases/` | generated test inputs and expected results |
| `flow/` | Yosys and OpenROAD scripts, settings by stage, SDC |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface, design review, verification and integration notes |
| `runs/` | run table, run records and pictures |
