# davos_ctr sign-off configuration of ECO 2, 137.5 MHz grade (7.2727 ns core clock)
include = ["signoff/davos_ctr.limits.toml", "signoff/davos_ctr_eco2.common.toml"]
name = "davos_ctr-eco2"
design = "designs/davos_ctr_eco2.json"

# modes at the grade's core clock period (CORE_PERIOD, which the constraints read)
[[mode]]
name = "func"
sdc = ["constraints/davos_ctr/func.sdc"]
vars = { TOP_SDC_DIR = "constraints/davos_ctr", CORE_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/davos_ctr/shift.sdc"]
vars = { TOP_SDC_DIR = "constraints/davos_ctr", CORE_PERIOD = "7.2727" }

[[mode]]
name = "bist"
sdc = ["constraints/davos_ctr/bist.sdc"]
vars = { TOP_SDC_DIR = "constraints/davos_ctr", CORE_PERIOD = "7.2727" }

# the hardened partition, from its own run
[[macro]]
name = "ctr_engine"
lef = "build/ctr_engine/views/ctr_engine.lef"
gds = "build/ctr_engine/views/ctr_engine.gds"
lib = { slow = "build/ctr_engine/views/ctr_engine_slow.lib", typical = "build/ctr_engine/views/ctr_engine_typ.lib", fast = "build/ctr_engine/views/ctr_engine_fast.lib" }
report = "build/signoff/ctr_engine/report.json"

# peak-workload power of release 1.3, 90% of release 1.2's 192.2 mW
[[goal]]
figure = "power_mw"
max = 173.0

# the peak workload's symbol rate within 1% of release 1.2's 251.62 Msym/s
[[goal]]
figure = "bench_symbol_rate_msps"
min = 249.10
max = 254.14
