# Shaunavon-BSE

Shaunavon-BSE is a BM25 scoring engine with a top-k heap, one of 24 engines of
a search query accelerator. It merges eight postings streams sorted by doc ID,
scores one document per cycle in eight term lanes with pipelined dividers,
skips documents whose upper bound cannot beat the heap root, and keeps the best
k (up to 511) in a pipelined min-heap whose lower four levels live in register
files. Commands and results travel on 64-bit valid/ready streams. The block is
hardened flat in ASAP7 at 1,066.6 MHz (SS, 0.63 V, 100 C) with nine SRAM
macros.

<img src="runs/r02_place.png" width="300" alt="Placed layout: merge on the west edge (orange), table macro west of centre, lanes (blue), sum (teal), heap logic (red) and the register-file pairs down the east side">

The picture is the placed design of run r02 (macros dark grey, unnamed
combinational cells light grey).

## Status

Not signed off. The RTL, reference model, testbench and the flow through
detailed placement are in place; the clock tree, routing, GDS and the full
sign-off run are not yet built, so every layout and power target below is open.
RTL is not frozen. Figures come from commit 6a94a21 (flow) with the RTL of
ff84f66, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 937.5 ps, 5% OCV, 28 ps uncertainty | slack >= 0 | -0.4 ps after placement (ideal clocks) | r02 |
| Placed timing within 5% of the period | >= -47 ps | -0.4 ps | r02 |
| Hold at FF | slack >= 0 | not timed yet | none |
| Throughput, sustained eight-term load | 1.0 docs/cycle | 1.0000 | bench, +test=workload |
| Cells | about 48,000 placed | 46,797 synthesized, 51,170 placed | r02 |
| Utilization at the floorplan | 56% | 56.0% (59.1% after placement with taps and repair) | r02 |
| Outline | height 1.4 x width | core 105.57 x 148.77 um (1.409) | r02 |
| SLVT share of cells | at most 25% | 3.2% | r02 |
| Flops behind clock gates | at least 90% | 99.5% (7,046 of 7,078, counted in the synthesized netlist) | synthesis |
| Idle standard-cell power | at most 15% of full load | not measured | none |
| Two-term standard-cell power | at most 50% of full load | not measured | none |
| Static IR drop | 2% per rail | not measured | none |
| Root accept test and replacement | one cycle | one cycle by construction, checked by the heap unit bench | tb/heap |
| New root at the merge's skip test | within 3 cycles | two registers on dedicated wires, 3 cycles by construction; no committed test measures it | none |

Open items: the clock tree, routing, GDS and `make signoff`; scan chain
stitching and the scan shift simulation; the project's own checks for SLVT
share, gated share, idle and two-term power; lane placement as strips in
stream order (the lanes are spread, since flattening leaves their logic
unnamed); the DR-4 burst case runs at 0.90 docs/cycle (bursts of 16
survivors exceed what the candidate queue absorbs at one heap insert per two
cycles); mutant survivors listed in `doc/verification.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python tests use
pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, heap unit bench, signoff's lock, design, bench, coverage and mutant checks, the flow through global placement with the floorplan check and its fault case, and signoff's early check on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns when its inputs' content changes |
| `bash tb/run.sh` | the ten testbench runs on the RTL |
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
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records and pictures |
