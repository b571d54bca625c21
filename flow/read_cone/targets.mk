# Read data and acknowledge of the register port at an rst_n fall: no flop in the cone of the read-data register
# may change between clk edges, since the acknowledge loads from the same completion at the same edge. The check
# walks the cone in OpenSTA on the synthesized and the routed netlist of the top, and must fail on a small netlist
# whose completion flop rst_n clears.

READ_CONE_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(TOP_ENGINE_VIEWS)/ctr_engine_slow.lib
READ_CONE_CASES = tests/cases/read_data_cone
read_cone = CONE_NETLIST=$(1) CONE_TOP=$(2) CONE_LIBS="$(3)" $(4) sta -no_init -exit scripts/read_data_cone.tcl

.PHONY: davos_ctr-read-cone davos_ctr-read-cone-synth davos_ctr-read-cone-test

read_cone_netlists = @for netlist in $(1); do \
	    test -f $$netlist || { echo "read-data cone: missing $$netlist"; exit 1; }; \
	    echo "read-data cone: $$netlist"; \
	    $(call read_cone,$$netlist,davos_ctr,$(READ_CONE_LIBS)) || exit 1; \
	done

# the synthesized netlist alone, as CI has it
davos_ctr-read-cone-synth:
	$(call read_cone_netlists,$(TOP_RESULTS)/1_2_yosys.v)

# the synthesized and the routed netlist
davos_ctr-read-cone:
	$(call read_cone_netlists,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.v)

# the tied case must pass and the case whose completion flop rst_n clears must fail
davos_ctr-read-cone-test:
	$(call read_cone,$(READ_CONE_CASES)/cone_tied.v,cone_case,$(word 1,$(READ_CONE_LIBS)),CONE_COUNT=1)
	@if $(call read_cone,$(READ_CONE_CASES)/cone_async.v,cone_case,$(word 1,$(READ_CONE_LIBS)),CONE_COUNT=1); then \
	    echo "read-data cone: the case with an asynchronous clear in the cone passed, so the check is broken"; exit 1; \
	fi
	@echo "read-data cone: the case with an asynchronous clear in the cone fails, as it must"
