# Filter bank partition, for OpenROAD-flow-scripts
SF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
export PLATFORM = asap7

# Design
SF_BANK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SF_ROOT)/designs/sf_bank.json)
export VERILOG_FILES = $(addprefix $(SF_ROOT)/,$(SF_BANK_RTL))
export SYNTH_NETLIST_FILES = $(SF_ROOT)/build/sf_bank/synth.v
export SDC_FILE = $(SF_ROOT)/constraints/sf_bank.sdc
export SDC_MODE = impl
export SF_SDC_FILE = $(SDC_FILE)

# Libraries: the first Vt gives the clock buffers, ties, taps and fill. SLVT is
# left out, because the repair's Vt swaps took it to 29.7% of the cells, over
# the limit of 28%, and the bank meets its clock without it.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Floorplan: four facing macro pairs of 16.72 + 20.074 + 16.72 um make the width.
# The height is 84 um of macros over an 8.88 um band, which puts the first
# synthesis (12,214 um2 with the macros) at 61.4%. Both sizes are whole sites
# and rows, and the macros' lower edge lies on the M4 track grid.
export DIE_AREA = 0 0 214.056 92.88
export CORE_AREA = 0 0 214.056 92.88
export MACRO_PLACEMENT_TCL = $(SF_ROOT)/flow/sf_bank/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(SF_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(SF_ROOT)/flow/sf_bank/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SF_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SF_ROOT)/flow/sf_bank/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# The B2 to B3 victim select spans all four channels, and its slack at global
# route swings with the density, from -149 ps at 0.60 to -25 ps at 0.70 (see
# the runs table). Sweep it again when the RTL changes.
export PLACE_DENSITY = 0.70
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Clock tree: the registers' tree first, then the macros on an early branch of
# it, MACRO_CLOCK_LEAD ps ahead of the registers' mean at the slow corner. Its
# buffers are given in LVT, and each stage may take RVT to trim the lead. An
# all-RVT branch from the same tap came to only about 30 ps ahead at the slow
# corner and under 10 ps at the fast one.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SF_ROOT)/flow/sf_bank/macro_clock_detach.tcl
export POST_CTS_TCL = $(SF_ROOT)/flow/sf_bank/post_cts.tcl
export MACRO_CLOCK_LEAD = 60
export MACRO_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Each macro's clock gate, fixed beside its clock pin by the floorplan script:
# 30 ps and a 37 ps edge into the macro's pin at the slow corner
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Timing repair at both corners. Hold keeps 10 ps in hand, because hold inside
# a partition has come out 4 to 6 ps worse in flat timing of the whole chip.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
