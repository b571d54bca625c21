# Kit DRC where the top meets the engines: the kit's main and maximal decks on cuts of the final GDS across each
# engine's edges and over each engine on the top's routing layers (scripts/cut_drc.py). The engine's memories are the
# kit's and are taken as black boxes, as the engine's own sign-off takes them. The check must pass on a small case
# whose top keeps its distances to the partition, and fail on one whose fill and wire come too close and on one whose
# fill lies inside the partition.

CUT_DRC_JOBS ?= 8
CUT_DRC_DIR ?= $(TOP_WORK)/cut_drc
CUT_DRC_OPTIONS = --partition ctr_engine --black-box RM_IHPSG13_2P_256x32_c2_bm_bist \
    --black-box RM_IHPSG13_1P_64x64_c2_bm_bist
CUT_DRC_CASES = tests/cases/cut_drc
CUT_DRC_TEST_DIR = $(BUILD_DIR)/cut_drc_test

.PHONY: davos_ctr-cut-drc davos_ctr-cut-drc-test

davos_ctr-cut-drc:
	python3 scripts/cut_drc.py $(TOP_RESULTS)/6_final.gds davos_ctr $(CUT_DRC_DIR) $(CUT_DRC_OPTIONS) --jobs $(CUT_DRC_JOBS)

davos_ctr-cut-drc-test:
	mkdir -p $(CUT_DRC_TEST_DIR)
	for case in clean close stray; do \
	    python3 $(CUT_DRC_CASES)/make_case.py $$case $(CUT_DRC_TEST_DIR)/$$case.gds || exit 1; \
	done
	python3 scripts/cut_drc.py $(CUT_DRC_TEST_DIR)/clean.gds case_top $(CUT_DRC_TEST_DIR)/clean --partition case_part --jobs 4
	@for case in close stray; do \
	    if python3 scripts/cut_drc.py $(CUT_DRC_TEST_DIR)/$$case.gds case_top $(CUT_DRC_TEST_DIR)/$$case \
	        --partition case_part --jobs 4; then \
	        echo "cut DRC: the $$case case passed, so the check is broken"; exit 1; \
	    fi; \
	    echo "cut DRC: the $$case case fails, as it must"; \
	done
