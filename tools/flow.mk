# Tool names and their own settings, for flow/flow.mk

# Synthesis
SYNTH_CMD ?= gatesyn

# Place and route: the stock flow runs on laypnr, which takes OpenROAD's commands
export OPENROAD_EXE ?= $(shell command -v laypnr)
export PNR_TOOL = laypnr
PNR_CMD = $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_THREADS)

# Stage reports: the layout tool's report of failing paths by register
export FAILING_PATHS_TCL = $(abspath tools/failing_paths.tcl)
