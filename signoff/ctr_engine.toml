# ctr_engine sign-off configuration
include = "signoff/ctr_engine.limits.toml"
design = "designs/ctr_engine.json"
patience = 4

[files]
synth = "build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/1_2_yosys.v"
def = "build/ctr_engine/final.def"
gds = "build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/6_final.gds"

# modes share one constraint file, which branches on SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the engine's own two-flop synchronizer"

# partition port budgets: every functional path between levels runs flop to flop, and each side keeps 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# peak-workload power of release 1.3, 90% of release 1.2's 41.5 mW
[[goal]]
figure = "power_mw"
max = 37.3

# the peak workload's symbol rate within 1% of release 1.2's 62.85 Msym/s
[[goal]]
figure = "bench_symbol_rate_msps"
min = 62.22
max = 63.48
