# RUNBIST result across an rst_n fall, on a copy of the top bench whose BIST runs fail in engine 2

BIST_RESULT_WORK ?= $(BUILD_DIR)/bist_result

.PHONY: davos_ctr-bist-result-rtl davos_ctr-bist-result davos_ctr-bist-result-test

davos_ctr-bist-result-rtl:
	bash tests/bist_result.sh $(BIST_RESULT_WORK)/rtl

# the RTL, then the routed netlists of both levels
davos_ctr-bist-result: davos_ctr-bist-result-rtl
	bash tests/bist_result.sh $(BIST_RESULT_WORK)/final --netlist $(TOP_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.v

# a copy whose RUNBIST result takes the fail flags that rst_n clears must fail
davos_ctr-bist-result-test:
	bash tests/bist_result.sh $(BIST_RESULT_WORK)/bad --expect-fail
