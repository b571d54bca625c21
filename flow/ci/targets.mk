# CI targets

CI_WORK ?= $(BUILD_DIR)/ci

.PHONY: ci-sequence equivalence-engine fourstate ci-top-netlist

# the whole CI sequence, run by make ci
CI_TARGETS += ci-sequence

ci-sequence:
	bash scripts/ci.sh

# placed engine against its RTL, scan held off
equivalence-engine:
	bash tools/eqcheck.sh $(ENGINE_RESULTS) $(CI_WORK)/equivalence-engine placed

# no control output unknown after the minimum resets, RTL and synthesized engines
fourstate:
	bash tools/fourstate.sh $(CI_WORK)/fourstate $(wildcard $(ENGINE_RESULTS)/1_2_yosys.v)

# where the top's synthesis writes its netlist
ci-top-netlist:
	@echo $(TOP_RESULTS)/1_2_yosys.v

# The frame dispatch's registered symbol counts against release 1.3.1's counts, by k-induction: every port and
# every context's count must agree. A copy whose counts restart on the clear of the same cycle, while the
# transfer stays registered, must fail.
FRAME_PROOF_DIR ?= $(BUILD_DIR)/frame_dispatch_proof
FRAME_PROOF_FILES = rtl/ctr_pkg.sv rtl/ctr_frame_dispatch.sv tests/fixtures/frame_dispatch/ctr_frame_dispatch_r131.sv \
    tests/cases/frame_dispatch/equiv.sv tests/cases/frame_dispatch/equiv.sby

.PHONY: frame-dispatch-proof
frame-dispatch-proof:
	rm -rf $(FRAME_PROOF_DIR)
	mkdir -p $(FRAME_PROOF_DIR)/design $(FRAME_PROOF_DIR)/unregistered_clear
	cp $(FRAME_PROOF_FILES) $(FRAME_PROOF_DIR)/design/
	cp $(FRAME_PROOF_FILES) $(FRAME_PROOF_DIR)/unregistered_clear/
	python3 tests/cases/frame_dispatch/unregister_clear.py $(FRAME_PROOF_DIR)/unregistered_clear/ctr_frame_dispatch.sv
	cd $(FRAME_PROOF_DIR)/design && timeout 600 sby -f equiv.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	grep -q 'DONE (PASS' $(FRAME_PROOF_DIR)/design/sby.log
	@echo "frame-dispatch-proof: the registered counts equal release 1.3.1's (k-induction passed)"
	cd $(FRAME_PROOF_DIR)/unregistered_clear && timeout 600 sby -f equiv.sby > sby.log 2>&1; \
	    grep -q 'DONE (FAIL' sby.log || { tail -n 20 sby.log; echo "frame-dispatch-proof: the bad copy was not caught"; exit 1; }
	grep 'failed assertion' $(FRAME_PROOF_DIR)/unregistered_clear/sby.log
	@echo "frame-dispatch-proof: the copy with an unregistered clear fails, as it must"
