# davos_ctr flow settings

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_SCRIPTS = $(REPO_DIR)/flow/scripts

export DESIGN_NAME = davos_ctr
export DESIGN_NICKNAME = davos_ctr
export PLATFORM = ihp-sg13g2

# sources
# The engine's own units are left out: ctr_engine is a hardened block, taken from its views.
TOP_UNITS = ctr_pkg ctr_sync ctr_clock_gate ctr_lane_dispatch ctr_frame_dispatch ctr_symbol_arbiter \
            ctr_reg_port ctr_regfile ctr_stats ctr_mbist ctr_tap davos_ctr
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(REPO_DIR)/rtl/$(unit).sv)
export TOP_SDC_DIR = $(REPO_DIR)/constraints/davos_ctr
export SDC_FILE = $(TOP_SDC_DIR)/func.sdc
export TOP_SDC = $(SDC_FILE)
# Build for the 150 MHz grade: the core clock's period in ns, which the constraints read. Sign-off takes each grade's own.
export CORE_PERIOD ?= 6.6667

# engine views, from the partition's flow
export ENGINE_VIEWS ?= $(REPO_DIR)/build/ctr_engine/views
export ENGINE_LEF ?= $(ENGINE_VIEWS)/ctr_engine.lef
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_SLOW_LIBS = $(ENGINE_VIEWS)/ctr_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(ENGINE_VIEWS)/ctr_engine_fast.lib
export ADDITIONAL_TYP_LIBS = $(ENGINE_VIEWS)/ctr_engine_typ.lib
export ADDITIONAL_GDS = $(wildcard $(ENGINE_VIEWS)/ctr_engine.gds)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# threads
export NUM_CORES = 4

# floorplan
# The die is an L around the channelizer's notch, sized from the engine's outline (outline.tcl).
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(ENGINE_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(ENGINE_LEF) core)
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl

# supply grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
export TOP_TM2_STRAP_INSET ?= 2.0
# TopMetal2 landing straps in the supply bands, and the taps on them: two on the north
# edge of the west arm and four on the south edge, each at a share of an engine's width, chosen from the drop
# estimate in the specification (Power grid).
export TOP_LANDING_WIDTH ?= 29.0
export TOP_LANDING_WIDTH_NORTH ?= 20.0
export TOP_TAPS_NORTH ?= u_engine1 0.25 u_engine1 0.75
export TOP_TAPS_SOUTH ?= u_engine0 0.25 u_engine0 0.75 u_engine2 0.5 u_engine3 0.5

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export TOP_PIN_OUTPUT_BUFFER ?= sg13g2_buf_8
export TOP_PIN_INPUT_BUFFER ?= sg13g2_buf_2
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# clock tree and repair
# The tree builder spends skew on timing unless a limit bounds it. Unbounded, it left 2.5 ns between the top's
# registers, and the hold repair that followed put 2.5 to 3.6 ns of delay cells on reset and input paths. The
# arguments replace CTS_CLUSTER_SIZE, CTS_CLUSTER_DIAMETER and CTS_BUF_DISTANCE, so they are repeated here. The tree
# is built from the stronger buffers only: with all sizes it put sg13g2_buf_1 and buf_2 on upper nets of 0.9 to 2.2 mm,
# which read 0.96 ns of slew once extracted against the 0.4 ns clock-path limit (run record T6).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $(TOP_CLOCK_WIRE) -repair_clock_nets -max_skew 0.4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLOCK_WIRE ?= 500
# The engines' clock pins are padded so that each engine's registers land on the top's mean register arrival, with
# the engine's insertion read from its views by query (clock_balance.tcl): on placement estimates after the tree, and
# last on the routed design's extraction, where the stage stops with an error if a target of make davos_ctr-clock is
# missed; global routes are only measured (TOP_CLOCK_GRT_EDITS). A typed-in insertion (2.08, 2.43 and 2.71 ns in
# release 1.3) went stale when the engine's tree changed, and placement estimates moved by up to 0.17 ns per engine
# once extracted (run records D8 to D11).
export TOP_CLOCK_TOLERANCE ?= 0.05
export TOP_CLOCK_GRT_EDITS ?= 0
# OpenROAD, for the trim's extraction (tools/tools.mk)
export TOP_EXTRACT_EXE
export TOP_ENGINE_CLOCK_BUFFER ?= sg13g2_buf_8
# The tree's common delay line is trimmed until the top's mean lies this far (ns) above the latest engine pin plus
# its insertion, bypassing only buffers whose nets span under TOP_CHAIN_SHORT um (post_cts.tcl). Release 1.7's
# layout had 0.57 ns there.
export TOP_CHAIN_MARGIN ?= 0.5
# Tree buffers whose loads read over this slew (ns, slow corner, placement estimates) are strengthened after the
# long-wire repair (post_cts.tcl): the estimate read 0.333 ns where extraction read 0.504 ns, limit 0.4 ns.
export TOP_CLOCK_NET_SLEW ?= 0.3
export TOP_CHAIN_SHORT ?= 40
export TOP_TRUNK_STEP ?= 400
export TOP_TRUNK_SPAN ?= 600
export TOP_TRUNK_SPAN_BUFFER ?= sg13g2_buf_16
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Hold is repaired with 0.1 ns in hand. With the engines on their own clock trunk, sign-off read +0.085 ns of hold
# with this margin and 381 hold cells, where a margin of 0.2 ns took 4,230 and bought nothing (run record T6).
# Setup met with no margin in the flow read -0.05 ns at sign-off on the symbol-lane inputs, so it gets one too.
# With 0.15 ns, a sample lane's ready register read -0.037 ns at sign-off at 150 MHz, from smp0_ctx through the
# lane dispatch, and 0.3 ns left it +0.038 ns with the input registers' clocks trimmed (run record R9).
export HOLD_SLACK_MARGIN = 0.1
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, and detailed routing lengthens the long
# lane nets beyond their global routes, so repair keeps 30% of each capacitance limit in hand.
# With 0 and with 15% a lane register drove 613 fF against its 600 fF limit at sign-off (run record T6).
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.3

# routing
# The top routes on every layer through TopMetal2, so that the far engines' nets pass over the near engines.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export TOP_LONG_NET ?= 400
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_detail_route.tcl
export TOP_DECAP_SHARE ?= 0.055
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# fill
export USE_FILL = 1
export PRE_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)/pre_density_fill.tcl
export POST_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)/post_density_fill.tcl
