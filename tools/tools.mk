# Tools

# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := $(abspath tools/synth.tcl)

# place and route, also as the stock flow's engine
PNR_EXE := /usr/local/bin/laypnr

# pictures and second opinions
VIEWER_EXE := openroad

# stock flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr SYNTH_EXE=$(SYNTH_EXE) SYNTH_SCRIPT_FILE=$(SYNTH_SCRIPT) \
    TOP_EXTRACT_EXE=$(VIEWER_EXE)
FLOW_EXTRA_MAKEFILE := $(abspath tools/flow.mk)
