# ctr_engine sign-off configuration shared by both speed grades: the layout, memories, crossings and port budgets.
# signoff/ctr_engine.toml (137.5 MHz) and signoff/ctr_engine_150.toml (150 MHz) include it.
patience = 4

[files]
synth = "build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/1_2_yosys.v"
def = "build/ctr_engine/final.def"
gds = "build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/6_final.gds"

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
