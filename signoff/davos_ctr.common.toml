# davos_ctr sign-off configuration shared by both speed grades: the layout, its power sources, memories,
# exceptions and crossings. signoff/davos_ctr.toml (137.5 MHz) and signoff/davos_ctr_150.toml (150 MHz) include it.
patience = 6

[files]
synth = "build/davos_ctr/results/ihp-sg13g2/davos_ctr/base/1_2_yosys.v"
def = "build/davos_ctr/final.def"
gds = "build/davos_ctr/results/ihp-sg13g2/davos_ctr/base/6_final.gds"

# The die spans 4.8 by 3.4 mm, on which the kit's extra rules take over an hour on one core.
[decks]
extra_rules = false

# The chip's core ring feeds each rail at six taps on TopMetal2, three on the north strap of the west arm and three
# on the south strap. scripts/power_sources.py writes both lines from the floorplan's supply_taps.txt.
[power]
sources.VDD = [["TopMetal2", 389.28, 2.00], ["TopMetal2", 457.28, 2.00], ["TopMetal2", 1094.88, 2.00], ["TopMetal2", 1162.88, 2.00], ["TopMetal2", 2345.92, 2.00], ["TopMetal2", 2413.92, 2.00], ["TopMetal2", 3941.44, 2.00], ["TopMetal2", 4009.44, 2.00], ["TopMetal2", 423.28, 3369.76], ["TopMetal2", 1128.88, 3369.76]]
sources.VSS = [["TopMetal2", 423.28, 2.00], ["TopMetal2", 1128.88, 2.00], ["TopMetal2", 2379.92, 2.00], ["TopMetal2", 3975.44, 2.00], ["TopMetal2", 389.28, 3369.76], ["TopMetal2", 457.28, 3369.76], ["TopMetal2", 1094.88, 3369.76], ["TopMetal2", 1162.88, 3369.76]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# unused port bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]"]
reason = "addresses are byte addresses of 32-bit words, so bits 1 and 0 are ignored, and no register has bits 23 to 21"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine*.rst_n"]
reason = "each engine takes the raw core reset and releases it through its own two-flop synchronizer, which the engine's own crossings check judges"

# The configuration reset's synchronizer samples reg_rst_n as data, so the words clear at a clk edge.
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_cfg_reset_sync.meta"]
modes = ["func", "bist"]
reason = "the register-port reset into the configuration reset's two-flop synchronizer, whose output clears the configuration words just after a clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each clock that the reset serves"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's flops are reset directly from trst_n, as IEEE 1149.1 needs; the host holds tms at 1 while trst_n rises, which keeps the TAP in Test-Logic-Reset through the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_reg_port.done_level", "u_reg_port.request_level", "u_tap.bist_run"]
reason = "levels of the register-port handshake and of RUNBIST, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result"]
to = ["u_tap.result_shift"]
reason = "the fail flags of the last completed run, which change only as done rises and which no reset clears, taken by the TAP only with the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_we", "u_reg_port.held_wdata"]
reason = "held in the register clock while the request level crosses, and taken in the core clock only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
reason = "held in the core clock while the done level crosses back, and taken in the register clock only on the synchronized done"

# ports the specification leaves open, at the budgets the constraints give them
[[timing.port]]
name = "sym*_ready"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp*_ready"
modes = ["func", "bist"]
output_ns = [0.0, 2.9]
load_ff = 10

[[timing.port]]
name = "frm_ready"
modes = ["func", "bist"]
output_ns = [0.0, 3.3]
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "frm_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
