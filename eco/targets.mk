# ECO 2: the configuration words clear at a clk edge, on the routed top of release 1.4

ECO2_WORK = $(BUILD_DIR)/eco2
ECO2_RTL = $(ECO2_WORK)/rtl
ECO2_TB = $(ECO2_WORK)/tb
ECO2_RESULTS = $(TOP_WORK)/results/$(PLATFORM_NAME)/davos_ctr/eco2
ECO2_REPORTS = $(TOP_WORK)/reports/$(PLATFORM_NAME)/davos_ctr/eco2
ECO2_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco2
ECO2_DEF = $(TOP_WORK)/eco2_final.def
# the top's own units, as flow/davos_ctr/config.mk lists them
ECO2_UNITS = ctr_pkg ctr_sync ctr_clock_gate ctr_lane_dispatch ctr_frame_dispatch ctr_symbol_arbiter \
    ctr_reg_port ctr_regfile ctr_stats ctr_mbist ctr_tap davos_ctr
ECO2_SIGNOFF = $(BUILD_DIR)/signoff/davos_ctr-eco2
ECO2_SIGNOFF_150 = $(BUILD_DIR)/signoff/davos_ctr-eco2-150
ECO2_DESIGN_150 = $(BUILD_DIR)/designs/davos_ctr_eco2_150.json

.PHONY: eco2-rtl eco2-tb eco2-designs eco2-synth eco2-route eco2-finish eco2-def eco2-picture eco2

# Patch a copy of a frozen folder, and replace the copy only when its content changes.
define eco2_copy
	rm -rf $(ECO2_WORK)/patch_$(1)
	mkdir -p $(ECO2_WORK)/patch_$(1)
	cp -r $(1) $(ECO2_WORK)/patch_$(1)/$(1)
	patch --no-backup-if-mismatch -d $(ECO2_WORK)/patch_$(1) -p1 < $(2)
	if diff -r -q $(ECO2_WORK)/patch_$(1)/$(1) $(3) > /dev/null 2>&1; then \
	    echo "ECO2: the patched copy in $(3) is up to date"; \
	else \
	    rm -rf $(3) && mv $(ECO2_WORK)/patch_$(1)/$(1) $(3) && echo "ECO2: patched copy in $(3)"; \
	fi
	rm -rf $(ECO2_WORK)/patch_$(1)
endef

eco2-rtl:
	$(call eco2_copy,rtl,eco/eco2_rtl.patch,$(ECO2_RTL))

eco2-tb:
	$(call eco2_copy,tb,eco/eco2_bench.patch,$(ECO2_TB))

# the ECO's design description at the 150 MHz grade
eco2-designs: eco2-rtl eco2-tb $(ECO2_DESIGN_150)

$(ECO2_DESIGN_150): designs/davos_ctr_eco2.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_150_PERIOD) $@

# the patched top, synthesized as the frozen one was, for equivalence with the ECO's layout
eco2-synth: eco2-rtl
	$(ECO2_FLOW) do-synthesis VERILOG_FILES="$(foreach unit,$(ECO2_UNITS),$(ECO2_RTL)/$(unit).sv)"

# rewire the routed database of release 1.4, then fill and stream it as the frozen flow does
eco2-route:
	test -f $(TOP_RESULTS)/5_route.odb || { echo "ECO2: no routed database of the frozen top"; exit 1; }
	ECO_START_DIR=$(TOP_RESULTS) $(ECO2_FLOW) run-tool RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl

eco2-finish:
	test -f $(ECO2_RESULTS)/5_route.odb || { echo "ECO2: run make eco2-route first"; exit 1; }
	$(ECO2_FLOW) do-finish
	$(ECO2_FLOW) do-gds
	OUTLINE_ODB=$(ECO2_RESULTS)/6_final.odb OUTLINE_FILE=$(ECO2_RESULTS)/die_outline.txt \
	    $(PNR_EXE) -exit scripts/die_outline.tcl
	python3 flow/davos_ctr/fill.py $(ECO2_RESULTS)/6_1_merged.gds $(ECO2_RESULTS)/6_2_fill.gds davos_ctr \
	    "$$(cat $(ECO2_RESULTS)/die_outline.txt)"
	python3 scripts/draw_boundary.py $(ECO2_RESULTS)/6_2_fill.gds $(ECO2_RESULTS)/6_final.gds davos_ctr \
	    $(ECO2_RESULTS)/die_outline.txt

eco2-def:
	python3 scripts/power_sources.py --check $(TOP_REPORTS)/supply_taps.txt
	rm -f $(ECO2_DEF)
	ODB_FILE=$(ECO2_RESULTS)/6_final.odb DEF_FILE=$(ECO2_DEF) \
	    $(ECO2_FLOW) run-tool RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_SUFFIX=_final

eco2-picture: eco2-def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_DEF) PICTURE_FILE=$(TOP_WORK)/davos_ctr_eco2.png \
	    PICTURE_RESOLUTION=4 $(ECO2_FLOW) run-tool OPENROAD_EXE=$(VIEWER_EXE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_SUFFIX=_final

# the whole ECO from the frozen top's routed database
eco2: eco2-designs eco2-synth eco2-route eco2-finish eco2-def

# own checks on the ECO's layout, as make signoff runs them on the frozen one
.PHONY: eco2-clock-slew eco2-clock-slew-150 eco2-flat-timing eco2-flat-timing-150 eco2-clock eco2-census \
    eco2-scan-flush eco2-fourstate eco2-density eco2-antenna eco2-reset-reach eco2-reset-reach-150 eco2-reset-reach-test

eco2-clock-slew:
	CLOCK_SLEW_RUN_DIR=$(ECO2_SIGNOFF) CLOCK_SLEW_REPORT_DIR=$(ECO2_WORK)/clock_slew \
	    $(MAKE) --no-print-directory davos_ctr-clock-slew

eco2-clock-slew-150:
	CLOCK_SLEW_RUN_DIR=$(ECO2_SIGNOFF_150) CLOCK_SLEW_REPORT_DIR=$(ECO2_WORK)/clock_slew_150 \
	    $(MAKE) --no-print-directory davos_ctr-clock-slew CORE_PERIOD=$(GRADE_150_PERIOD)

eco2-flat-timing:
	$(MAKE) --no-print-directory davos_ctr-flat-timing FLAT_TOP_SIGNOFF=$(ECO2_SIGNOFF) FLAT_DIR=$(ECO2_WORK)/flat

eco2-flat-timing-150:
	$(MAKE) --no-print-directory davos_ctr-flat-timing CORE_PERIOD=$(GRADE_150_PERIOD) \
	    FLAT_TOP_SIGNOFF=$(ECO2_SIGNOFF_150) FLAT_DIR=$(ECO2_WORK)/flat-150

eco2-clock:
	FLAT_TOP_DIR=$(ECO2_SIGNOFF) FLAT_REPORT_DIR=$(ECO2_WORK)/flat $(MAKE) --no-print-directory davos_ctr-clock

eco2-census:
	CENSUS_LEVEL=davos_ctr CENSUS_ODB=$(ECO2_RESULTS)/6_final.odb CENSUS_SYNTH=$(ECO2_RESULTS)/1_2_yosys.v \
	    CENSUS_OUT=$(ECO2_WORK)/census.txt $(PNR_EXE) -exit scripts/census.tcl

eco2-scan-flush:
	bash tools/scanflush.sh --work $(ECO2_WORK)/scan --top-netlist $(ECO2_RESULTS)/6_final.v engine top swapped

eco2-fourstate: eco2-rtl
	FOURSTATE_DESIGN=designs/davos_ctr_eco2.json FOURSTATE_TOP_NETLIST=$(ECO2_RESULTS)/6_final.v \
	    FOURSTATE_ENGINE_NETLIST=$(ENGINE_RESULTS)/6_final.v \
	    bash tools/fourstate.sh $(ECO2_WORK)/fourstate $(wildcard $(ENGINE_RESULTS)/1_2_yosys.v)

eco2-density:
	python3 scripts/check_density.py $(ECO2_RESULTS)/6_final.gds davos_ctr 4

eco2-antenna:
	scripts/check_antenna.sh $(ECO2_RESULTS)/6_final.gds davos_ctr $(ECO2_WORK)/antenna

# The reset's fall is sampled by the synchronizer's first stage, and its output clears the configuration words
# within the next cycle: time both on the ECO's layout at each grade.
eco2-reset-reach:
	CFG_RESET_TOP_DIR=$(ECO2_SIGNOFF) CFG_RESET_ENGINE_DIR=$(TOP_ENGINE_VIEWS) CFG_RESET_DIR=$(ECO2_WORK)/reset_reach \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -threads 4 scripts/cfg_reset_reach.tcl

eco2-reset-reach-150:
	CFG_RESET_TOP_DIR=$(ECO2_SIGNOFF_150) CFG_RESET_ENGINE_DIR=$(TOP_ENGINE_VIEWS) CFG_RESET_DIR=$(ECO2_WORK)/reset_reach_150 \
	    CORE_PERIOD=$(GRADE_150_PERIOD) FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -threads 4 scripts/cfg_reset_reach.tcl

# The same check on release 1.4's layout, whose words clear asynchronously, must fail.
eco2-reset-reach-test:
	if CFG_RESET_TOP_DIR=$(TOP_SIGNOFF) CFG_RESET_ENGINE_DIR=$(TOP_ENGINE_VIEWS) CFG_RESET_DIR=$(ECO2_WORK)/reset_reach_base \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -threads 4 scripts/cfg_reset_reach.tcl; then \
	    echo "CFG_RESET: release 1.4's asynchronous clear passed, so the check is broken"; exit 1; \
	else \
	    echo "CFG_RESET: release 1.4's asynchronous clear failed as it must"; \
	fi

# where the patched top's synthesis writes its netlist
.PHONY: ci-eco2-netlist
ci-eco2-netlist:
	@echo $(ECO2_RESULTS)/1_2_yosys.v
