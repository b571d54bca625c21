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
    davos_ctr-sources davos_ctr-def davos_ctr-picture davos_ctr-density davos_ctr-density-test davos_ctr-antenna davos_ctr-antenna-test davos_ctr-flat-timing davos_ctr-flat-timing-150 davos_ctr-clock davos_ctr-clock-judge-test davos_ctr-clock-slew davos_ctr-census davos_ctr-fourstate \
    davos_ctr-cfg-reset-reach davos_ctr-cfg-reset-reach-150 davos_ctr-clock-slew-150 davos_ctr-reset-skew \
    davos_ctr-reset-skew-150 davos_ctr-reset-skew-test davos_ctr-reset-bypass \
    davos_ctr-reset-bypass-test davos_ctr-clean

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

# The final GDS is the merged one with Activ and GatPoly fill added beside the cells, which the flow's fill leaves out,
# fill in the margin along the notch edges, and the die outline on prBoundary, read from the database by query.
davos_ctr-finish: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) finish
	OUTLINE_ODB=$(TOP_RESULTS)/6_final.odb OUTLINE_FILE=$(TOP_RESULTS)/die_outline.txt \
	    $(PNR_EXE) -exit scripts/die_outline.tcl
	python3 flow/davos_ctr/fill.py $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_2_fill.gds davos_ctr \
	    "$$(cat $(TOP_RESULTS)/die_outline.txt)"
	python3 scripts/draw_boundary.py $(TOP_RESULTS)/6_2_fill.gds $(TOP_RESULTS)/6_final.gds davos_ctr \
	    $(TOP_RESULTS)/die_outline.txt

# supply sources of the sign-off configuration, from the floorplan's taps
davos_ctr-sources:
	python3 scripts/power_sources.py $(TOP_REPORTS)/supply_taps.txt

# final layout as DEF for sign-off, which reads no database of the router's, with the sources checked
davos_ctr-def:
	python3 scripts/power_sources.py --check $(TOP_REPORTS)/supply_taps.txt
	rm -f $(TOP_WORK)/final.def
	ODB_FILE=$(TOP_RESULTS)/6_final.odb DEF_FILE=$(TOP_WORK)/final.def \
	    $(TOP_FLOW) run-tool RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_SUFFIX=_final

# picture of the final top
davos_ctr-picture: davos_ctr-def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_WORK)/final.def PICTURE_FILE=$(TOP_WORK)/davos_ctr.png \
	    PICTURE_RESOLUTION=4 $(TOP_FLOW) run-tool OPENROAD_EXE=$(VIEWER_EXE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_SUFFIX=_final

# densities of the final GDS in the kit's windows that cross the die outline, over their part inside it
davos_ctr-density:
	python3 scripts/check_density.py $(TOP_RESULTS)/6_final.gds davos_ctr 4

# the density check on a block whose fill reaches the notch edge and on one whose fill stops short of it
davos_ctr-density-test:
	python3 scripts/check_density.py tests/cases/density/good.gds density_case 2
	if python3 scripts/check_density.py tests/cases/density/bad.gds density_case 2; then \
	    echo "DENSITY: the empty notch margin passed, so the check is broken"; exit 1; \
	else \
	    echo "DENSITY: the empty notch margin failed as it must"; \
	fi

# strict antenna check of the final GDS, and of the check itself on one case that breaks the rule and one that keeps it
davos_ctr-antenna:
	scripts/check_antenna.sh $(TOP_RESULTS)/6_final.gds davos_ctr $(TOP_WORK)/antenna

davos_ctr-antenna-test:
	scripts/check_antenna.sh tests/cases/antenna/short.gds antenna_case $(BUILD_DIR)/antenna_test/short
	if scripts/check_antenna.sh tests/cases/antenna/long.gds antenna_case $(BUILD_DIR)/antenna_test/long; then \
	    echo "ANTENNA: the long wire passed, so the check is broken"; exit 1; \
	else \
	    echo "ANTENNA: the long wire failed as it must"; \
	fi


# placed cells of the final top by class, beside the synthesized count
TOP_CENSUS ?= $(TOP_WORK)/census.txt
davos_ctr-census:
	CENSUS_LEVEL=davos_ctr CENSUS_ODB=$(TOP_RESULTS)/6_final.odb CENSUS_SYNTH=$(TOP_RESULTS)/1_2_yosys.v \
	    CENSUS_OUT=$(TOP_CENSUS) $(PNR_EXE) -exit scripts/census.tcl

# no control output unknown after the minimum resets: RTL, synthesized engines, and the top's layout with the engine's
davos_ctr-fourstate:
	FOURSTATE_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FOURSTATE_ENGINE_NETLIST=$(ENGINE_RESULTS)/6_final.v \
	    bash tools/fourstate.sh $(TOP_WORK)/fourstate $(wildcard $(ENGINE_RESULTS)/1_2_yosys.v)

davos_ctr-clean:
	rm -rf $(TOP_WORK)

# flat timing and clock of both levels, from their sign-off runs' netlists and parasitics
# The port budgets are given against the top's own reference: the clock pin of the top-level register nearest the
# mean arrival of the top's registers, as the top's sign-off run picks it. The flat run reads the plain SDC of each
# mode written from that run, so that the engines' registers do not move the reference.
FLAT_DIR ?= $(BUILD_DIR)/flat
TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/davos_ctr
FLAT_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
davos_ctr-flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; for mode in func bist; do \
	    FLOW_HOME=$(FLOW_HOME) SDC_VIEW_STEP=write SDC_VIEW_LEVEL=davos_ctr SDC_VIEW_MODE=$$mode \
	        SDC_VIEW_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v SDC_VIEW_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	        SDC_VIEW_ENGINE_LIB=$(TOP_ENGINE_VIEWS)/ctr_engine_slow.lib SDC_VIEW_FILE=$(FLAT_DIR)/davos_ctr_$$mode.sdc \
	        SDC_VIEW_RECORD=$(FLAT_DIR)/davos_ctr_$$mode.slack SDC_VIEW_COMMIT=flat \
	        $(PNR_EXE) -exit -threads 4 scripts/write_sdc_views.tcl > $(FLAT_DIR)/sdc_$$mode.log 2>&1 || \
	        { grep -E '^SDC:|rror' $(FLAT_DIR)/sdc_$$mode.log; exit 1; }; \
	    grep '^SDC:' $(FLAT_DIR)/sdc_$$mode.log; \
	    for corner in slow fast; do \
	        FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_DIR=$(FLAT_TOP_SIGNOFF) \
	        FLAT_SDC=$(FLAT_DIR)/davos_ctr_$$mode.sdc FLAT_REPORT_DIR=$(FLAT_DIR) \
	        $(PNR_EXE) -exit -threads 4 scripts/flat_timing.tcl || status=1; \
	    done; \
	done; exit $$status

# the same at the 150 MHz grade, from that grade's sign-off run
davos_ctr-flat-timing-150:
	$(MAKE) --no-print-directory davos_ctr-flat-timing CORE_PERIOD=$(GRADE_150_PERIOD) FLAT_DIR=$(BUILD_DIR)/flat-150 \
	    FLAT_TOP_SIGNOFF=$(BUILD_DIR)/signoff/davos_ctr-150

davos_ctr-clock:
	status=0; for corner in slow fast; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=$$corner $(PNR_EXE) -exit -threads 4 scripts/measure_clock.tcl || status=1; \
	done; exit $$status

# the judge of the flow's clock trim (clock_balance.tcl), on figures that miss the targets and on figures that meet them
davos_ctr-clock-judge-test:
	tclsh tests/cases/clock_trim/judge.tcl

# clock-tree slew of the top's sign-off run in every mode and corner, with the engines' clock pins among its sinks
davos_ctr-clock-slew:
	status=0; for mode in func shift bist; do for corner in slow typ fast; do \
	    FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_LEVEL=davos_ctr CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
	    CLOCK_SLEW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) $(PNR_EXE) -exit -threads 4 scripts/check_clock_slew.tcl || status=1; \
	done; done; exit $$status

# The configuration reset's fall is sampled by the first stage of u_cfg_reset_sync, and its output clears the
# configuration words within the next cycle: time both on the top's layout at each grade.
davos_ctr-cfg-reset-reach:
	CFG_RESET_TOP_DIR=$(TOP_SIGNOFF) CFG_RESET_ENGINE_DIR=$(TOP_ENGINE_VIEWS) CFG_RESET_DIR=$(TOP_WORK)/cfg_reset_reach \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -threads 4 scripts/cfg_reset_reach.tcl

davos_ctr-cfg-reset-reach-150:
	CFG_RESET_TOP_DIR=$(BUILD_DIR)/signoff/davos_ctr-150 CFG_RESET_ENGINE_DIR=$(TOP_ENGINE_VIEWS) \
	    CFG_RESET_DIR=$(TOP_WORK)/cfg_reset_reach_150 CORE_PERIOD=$(GRADE_150_PERIOD) \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -threads 4 scripts/cfg_reset_reach.tcl

# clock-tree slew of the 150 MHz grade's sign-off run
davos_ctr-clock-slew-150:
	CLOCK_SLEW_RUN_DIR=$(BUILD_DIR)/signoff/davos_ctr-150 CLOCK_SLEW_REPORT_DIR=$(BUILD_DIR)/clock_slew_150 \
	    $(MAKE) --no-print-directory davos_ctr-clock-slew CORE_PERIOD=$(GRADE_150_PERIOD)

# Time the core reset's release at the top's synchronizer against each engine's, flat, at both corners: an engine
# may take it at most two clk edges after the top, or the first frame-start message is lost.
RESET_SKEW_DIR ?= $(BUILD_DIR)/reset_skew
davos_ctr-reset-skew:
	status=0; for corner in slow fast; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_TOP_DIR=$(TOP_SIGNOFF) \
	    RESET_SKEW_REPORT=$(RESET_SKEW_DIR)/$$corner.txt $(PNR_EXE) -exit -threads 4 scripts/core_reset_skew.tcl || status=1; \
	done; exit $$status

davos_ctr-reset-skew-150:
	$(MAKE) --no-print-directory davos_ctr-reset-skew CORE_PERIOD=$(GRADE_150_PERIOD) \
	    TOP_SIGNOFF=$(BUILD_DIR)/signoff/davos_ctr-150 RESET_SKEW_DIR=$(BUILD_DIR)/reset_skew_150

# The same check on a tree whose branch into engine 3 is two periods late must fail on that engine's margin.
davos_ctr-reset-skew-test:
	mkdir -p $(RESET_SKEW_DIR)
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_DIR=$(TOP_SIGNOFF) \
	    RESET_SKEW_CASE=tests/cases/reset_skew/late_engine.tcl RESET_SKEW_REPORT=$(RESET_SKEW_DIR)/late_engine.txt \
	    $(PNR_EXE) -exit -threads 4 scripts/core_reset_skew.tcl > $(RESET_SKEW_DIR)/late_engine.log 2>&1; \
	    grep '^RESET_SKEW' $(RESET_SKEW_DIR)/late_engine.log; \
	    grep -q 'RESET_SKEW: FAIL .*more than 2 edges after the top' $(RESET_SKEW_DIR)/late_engine.log || \
	    { echo "RESET_SKEW: the late branch did not fail on its margin, so the check is broken"; exit 1; }
	@echo "RESET_SKEW: the late branch failed as it must"

# Time the test-mode reset bypass, flat, at both corners: the shift mode's clocks and bounds with scan enable at 0
# and the resets free. The mode's clocks do not depend on the speed grade.
RESET_BYPASS_DIR ?= $(BUILD_DIR)/reset_bypass
davos_ctr-reset-bypass:
	status=0; for corner in slow fast; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=shift FLAT_CORNER=$$corner FLAT_TOP_DIR=$(TOP_SIGNOFF) \
	    RESET_BYPASS_REPORT=$(RESET_BYPASS_DIR)/$$corner.txt $(PNR_EXE) -exit -threads 4 scripts/reset_bypass.tcl || status=1; \
	done; exit $$status

# The same check with every reset bound cut to 2 ns must fail on its slack.
davos_ctr-reset-bypass-test:
	mkdir -p $(RESET_BYPASS_DIR)
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=shift FLAT_CORNER=slow FLAT_TOP_DIR=$(TOP_SIGNOFF) RESET_BYPASS_BOUND_SCALE=0.05 \
	    RESET_BYPASS_REPORT=$(RESET_BYPASS_DIR)/short_bound.txt $(PNR_EXE) -exit -threads 4 scripts/reset_bypass.tcl \
	    > $(RESET_BYPASS_DIR)/short_bound.log 2>&1; \
	    grep '^RESET_BYPASS' $(RESET_BYPASS_DIR)/short_bound.log; \
	    grep -q 'RESET_BYPASS: FAIL .*worst slack -' $(RESET_BYPASS_DIR)/short_bound.log || \
	    { echo "RESET_BYPASS: 2 ns bounds did not fail on their slack, so the check is broken"; exit 1; }
	@echo "RESET_BYPASS: 2 ns bounds failed as they must"
