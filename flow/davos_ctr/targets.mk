# davos_ctr targets

TOP_WORK ?= $(BUILD_DIR)/davos_ctr
TOP_CONFIG := $(CURDIR)/flow/davos_ctr/config.mk
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM_NAME)/davos_ctr/base
TOP_REPORTS = $(TOP_WORK)/reports/$(PLATFORM_NAME)/davos_ctr/base
TOP_ENGINE_VIEWS ?= $(BUILD_DIR)/ctr_engine/views
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_EXTRA_MAKEFILE) \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) $(FLOW_TOOLS) \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: davos_ctr-synth davos_ctr-floorplan davos_ctr-place davos_ctr-cts davos_ctr-grt davos_ctr-route davos_ctr-finish \
    davos_ctr-flat-timing davos_ctr-clock davos_ctr-clean

# Synthesis always runs again, and the stages after it follow.
davos_ctr-synth:
	$(TOP_FLOW) do-synthesis

$(TOP_RESULTS)/1_2_yosys.v:
	$(TOP_FLOW) do-synthesis

davos_ctr-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

davos_ctr-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place

davos_ctr-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) cts

davos_ctr-grt: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) grt

davos_ctr-route: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) route

davos_ctr-finish: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) finish

davos_ctr-clean:
	rm -rf $(TOP_WORK)

# flat timing and clock of both levels, from their sign-off runs' netlists and parasitics
davos_ctr-flat-timing:
	status=0; for mode in func bist; do for corner in slow fast; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(PNR_EXE) -exit -threads 4 scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

davos_ctr-clock:
	status=0; for corner in slow fast; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=$$corner $(PNR_EXE) -exit -threads 4 scripts/measure_clock.tcl || status=1; \
	done; exit $$status
