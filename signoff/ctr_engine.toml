# ctr_engine sign-off configuration, 137.5 MHz grade (7.2727 ns core clock)
include = ["signoff/ctr_engine.limits.toml", "signoff/ctr_engine.common.toml"]
design = "designs/ctr_engine.json"

# modes share one constraint file, which branches on SIGNOFF_MODE and takes the grade's core clock period (CORE_PERIOD)
[[mode]]
name = "func"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]
vars = { CORE_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]
vars = { CORE_PERIOD = "7.2727" }

[[mode]]
name = "bist"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]
vars = { CORE_PERIOD = "7.2727" }

# peak-workload power of release 1.3, 90% of release 1.2's 41.5 mW
[[goal]]
figure = "power_mw"
max = 37.3

# the peak workload's symbol rate within 1% of release 1.2's 62.85 Msym/s
[[goal]]
figure = "bench_symbol_rate_msps"
min = 62.22
max = 63.48
