# Slice top, for OpenROAD-flow-scripts
SF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = cunene_sf
export DESIGN_NICKNAME = cunene_sf
export PLATFORM = asap7

# Design: the netlist holds the banks and register files as cells, whose views
# come from rules.mk (TOP_BANK_LEF, TOP_BANK_SLOW_LIB, TOP_BANK_FAST_LIB).
export SYNTH_NETLIST_FILES = $(SF_ROOT)/build/cunene_sf/synth.v
export SDC_FILE = $(TOP_SDC)
export SDC_MODE = impl

# Libraries: flops and clock buffers come from the first Vt
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(TOP_BANK_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(TOP_BANK_SLOW_LIB) $(REGFILE_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_SLOW_LIB) $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_FAST_LIB) $(REGFILE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: two bank columns and the spine, over the foot band and under the
# north channel. The bank outline is read from its LEF, and the other sizes are
# derived in the floorplan document. The die is cut down to whole sites and
# rows, which takes 0.032 um off the spine and leaves the channel under 12 um.
# The foot band is a whole multiple of 0.192 um, the common period of the M4
# and M6 tracks, so that the lowest pair's pins land on the top's tracks.
export TOP_SPINE_WIDTH = 36.0
export TOP_FOOT_HEIGHT = 30.528
export TOP_CHANNEL_HEIGHT = 11.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
BANK_SIZE := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(TOP_BANK_LEF) | head -1)
TOP_DIE := $(shell python3 -c 'import math, sys; w, h = map(float, sys.argv[1:3]); \
  snap = lambda value, step: math.floor(value / step + 1e-9) * step; \
  print("0 0 %.3f %.3f" % (snap(2 * w + $(TOP_SPINE_WIDTH), $(SITE_WIDTH)), \
                           snap($(TOP_FOOT_HEIGHT) + 4 * h + $(TOP_CHANNEL_HEIGHT), $(ROW_HEIGHT))))' $(BANK_SIZE))
export DIE_AREA = $(TOP_DIE)
export CORE_AREA = $(TOP_DIE)
export PRE_FLOORPLAN_TCL = $(SF_ROOT)/flow/cunene_sf/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(SF_ROOT)/flow/cunene_sf/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(SF_ROOT)/flow/scan_swap.tcl
export SCAN_PLAIN_FLOPS = *_sync.stage*
# The head's region is sized for its synthesized cells at this density. At
# 0.5 the taller region spread the head and lost about 100 ps on the snoop
# and reset paths, and at 0.7 the placed head fills about 80% of its rows.
export TOP_HEAD_DENSITY = 0.7
# Each register-file clock gate, fixed beside its clock pin by the floorplan
export TOP_REGFILE_GATE = ICGx8DC_ASAP7_75t_L
export TOP_MESH_DENSITY = 0.3
# The foot's region is sized for its synthesized cells at this density, and
# leaves a lane along each bank edge of the spine for the bus registers, the
# planned repeaters and the port cells of the lowest pair, which stay free
export TOP_FOOT_DENSITY = 0.55
export TOP_FOOT_LANE = 4.0
export PDN_TCL = $(SF_ROOT)/flow/cunene_sf/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SF_ROOT)/flow/cunene_sf/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SF_ROOT)/flow/cunene_sf/port_buffers.tcl
export PRE_IO_PLACEMENT_TCL = $(SF_ROOT)/flow/cunene_sf/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
# After detailed placement, the long buses' repeaters of the bus plan, kept
# through every later repair, and a setup repair of the rest
export POST_DETAIL_PLACE_TCL = $(SF_ROOT)/flow/cunene_sf/place_repair.tcl
export BUS_PLAN = $(SF_ROOT)/flow/cunene_sf/bus_plan.json
export REPEATER_TABLE = $(SF_ROOT)/build/cunene_sf/repeaters.tsv
# Lists of the long runs that get the plan's layer range, one for each stage
# from placement to the ECO (long_nets_place.tsv and so on)
export LONG_NETS_DIR = $(SF_ROOT)/build/cunene_sf

# Routing: signals stay on M2 to M7, and M8 and M9 carry the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_DETAIL_ROUTE_TCL = $(SF_ROOT)/flow/cunene_sf/detail_route.tcl
export PRE_FINAL_REPORT_TCL = $(SF_ROOT)/flow/cunene_sf/layer_rc.tcl

# Timing repair at both corners
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree, global route and the GDS, kept apart so that their changes do
# not place the top again
include $(SF_ROOT)/flow/cunene_sf/clock_route.mk
