# Layout of the filter bank partition, included from the top Makefile
#
# Each stage saves its database in build/sf_bank/ and runs again only when the
# content of its inputs changes: a stage's .hash file holds a digest of them
# and is rewritten only when the digest differs, so make's dates follow content.

include tools/flow.mk

FLOW_THREADS ?= 6
BANK_DIR := build/sf_bank
BANK_CONFIG := flow/sf_bank/config.mk
BANK_ORFS_DIR := $(BANK_DIR)/orfs
BANK_RESULTS := $(BANK_ORFS_DIR)/results/asap7/sf_bank/base
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

BANK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sf_bank.json)
BANK_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' $(BANK_CONFIG))
BANK_SLOW_LIBS := $(foreach vt,$(BANK_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                  $(ASAP7_LIB_DIR)/fakeram_256x128.lib
BANK_TYPICAL_LIBS := $(foreach vt,$(BANK_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
                     $(ASAP7_LIB_DIR)/fakeram_256x128.lib
BANK_FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,$(BANK_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))) \
                  $(ASAP7_LIB_DIR)/fakeram_256x128.lib
BANK_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(BANK_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
             $(ASAP7_DIR)/lef/fakeram_256x128.lef

# The platform sets its own list after the design's, so ours goes on the command line.
# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin. FAx1 took 150 to 230 ps a
# stage at the slow corner as the parity trees' three-input XOR, so it is barred.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* FAx1*

# Pictures need OpenROAD's own reader of DEF and LEF
IMAGE_CMD ?= openroad -exit -no_splash -threads $(FLOW_THREADS)

BANK_ORFS = $(MAKE) --no-print-directory -C $(BANK_ORFS_DIR) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(BANK_ORFS_DIR)) \
            NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route eco final views spine-wire bank-congestion channel-cells FORCE
FORCE:

.DELETE_ON_ERROR:

# $(call content_stamp,STAMP,FILES,WORDS): STAMP changes only when FILES or WORDS do
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

# Synthesis
$(eval $(call content_stamp,$(BANK_DIR)/synth.hash,$(BANK_RTL) designs/sf_bank.json tools/synth.tcl tools/flow.mk constraints/sf_bank.sdc,$(BANK_SLOW_LIBS) $(FLOW_DONT_USE)))

synth: $(BANK_DIR)/synth.v

$(BANK_DIR)/synth.v: $(BANK_DIR)/synth.hash
	SYNTH_TOP=sf_bank SYNTH_OUT_DIR=$(BANK_DIR) SYNTH_THREADS=$(FLOW_THREADS) SDC_MODE=impl \
	SYNTH_LIBS='$(BANK_SLOW_LIBS)' SYNTH_DONT_USE='$(FLOW_DONT_USE)' \
	SYNTH_FILES='$(BANK_RTL)' SYNTH_SDC=constraints/sf_bank.sdc \
	$(SYNTH_CMD) tools/synth.tcl > $(BANK_DIR)/synth.log 2>&1 || { tail -20 $(BANK_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst" $(BANK_DIR)/synth_results.txt

# Floorplan: die, scan flops, macros, taps and grid
$(eval $(call content_stamp,$(BANK_DIR)/floorplan.hash,$(BANK_DIR)/synth.v $(BANK_CONFIG) flow/sf_bank/floorplan.tcl flow/sf_bank/pdn.tcl flow/scan_swap.tcl constraints/sf_bank.sdc,$(FLOW_DONT_USE)))

floorplan: $(BANK_DIR)/floorplan.odb

$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/floorplan.hash
	rm -rf $(BANK_ORFS_DIR)/results $(BANK_ORFS_DIR)/logs $(BANK_ORFS_DIR)/reports $(BANK_ORFS_DIR)/objects
	mkdir -p $(BANK_ORFS_DIR)
	$(BANK_ORFS) do-yosys do-1_synth do-floorplan
	cp $(BANK_RESULTS)/2_floorplan.odb $@
	cp $(BANK_RESULTS)/2_floorplan.sdc $(BANK_DIR)/floorplan.sdc
	ODB_IN=$@ DEF_OUT=$(BANK_DIR)/floorplan.def $(PNR_CMD) flow/write_def.tcl > $(BANK_DIR)/floorplan_def.log 2>&1

# Placement: chains, pins, global and detailed placement
$(eval $(call content_stamp,$(BANK_DIR)/place.hash,$(BANK_DIR)/floorplan.odb $(BANK_CONFIG) flow/sf_bank/pins.tcl flow/scan_stitch.tcl,$(FLOW_DONT_USE)))

place: $(BANK_DIR)/placed_report.txt build/flow/sf_bank/placed.png

$(BANK_DIR)/placed.odb: $(BANK_DIR)/place.hash
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_DIR)/floorplan.odb $(BANK_RESULTS)/2_floorplan.odb
	cp $(BANK_DIR)/floorplan.sdc $(BANK_RESULTS)/2_floorplan.sdc
	$(BANK_ORFS) do-place
	cp $(BANK_RESULTS)/3_place.odb $@
	cp $(BANK_RESULTS)/3_place.sdc $(BANK_DIR)/placed.sdc
	ODB_IN=$@ DEF_OUT=$(BANK_DIR)/placed.def $(PNR_CMD) flow/write_def.tcl > $(BANK_DIR)/placed_def.log 2>&1

# Timing, utilization and Vt share of the placed bank, and a picture of it
$(BANK_DIR)/placed_report.txt: $(BANK_DIR)/placed.odb
	SDC_MODE=func SLOW_LIBS='$(BANK_SLOW_LIBS)' FAST_LIBS='$(BANK_FAST_LIBS)' \
	ODB_IN=$(BANK_DIR)/placed.odb SDC_IN=constraints/sf_bank.sdc REPORT_OUT=$(BANK_DIR)/placed_report.txt \
	$(PNR_CMD) flow/report_stage.tcl > $(BANK_DIR)/placed_report.log 2>&1 || { tail -20 $(BANK_DIR)/placed_report.log; exit 1; }
	@sed -n '/^summary/,/^end summary/p' $@

build/flow/sf_bank/placed.png: $(BANK_DIR)/placed.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS='$(BANK_LEFS)' DEF_IN=$(BANK_DIR)/placed.def IMAGE_OUT=$@ \
	$(IMAGE_CMD) flow/image.tcl > $(BANK_DIR)/image.log 2>&1

# Clock tree and repair
BANK_CTS_TCL := flow/sf_bank/macro_clock_detach.tcl flow/sf_bank/macro_clock.tcl flow/sf_bank/post_cts.tcl flow/post_cts.tcl
$(eval $(call content_stamp,$(BANK_DIR)/cts.hash,$(BANK_DIR)/placed.odb $(BANK_CONFIG) $(BANK_CTS_TCL) constraints/sf_bank.sdc,$(FLOW_DONT_USE)))

cts: $(BANK_DIR)/cts.odb

$(BANK_DIR)/cts.odb: $(BANK_DIR)/cts.hash
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_DIR)/placed.odb $(BANK_RESULTS)/3_place.odb
	cp $(BANK_DIR)/placed.sdc $(BANK_RESULTS)/3_place.sdc
	$(BANK_ORFS) do-cts
	cp $(BANK_RESULTS)/4_cts.odb $@
	cp $(BANK_RESULTS)/4_cts.sdc $(BANK_DIR)/cts.sdc
	ODB_IN=$@ DEF_OUT=$(BANK_DIR)/cts.def $(PNR_CMD) flow/write_def.tcl > $(BANK_DIR)/cts_def.log 2>&1

# Global and detailed routing
$(eval $(call content_stamp,$(BANK_DIR)/route.hash,$(BANK_DIR)/cts.odb $(BANK_CONFIG),$(FLOW_DONT_USE)))

route: $(BANK_DIR)/routed_drc.txt $(BANK_DIR)/routed_report.txt build/flow/sf_bank/routed.png

BANK_ROUTE_DRC := $(BANK_ORFS_DIR)/reports/asap7/sf_bank/base/5_route_drc.rpt

$(BANK_DIR)/routed.odb: $(BANK_DIR)/route.hash
	mkdir -p $(BANK_RESULTS)
	rm -f $(BANK_ROUTE_DRC)
	cp $(BANK_DIR)/cts.odb $(BANK_RESULTS)/4_cts.odb
	cp $(BANK_DIR)/cts.sdc $(BANK_RESULTS)/4_cts.sdc
	$(BANK_ORFS) do-route
	cp $(BANK_RESULTS)/5_route.odb $@
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_DIR)/routed.sdc
	ODB_IN=$@ DEF_OUT=$(BANK_DIR)/routed.def $(PNR_CMD) flow/write_def.tcl > $(BANK_DIR)/routed_def.log 2>&1

# Timing of the routed bank on extracted wires, with the tree built
$(BANK_DIR)/routed_report.txt: $(BANK_DIR)/routed.odb
	SDC_MODE=func EXTRACT=1 CLOCK_TREE_BUILT=1 SLOW_LIBS='$(BANK_SLOW_LIBS)' FAST_LIBS='$(BANK_FAST_LIBS)' \
	ODB_IN=$(BANK_DIR)/routed.odb SDC_IN=constraints/sf_bank.sdc REPORT_OUT=$@ \
	$(PNR_CMD) flow/report_stage.tcl > $(BANK_DIR)/routed_report.log 2>&1 || { tail -20 $(BANK_DIR)/routed_report.log; exit 1; }
	@sed -n '/^summary/,/^end summary/p' $@

# Router markers of the route stage. The ECO waits for this count, as an
# order-only prerequisite, so that a new count never reruns the layout.
$(BANK_DIR)/routed_drc.txt: $(BANK_DIR)/routed.odb scripts/drc_markers.py signoff/pending
	python3 scripts/drc_markers.py sf_bank signoff/pending $(BANK_ROUTE_DRC) > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

build/flow/sf_bank/routed.png: $(BANK_DIR)/routed.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS='$(BANK_LEFS)' DEF_IN=$(BANK_DIR)/routed.def IMAGE_OUT=$@ \
	$(IMAGE_CMD) flow/image.tcl > $(BANK_DIR)/routed_image.log 2>&1

# Global-route overflow over the bank's macros and cells, from the route stage's report
bank-congestion: build/flow/sf_bank/congestion.png

build/flow/sf_bank/congestion.png: $(BANK_DIR)/routed.odb scripts/congestion_map.py
	mkdir -p $(@D)
	python3 scripts/congestion_map.py $(BANK_ORFS_DIR)/reports/asap7/sf_bank/base/congestion.rpt \
	  $(BANK_DIR)/routed.def $(BANK_LEFS) -o $@ --band 8.88 \
	  --grt-log $(BANK_ORFS_DIR)/logs/asap7/sf_bank/base/5_1_grt.log

# Where the first-level reduce of each channel was placed
CHANNEL_SHARE_MIN ?= 90
channel-cells: $(BANK_DIR)/routed.odb
	LEFS='$(BANK_LEFS)' DEF_IN=$(BANK_DIR)/routed.def CHANNEL_SHARE_MIN=$(CHANNEL_SHARE_MIN) \
	  $(IMAGE_CMD) scripts/channel_cells.tcl > $(BANK_DIR)/channel_cells.txt; status=$$?; \
	  grep -v '^\[' $(BANK_DIR)/channel_cells.txt; exit $$status

# ECO on the routed database: cells of the last failing setup paths move from
# RVT to LVT, which share their footprint, so no wire moves (flow/vt_swap.tcl).
# Nothing is routed again, so the ECO has no DRC report to count.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 20
$(eval $(call content_stamp,$(BANK_DIR)/eco.hash,$(BANK_DIR)/routed.odb flow/vt_swap.tcl flow/extract_wires.tcl constraints/sf_bank.sdc,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)))

eco: $(BANK_DIR)/eco_report.txt

$(BANK_DIR)/eco.odb: $(BANK_DIR)/eco.hash | $(BANK_DIR)/routed_drc.txt
	SDC_MODE=func SLOW_LIBS='$(BANK_SLOW_LIBS)' FAST_LIBS='$(BANK_FAST_LIBS)' \
	ODB_IN=$(BANK_DIR)/routed.odb SDC_IN=constraints/sf_bank.sdc ODB_OUT=$@ \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPORT=$(BANK_DIR)/eco_swaps.txt \
	$(PNR_CMD) flow/vt_swap.tcl > $(BANK_DIR)/eco.log 2>&1 || { tail -20 $(BANK_DIR)/eco.log; exit 1; }
	@cat $(BANK_DIR)/eco_swaps.txt

$(BANK_DIR)/eco_report.txt: $(BANK_DIR)/eco.odb
	SDC_MODE=func EXTRACT=1 CLOCK_TREE_BUILT=1 SLOW_LIBS='$(BANK_SLOW_LIBS)' FAST_LIBS='$(BANK_FAST_LIBS)' \
	ODB_IN=$(BANK_DIR)/eco.odb SDC_IN=constraints/sf_bank.sdc REPORT_OUT=$@ \
	$(PNR_CMD) flow/report_stage.tcl > $(BANK_DIR)/eco_report.log 2>&1 || { tail -20 $(BANK_DIR)/eco_report.log; exit 1; }
	@sed -n '/^summary/,/^end summary/p' $@

# Final stage: filler, final database and DEF, and the GDS with the cells'
# and macros' layouts merged. The kit has no layout of fakeram_256x128, so
# its cells stay empty in the GDS and sign-off takes them by their LEF pins.
$(eval $(call content_stamp,$(BANK_DIR)/final.hash,$(BANK_DIR)/eco.odb $(BANK_CONFIG),$(FLOW_DONT_USE)))

final: $(BANK_DIR)/final.gds

$(BANK_DIR)/final.gds: $(BANK_DIR)/final.hash
	mkdir -p $(BANK_RESULTS)
	rm -f $(BANK_RESULTS)/6_*
	cp $(BANK_DIR)/eco.odb $(BANK_RESULTS)/5_route.odb
	cp $(BANK_DIR)/routed.sdc $(BANK_RESULTS)/5_route.sdc
	$(BANK_ORFS) do-final do-gds
	cp $(BANK_RESULTS)/6_final.odb $(BANK_DIR)/final.odb
	cp $(BANK_RESULTS)/6_final.def $(BANK_DIR)/final.def
	cp $(BANK_RESULTS)/6_final.v $(BANK_DIR)/final.v
	cp $(BANK_RESULTS)/6_final.gds $@

$(BANK_DIR)/final.odb $(BANK_DIR)/final.def: $(BANK_DIR)/final.gds ;

# Views for the top: the abstract, and one Liberty for each corner, each in a
# session of its own. The views' SDC is generated from the bank's without its
# driving cells.
BANK_VIEW_CORNERS := slow typical fast
BANK_VIEW_LIBS_slow := $(BANK_SLOW_LIBS)
BANK_VIEW_LIBS_typical := $(BANK_TYPICAL_LIBS)
BANK_VIEW_LIBS_fast := $(BANK_FAST_LIBS)
BANK_VIEWS := $(BANK_DIR)/sf_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_DIR)/sf_bank_$(corner).lib)

$(eval $(call content_stamp,$(BANK_DIR)/views.hash,$(BANK_DIR)/final.odb flow/write_views.tcl flow/extract_wires.tcl constraints/sf_bank.sdc,$(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEW_LIBS_$(corner)))))

views: $(BANK_VIEWS)

$(BANK_DIR)/views.sdc: $(BANK_DIR)/views.hash
	{ echo '# Generated by flow/flow.mk from constraints/sf_bank.sdc, without set_driving_cell'; \
	  grep -v '^set_driving_cell' constraints/sf_bank.sdc; } > $@
	@if grep -q '^set_driving_cell' $@; then echo "$@: set_driving_cell left in"; exit 1; fi

$(BANK_DIR)/sf_bank.lef: $(BANK_DIR)/views.hash
	ODB_IN=$(BANK_DIR)/final.odb LEF_OUT=$@ \
	$(PNR_CMD) flow/write_views.tcl > $(BANK_DIR)/view_lef.log 2>&1 || { tail -20 $(BANK_DIR)/view_lef.log; exit 1; }

$(BANK_DIR)/sf_bank_%.lib: $(BANK_DIR)/views.hash $(BANK_DIR)/views.sdc
	SDC_MODE=impl LIBS='$(BANK_VIEW_LIBS_$*)' ODB_IN=$(BANK_DIR)/final.odb SDC_IN=$(BANK_DIR)/views.sdc \
	LIB_OUT=$@ LIBRARY_NAME=sf_bank_$* CELL_NAME=sf_bank \
	$(PNR_CMD) flow/write_views.tcl > $(BANK_DIR)/view_$*.log 2>&1 || { tail -20 $(BANK_DIR)/view_$*.log; exit 1; }

# Repeated spine wire at the slow corner, for the document Port budgets
spine-wire:
	@for repeaters in 3 4 5; do \
	  REPEATERS=$$repeaters $(PNR_CMD) flow/spine_wire.tcl 2>&1 | grep '^spine_wire:'; \
	done
	@REPEATERS=4 VT=R $(PNR_CMD) flow/spine_wire.tcl 2>&1 | grep '^spine_wire:'
	@LENGTH=60 REPEATERS=0 $(PNR_CMD) flow/spine_wire.tcl 2>&1 | grep '^spine_wire:'
