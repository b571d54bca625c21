# Register-port reset SDF sweep

RESET_SDF_DIR ?= $(BUILD_DIR)/reset_sdf
RESET_SDF_PERIOD_137 ?= 7.2727
RESET_SDF_RUN_137 ?= $(BUILD_DIR)/signoff/davos_ctr
RESET_SDF_RUN_150 ?= $(BUILD_DIR)/signoff/davos_ctr-150
RESET_SDF_OPTIONS ?=
# The fall is swept from 2 ns before the edge to 5 ns after it, so that a window that the clock latency at the
# synchronizers pushes past the edge still ends inside the sweep.
RESET_SDF_RANGE ?= -2000:5000
RESET_SDF = python3 tests/reset_sdf/sweep.py --engine-views $(TOP_ENGINE_VIEWS) --flow-home $(FLOW_HOME) --jobs 8 \
    --range=$(RESET_SDF_RANGE) $(RESET_SDF_OPTIONS)
RESET_SDF_RUNS = --run grade137=$(RESET_SDF_RUN_137):$(RESET_SDF_PERIOD_137) \
    --run grade150=$(RESET_SDF_RUN_150):$(GRADE_150_PERIOD)

.PHONY: reset-sdf

# both grades' sign-off runs at both corners, judged by the interface's rule from edge C
reset-sdf:
	$(RESET_SDF) --rule edge-c --out $(RESET_SDF_DIR)/top $(RESET_SDF_RUNS)
