# davos_ctr sign-off configuration of ECO 2, 150 MHz grade (6.6667 ns core clock) of the same layout
include = ["signoff/davos_ctr.limits.toml", "signoff/davos_ctr_eco2.common.toml"]
name = "davos_ctr-eco2-150"
design = "build/designs/davos_ctr_eco2_150.json"

# modes at the grade's core clock period (CORE_PERIOD, which the constraints read)
[[mode]]
name = "func"
sdc = ["constraints/davos_ctr/func.sdc"]
vars = { TOP_SDC_DIR = "constraints/davos_ctr", CORE_PERIOD = "6.6667" }

[[mode]]
name = "shift"
sdc = ["constraints/davos_ctr/shift.sdc"]
vars = { TOP_SDC_DIR = "constraints/davos_ctr", CORE_PERIOD = "6.6667" }

[[mode]]
name = "bist"
sdc = ["constraints/davos_ctr/bist.sdc"]
vars = { TOP_SDC_DIR = "constraints/davos_ctr", CORE_PERIOD = "6.6667" }

# the hardened partition, from its own run
[[macro]]
name = "ctr_engine"
lef = "build/ctr_engine/views/ctr_engine.lef"
gds = "build/ctr_engine/views/ctr_engine.gds"
lib = { slow = "build/ctr_engine/views/ctr_engine_slow.lib", typical = "build/ctr_engine/views/ctr_engine_typ.lib", fast = "build/ctr_engine/views/ctr_engine_fast.lib" }
report = "build/signoff/ctr_engine-150/report.json"

# peak-workload power of release 1.3
[[goal]]
figure = "power_mw"
max = 173.0

# the 150 MHz grade's core clock
[[goal]]
figure = "period_ns"
max = 6.6667

# the peak workload's symbol rate at 150 MHz: 4 x 66.55 Msym/s
[[goal]]
figure = "bench_symbol_rate_msps"
min = 266.2
