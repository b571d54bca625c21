# Full sign-off of both levels

.PHONY: signoff handoff handoff-engine handoff-top handoff-test

signoff:
	bash scripts/signoff_all.sh

# Hand-off views of both levels

# The hand-off reads the final databases and the sign-off runs that make signoff leaves, and builds nothing itself.
# It is written to HANDOFF_DIR.partial and takes the place of HANDOFF_DIR only once every check has passed.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_ENGINE_SIGNOFF ?= $(BUILD_DIR)/signoff/ctr_engine
# The top's layout and sign-off runs; each grade's run folder is this one's name with -150 added.
HANDOFF_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/davos_ctr
HANDOFF_TOP_DEF ?= $(BUILD_DIR)/davos_ctr/final.def
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_DEF_TARGET ?= davos_ctr-def
HANDOFF_TRIAL ?= 0
HANDOFF_STAGE = $(HANDOFF_DIR).partial
HANDOFF_LOGS = $(HANDOFF_STAGE)/logs
HANDOFF_ENGINE_VIEWS = $(BUILD_DIR)/ctr_engine/views
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),-dirty)
HANDOFF = python3 scripts/handoff.py --stage $(HANDOFF_STAGE)
HANDOFF_SIGNOFF_CHECK = $(HANDOFF) signoff $(if $(filter 1,$(HANDOFF_TRIAL)),--trial)
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CORNER_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(corner))))

# copy a sign-off run's parasitics at each corner: level, run folder
handoff_spef = for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF) copy $(1) $(2)/parasitics/$${corner\#*:}.spef $(1)_$${corner%%:*}.spef \
	        "parasitics at $${corner\#*:} (SPEF)" || exit 1; \
	done

# Write each mode's plain SDC at the slow corner, then read it back in a session of its own, for each speed grade:
# level, netlist, SPEF, source. The 137.5 MHz grade's files keep their names, the 150 MHz grade's end in _150.
HANDOFF_GRADES := 7.2727: 6.6667:_150
handoff_sdc = for grade in $(HANDOFF_GRADES); do period=$${grade%%:*}; suffix=$${grade\#*:}; \
	for mode in $(HANDOFF_MODES); do \
	    for step in write check; do \
	        log=$(HANDOFF_LOGS)/sdc_$(1)_$${mode}$${suffix}_$$step.log; \
	        if ! FLOW_HOME=$(FLOW_HOME) CORE_PERIOD=$$period SDC_VIEW_STEP=$$step SDC_VIEW_LEVEL=$(1) SDC_VIEW_MODE=$$mode \
	            SDC_VIEW_NETLIST=$(2) SDC_VIEW_SPEF=$(3) SDC_VIEW_ENGINE_LIB=$(HANDOFF_ENGINE_VIEWS)/ctr_engine_slow.lib \
	            SDC_VIEW_FILE=$(HANDOFF_STAGE)/$(1)/$(1)_$$mode$$suffix.sdc \
	            SDC_VIEW_RECORD=$(HANDOFF_LOGS)/sdc_$(1)_$$mode$$suffix.slack \
	            SDC_VIEW_COMMIT=$(HANDOFF_COMMIT) $(PNR_EXE) -exit -threads 4 scripts/write_sdc_views.tcl > $$log 2>&1; then \
	            grep -E '^SDC:|rror' $$log; echo "HANDOFF: $(1) $$mode$$suffix view failed, see $$log"; exit 1; \
	        fi; \
	        grep '^SDC:' $$log; \
	    done; \
	    $(HANDOFF) add $(1) "scripts/write_sdc_views.tcl from $(4) with CORE_PERIOD=$$period" $(1)_$$mode$$suffix.sdc \
	        "constraints of the $$mode mode, core clock $$period ns (plain SDC)" || exit 1; \
	done; done

# map the spare cells of the final database: level, results folder, reports folder
handoff_spares = SPARE_LEVEL=$(1) SPARE_DB=$(2)/6_final.odb SPARE_TABLE=$(3)/spare_cells.txt \
	    SPARE_MAP=$(HANDOFF_STAGE)/$(1)/$(1)_spares.txt $(PNR_EXE) -exit -threads 4 scripts/write_spare_map.tcl \
	    > $(HANDOFF_LOGS)/spares_$(1).log 2>&1 || { grep -E '^SPARES:|rror' $(HANDOFF_LOGS)/spares_$(1).log; exit 1; }; \
	grep '^SPARES:' $(HANDOFF_LOGS)/spares_$(1).log; \
	$(HANDOFF) add $(1) "scripts/write_spare_map.tcl from $(patsubst $(CURDIR)/%,%,$(2))/6_final.odb" $(1)_spares.txt \
	    "spare-cell groups and instances as placed, in the level's own coordinates"

handoff:
	rm -rf $(HANDOFF_STAGE)
	$(MAKE) --no-print-directory handoff-engine
	$(MAKE) --no-print-directory handoff-top
	$(HANDOFF) manifest $(HANDOFF_COMMIT) ctr_engine davos_ctr
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@echo "HANDOFF: $(HANDOFF_DIR) is complete"

handoff-engine:
	$(HANDOFF) need ctr_engine $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds $(ENGINE_WORK)/final.def \
	    $(ENGINE_REPORTS)/spare_cells.txt $(HANDOFF_ENGINE_VIEWS)/ctr_engine.lef $(HANDOFF_ENGINE_VIEWS)/ctr_engine.gds \
	    $(foreach corner,slow typ fast,$(HANDOFF_ENGINE_VIEWS)/ctr_engine_$(corner).lib) \
	    $(HANDOFF_ENGINE_SIGNOFF)/layout/final.v \
	    $(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(corner).spef)
	$(HANDOFF) fresh ctr_engine ctr_engine-def $(ENGINE_RESULTS)/6_final.odb $(ENGINE_WORK)/final.def
	$(HANDOFF) fresh ctr_engine ctr_engine-views $(ENGINE_RESULTS)/6_final.odb $(HANDOFF_ENGINE_VIEWS)/ctr_engine.lef \
	    $(foreach corner,slow typ fast,$(HANDOFF_ENGINE_VIEWS)/ctr_engine_$(corner).lib)
	rm -rf $(HANDOFF_STAGE)/ctr_engine $(HANDOFF_LOGS)/*ctr_engine*
	mkdir -p $(HANDOFF_STAGE)/ctr_engine $(HANDOFF_LOGS)
	$(HANDOFF_SIGNOFF_CHECK) ctr_engine $(HANDOFF_ENGINE_SIGNOFF) $(ENGINE_WORK)/final.def $(ENGINE_RESULTS)/6_final.gds
	$(HANDOFF_SIGNOFF_CHECK) ctr_engine-150 $(HANDOFF_ENGINE_SIGNOFF)-150 $(ENGINE_WORK)/final.def $(ENGINE_RESULTS)/6_final.gds
	# The top merges the views' copy of the GDS, which must be the one handed off.
	cmp $(HANDOFF_ENGINE_VIEWS)/ctr_engine.gds $(ENGINE_RESULTS)/6_final.gds || \
	    { echo "HANDOFF: the views hold another engine GDS than the final one; run make ctr_engine-views"; exit 1; }

	# copy the layout, abstract, timing models, netlist and parasitics
	$(HANDOFF) copy ctr_engine $(ENGINE_RESULTS)/6_final.gds ctr_engine.gds "layout, routed and filled (GDS)"
	$(HANDOFF) copy ctr_engine $(HANDOFF_ENGINE_VIEWS)/ctr_engine.lef ctr_engine.lef \
	    "abstract with every TopMetal1 and TopMetal2 shape and the supply pins (LEF)"
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF) copy ctr_engine $(HANDOFF_ENGINE_VIEWS)/ctr_engine_$${corner%%:*}.lib ctr_engine_$${corner%%:*}.lib \
	        "timing model at $${corner#*:} (Liberty)" || exit 1; \
	done
	$(HANDOFF) copy ctr_engine $(HANDOFF_ENGINE_SIGNOFF)/layout/final.v ctr_engine.v \
	    "netlist as signed off, written from the final DEF without physical-only cells (Verilog)"
	$(call handoff_spef,ctr_engine,$(HANDOFF_ENGINE_SIGNOFF))

	# check what was copied
	$(HANDOFF) lef ctr_engine $(HANDOFF_STAGE)/ctr_engine/ctr_engine.lef $(ENGINE_WORK)/final.def
	$(HANDOFF) netlist ctr_engine $(HANDOFF_STAGE)/ctr_engine/ctr_engine.v
	$(HANDOFF) spef ctr_engine $(HANDOFF_STAGE)/ctr_engine/ctr_engine_*.spef

	# constraints and spares
	$(call handoff_sdc,ctr_engine,$(HANDOFF_STAGE)/ctr_engine/ctr_engine.v,$(HANDOFF_STAGE)/ctr_engine/ctr_engine_slow.spef,constraints/ctr_engine/ctr_engine.sdc)
	$(call handoff_spares,ctr_engine,$(ENGINE_RESULTS),$(ENGINE_REPORTS))

handoff-top:
	$(HANDOFF) need davos_ctr $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_DEF) \
	    $(TOP_REPORTS)/spare_cells.txt $(HANDOFF_ENGINE_VIEWS)/ctr_engine_slow.lib $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	    $(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)
	$(HANDOFF) fresh davos_ctr $(HANDOFF_TOP_DEF_TARGET) $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_DEF)
	rm -rf $(HANDOFF_STAGE)/davos_ctr $(HANDOFF_LOGS)/*davos_ctr*
	mkdir -p $(HANDOFF_STAGE)/davos_ctr $(HANDOFF_LOGS)
	$(HANDOFF_SIGNOFF_CHECK) davos_ctr $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_RESULTS)/6_final.gds \
	    $(HANDOFF_ENGINE_VIEWS)/ctr_engine.lef $(HANDOFF_ENGINE_VIEWS)/ctr_engine.gds \
	    $(foreach corner,slow typ fast,$(HANDOFF_ENGINE_VIEWS)/ctr_engine_$(corner).lib) $(HANDOFF_ENGINE_SIGNOFF)/report.json
	$(HANDOFF_SIGNOFF_CHECK) davos_ctr-150 $(HANDOFF_TOP_SIGNOFF)-150 $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_RESULTS)/6_final.gds \
	    $(HANDOFF_ENGINE_VIEWS)/ctr_engine.lef $(HANDOFF_ENGINE_VIEWS)/ctr_engine.gds \
	    $(foreach corner,slow typ fast,$(HANDOFF_ENGINE_VIEWS)/ctr_engine_$(corner).lib) $(HANDOFF_ENGINE_SIGNOFF)-150/report.json

	# copy the layout, netlist and parasitics
	$(HANDOFF) copy davos_ctr $(HANDOFF_TOP_RESULTS)/6_final.gds davos_ctr.gds "layout, routed and filled, with the engines merged (GDS)"
	$(HANDOFF) copy davos_ctr $(HANDOFF_TOP_DEF) davos_ctr.def "layout with the engines as ctr_engine blocks (DEF)"
	$(HANDOFF) copy davos_ctr $(HANDOFF_TOP_SIGNOFF)/layout/final.v davos_ctr.v \
	    "netlist as signed off, with ctr_engine as a cell (Verilog)"
	$(call handoff_spef,davos_ctr,$(HANDOFF_TOP_SIGNOFF))

	# check what was copied
	$(HANDOFF) netlist davos_ctr $(HANDOFF_STAGE)/davos_ctr/davos_ctr.v --macro ctr_engine
	$(HANDOFF) spef davos_ctr $(HANDOFF_STAGE)/davos_ctr/davos_ctr_*.spef

	# constraints and spares
	$(call handoff_sdc,davos_ctr,$(HANDOFF_STAGE)/davos_ctr/davos_ctr.v,$(HANDOFF_STAGE)/davos_ctr/davos_ctr_slow.spef,constraints/davos_ctr/$$mode.sdc)
	$(call handoff_spares,davos_ctr,$(HANDOFF_TOP_RESULTS),$(TOP_REPORTS))

# The checks must fail on an abstract without supply pins or short of a fill shape, on a top netlist that defines
# the engine, and on an SDC view whose port delays lost their reference pin.
HANDOFF_TEST_DIR ?= $(BUILD_DIR)/handoff_test
HANDOFF_SDC_CASE = FLOW_HOME=$(FLOW_HOME) SDC_VIEW_LEVEL=sdc_case SDC_VIEW_MODE=func \
	SDC_VIEW_SOURCE=tests/cases/handoff/sdc_case.sdc SDC_VIEW_NETLIST=tests/cases/handoff/sdc_case.v SDC_VIEW_SPEF=none \
	SDC_VIEW_RECORD=$(HANDOFF_TEST_DIR)/sdc_case.slack
handoff-test:
	rm -rf $(HANDOFF_TEST_DIR)
	mkdir -p $(HANDOFF_TEST_DIR)
	$(HANDOFF_SDC_CASE) SDC_VIEW_STEP=write SDC_VIEW_FILE=$(HANDOFF_TEST_DIR)/sdc_case.sdc \
	    $(PNR_EXE) -exit -threads 4 scripts/write_sdc_views.tcl > $(HANDOFF_TEST_DIR)/sdc_write.log 2>&1 || \
	    { cat $(HANDOFF_TEST_DIR)/sdc_write.log; exit 1; }
	$(HANDOFF_SDC_CASE) SDC_VIEW_STEP=check SDC_VIEW_FILE=$(HANDOFF_TEST_DIR)/sdc_case.sdc \
	    $(PNR_EXE) -exit -threads 4 scripts/write_sdc_views.tcl > $(HANDOFF_TEST_DIR)/sdc_check.log 2>&1 || \
	    { cat $(HANDOFF_TEST_DIR)/sdc_check.log; exit 1; }
	grep '^SDC:' $(HANDOFF_TEST_DIR)/sdc_check.log
	if $(HANDOFF_SDC_CASE) SDC_VIEW_STEP=check SDC_VIEW_FILE=tests/cases/handoff/sdc_case_plain.sdc \
	    $(PNR_EXE) -exit -threads 4 scripts/write_sdc_views.tcl > $(HANDOFF_TEST_DIR)/sdc_plain.log 2>&1; then \
	    cat $(HANDOFF_TEST_DIR)/sdc_plain.log; echo "HANDOFF: the view without reference pins passed, so the check is broken"; exit 1; \
	fi
	grep -q 'FAIL' $(HANDOFF_TEST_DIR)/sdc_plain.log || { cat $(HANDOFF_TEST_DIR)/sdc_plain.log; exit 1; }
	grep '^SDC:' $(HANDOFF_TEST_DIR)/sdc_plain.log
	python3 scripts/handoff.py --stage $(HANDOFF_TEST_DIR) lef ctr_engine tests/cases/handoff/good.lef tests/cases/handoff/layout.def
	python3 scripts/handoff.py --stage $(HANDOFF_TEST_DIR) netlist davos_ctr tests/cases/handoff/top.v --macro ctr_engine
	for case in "lef ctr_engine tests/cases/handoff/no_supply.lef tests/cases/handoff/layout.def:lacks a power or a ground pin" \
	    "lef ctr_engine tests/cases/handoff/short.lef tests/cases/handoff/layout.def:fewer top-metal obstructions" \
	    "netlist davos_ctr tests/cases/handoff/top_defines_engine.v --macro ctr_engine:defines the modules"; do \
	    arguments=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/handoff.py --stage $(HANDOFF_TEST_DIR) $$arguments > $(HANDOFF_TEST_DIR)/case.log 2>&1; then \
	        cat $(HANDOFF_TEST_DIR)/case.log; echo "HANDOFF: '$$arguments' passed, so the check is broken"; exit 1; \
	    elif grep -q "$$reason" $(HANDOFF_TEST_DIR)/case.log; then \
	        tail -n 1 $(HANDOFF_TEST_DIR)/case.log; \
	    else \
	        cat $(HANDOFF_TEST_DIR)/case.log; echo "HANDOFF: '$$arguments' failed for another reason"; exit 1; \
	    fi; \
	done
