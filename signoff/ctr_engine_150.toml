# ctr_engine sign-off configuration, 150 MHz grade (6.6667 ns core clock) of the same layout
include = ["signoff/ctr_engine.limits.toml", "signoff/ctr_engine.common.toml"]
name = "ctr_engine-150"
design = "build/designs/ctr_engine_150.json"

# modes share one constraint file, which branches on SIGNOFF_MODE and takes the grade's core clock period (CORE_PERIOD)
[[mode]]
name = "func"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]
vars = { CORE_PERIOD = "6.6667" }

[[mode]]
name = "shift"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]
vars = { CORE_PERIOD = "6.6667" }

[[mode]]
name = "bist"
sdc = ["constraints/ctr_engine/ctr_engine.sdc"]
vars = { CORE_PERIOD = "6.6667" }

# peak-workload power of release 1.3
[[goal]]
figure = "power_mw"
max = 37.3

# the 150 MHz grade's core clock
[[goal]]
figure = "period_ns"
max = 6.6667

# the peak workload's symbol rate at 150 MHz
[[goal]]
figure = "bench_symbol_rate_msps"
min = 66.55
