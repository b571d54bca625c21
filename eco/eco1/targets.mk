# ECO 1: the register-port reset of the lane enables, on the routed top of release 1.1

ECO1_WORK = $(BUILD_DIR)/eco1
ECO1_RTL = $(ECO1_WORK)/rtl
ECO1_RESULTS = $(TOP_WORK)/results/$(PLATFORM_NAME)/davos_ctr/eco1
ECO1_REPORTS = $(TOP_WORK)/reports/$(PLATFORM_NAME)/davos_ctr/eco1
ECO1_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco1
# the top's own units, as flow/davos_ctr/config.mk lists them
ECO1_UNITS = ctr_pkg ctr_sync ctr_clock_gate ctr_lane_dispatch ctr_frame_dispatch ctr_symbol_arbiter \
    ctr_reg_port ctr_regfile ctr_stats ctr_mbist ctr_tap davos_ctr
# a buffer of the configuration reset near the synchronizer, the stage it resets and the spare group beside it
ECO1_RESET_NET ?= net7028
ECO1_STAGES ?= meta
ECO1_SPARE_GROUPS ?= 45

.PHONY: eco1-rtl eco1-synth eco1-route eco1-finish eco1-def eco1-picture eco1-fourstate eco1

# The frozen RTL stays in rtl/, and the patch goes on a copy, which is replaced only when its content changes.
eco1-rtl:
	rm -rf $(ECO1_WORK)/patch
	mkdir -p $(ECO1_WORK)/patch
	cp -r rtl $(ECO1_WORK)/patch/rtl
	patch --no-backup-if-mismatch -d $(ECO1_WORK)/patch -p1 < eco/eco1_rtl.patch
	if diff -r -q $(ECO1_WORK)/patch/rtl $(ECO1_RTL) > /dev/null 2>&1; then \
	    echo "ECO1: the patched copy in $(ECO1_RTL) is up to date"; \
	else \
	    rm -rf $(ECO1_RTL) && mv $(ECO1_WORK)/patch/rtl $(ECO1_RTL) && echo "ECO1: patched copy of the RTL in $(ECO1_RTL)"; \
	fi
	rm -rf $(ECO1_WORK)/patch

# the patched top, synthesized as the frozen one was, for equivalence with the ECO's layout
eco1-synth: eco1-rtl
	$(ECO1_FLOW) do-synthesis VERILOG_FILES="$(foreach unit,$(ECO1_UNITS),$(ECO1_RTL)/$(unit).sv)"

# rewire the routed database of release 1.1, then fill and stream it as the frozen flow does
eco1-route:
	test -f $(TOP_RESULTS)/5_route.odb || { echo "ECO1: no routed database of the frozen top"; exit 1; }
	ECO_START_DIR=$(TOP_RESULTS) ECO_RESET_NET=$(ECO1_RESET_NET) ECO_STAGES="$(ECO1_STAGES)" ECO_SPARE_GROUPS="$(ECO1_SPARE_GROUPS)" \
	    $(ECO1_FLOW) run-tool RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl

eco1-finish:
	test -f $(ECO1_RESULTS)/5_route.odb || { echo "ECO1: run make eco1-route first"; exit 1; }
	$(ECO1_FLOW) do-finish
	$(ECO1_FLOW) do-gds
	OUTLINE_ODB=$(ECO1_RESULTS)/6_final.odb OUTLINE_FILE=$(ECO1_RESULTS)/die_outline.txt \
	    $(PNR_EXE) -exit scripts/die_outline.tcl
	python3 flow/davos_ctr/fill.py $(ECO1_RESULTS)/6_1_merged.gds $(ECO1_RESULTS)/6_2_fill.gds davos_ctr \
	    "$$(cat $(ECO1_RESULTS)/die_outline.txt)"
	python3 scripts/draw_boundary.py $(ECO1_RESULTS)/6_2_fill.gds $(ECO1_RESULTS)/6_final.gds davos_ctr \
	    $(ECO1_RESULTS)/die_outline.txt

eco1-def:
	python3 scripts/power_sources.py --check $(TOP_REPORTS)/supply_taps.txt
	rm -f $(TOP_WORK)/eco1_final.def
	ODB_FILE=$(ECO1_RESULTS)/6_final.odb DEF_FILE=$(TOP_WORK)/eco1_final.def \
	    $(ECO1_FLOW) run-tool RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_SUFFIX=_final

eco1-picture: eco1-def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_WORK)/eco1_final.def PICTURE_FILE=$(TOP_WORK)/davos_ctr_eco1.png \
	    PICTURE_RESOLUTION=4 $(ECO1_FLOW) run-tool OPENROAD_EXE=$(VIEWER_EXE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_SUFFIX=_final

# no control output unknown after the minimum resets: patched RTL, and the ECO's layout with the engine's inside
eco1-fourstate: eco1-rtl
	FOURSTATE_DESIGN=designs/davos_ctr_eco1.json FOURSTATE_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v \
	    FOURSTATE_ENGINE_NETLIST=$(ENGINE_RESULTS)/6_final.v \
	    bash tools/fourstate.sh $(ECO1_WORK)/fourstate $(wildcard $(ENGINE_RESULTS)/1_2_yosys.v)

# the whole ECO from the frozen top's routed database
eco1: eco1-synth eco1-route eco1-finish eco1-def

# own checks on the ECO's layout, as make signoff runs them on the frozen one
ECO1_SIGNOFF = $(BUILD_DIR)/signoff/davos_ctr-eco1

.PHONY: eco1-clock-slew eco1-flat-timing eco1-clock eco1-census eco1-scan-flush eco1-density eco1-antenna eco1-reset-reach

eco1-clock-slew:
	CLOCK_SLEW_RUN_DIR=$(ECO1_SIGNOFF) CLOCK_SLEW_REPORT_DIR=$(ECO1_WORK)/clock_slew $(MAKE) --no-print-directory davos_ctr-clock-slew

eco1-flat-timing:
	$(MAKE) --no-print-directory davos_ctr-flat-timing FLAT_TOP_SIGNOFF=$(ECO1_SIGNOFF) FLAT_DIR=$(ECO1_WORK)/flat

eco1-clock:
	FLAT_TOP_DIR=$(ECO1_SIGNOFF) FLAT_REPORT_DIR=$(ECO1_WORK)/flat $(MAKE) --no-print-directory davos_ctr-clock

eco1-census:
	CENSUS_LEVEL=davos_ctr CENSUS_ODB=$(ECO1_RESULTS)/6_final.odb CENSUS_SYNTH=$(ECO1_RESULTS)/1_2_yosys.v \
	    CENSUS_OUT=$(ECO1_WORK)/census.txt $(PNR_EXE) -exit scripts/census.tcl

eco1-scan-flush:
	bash tools/scanflush.sh --work $(ECO1_WORK)/scan --top-netlist $(ECO1_RESULTS)/6_final.v engine top swapped

eco1-density:
	python3 scripts/check_density.py $(ECO1_RESULTS)/6_final.gds davos_ctr 4

eco1-antenna:
	scripts/check_antenna.sh $(ECO1_RESULTS)/6_final.gds davos_ctr $(ECO1_WORK)/antenna

# where the patched top's synthesis writes its netlist
.PHONY: ci-eco1-netlist
ci-eco1-netlist:
	@echo $(ECO1_RESULTS)/1_2_yosys.v

# Time the reach of the reset's fall from the first stage of the lane-enable synchronizer: within a cycle it may
# reach only the output stage, and the window of fall times before an edge in which that stage may take either value
# gives the specification's rule for the second edge after the fall.
eco1-reset-reach:
	RESET_REACH_TOP_DIR=$(ECO1_SIGNOFF) RESET_REACH_DIR=$(ECO1_WORK)/reset_reach \
	    RESET_REACH_SOURCE='u_enable_sync.meta[*]$$_DFF_P_/Q' RESET_REACH_QUEUE='^u_enable_sync\.q' RESET_REACH_DROPS=none \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -threads 4 scripts/reset_reach.tcl
