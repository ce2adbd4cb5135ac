# Physical checks across both levels, included from the top Makefile after flow/cunene_sf/rules.mk
#
# Each check reads the saved layouts read-only, writes its report under
# build/checks/ and fails on a missed limit, a missing input or a report that
# can't be parsed. The checks take seconds, so they run in full every time.

CHECKS_DIR := build/checks
RCX_RULES := $(ASAP7_DIR)/rcx_patterns.rules
SET_RC := $(ASAP7_DIR)/setRC.tcl

.PHONY: flat-timing vt-share utilization port-clock checks check-tests pin-table

checks: flat-timing vt-share utilization port-clock channel-cells

check-tests:
	tests/checks/run.sh
	tests/bus_plan/run.sh
	tests/repeaters/run.sh
	tests/pin_table/run.sh
	tests/handoff/run.sh
	tests/power_groups/run.sh
	tests/channel_cells/run.sh
	tests/foot_report/run.sh
	tests/drc_markers/run.sh
	tests/equiv_final/run.sh

# Pin table of the integration notes, from the top's final DEF
PIN_TABLE_RUN ?= top_eco_7

pin-table:
	python3 scripts/pin_table.py $(TOP_DIR)/final.def $(PIN_TABLE_RUN) doc/integration_pins.rst

# $(call need_inputs,FILES): stop the recipe if any file is missing or empty
define need_inputs
for input in $(1); do \
  test -s $$input || { echo "$@: $$input is missing"; exit 1; }; \
done
endef

# Flat timing
# The top comes from its final database, with the router's netlist. Ahead of
# that, FLAT_TOP_STAGE=routed takes the routed database and writes its netlist.
# FLAT_TOP_STAGE=cts and placed estimate the top's wires from placement, the
# latter with ideal clocks. The report names the stage, and only final passes.
FLAT_TOP_STAGE ?= final
FLAT_CORNERS := slow fast
FLAT_LATENCY_LIMIT ?= 650
FLAT_SKEW_LIMIT ?= 120
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_BANK_SPEF ?= $(FLAT_DIR)/sf_bank.spef

ifeq ($(FLAT_TOP_STAGE),placed)
FLAT_TOP_ODB := $(TOP_DIR)/placed.odb
FLAT_TOP_NETLIST := $(FLAT_DIR)/cunene_sf_placed.v
FLAT_TOP_PARASITICS := estimated
else ifeq ($(FLAT_TOP_STAGE),cts)
FLAT_TOP_ODB := $(TOP_DIR)/cts.odb
FLAT_TOP_NETLIST := $(FLAT_DIR)/cunene_sf_cts.v
FLAT_TOP_PARASITICS := estimated
else ifeq ($(FLAT_TOP_STAGE),routed)
FLAT_TOP_ODB := $(TOP_DIR)/routed.odb
FLAT_TOP_NETLIST := $(FLAT_DIR)/cunene_sf_routed.v
FLAT_TOP_PARASITICS := extracted
else ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_ODB := $(TOP_DIR)/final.odb
FLAT_TOP_NETLIST := $(TOP_DIR)/final.v
FLAT_TOP_PARASITICS := extracted
else
$(error FLAT_TOP_STAGE is $(FLAT_TOP_STAGE), expected final, routed, cts or placed)
endif
FLAT_TOP_SPEF := $(FLAT_DIR)/cunene_sf_$(FLAT_TOP_STAGE).spef

# Both levels' cells, the register files and the bank's macros; the bank's own
# timing view is left out, since the bank is read as its netlist.
FLAT_LIBS_slow := $(filter-out $(TOP_BANK_SLOW_LIB),$(TOP_SLOW_LIBS)) $(filter-out $(TOP_SLOW_LIBS),$(BANK_SLOW_LIBS))
FLAT_LIBS_fast := $(filter-out $(TOP_BANK_FAST_LIB),$(TOP_FAST_LIBS)) $(filter-out $(TOP_FAST_LIBS),$(BANK_FAST_LIBS))

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(CHECKS_DIR)/flat_timing.txt $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner).txt)
	@$(call need_inputs,$(BANK_DIR)/final.odb $(BANK_DIR)/final.v $(FLAT_TOP_ODB) $(TOP_SDC) \
	  $(if $(filter final,$(FLAT_TOP_STAGE)),$(FLAT_TOP_NETLIST)))
	@if [ "$(FLAT_BANK_SPEF)" = "$(FLAT_DIR)/sf_bank.spef" ]; then \
	  ODB_IN=$(BANK_DIR)/final.odb PARASITICS=extracted RCX_RULES=$(RCX_RULES) SPEF_OUT=$(FLAT_BANK_SPEF) \
	  $(PNR_CMD) scripts/level_parasitics.tcl > $(FLAT_DIR)/sf_bank_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/sf_bank_spef.log; exit 1; }; \
	fi
	@LIBS='$(TOP_SLOW_LIBS)' ODB_IN=$(FLAT_TOP_ODB) PARASITICS=$(FLAT_TOP_PARASITICS) RCX_RULES=$(RCX_RULES) \
	  SET_RC=$(SET_RC) SPEF_OUT=$(FLAT_TOP_SPEF) \
	  NETLIST_OUT=$(if $(filter-out final,$(FLAT_TOP_STAGE)),$(FLAT_TOP_NETLIST)) \
	  $(PNR_CMD) scripts/level_parasitics.tcl > $(FLAT_DIR)/cunene_sf_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/cunene_sf_spef.log; exit 1; }
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	  FLAT_CORNER=$(corner) FLAT_LIBS='$(FLAT_LIBS_$(corner))' \
	  FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  FLAT_LATENCY_LIMIT=$(FLAT_LATENCY_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	  BANK_NETLIST=$(BANK_DIR)/final.v BANK_SPEF=$(FLAT_BANK_SPEF) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_SDC=$(TOP_SDC) SDC_MODE=func \
	  REPORT_OUT=$(FLAT_DIR)/flat_$(corner).txt \
	  $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$(corner).log 2>&1 || status=1; \
	  if [ ! -s $(FLAT_DIR)/flat_$(corner).txt ]; then \
	    echo "flat-timing: no report at $(corner)"; tail -20 $(FLAT_DIR)/flat_$(corner).log; status=1; \
	  else \
	    cat $(FLAT_DIR)/flat_$(corner).txt >> $(CHECKS_DIR)/flat_timing.txt; \
	    sed -n '/^summary/,/^end summary/p' $(FLAT_DIR)/flat_$(corner).txt | sed '/summary/d'; \
	    grep '^FAIL' $(FLAT_DIR)/flat_$(corner).txt; \
	  fi;) \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL (top $(FLAT_TOP_STAGE)), see $(CHECKS_DIR)/flat_timing.txt"; exit 1; fi; \
	echo "flat-timing: PASS (top $(FLAT_TOP_STAGE)), see $(CHECKS_DIR)/flat_timing.txt"

# SLVT and hold-buffer shares of each level's final database
VT_SLVT_LIMIT ?= 28
VT_HOLD_LIMIT ?= 7
VT_BANK_ODB ?= $(BANK_DIR)/final.odb
VT_TOP_ODB ?= $(TOP_DIR)/final.odb

vt-share:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/vt_share.txt $(CHECKS_DIR)/vt_share_*.txt
	@status=0; \
	for level in sf_bank:$(VT_BANK_ODB) cunene_sf:$(VT_TOP_ODB); do \
	  name=$${level%%:*}; odb=$${level#*:}; \
	  if [ ! -s $$odb ]; then echo "vt-share: $$odb is missing"; status=1; continue; fi; \
	  VT_ODB=$$odb VT_LEVEL=$$name VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) VT_HOLD_LIMIT=$(VT_HOLD_LIMIT) \
	  VT_REPORT=$(CHECKS_DIR)/vt_share_$$name.txt \
	  $(PNR_CMD) scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share_$$name.log 2>&1 || status=1; \
	  if [ ! -s $(CHECKS_DIR)/vt_share_$$name.txt ]; then \
	    echo "vt-share: no report for $$name"; tail -20 $(CHECKS_DIR)/vt_share_$$name.log; status=1; continue; \
	  fi; \
	  cat $(CHECKS_DIR)/vt_share_$$name.txt >> $(CHECKS_DIR)/vt_share.txt; \
	  grep '^PASS\|^FAIL' $(CHECKS_DIR)/vt_share_$$name.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo "vt-share: FAIL, see $(CHECKS_DIR)/vt_share.txt"; exit 1; fi; \
	echo "vt-share: PASS, see $(CHECKS_DIR)/vt_share.txt"

# Bank starting utilization, the synthesized cells and macros over the
# floorplan's core as the plan sizes it, with the floorplan and final figures
# for comparison; widths of the top's plain channels
UTIL_PLAN ?= 62
UTIL_TOLERANCE ?= 1
UTIL_BANK_DEF ?= $(BANK_DIR)/floorplan.def
CHANNEL_LIMIT ?= 12
CHANNEL_DEF ?= $(TOP_DIR)/final.def

utilization:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/utilization.txt $(CHECKS_DIR)/utilization_*.txt $(CHECKS_DIR)/channels.txt
	@$(call need_inputs,$(UTIL_BANK_DEF) $(BANK_DIR)/final.def $(CHANNEL_DEF) $(TOP_BANK_LEF) $(BANK_DIR)/synth_results.txt)
	@status=0; \
	UTIL_START_AREA="$$(sed -n 's/^area //p' $(BANK_DIR)/synth_results.txt)" \
	UTIL_LEFS='$(BANK_LEFS)' UTIL_DEF=$(UTIL_BANK_DEF) UTIL_LEVEL=sf_bank UTIL_STAGE=floorplan \
	UTIL_PLAN=$(UTIL_PLAN) UTIL_TOLERANCE=$(UTIL_TOLERANCE) UTIL_REPORT=$(CHECKS_DIR)/utilization_floorplan.txt \
	  $(PNR_CMD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization_floorplan.log 2>&1 || status=1; \
	UTIL_LEFS='$(BANK_LEFS)' UTIL_DEF=$(BANK_DIR)/final.def UTIL_LEVEL=sf_bank UTIL_STAGE=final \
	UTIL_REPORT=$(CHECKS_DIR)/utilization_final.txt \
	  $(PNR_CMD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization_final.log 2>&1 || status=1; \
	CHANNEL_LEFS='$(TOP_LEFS)' CHANNEL_DEF=$(CHANNEL_DEF) CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	CHANNEL_REPORT=$(CHECKS_DIR)/channels.txt \
	  $(PNR_CMD) scripts/channels.tcl > $(CHECKS_DIR)/channels.log 2>&1 || status=1; \
	for part in utilization_floorplan utilization_final channels; do \
	  if [ ! -s $(CHECKS_DIR)/$$part.txt ]; then \
	    echo "utilization: no $$part report"; tail -20 $(CHECKS_DIR)/$$part.log; status=1; continue; \
	  fi; \
	  cat $(CHECKS_DIR)/$$part.txt >> $(CHECKS_DIR)/utilization.txt; echo >> $(CHECKS_DIR)/utilization.txt; \
	  grep '^utilization_start\|^utilization_reported\|^utilization_exact\|^PASS\|^FAIL' $(CHECKS_DIR)/$$part.txt | sed "s/^/$$part: /"; \
	done; \
	if [ $$status -ne 0 ]; then echo "utilization: FAIL, see $(CHECKS_DIR)/utilization.txt"; exit 1; fi; \
	echo "utilization: PASS, see $(CHECKS_DIR)/utilization.txt"

# Mean clock arrival of the port budgets at each corner, for the integration
# notes: the top as the sign-off reads it, one corner to a session
PORT_CORNERS := slow typical fast
PORT_LIBS_slow := $(TOP_SLOW_LIBS)
PORT_LIBS_typical := $(filter-out %_250407.lib.gz,$(foreach vt,$(TOP_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))) \
                     $(BANK_DIR)/sf_bank_typical.lib $(TOP_REGFILE_LIB)
PORT_LIBS_fast := $(TOP_FAST_LIBS)
PORT_TOP_SPEF ?= $(FLAT_DIR)/cunene_sf_port.spef

port-clock:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(CHECKS_DIR)/port_clock.txt $(foreach corner,$(PORT_CORNERS),$(CHECKS_DIR)/port_clock_$(corner).txt)
	@$(call need_inputs,$(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_SDC))
	@if [ "$(PORT_TOP_SPEF)" = "$(FLAT_DIR)/cunene_sf_port.spef" ]; then \
	  LIBS='$(TOP_SLOW_LIBS)' ODB_IN=$(TOP_DIR)/final.odb PARASITICS=extracted RCX_RULES=$(RCX_RULES) \
	  SPEF_OUT=$(PORT_TOP_SPEF) $(PNR_CMD) scripts/level_parasitics.tcl > $(FLAT_DIR)/cunene_sf_port_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/cunene_sf_port_spef.log; exit 1; }; \
	fi
	@status=0; \
	$(foreach corner,$(PORT_CORNERS), \
	  PORT_CORNER=$(corner) PORT_LIBS='$(PORT_LIBS_$(corner))' TOP_NETLIST=$(TOP_DIR)/final.v \
	  TOP_SPEF=$(PORT_TOP_SPEF) TOP_SDC=$(TOP_SDC) SDC_MODE=func REPORT_OUT=$(CHECKS_DIR)/port_clock_$(corner).txt \
	  $(PNR_CMD) scripts/port_clock.tcl > $(CHECKS_DIR)/port_clock_$(corner).log 2>&1 || status=1; \
	  if [ ! -s $(CHECKS_DIR)/port_clock_$(corner).txt ]; then \
	    echo "port-clock: no report at $(corner)"; tail -5 $(CHECKS_DIR)/port_clock_$(corner).log; status=1; \
	  else \
	    cat $(CHECKS_DIR)/port_clock_$(corner).txt >> $(CHECKS_DIR)/port_clock.txt; \
	    grep '^mean_arrival' $(CHECKS_DIR)/port_clock_$(corner).txt; \
	  fi;) \
	if [ $$status -ne 0 ]; then echo "port-clock: FAIL, see $(CHECKS_DIR)/port_clock.txt"; exit 1; fi; \
	echo "port-clock: written to $(CHECKS_DIR)/port_clock.txt"
