# Layout of the slice top, included from the top Makefile after flow/flow.mk

include tools/layout.mk

TOP_DIR := build/cunene_sf
TOP_CONFIG := flow/cunene_sf/config.mk
TOP_LATE_CONFIG := flow/cunene_sf/clock_route.mk
TOP_ORFS_DIR := $(TOP_DIR)/orfs
TOP_RESULTS := $(TOP_ORFS_DIR)/results/asap7/cunene_sf/base
TOP_REPORTS := $(TOP_ORFS_DIR)/reports/asap7/cunene_sf/base
TOP_LOGS := $(TOP_ORFS_DIR)/logs/asap7/cunene_sf/base
TOP_SDC ?= constraints/cunene_sf.sdc
TOP_DESIGN ?= designs/cunene_sf.json

# Bank views, from the bank flow. They are named by absolute paths, so that
# make never reaches the bank flow's own rules for them and rebuilds the bank.
TOP_BANK_LEF ?= $(abspath $(BANK_DIR)/sf_bank.lef)
TOP_BANK_SLOW_LIB ?= $(abspath $(BANK_DIR)/sf_bank_slow.lib)
TOP_BANK_FAST_LIB ?= $(abspath $(BANK_DIR)/sf_bank_fast.lib)
TOP_BANK_VIEWS := $(abspath $(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB))
TOP_BANK_GDS ?= $(abspath $(BANK_DIR)/final.gds)
TOP_BANK_ODB ?= $(abspath $(BANK_DIR)/final.odb)
TOP_BANK_VIEW_SDC ?= $(abspath $(BANK_DIR)/views.sdc)

# RTL: the top's hierarchy without the bank's own modules, which come in as
# cells. sf_pkg and sf_clock_gate serve both levels.
TOP_ALL_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_RTL := $(filter-out $(filter-out rtl/sf_pkg.sv rtl/sf_clock_gate.sv,$(BANK_RTL)),$(TOP_ALL_RTL))

# Libraries, macros last
TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' $(TOP_CONFIG))
TOP_REGFILE_LIB := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
TOP_SLOW_LIBS := $(foreach vt,$(TOP_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                 $(TOP_BANK_SLOW_LIB) $(TOP_REGFILE_LIB)
TOP_FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,$(TOP_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))) \
                 $(TOP_BANK_FAST_LIB) $(TOP_REGFILE_LIB)
TOP_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TOP_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
            $(TOP_BANK_LEF) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_ORFS_DIR) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ORFS_DIR)) \
           NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
           TOP_SDC=$(abspath $(TOP_SDC)) TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
           TOP_BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW_LIB)) TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) \
           TOP_BANK_GDS=$(TOP_BANK_GDS)

.PHONY: top-synth top-floorplan top-place top-bumps top-early top-cts top-grt top-route top-eco top-final

# The bank's views come from the bank flow, and nothing here rebuilds them.
$(TOP_BANK_VIEWS) $(TOP_BANK_GDS) $(TOP_BANK_ODB) $(TOP_BANK_VIEW_SDC):
	@echo "$@ is missing: the bank flow writes the bank's views"; exit 1

# Synthesis, with the banks and register files as cells
$(eval $(call content_stamp,$(TOP_DIR)/synth.hash,$(TOP_RTL) $(TOP_DESIGN) tools/synth.tcl tools/flow.mk $(TOP_SDC) $(TOP_BANK_SLOW_LIB),$(TOP_SLOW_LIBS)))

top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	@test -n "$(TOP_RTL)" || { echo "$(TOP_DESIGN) names no RTL"; exit 1; }
	SYNTH_TOP=cunene_sf SYNTH_OUT_DIR=$(TOP_DIR) SYNTH_THREADS=$(FLOW_THREADS) SDC_MODE=impl \
	SYNTH_LIBS='$(TOP_SLOW_LIBS)' SYNTH_DONT_USE='$(FLOW_DONT_USE)' \
	SYNTH_FILES='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_CMD) tools/synth.tcl > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst" $(TOP_DIR)/synth_results.txt

# Floorplan: die, scan flops, banks and register files, taps and grid
$(eval $(call content_stamp,$(TOP_DIR)/floorplan.hash,$(TOP_DIR)/synth.v $(TOP_CONFIG) flow/cunene_sf/dont_use.tcl flow/cunene_sf/floorplan.tcl flow/cunene_sf/pdn.tcl flow/scan_swap.tcl $(TOP_SDC) $(TOP_BANK_VIEWS),$(FLOW_DONT_USE)))

top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	rm -rf $(TOP_ORFS_DIR)/results $(TOP_ORFS_DIR)/logs $(TOP_ORFS_DIR)/reports $(TOP_ORFS_DIR)/objects
	mkdir -p $(TOP_ORFS_DIR)
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/floorplan.sdc
	ODB_IN=$@ DEF_OUT=$(TOP_DIR)/floorplan.def $(PNR_CMD) flow/write_def.tcl > $(TOP_DIR)/floorplan_def.log 2>&1

# Layer ranges of the long runs, set at placement and again in every
# session that routes: the net list and the layout tool's hook, if any
TOP_LAYER_RANGES := flow/cunene_sf/long_nets.tcl $(NET_LAYERS_TCL)

# Placement: chains, pins, global and detailed placement
$(eval $(call content_stamp,$(TOP_DIR)/place.hash,$(TOP_DIR)/floorplan.odb $(TOP_CONFIG) flow/cunene_sf/pins.tcl flow/cunene_sf/south_pins.tsv flow/cunene_sf/port_buffers.tcl flow/cunene_sf/scan_stitch.tcl flow/cunene_sf/repeaters.tcl flow/cunene_sf/bus_plan.tcl flow/cunene_sf/bus_plan.json flow/cunene_sf/place_repair.tcl $(TOP_LAYER_RANGES) $(TOP_BANK_VIEWS),$(FLOW_DONT_USE)))

top-place: $(TOP_DIR)/placed_report.txt $(TOP_DIR)/scan_ends.txt $(TOP_DIR)/placed.png

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.hash
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_DIR)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/placed.sdc
	ODB_IN=$@ DEF_OUT=$(TOP_DIR)/placed.def $(PNR_CMD) flow/write_def.tcl > $(TOP_DIR)/placed_def.log 2>&1

# Timing at both corners, utilization and Vt share of the placed top, and a picture of it
$(TOP_DIR)/placed_report.txt: $(TOP_DIR)/placed.odb
	SDC_MODE=func SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' \
	ODB_IN=$(TOP_DIR)/placed.odb SDC_IN=$(TOP_SDC) REPORT_OUT=$@ \
	$(PNR_CMD) flow/report_stage.tcl > $(TOP_DIR)/placed_report.log 2>&1 || { tail -20 $(TOP_DIR)/placed_report.log; exit 1; }
	@sed -n '/^summary/,/^end summary/p' $@

# Each chain's last flop within a few microns of its scan_out pin
TOP_SCAN_END_LIMIT = 5

$(TOP_DIR)/scan_ends.txt: $(TOP_DIR)/placed.odb flow/cunene_sf/scan_ends.tcl
	ODB_IN=$< SCAN_END_LIMIT=$(TOP_SCAN_END_LIMIT) REPORT_OUT=$@ \
	$(PNR_CMD) flow/cunene_sf/scan_ends.tcl > $(TOP_DIR)/scan_ends.log 2>&1 || { cat $@; exit 1; }
	@cat $@

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen LEFS='$(TOP_LEFS)' DEF_IN=$(TOP_DIR)/placed.def IMAGE_OUT=$@ \
	$(IMAGE_CMD) flow/cunene_sf/image.tcl > $(TOP_DIR)/image.log 2>&1

# Bump feed points on the M9 straps, into the sign-off configuration
TOP_BUMP_PITCH = 43.2

top-bumps: $(TOP_DIR)/floorplan.odb
	ODB_IN=$< BUMP_PITCH=$(TOP_BUMP_PITCH) TOML=signoff/cunene_sf.toml $(PNR_CMD) flow/cunene_sf/bumps.tcl

# Constraints and taps of the placed top, ahead of routing, on the bank views in use
top-early: $(TOP_DIR)/placed.odb
	taskset -c 0-$$(($(FLOW_THREADS) - 1)) signoff run signoff/cunene_sf.toml --early $(TOP_DIR)/placed.def \
	  -D bank=$(patsubst $(CURDIR)/%,%,$(patsubst %/,%,$(dir $(abspath $(TOP_BANK_LEF)))))

# Clock insertion inside the routed bank, from its clk pin to its registers,
# each corner in a session of its own
$(TOP_DIR)/bank_insertion.txt: $(TOP_BANK_ODB) $(TOP_BANK_VIEW_SDC) flow/cunene_sf/bank_insertion.tcl flow/extract_wires.tcl
	rm -f $@.new
	LIBS='$(BANK_SLOW_LIBS)' CORNER=slow ODB_IN=$(TOP_BANK_ODB) SDC_IN=$(TOP_BANK_VIEW_SDC) REPORT_OUT=$@.new \
	$(PNR_CMD) flow/cunene_sf/bank_insertion.tcl > $(TOP_DIR)/bank_insertion_slow.log 2>&1 || { tail -20 $(TOP_DIR)/bank_insertion_slow.log; exit 1; }
	LIBS='$(BANK_FAST_LIBS)' CORNER=fast ODB_IN=$(TOP_BANK_ODB) SDC_IN=$(TOP_BANK_VIEW_SDC) REPORT_OUT=$@.new \
	$(PNR_CMD) flow/cunene_sf/bank_insertion.tcl > $(TOP_DIR)/bank_insertion_fast.log 2>&1 || { tail -20 $(TOP_DIR)/bank_insertion_fast.log; exit 1; }
	mv $@.new $@
	@cat $@

# Clock tree: trunk, split and taps, the tree builder below the taps, the
# clock gate's branch, then repair against budgets that follow the tree
TOP_CTS_TCL := flow/cunene_sf/clock_trunk.tcl flow/cunene_sf/clock_gates.tcl flow/cunene_sf/clock_report.tcl \
               flow/cunene_sf/post_cts.tcl flow/cunene_sf/repair_options.tcl flow/post_cts.tcl \
               tools/layout.mk $(REPAIR_OPTIONS_TCL)
$(eval $(call content_stamp,$(TOP_DIR)/cts.hash,$(TOP_DIR)/placed.odb $(TOP_CONFIG) $(TOP_LATE_CONFIG) $(TOP_CTS_TCL) $(TOP_SDC) $(TOP_DIR)/bank_insertion.txt $(TOP_BANK_VIEWS),$(FLOW_DONT_USE)))

top-cts: $(TOP_DIR)/cts_report.txt $(TOP_DIR)/cts.png

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.hash
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(TOP_DIR)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_DIR)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_DIR)/cts.sdc
	cp $(TOP_REPORTS)/clock_arrivals.txt $(TOP_DIR)/cts_clock.txt
	grep '^clock_trunk:\|^clock_gates:' $(TOP_LOGS)/4_1_cts.log > $(TOP_DIR)/cts_trunk.txt
	ODB_IN=$@ DEF_OUT=$(TOP_DIR)/cts.def $(PNR_CMD) flow/write_def.tcl > $(TOP_DIR)/cts_def.log 2>&1

$(TOP_DIR)/cts_report.txt: $(TOP_DIR)/cts.odb
	SDC_MODE=func CLOCK_TREE_BUILT=1 SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' \
	ODB_IN=$< SDC_IN=$(TOP_SDC) REPORT_OUT=$@ \
	$(PNR_CMD) flow/report_stage.tcl > $(TOP_DIR)/cts_report.log 2>&1 || { tail -20 $(TOP_DIR)/cts_report.log; exit 1; }
	@cat $(TOP_DIR)/cts_clock.txt
	@sed -n '/^summary/,/^end summary/p' $@

$(TOP_DIR)/cts.png: $(TOP_DIR)/cts.odb
	QT_QPA_PLATFORM=offscreen LEFS='$(TOP_LEFS)' DEF_IN=$(TOP_DIR)/cts.def IMAGE_OUT=$@ \
	$(IMAGE_CMD) flow/cunene_sf/image.tcl > $(TOP_DIR)/cts_image.log 2>&1

# Global route with repair, judged before detailed routing. Its report is
# written in the routing session, on the router's wires.
$(eval $(call content_stamp,$(TOP_DIR)/grt.hash,$(TOP_DIR)/cts.odb $(TOP_CONFIG) $(TOP_LATE_CONFIG) flow/cunene_sf/grt_report.tcl flow/cunene_sf/clock_report.tcl flow/cunene_sf/global_route.tcl flow/cunene_sf/bus_plan.tcl flow/cunene_sf/bus_plan.json flow/cunene_sf/repair_options.tcl tools/layout.mk $(REPAIR_OPTIONS_TCL) $(TOP_LAYER_RANGES) $(TOP_BANK_VIEWS),$(FLOW_DONT_USE)))

top-grt: $(TOP_DIR)/grt.odb

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.hash
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_RESULTS)/route.guide
	cp $(TOP_DIR)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_DIR)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_DIR)/grt.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP_DIR)/grt.guide
	cp $(TOP_REPORTS)/grt_report.txt $(TOP_REPORTS)/grt_report.txt.failing.tsv $(TOP_DIR)/
	cp $(TOP_REPORTS)/congestion.rpt $(TOP_DIR)/grt_congestion.rpt 2>/dev/null || true
	@sed -n '/^summary/,/^end summary/p' $(TOP_DIR)/grt_report.txt
	@grep -i 'overflow' $(TOP_LOGS)/5_1_grt.log | tail -3

# Detailed routing of the global routes
$(eval $(call content_stamp,$(TOP_DIR)/route.hash,$(TOP_DIR)/grt.odb $(TOP_CONFIG) $(TOP_LATE_CONFIG) flow/cunene_sf/detail_route.tcl flow/cunene_sf/bus_plan.tcl flow/cunene_sf/bus_plan.json $(TOP_LAYER_RANGES),$(FLOW_DONT_USE)))

top-route: $(TOP_DIR)/routed_drc.txt $(TOP_DIR)/routed_report.txt $(TOP_DIR)/routed_repeaters.txt $(TOP_DIR)/routed_layers.txt

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.hash
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	rm -f $(TOP_REPORTS)/5_route_drc.rpt $(TOP_DIR)/routed_drc.rpt
	cp $(TOP_DIR)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_DIR)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	cp $(TOP_DIR)/grt.guide $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@
	cp $(TOP_DIR)/grt.sdc $(TOP_DIR)/routed.sdc
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_DIR)/routed_drc.rpt
	ODB_IN=$@ DEF_OUT=$(TOP_DIR)/routed.def $(PNR_CMD) flow/write_def.tcl > $(TOP_DIR)/routed_def.log 2>&1

# Router markers of the route stage. The ECO waits for this count, as an
# order-only prerequisite, so that a new count never reruns the layout.
$(TOP_DIR)/routed_drc.txt: $(TOP_DIR)/routed.odb scripts/drc_markers.py signoff/pending
	python3 scripts/drc_markers.py cunene_sf signoff/pending $(TOP_DIR)/routed_drc.rpt > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# Timing of the routed top on extracted wires, with the tree built
$(TOP_DIR)/routed_report.txt: $(TOP_DIR)/routed.odb
	SDC_MODE=func EXTRACT=1 CLOCK_TREE_BUILT=1 SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' \
	ODB_IN=$< SDC_IN=$(TOP_SDC) REPORT_OUT=$@ \
	$(PNR_CMD) flow/report_stage.tcl > $(TOP_DIR)/routed_report.log 2>&1 || { tail -20 $(TOP_DIR)/routed_report.log; exit 1; }
	@sed -n '/^summary/,/^end summary/p' $@

# Planned repeaters after every repair, where the placement put them
$(TOP_DIR)/routed_repeaters.txt: $(TOP_DIR)/routed.odb $(TOP_DIR)/repeaters.tsv flow/cunene_sf/repeater_check.tcl flow/cunene_sf/bus_plan.tcl flow/cunene_sf/bus_plan.json
	BUS_PLAN=flow/cunene_sf/bus_plan.json \
	REPEATER_TABLE=$(TOP_DIR)/repeaters.tsv ODB_IN=$< REPORT_OUT=$@.new \
	$(PNR_CMD) flow/cunene_sf/repeater_check.tcl > $(TOP_DIR)/routed_repeaters.log 2>&1 || { tail -5 $@.new; tail -3 $(TOP_DIR)/routed_repeaters.log; exit 1; }
	mv $@.new $@
	@cat $@

# Ranged nets with wire under their range beyond pin access, from the list
# that the stage's session gave its router
TOP_ACCESS_UM = 1.0

$(TOP_DIR)/routed_layers.txt: $(TOP_DIR)/routed.odb flow/cunene_sf/layer_check.tcl
	ODB_IN=$< LONG_NETS=$(TOP_DIR)/long_nets_route.tsv ACCESS_UM=$(TOP_ACCESS_UM) REPORT_OUT=$@.new \
	$(PNR_CMD) flow/cunene_sf/layer_check.tcl > $(TOP_DIR)/routed_layers.log 2>&1 || { tail -3 $(TOP_DIR)/routed_layers.log; exit 1; }
	mv $@.new $@
	@head -2 $@

$(TOP_DIR)/eco_layers.txt: $(TOP_DIR)/eco.odb flow/cunene_sf/layer_check.tcl
	ODB_IN=$< LONG_NETS=$(TOP_DIR)/long_nets_setup.tsv ACCESS_UM=$(TOP_ACCESS_UM) REPORT_OUT=$@.new \
	$(PNR_CMD) flow/cunene_sf/layer_check.tcl > $(TOP_DIR)/eco_layers.log 2>&1 || { tail -3 $(TOP_DIR)/eco_layers.log; exit 1; }
	mv $@.new $@
	@head -2 $@

# ECO on the routed top, in five sessions. The slew step puts a small buffer
# beside each bank pin whose long wire into a planned repeater reads over the
# target at the slow corner, 20 ps under the constraints' 320 ps, since the
# routed wires read a little slower than the global route's estimate that the
# last repair saw. The length step puts a repeater on each net of the seven
# buses' stage list (flow/cunene_sf/stage_nets.tcl) whose driver's pin reaches
# a load's pin over 98 um away, which the plan left to the repairs. The hold
# step puts a delay buffer ahead of each endpoint under 5 ps at the fast
# corner whose setup slack is over 30 ps. The threshold step moves cells of
# paths under 25 ps of setup slack to a faster flavour of the same footprint,
# RVT to LVT and LVT to SLVT, so that no wire moves, and passes by the planned
# repeaters, which keep their plan's cell. The setup step takes hold buffers
# off what is left where the fast hold keeps 20 ps, sizes up its cells, puts a
# buffer ahead of the clock pin of a register that an input still reaches too
# late, and routes the changed nets again. The 25 ps cover the port budgets'
# reference pin, which flat timing finds about 16 ps later than the top's own
# sessions do.
TOP_ECO_SLEW_TARGET ?= 300
TOP_ECO_BUFFER ?= BUFx4f_ASAP7_75t_L
TOP_ECO_STAGE_LIMIT ?= 98
TOP_ECO_STAGE_STEP ?= 90
TOP_ECO_BUFFER_LENGTH ?= BUFx12f_ASAP7_75t_L
TOP_ECO_HOLD_TARGET ?= 5
TOP_ECO_SETUP_FLOOR ?= 30
TOP_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_ECO_VT_STEPS ?= R L L SL
TOP_ECO_SETUP_MARGIN ?= 25
TOP_ECO_VT_HOLD_MARGIN ?= 20
TOP_ECO_HOLD_FLOOR ?= 20
TOP_ECO_SKEW_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_ECO_SKEW_ROOM ?= 30
TOP_ECO_SETTINGS = $(TOP_ECO_SLEW_TARGET) $(TOP_ECO_BUFFER) $(TOP_ECO_STAGE_LIMIT) $(TOP_ECO_STAGE_STEP) $(TOP_ECO_BUFFER_LENGTH) $(TOP_ECO_HOLD_TARGET) $(TOP_ECO_SETUP_FLOOR) $(TOP_ECO_HOLD_BUFFER) $(TOP_ECO_VT_STEPS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_VT_HOLD_MARGIN) $(TOP_ECO_HOLD_FLOOR) $(TOP_ECO_SKEW_BUFFER) $(TOP_ECO_SKEW_ROOM)
$(eval $(call content_stamp,$(TOP_DIR)/eco.hash,$(TOP_DIR)/routed.odb $(TOP_CONFIG) flow/cunene_sf/slew_eco.tcl flow/cunene_sf/length_eco.tcl flow/cunene_sf/stage_nets.tcl flow/cunene_sf/hold_eco.tcl flow/vt_swap.tcl flow/cunene_sf/setup_eco.tcl flow/extract_wires.tcl $(TOP_SDC) flow/cunene_sf/bus_plan.tcl flow/cunene_sf/bus_plan.json $(TOP_LAYER_RANGES),$(TOP_ECO_SETTINGS)))

top-eco: $(TOP_DIR)/eco_drc.txt $(TOP_DIR)/eco_report.txt $(TOP_DIR)/eco_layers.txt $(TOP_DIR)/eco_stages.txt

TOP_ECO_ENV = SDC_MODE=func SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' SDC_IN=$(TOP_SDC) \
  BUS_PLAN=flow/cunene_sf/bus_plan.json LONG_NETS_DIR=$(TOP_DIR) \
  MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(TOP_CONFIG)) \
  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(TOP_CONFIG))

TOP_ECO_STEPS := eco eco_length eco_hold eco_setup

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.hash | $(TOP_DIR)/routed_drc.txt
	rm -f $(foreach step,$(TOP_ECO_STEPS),$(TOP_DIR)/$(step).txt.drc.rpt)
	$(TOP_ECO_ENV) ODB_IN=$(TOP_DIR)/routed.odb ODB_OUT=$(TOP_DIR)/eco_slew.odb ECO_REPORT=$(TOP_DIR)/eco.txt \
	ECO_SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) ECO_SLEW_LIMIT=320 ECO_BUFFER=$(TOP_ECO_BUFFER) \
	$(PNR_CMD) flow/cunene_sf/slew_eco.tcl > $(TOP_DIR)/eco.log 2>&1 || { tail -20 $(TOP_DIR)/eco.log; exit 1; }
	@cat $(TOP_DIR)/eco.txt
	$(TOP_ECO_ENV) ODB_IN=$(TOP_DIR)/eco_slew.odb ODB_OUT=$(TOP_DIR)/eco_length.odb ECO_REPORT=$(TOP_DIR)/eco_length.txt \
	ECO_STAGE_LIMIT=$(TOP_ECO_STAGE_LIMIT) ECO_STAGE_STEP=$(TOP_ECO_STAGE_STEP) ECO_STAGE_BUFFER=$(TOP_ECO_BUFFER_LENGTH) \
	$(PNR_CMD) flow/cunene_sf/length_eco.tcl > $(TOP_DIR)/eco_length.log 2>&1 || { tail -20 $(TOP_DIR)/eco_length.log; exit 1; }
	@grep -v '^  ' $(TOP_DIR)/eco_length.txt
	$(TOP_ECO_ENV) ODB_IN=$(TOP_DIR)/eco_length.odb ODB_OUT=$(TOP_DIR)/eco_hold.odb ECO_REPORT=$(TOP_DIR)/eco_hold.txt \
	ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) \
	$(PNR_CMD) flow/cunene_sf/hold_eco.tcl > $(TOP_DIR)/eco_hold.log 2>&1 || { tail -20 $(TOP_DIR)/eco_hold.log; exit 1; }
	@cat $(TOP_DIR)/eco_hold.txt
	SDC_MODE=func SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' SDC_IN=$(TOP_SDC) \
	ODB_IN=$(TOP_DIR)/eco_hold.odb ODB_OUT=$(TOP_DIR)/eco_vt.odb ECO_REPORT=$(TOP_DIR)/eco_vt.txt ECO_VT_STEPS='$(TOP_ECO_VT_STEPS)' \
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_VT_HOLD_MARGIN) \
	$(PNR_CMD) flow/vt_swap.tcl > $(TOP_DIR)/eco_vt.log 2>&1 || { tail -20 $(TOP_DIR)/eco_vt.log; exit 1; }
	@cat $(TOP_DIR)/eco_vt.txt
	$(TOP_ECO_ENV) ODB_IN=$(TOP_DIR)/eco_vt.odb ODB_OUT=$@ ECO_REPORT=$(TOP_DIR)/eco_setup.txt \
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	ECO_SKEW_BUFFER=$(TOP_ECO_SKEW_BUFFER) ECO_SKEW_ROOM=$(TOP_ECO_SKEW_ROOM) \
	$(PNR_CMD) flow/cunene_sf/setup_eco.tcl > $(TOP_DIR)/eco_setup.log 2>&1 || { tail -20 $(TOP_DIR)/eco_setup.log; exit 1; }
	@cat $(TOP_DIR)/eco_setup.txt

# Router markers of each ECO step. A step routes only when it adds cells, so
# one that added none has no report, and the count says so. A step that routes
# in several rounds keeps the report of its last round.
$(TOP_DIR)/eco_drc.txt: $(TOP_DIR)/eco.odb scripts/drc_markers.py signoff/pending
	@rm -f $@.new; reports=""; \
	for step in $(TOP_ECO_STEPS); do \
	  if grep -Eq '^after: .*, 0 [a-z]* (added|changed)$$' $(TOP_DIR)/$$step.txt; then \
	    echo "drc cunene_sf: $(TOP_DIR)/$$step.txt adds no cell, so that step routed nothing" >> $@.new; \
	  else \
	    reports="$$reports $(TOP_DIR)/$$step.txt.drc.rpt"; \
	  fi; \
	done; \
	if [ -n "$$reports" ]; then \
	  python3 scripts/drc_markers.py cunene_sf signoff/pending $$reports >> $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }; \
	fi
	mv $@.new $@
	@cat $@

# Stages of the planned buses after the ECO's last step. The steps after the
# length step take hold buffers off, size cells and route nets again, so the
# stage list of the final ECO database is measured again against the length
# step's limit, and a net over it stops the build.
$(TOP_DIR)/eco_stages.txt: $(TOP_DIR)/eco.odb flow/cunene_sf/stage_nets.tcl flow/cunene_sf/long_nets.tcl flow/cunene_sf/bus_plan.tcl flow/cunene_sf/bus_plan.json
	@rm -f $@ $@.log
	LIBS='$(TOP_SLOW_LIBS)' STAGE_NETS_ODB=$< BUS_PLAN=flow/cunene_sf/bus_plan.json STAGE_NETS_OUT=$(TOP_DIR)/stage_nets_eco.tsv \
	STAGE_LIMIT=$(TOP_ECO_STAGE_LIMIT) $(PNR_CMD) flow/cunene_sf/stage_nets.tcl > $@.log 2>&1 \
	  || { grep '^stage_nets:\|rror' $@.log | tail -12; exit 1; }
	grep '^stage_nets:' $@.log > $@
	@cat $@

# Timing of the top after the ECO, on extracted wires, which the slack gate reads
$(TOP_DIR)/eco_report.txt: $(TOP_DIR)/eco.odb
	SDC_MODE=func EXTRACT=1 CLOCK_TREE_BUILT=1 SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' \
	ODB_IN=$< SDC_IN=$(TOP_SDC) REPORT_OUT=$@ \
	$(PNR_CMD) flow/report_stage.tcl > $(TOP_DIR)/eco_report.log 2>&1 || { tail -20 $(TOP_DIR)/eco_report.log; exit 1; }
	@sed -n '/^summary/,/^end summary/p' $@

# Final stage: filler, final database, DEF and netlist, and the GDS with the
# cells' and the banks' layouts merged. The kit has no layout of the register
# files, so their cells stay empty (GDS_ALLOW_EMPTY). The stage waits for the
# marker count of its source database.
TOP_FINAL_SOURCE ?= $(TOP_DIR)/eco.odb
$(eval $(call content_stamp,$(TOP_DIR)/final.hash,$(TOP_FINAL_SOURCE) $(TOP_CONFIG) $(TOP_LATE_CONFIG),$(FLOW_DONT_USE) $(TOP_BANK_GDS)))

top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/routed.png $(TOP_DIR)/routed_repeaters.txt $(TOP_DIR)/routed_layers.txt $(TOP_DIR)/eco_layers.txt $(TOP_DIR)/eco_stages.txt $(TOP_DIR)/eco_report.txt

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.hash $(TOP_BANK_GDS) | $(TOP_FINAL_SOURCE:.odb=_drc.txt)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	cp $(TOP_FINAL_SOURCE) $(TOP_RESULTS)/5_2_route.odb
	cp $(TOP_DIR)/routed.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-final do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_DIR)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.gds ;

# Picture of the routed top, shrunk for the documents
$(TOP_DIR)/routed.png: $(TOP_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LEFS='$(TOP_LEFS)' DEF_IN=$(TOP_DIR)/final.def IMAGE_OUT=$(TOP_DIR)/routed_full.png \
	$(IMAGE_CMD) flow/cunene_sf/image.tcl > $(TOP_DIR)/routed_image.log 2>&1
	convert $(TOP_DIR)/routed_full.png -resize 1200x1200 -colors 128 $@
	@test $$(stat -c %s $@) -lt 400000 || { echo "$@ is over 400 KB"; exit 1; }
