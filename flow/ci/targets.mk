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
