# Davos-CTR build

.DEFAULT_GOAL := ci

include tools/tools.mk

BUILD_DIR ?= $(CURDIR)/build
PLATFORM_NAME := ihp-sg13g2

# targets of the top-level flow and of CI
-include $(wildcard flow/*/targets.mk)

# continuous integration: each part adds its targets to CI_TARGETS
.PHONY: ci
ci:
	test -n "$(strip $(CI_TARGETS))" || { echo "no CI targets are defined"; exit 1; }
	for target in $(CI_TARGETS); do $(MAKE) $$target || exit 1; done

# design descriptions of the 150 MHz grade, which its sign-off configurations name: the bench then runs at its period
GRADE_150_PERIOD = 6.6667
GRADE_150_DESIGNS = $(BUILD_DIR)/designs/davos_ctr_150.json $(BUILD_DIR)/designs/ctr_engine_150.json

.PHONY: grade-150-designs
grade-150-designs: $(GRADE_150_DESIGNS)

$(BUILD_DIR)/designs/davos_ctr_150.json: design.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_150_PERIOD) $@

$(BUILD_DIR)/designs/ctr_engine_150.json: designs/ctr_engine.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_150_PERIOD) $@

# ctr_engine partition
ENGINE_WORK ?= $(BUILD_DIR)/ctr_engine
ENGINE_CONFIG := $(CURDIR)/flow/ctr_engine/config.mk
ENGINE_RESULTS = $(ENGINE_WORK)/results/$(PLATFORM_NAME)/ctr_engine/base
ENGINE_REPORTS = $(ENGINE_WORK)/reports/$(PLATFORM_NAME)/ctr_engine/base
ENGINE_LOGS = $(ENGINE_WORK)/logs/$(PLATFORM_NAME)/ctr_engine/base
ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_EXTRA_MAKEFILE) \
    DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_WORK) $(FLOW_TOOLS) \
    -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

.PHONY: ctr_engine-synth ctr_engine-floorplan ctr_engine-place ctr_engine-cts ctr_engine-route \
    ctr_engine-finish ctr_engine-views ctr_engine-check ctr_engine-ir ctr_engine-placed-def ctr_engine-def ctr_engine-picture \
    ctr_engine-early ctr_engine-clock-slew clock-slew-test ctr_engine-census census-test ci-engine ctr_engine-clean

# Synthesis always runs again, and the stages after it follow.
ctr_engine-synth:
	$(ENGINE_FLOW) do-synthesis

$(ENGINE_RESULTS)/1_2_yosys.v:
	$(ENGINE_FLOW) do-synthesis

ctr_engine-floorplan: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) floorplan

ctr_engine-place: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) place

ctr_engine-cts: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) cts

ctr_engine-route: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) route

# The final GDS is the merged one with Activ fill added beside the cells, which the flow's fill leaves out, and
# the die outline on prBoundary.
ctr_engine-finish: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) finish
	$(MAKE) --no-print-directory $(ENGINE_RESULTS)/6_3_boundary.gds
	cmp -s $(ENGINE_RESULTS)/6_3_boundary.gds $(ENGINE_RESULTS)/6_final.gds || \
	    cp $(ENGINE_RESULTS)/6_3_boundary.gds $(ENGINE_RESULTS)/6_final.gds

$(ENGINE_RESULTS)/6_2_activ_fill.gds: $(ENGINE_RESULTS)/6_1_merged.gds flow/ctr_engine/activ_fill.py
	python3 flow/ctr_engine/activ_fill.py $< $@ ctr_engine

# The die outline goes on prBoundary, read from the database by query.
$(ENGINE_RESULTS)/6_3_boundary.gds: $(ENGINE_RESULTS)/6_2_activ_fill.gds $(ENGINE_RESULTS)/6_1_merged.gds \
    scripts/die_outline.tcl scripts/draw_boundary.py
	OUTLINE_ODB=$(ENGINE_RESULTS)/6_final.odb OUTLINE_FILE=$(ENGINE_RESULTS)/die_outline.txt \
	    $(PNR_EXE) -exit scripts/die_outline.tcl
	python3 scripts/draw_boundary.py $< $@ ctr_engine $(ENGINE_RESULTS)/die_outline.txt

# views for the top: abstract, Liberty at each corner, netlist, parasitics and constraints
ctr_engine-views: ctr_engine-finish
	mkdir -p $(ENGINE_WORK)/views
	grep -v set_driving_cell constraints/ctr_engine/ctr_engine.sdc > $(ENGINE_WORK)/views/ctr_engine.views.sdc
	for corner in slow typ fast; do \
	    ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_VIEWS=$(ENGINE_WORK)/views ENGINE_CORNER=$$corner \
	    ENGINE_VIEW_SDC=$(ENGINE_WORK)/views/ctr_engine.views.sdc \
	    $(ENGINE_FLOW) run-tool RUN_SCRIPT=$(CURDIR)/flow/ctr_engine/views.tcl RUN_LOG_SUFFIX=_$$corner || exit 1; \
	done

# static supply drop of the final layout at the typical corner
ctr_engine-ir:
	ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_VIEWS=$(ENGINE_WORK)/views ENGINE_VIEW_SDC=$(ENGINE_WORK)/views/ctr_engine.views.sdc \
	    $(ENGINE_FLOW) run-tool RUN_SCRIPT=$(CURDIR)/flow/ctr_engine/ir.tcl

# checks of the placed engine against its floorplan and scan targets, then its constraints in each mode
ENGINE_CHECKED ?= $(ENGINE_RESULTS)/3_place.odb
ctr_engine-check:
	ENGINE_ODB=$(ENGINE_CHECKED) ENGINE_CHECK_LAYOUT=1 SIGNOFF_MODE=func \
	    $(ENGINE_FLOW) run-tool RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_SUFFIX=_func
	for mode in shift bist; do \
	    ENGINE_ODB=$(ENGINE_CHECKED) ENGINE_CHECK_LAYOUT=0 SIGNOFF_MODE=$$mode \
	    $(ENGINE_FLOW) run-tool RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_SUFFIX=_$$mode || exit 1; \
	done

# layouts as DEF for sign-off, which reads no database of the router's
ENGINE_WRITE_DEF = $(ENGINE_FLOW) run-tool RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl

ctr_engine-placed-def:
	ODB_FILE=$(ENGINE_RESULTS)/3_place.odb DEF_FILE=$(ENGINE_WORK)/placed.def $(ENGINE_WRITE_DEF) RUN_LOG_SUFFIX=_placed

# Write the final DEF whenever the final database exists, and remove a stale one where it does not,
# so that sign-off never reads a layout older than the build.
ctr_engine-def: ctr_engine-placed-def
	rm -f $(ENGINE_WORK)/final.def
	if [ -f $(ENGINE_RESULTS)/6_final.odb ]; then \
	    ODB_FILE=$(ENGINE_RESULTS)/6_final.odb DEF_FILE=$(ENGINE_WORK)/final.def $(ENGINE_WRITE_DEF) RUN_LOG_SUFFIX=_final; \
	else \
	    echo "ctr_engine-def: no 6_final.odb, so only placed.def is written"; \
	fi

# picture of the final engine
ctr_engine-picture: ctr_engine-def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_WORK)/final.def PICTURE_FILE=$(ENGINE_WORK)/ctr_engine.png \
	    PICTURE_RESOLUTION=1.5 $(ENGINE_FLOW) run-tool OPENROAD_EXE=$(VIEWER_EXE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_SUFFIX=_final

# constraints and taps of the placed engine, held to the locked limits
ctr_engine-early: ctr_engine-placed-def
	signoff run signoff/ctr_engine.toml --early $(ENGINE_WORK)/placed.def

# placed cells of the final engine by class, beside the synthesized count
ENGINE_CENSUS ?= $(ENGINE_WORK)/census.txt
ctr_engine-census:
	CENSUS_LEVEL=ctr_engine CENSUS_ODB=$(ENGINE_RESULTS)/6_final.odb CENSUS_SYNTH=$(ENGINE_RESULTS)/1_2_yosys.v \
	    CENSUS_OUT=$(ENGINE_CENSUS) $(PNR_EXE) -exit scripts/census.tcl

# The census must pass on a clean case, and fail on a stray master and on a missing database, each for its own reason.
CENSUS_TEST_DIR = $(BUILD_DIR)/census_test
census-test:
	rm -rf $(CENSUS_TEST_DIR)
	FLOW_HOME=$(FLOW_HOME) CENSUS_CASE_DIR=$(CENSUS_TEST_DIR) $(PNR_EXE) -exit tests/cases/census/make_odb.tcl
	CENSUS_ODB=$(CENSUS_TEST_DIR)/clean.odb CENSUS_OUT=$(CENSUS_TEST_DIR)/clean.txt $(PNR_EXE) -exit scripts/census.tcl
	for case in mystery:FLW-0966 missing:FLW-0961; do \
	    name=$${case%%:*}; code=$${case#*:}; log=$(CENSUS_TEST_DIR)/$$name.log; \
	    if CENSUS_ODB=$(CENSUS_TEST_DIR)/$$name.odb $(PNR_EXE) -exit scripts/census.tcl > $$log 2>&1; then \
	        echo "CENSUS: the $$name case passed, so the check is broken"; exit 1; \
	    elif grep -q "$$code" $$log; then \
	        echo "CENSUS: the $$name case failed with $$code as it must"; grep "$$code" $$log; \
	    else \
	        echo "CENSUS: the $$name case failed without $$code"; cat $$log; exit 1; \
	    fi; \
	done

# clock-tree slew of the engine's sign-off run in every mode and corner
ctr_engine-clock-slew:
	status=0; for mode in func shift bist; do for corner in slow typ fast; do \
	    FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_LEVEL=ctr_engine CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
	    $(PNR_EXE) -exit -threads 4 scripts/check_clock_slew.tcl || status=1; \
	done; done; exit $$status

# The slew check must fail on one weak buffer that drives every clock pin, on the slew alone.
CLOCK_SLEW_TEST = $(BUILD_DIR)/clock_slew_test
clock-slew-test:
	mkdir -p $(CLOCK_SLEW_TEST)
	if FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_LEVEL=clock_slew_case CLOCK_SLEW_NETLIST=tests/cases/clock_slew/weak_buffer.v \
	    CLOCK_SLEW_SDC=tests/cases/clock_slew/weak_buffer.sdc CLOCK_SLEW_SPEF=none CLOCK_SLEW_REPORT_DIR=$(CLOCK_SLEW_TEST) \
	    $(PNR_EXE) -exit -threads 4 scripts/check_clock_slew.tcl > $(CLOCK_SLEW_TEST)/check.log 2>&1; then \
	    cat $(CLOCK_SLEW_TEST)/check.log; echo "CLOCK_SLEW: the weak buffer passed, so the check is broken"; exit 1; \
	fi
	grep CLOCK_SLEW $(CLOCK_SLEW_TEST)/check.log
	grep -q "clk, 39 pins read" $(CLOCK_SLEW_TEST)/check.log || { echo "CLOCK_SLEW: the mux and gate were not traced"; exit 1; }
	grep -q "FAIL, clk has 33 pins over the clock-path limit" $(CLOCK_SLEW_TEST)/check.log || \
	    { echo "CLOCK_SLEW: the weak buffer failed without a slew failure"; exit 1; }
	if grep FAIL $(CLOCK_SLEW_TEST)/check.log | grep -v "over the clock-path limit"; then \
	    echo "CLOCK_SLEW: the weak buffer also failed for another reason"; exit 1; \
	fi
	echo "CLOCK_SLEW: the weak buffer failed on slew as it must"

# synthesis and placement of the engine, failing on the checks
ci-engine:
	$(MAKE) ctr_engine-synth
	$(MAKE) ctr_engine-place
	$(MAKE) ctr_engine-check

ctr_engine-clean:
	rm -rf $(ENGINE_WORK)
