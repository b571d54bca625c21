# ctr_engine flow settings

ENGINE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(ENGINE_DIR)/../..)

export DESIGN_NAME = ctr_engine
export DESIGN_NICKNAME = ctr_engine
export PLATFORM = ihp-sg13g2

# sources
ENGINE_TOP_ONLY = davos_ctr ctr_lane_dispatch ctr_frame_dispatch ctr_symbol_arbiter \
                  ctr_reg_port ctr_regfile ctr_stats ctr_mbist ctr_tap
ENGINE_RTL_FILES ?= $(REPO_DIR)/rtl/ctr_pkg.sv \
  $(filter-out $(REPO_DIR)/rtl/ctr_pkg.sv $(foreach unit,$(ENGINE_TOP_ONLY),$(REPO_DIR)/rtl/$(unit).sv), \
    $(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(ENGINE_RTL_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/ctr_engine/ctr_engine.sdc
export ENGINE_SDC = $(SDC_FILE)
export SIGNOFF_MODE ?= func
# Build for the 150 MHz grade: the core clock's period in ns, which the constraints read. Sign-off takes each grade's own.
export CORE_PERIOD ?= 6.6667

# memories
ENGINE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ENGINE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(ENGINE_MACROS),$(ENGINE_SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(ENGINE_MACROS),$(ENGINE_SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(ENGINE_MACROS),$(ENGINE_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(ENGINE_MACROS),$(ENGINE_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(ENGINE_MACROS),$(ENGINE_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# threads
export NUM_CORES = 4

# outline
# The core height follows the placed cell area (outline.tcl): the measured area of the last signed-off layout
# (run E3: 472,531 um2 of standard cells with decap and spares, filler left out) when given here, else the
# synthesized area times the growth and the decap and spare shares. The height is rounded to the nearest row,
# so that the utilization is the target within half a row.
export ENGINE_PLACED_AREA ?= 472531
export ENGINE_CELL_AREA ?=
export ENGINE_GROWTH ?= 1.25
export ENGINE_UTILIZATION ?= 0.52
export ENGINE_CORE_WIDTH ?= 1540
export ENGINE_CORE_MARGIN ?= 7.56
export PRE_FLOORPLAN_TCL = $(ENGINE_DIR)/outline.tcl

# floorplan
export MAKE_TRACKS = $(ENGINE_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(ENGINE_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(ENGINE_DIR)/pins.tcl
export ENGINE_PIN_PITCH ?= 4.2
export ENGINE_PIN_ORDER ?= clk rst_n test_mode scan_en scan_in scan_out smp_ frm_ cfg_ sts_ sym_ bist_
export MACRO_PLACEMENT_TCL = $(ENGINE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 12 12
export ENGINE_SYMBOL_BUFFER ?= *symbol*
export POST_FLOORPLAN_TCL = $(ENGINE_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(ENGINE_DIR)/rows.tcl

# supply grid
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl
# TopMetal1 straps of 14 um in pairs at 100.8 um, 154 um of metal per rail outside the corridor, carry the
# engine's current across its height to the top's supply at either end (specification, Power grid).
export ENGINE_TM1_WIDTH ?= 14.0
export ENGINE_TM1_PITCH ?= 100.8
export ENGINE_TM1_CORRIDOR ?= 40 560
export POST_PDN_TCL = $(ENGINE_DIR)/pdn_check.tcl
export ENGINE_IR_LIMIT ?= 0.3
export ENGINE_IR_ACTIVITY ?= 0.2
export ENGINE_IR_VCD ?=
export ENGINE_IR_SCOPE ?= ctr_engine_tb/dut

# placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_DIR)/post_global_place.tcl
export ENGINE_SCAN_CHAINS ?= 4
export ENGINE_SCAN_NO_END ?= *u_reset_sync*
export ENGINE_SPARE_SHARE ?= 0.01
export ENGINE_SPARE_REACH ?= 100

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
# Extracted wires read up to 8% more slew at the slow corner than the repair's estimate.
export SLEW_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_DIR)/pre_detail_route.tcl
export ENGINE_DECAP_SHARE ?= 0.055
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS ?= 0

# fill
export USE_FILL = 1
# TopMetal2 corridors for the top, in um from the engine's lower die edge: a signal band over the pin rows,
# widened by the margin, and a VDD and VSS strap pair at a fixed pitch (VDD lowest). The top's grid uses
# exactly these straps over every engine.
export ENGINE_TM2_BAND_MARGIN ?= 10.0
export ENGINE_TM2_STRAP_WIDTH ?= 10.0
export ENGINE_TM2_STRAP_SPACING ?= 4.0
export ENGINE_TM2_STRAP_PITCH ?= 200.0
export ENGINE_TM2_STRAP_OFFSET ?= 148.0
export PRE_DENSITY_FILL_TCL = $(ENGINE_DIR)/pre_density_fill.tcl
export POST_DENSITY_FILL_TCL = $(ENGINE_DIR)/post_density_fill.tcl

# shared hook scripts
export ENGINE_FLOW_SCRIPTS = $(REPO_DIR)/flow/scripts
