# Steps added to the stock flow

SHELL := /bin/bash

# synthesis with the stock flow's variables
.PHONY: do-synthesis
do-synthesis:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(RESULTS_DIR)/1_synth.odb
	$(SYNTH_EXE) --version > $(LOG_DIR)/1_2_yosys.log
	set -o pipefail; $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE) 2>&1 | tee -a $(LOG_DIR)/1_2_yosys.log
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# a script of our own in the place-and-route tool, failing with it
.PHONY: run-tool
run-tool:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(RUN_SCRIPT) 2>&1 | tee $(LOG_DIR)/$(basename $(notdir $(RUN_SCRIPT)))$(RUN_LOG_SUFFIX).log
