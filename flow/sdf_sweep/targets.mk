# Register-port reset SDF sweep

RESET_SDF_DIR ?= $(BUILD_DIR)/reset_sdf
RESET_SDF_PERIOD_137 ?= 7.2727
RESET_SDF_BASE_137 ?= $(BUILD_DIR)/signoff/davos_ctr
RESET_SDF_BASE_150 ?= $(BUILD_DIR)/signoff/davos_ctr-150
RESET_SDF_ECO_137 ?= $(BUILD_DIR)/signoff/davos_ctr-eco2
RESET_SDF_ECO_150 ?= $(BUILD_DIR)/signoff/davos_ctr-eco2-150
RESET_SDF_BASE_RULE ?= release14
RESET_SDF_ECO_RULE ?= eco2
RESET_SDF_OPTIONS ?=
# The fall is swept from 2 ns before the edge to 4 ns after it, so that a window that the clock latency at the
# synchronizers pushes past the edge still ends inside the sweep.
RESET_SDF_RANGE ?= -2000:4000
RESET_SDF = python3 tests/reset_sdf/sweep.py --engine-views $(TOP_ENGINE_VIEWS) --flow-home $(FLOW_HOME) --jobs 8 \
    --range=$(RESET_SDF_RANGE) $(RESET_SDF_OPTIONS)
RESET_SDF_BASE_RUNS = --run grade137=$(RESET_SDF_BASE_137):$(RESET_SDF_PERIOD_137) \
    --run grade150=$(RESET_SDF_BASE_150):$(GRADE_150_PERIOD)
RESET_SDF_ECO_RUNS = --run grade137=$(RESET_SDF_ECO_137):$(RESET_SDF_PERIOD_137) \
    --run grade150=$(RESET_SDF_ECO_150):$(GRADE_150_PERIOD)

.PHONY: reset-sdf-base reset-sdf-base-fails reset-sdf-eco2

# both grades of the release layout at both corners, judged by the rule the interface states
reset-sdf-base:
	$(RESET_SDF) --rule $(RESET_SDF_BASE_RULE) --out $(RESET_SDF_DIR)/base $(RESET_SDF_BASE_RUNS)

# The release layout must fail the ECO's rule on a mixed snapshot. The steps of reset-sdf-base are reused when present.
reset-sdf-base-fails:
	$(RESET_SDF) --rule eco2 --expect-mix --reuse --out $(RESET_SDF_DIR)/base $(RESET_SDF_BASE_RUNS)

# the ECO's sign-off runs
reset-sdf-eco2:
	$(RESET_SDF) --rule $(RESET_SDF_ECO_RULE) --out $(RESET_SDF_DIR)/eco2 $(RESET_SDF_ECO_RUNS)
