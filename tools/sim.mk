# Simulator commands for tests/sim.mk
#
# Each runs one testbench, whose top is tb, from a list of source files, one to
# a line: $(SIM_CMD) FILELIST [+PLUSARG...]. Runs are four-state from X, with
# no random start, and exit non-zero on $error, a failed assertion or a crash.
# SIM_GATE_CMD takes the kit's cell models without their specify blocks.
# SIM_NETLIST_CMD writes the netlist of a layout database, ODB_IN to VERILOG_OUT.

SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_OPTIONS = --top tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_CMD = poppy sim $(SIM_OPTIONS) -f
SIM_GATE_CMD = poppy sim $(SIM_OPTIONS) -nospecify -f
SIM_NETLIST_CMD = $(or $(OPENROAD_EXE),laypnr) -exit -no_splash -threads $(SIM_THREADS) tools/equiv_netlist.tcl
