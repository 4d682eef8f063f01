# Level bse_eco3 (ECO 3 on release 1.4's routed database) keeps the limits of bse.
kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.0              # per rail

[routing]
top_layer = "M7"               # M8 and M9 are the chip's grid

[power.macro_mw]
fakeregfile_32x46 = 1.5
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram7_256x32 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375             # 1,066.6 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["post_*"]
modes = ["func"]
input_ns = [0.0, 0.375]        # the postings decoder abuts
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]        # the NoC port is across the engine row
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]        # rst_n and scan ports
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_docs_per_cycle"
min = 1.0                      # one document per cycle in the sustained workload, after the heap fills

# OUTLINE
# Fixed at RTL freeze: 108.810 x 152.280 um, the core at 56% utilization of the
# synthesized cells and macros, height 1.4 times width.
[[goal]]
figure = "die_area_um2"
max = 16570.0

# POWER
# Release 1.2 recovers power in the same outline at the same clock: at most
# 80% of release 1.1's 57.45 mW at TT on the sustained workload, the macro
# power above included.
[[goal]]
figure = "power_mw"
max = 46.0
