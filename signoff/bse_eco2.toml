include = "signoff/bse_eco2.limits.toml"
design = "designs/bse_eco2.json"

[files]
synth = "build/eco2/1_synth.v"
odb = "build/eco2/6_final.odb"
gds = "build/eco2/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/bse.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bse.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]"]
reason = "bits 60:46 of a result beat are always 0 in the interface specification's result format"

[[allow]]
what = "unread_input"
names = ["cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "no command word defines bits 59:51, and the interface specification has the block ignore them"

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis, so the synthesized netlist leaves scan_in unread and scan_out tied low"

# HAND-OFF MARGIN
# The chip's flat timing can read a few picoseconds worse than the block
# alone, so the block keeps 5 ps of setup and of hold in every corner and mode.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# POWER
# Activity from the sustained workload, between the bench's window figures.
# The chip's M8 straps run east-west with 20 um between straps of one rail,
# VDD at y = 10 + 20k um and VSS at y = 20 + 20k um; each crossing with the
# block's M7 straps of the same rail feeds it.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M7", 5.78, 10.0], ["M7", 11.18, 10.0], ["M7", 16.58, 10.0], ["M7", 21.98, 10.0], ["M7", 27.38, 10.0], ["M7", 32.78, 10.0], ["M7", 38.18, 10.0], ["M7", 43.58, 10.0], ["M7", 48.98, 10.0], ["M7", 54.38, 10.0], ["M7", 59.78, 10.0], ["M7", 65.18, 10.0], ["M7", 70.58, 10.0], ["M7", 75.98, 10.0], ["M7", 81.38, 10.0], ["M7", 86.78, 10.0], ["M7", 92.18, 10.0], ["M7", 97.58, 10.0], ["M7", 102.98, 10.0],
  ["M7", 5.78, 30.0], ["M7", 11.18, 30.0], ["M7", 16.58, 30.0], ["M7", 21.98, 30.0], ["M7", 27.38, 30.0], ["M7", 32.78, 30.0], ["M7", 38.18, 30.0], ["M7", 43.58, 30.0], ["M7", 48.98, 30.0], ["M7", 54.38, 30.0], ["M7", 59.78, 30.0], ["M7", 65.18, 30.0], ["M7", 70.58, 30.0], ["M7", 75.98, 30.0], ["M7", 81.38, 30.0], ["M7", 86.78, 30.0], ["M7", 92.18, 30.0], ["M7", 97.58, 30.0], ["M7", 102.98, 30.0],
  ["M7", 5.78, 50.0], ["M7", 11.18, 50.0], ["M7", 16.58, 50.0], ["M7", 21.98, 50.0], ["M7", 27.38, 50.0], ["M7", 32.78, 50.0], ["M7", 38.18, 50.0], ["M7", 43.58, 50.0], ["M7", 48.98, 50.0], ["M7", 54.38, 50.0], ["M7", 59.78, 50.0], ["M7", 65.18, 50.0], ["M7", 70.58, 50.0], ["M7", 75.98, 50.0], ["M7", 81.38, 50.0], ["M7", 86.78, 50.0], ["M7", 92.18, 50.0], ["M7", 97.58, 50.0], ["M7", 102.98, 50.0],
  ["M7", 5.78, 70.0], ["M7", 11.18, 70.0], ["M7", 16.58, 70.0], ["M7", 21.98, 70.0], ["M7", 27.38, 70.0], ["M7", 32.78, 70.0], ["M7", 38.18, 70.0], ["M7", 43.58, 70.0], ["M7", 48.98, 70.0], ["M7", 54.38, 70.0], ["M7", 59.78, 70.0], ["M7", 65.18, 70.0], ["M7", 70.58, 70.0], ["M7", 75.98, 70.0], ["M7", 81.38, 70.0], ["M7", 86.78, 70.0], ["M7", 92.18, 70.0], ["M7", 97.58, 70.0], ["M7", 102.98, 70.0],
  ["M7", 5.78, 90.0], ["M7", 11.18, 90.0], ["M7", 16.58, 90.0], ["M7", 21.98, 90.0], ["M7", 27.38, 90.0], ["M7", 32.78, 90.0], ["M7", 38.18, 90.0], ["M7", 43.58, 90.0], ["M7", 48.98, 90.0], ["M7", 54.38, 90.0], ["M7", 59.78, 90.0], ["M7", 65.18, 90.0], ["M7", 70.58, 90.0], ["M7", 75.98, 90.0], ["M7", 81.38, 90.0], ["M7", 86.78, 90.0], ["M7", 92.18, 90.0], ["M7", 97.58, 90.0], ["M7", 102.98, 90.0],
  ["M7", 5.78, 110.0], ["M7", 11.18, 110.0], ["M7", 16.58, 110.0], ["M7", 21.98, 110.0], ["M7", 27.38, 110.0], ["M7", 32.78, 110.0], ["M7", 38.18, 110.0], ["M7", 43.58, 110.0], ["M7", 48.98, 110.0], ["M7", 54.38, 110.0], ["M7", 59.78, 110.0], ["M7", 65.18, 110.0], ["M7", 70.58, 110.0], ["M7", 75.98, 110.0], ["M7", 81.38, 110.0], ["M7", 86.78, 110.0], ["M7", 92.18, 110.0], ["M7", 97.58, 110.0], ["M7", 102.98, 110.0],
  ["M7", 5.78, 130.0], ["M7", 11.18, 130.0], ["M7", 16.58, 130.0], ["M7", 21.98, 130.0], ["M7", 27.38, 130.0], ["M7", 32.78, 130.0], ["M7", 38.18, 130.0], ["M7", 43.58, 130.0], ["M7", 48.98, 130.0], ["M7", 54.38, 130.0], ["M7", 59.78, 130.0], ["M7", 65.18, 130.0], ["M7", 70.58, 130.0], ["M7", 75.98, 130.0], ["M7", 81.38, 130.0], ["M7", 86.78, 130.0], ["M7", 92.18, 130.0], ["M7", 97.58, 130.0], ["M7", 102.98, 130.0],
]
sources.VSS = [
  ["M7", 3.08, 20.0], ["M7", 8.48, 20.0], ["M7", 13.88, 20.0], ["M7", 19.28, 20.0], ["M7", 24.68, 20.0], ["M7", 30.08, 20.0], ["M7", 35.48, 20.0], ["M7", 40.88, 20.0], ["M7", 46.28, 20.0], ["M7", 51.68, 20.0], ["M7", 57.08, 20.0], ["M7", 62.48, 20.0], ["M7", 67.88, 20.0], ["M7", 73.28, 20.0], ["M7", 78.68, 20.0], ["M7", 84.08, 20.0], ["M7", 89.48, 20.0], ["M7", 94.88, 20.0], ["M7", 100.28, 20.0], ["M7", 105.68, 20.0],
  ["M7", 3.08, 40.0], ["M7", 8.48, 40.0], ["M7", 13.88, 40.0], ["M7", 19.28, 40.0], ["M7", 24.68, 40.0], ["M7", 30.08, 40.0], ["M7", 35.48, 40.0], ["M7", 40.88, 40.0], ["M7", 46.28, 40.0], ["M7", 51.68, 40.0], ["M7", 57.08, 40.0], ["M7", 62.48, 40.0], ["M7", 67.88, 40.0], ["M7", 73.28, 40.0], ["M7", 78.68, 40.0], ["M7", 84.08, 40.0], ["M7", 89.48, 40.0], ["M7", 94.88, 40.0], ["M7", 100.28, 40.0], ["M7", 105.68, 40.0],
  ["M7", 3.08, 60.0], ["M7", 8.48, 60.0], ["M7", 13.88, 60.0], ["M7", 19.28, 60.0], ["M7", 24.68, 60.0], ["M7", 30.08, 60.0], ["M7", 35.48, 60.0], ["M7", 40.88, 60.0], ["M7", 46.28, 60.0], ["M7", 51.68, 60.0], ["M7", 57.08, 60.0], ["M7", 62.48, 60.0], ["M7", 67.88, 60.0], ["M7", 73.28, 60.0], ["M7", 78.68, 60.0], ["M7", 84.08, 60.0], ["M7", 89.48, 60.0], ["M7", 94.88, 60.0], ["M7", 100.28, 60.0], ["M7", 105.68, 60.0],
  ["M7", 3.08, 80.0], ["M7", 8.48, 80.0], ["M7", 13.88, 80.0], ["M7", 19.28, 80.0], ["M7", 24.68, 80.0], ["M7", 30.08, 80.0], ["M7", 35.48, 80.0], ["M7", 40.88, 80.0], ["M7", 46.28, 80.0], ["M7", 51.68, 80.0], ["M7", 57.08, 80.0], ["M7", 62.48, 80.0], ["M7", 67.88, 80.0], ["M7", 73.28, 80.0], ["M7", 78.68, 80.0], ["M7", 84.08, 80.0], ["M7", 89.48, 80.0], ["M7", 94.88, 80.0], ["M7", 100.28, 80.0], ["M7", 105.68, 80.0],
  ["M7", 3.08, 100.0], ["M7", 8.48, 100.0], ["M7", 13.88, 100.0], ["M7", 19.28, 100.0], ["M7", 24.68, 100.0], ["M7", 30.08, 100.0], ["M7", 35.48, 100.0], ["M7", 40.88, 100.0], ["M7", 46.28, 100.0], ["M7", 51.68, 100.0], ["M7", 57.08, 100.0], ["M7", 62.48, 100.0], ["M7", 67.88, 100.0], ["M7", 73.28, 100.0], ["M7", 78.68, 100.0], ["M7", 84.08, 100.0], ["M7", 89.48, 100.0], ["M7", 94.88, 100.0], ["M7", 100.28, 100.0], ["M7", 105.68, 100.0],
  ["M7", 3.08, 120.0], ["M7", 8.48, 120.0], ["M7", 13.88, 120.0], ["M7", 19.28, 120.0], ["M7", 24.68, 120.0], ["M7", 30.08, 120.0], ["M7", 35.48, 120.0], ["M7", 40.88, 120.0], ["M7", 46.28, 120.0], ["M7", 51.68, 120.0], ["M7", 57.08, 120.0], ["M7", 62.48, 120.0], ["M7", 67.88, 120.0], ["M7", 73.28, 120.0], ["M7", 78.68, 120.0], ["M7", 84.08, 120.0], ["M7", 89.48, 120.0], ["M7", 94.88, 120.0], ["M7", 100.28, 120.0], ["M7", 105.68, 120.0],
  ["M7", 3.08, 140.0], ["M7", 8.48, 140.0], ["M7", 13.88, 140.0], ["M7", 19.28, 140.0], ["M7", 24.68, 140.0], ["M7", 30.08, 140.0], ["M7", 35.48, 140.0], ["M7", 40.88, 140.0], ["M7", 46.28, 140.0], ["M7", 51.68, 140.0], ["M7", 57.08, 140.0], ["M7", 62.48, 140.0], ["M7", 67.88, 140.0], ["M7", 73.28, 140.0], ["M7", 78.68, 140.0], ["M7", 84.08, 140.0], ["M7", 89.48, 140.0], ["M7", 94.88, 140.0], ["M7", 100.28, 140.0], ["M7", 105.68, 140.0],
]

# ECO 2
# The ECO is an edit of release 1.3's routed netlist on its spare cells, with
# its new wires on M1 to M4.
[frozen]
start = "build/bse/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "ECO 2 is a metal-only change on release 1.3's database: the base layers, placement and fill stay as they are, and M5 to M7 with every via layer that reaches them (V4 to V7) are held, so that only the masks from M1 to M4 change"

# Targets of the ECO. The spare cells are already placed, so no cell is added,
# removed, moved or resized; a gate whose function goes away stays in place.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most 1% of the block's signal nets: global route routed 62,561 in run
# r17, the first run with the spare groups
[[goal]]
figure = "nets_rerouted"
max = 625
