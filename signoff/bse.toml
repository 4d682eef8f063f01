include = "signoff/bse.limits.toml"
design = "design.json"

[files]
synth = "build/bse/1_synth.v"
odb = "build/bse/6_final.odb"
gds = "build/bse/6_final.gds"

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
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis, so the synthesized netlist leaves scan_in unread and scan_out tied low"
