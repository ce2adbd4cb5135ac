# Bus plan table, included from the top Makefile after scripts/checks.mk
#
# Routed slack of every long bus segment over both levels, at the slow and
# fast corners, with the wires by layer and the repeaters of each segment,
# written to BUS_TABLE, and each bus of BUS_PLAN against its built figures,
# written to BUS_PLAN_TABLE. Both are included in the bus plan document.
# The plan's trunks and corridors are placed on the top's final floorplan
# first, and one that lies off the die or over a bank stops the target.
# The layer shares cover the flow's long-run nets, listed again from the
# top's final database unless BUS_LONG_NETS names a list, and the planned
# repeaters found on each bus must match the placement's repeater table.
# A stage is measured between the places of its driver's output pin and of
# its loads' input pins, which scripts/stage_pins.tcl writes from both final
# databases with the procedures of the ECO's length step, unless
# BUS_TOP_PINS and BUS_BANK_PINS name other tables. Every traced net of a
# planned bus must be on the length step's stage list, written again from the
# top's final database unless BUS_STAGE_NETS names a list.

BUS_DIR ?= build/bus_plan
BUS_TABLE ?= doc/bus_plan_slack.rst
BUS_PLAN ?= flow/cunene_sf/bus_plan.json
BUS_PLAN_TABLE ?= doc/bus_plan_table.rst
BUS_LAYER_SHARE ?= 90
BUS_TOP_RUN ?= top_eco_7
BUS_BANK_RUN ?= bank_eco_2
BUS_TOP_NETLIST ?= $(TOP_DIR)/final.v
BUS_BANK_SPEF ?= $(BUS_DIR)/sf_bank.spef
BUS_TOP_SPEF ?= $(BUS_DIR)/cunene_sf.spef
BUS_REPEATERS ?= $(TOP_DIR)/repeaters.tsv
BUS_LONG_NETS_SCRIPT ?= flow/cunene_sf/long_nets.tcl
BUS_LONG_NETS ?= $(BUS_DIR)/long_nets.tsv
BUS_STAGE_NETS ?= $(BUS_DIR)/stage_nets.tsv
BUS_TOP_PINS ?= $(BUS_DIR)/pins_top.tsv
BUS_BANK_PINS ?= $(BUS_DIR)/pins_bank.tsv

# scan_en is timed only in impl, where it is free; every other bus in func.
BUS_SESSIONS := slow:func fast:func slow:impl fast:impl
BUS_SOURCE = layouts $(BUS_TOP_RUN) (top) and $(BUS_BANK_RUN) (bank), commit \
  $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain 2>/dev/null), and the working copy)

.PHONY: bus-plan

bus-plan:
	@mkdir -p $(BUS_DIR)
	@rm -f $(BUS_DIR)/bus_*.txt $(BUS_DIR)/bus_*.log $(BUS_DIR)/wires_*.tsv
	@$(call need_inputs,$(BANK_DIR)/final.odb $(BANK_DIR)/final.v $(BANK_DIR)/final.def \
	  $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(BUS_TOP_NETLIST) $(TOP_SDC) $(BUS_PLAN) $(BUS_REPEATERS))
	@python3 scripts/bus_table.py --plan $(BUS_PLAN) --check-plan
	@ODB_IN=$(TOP_DIR)/final.odb BUS_PLAN=$(BUS_PLAN) \
	  $(PNR_CMD) scripts/bus_floorplan.tcl > $(BUS_DIR)/bus_floorplan.log 2>&1 \
	  || { grep '^bus_plan:' $(BUS_DIR)/bus_floorplan.log || tail -5 $(BUS_DIR)/bus_floorplan.log; \
	       echo "bus-plan: FAIL, the trunks and corridors do not fit the floorplan of $(TOP_DIR)/final.odb"; exit 1; }
	@grep '^bus_plan:' $(BUS_DIR)/bus_floorplan.log
	@if [ "$(BUS_LONG_NETS)" = "$(BUS_DIR)/long_nets.tsv" ]; then \
	  test -s $(BUS_LONG_NETS_SCRIPT) || { echo "bus-plan: $(BUS_LONG_NETS_SCRIPT) is missing"; exit 1; }; \
	  rm -f $(BUS_LONG_NETS); \
	  LIBS='$(TOP_SLOW_LIBS)' LONG_NETS_ODB=$(TOP_DIR)/final.odb BUS_PLAN=$(BUS_PLAN) LONG_NETS_OUT=$(BUS_LONG_NETS) \
	  $(PNR_CMD) $(BUS_LONG_NETS_SCRIPT) > $(BUS_DIR)/long_nets.log 2>&1 \
	  || { tail -5 $(BUS_DIR)/long_nets.log; echo "bus-plan: FAIL, $(BUS_LONG_NETS_SCRIPT) did not list the long-run nets"; exit 1; }; \
	  grep '^long_nets:' $(BUS_DIR)/long_nets.log || true; \
	fi
	@python3 scripts/bus_table.py --plan $(BUS_PLAN) --check-plan --long-nets $(BUS_LONG_NETS)
	@if [ "$(BUS_STAGE_NETS)" = "$(BUS_DIR)/stage_nets.tsv" ]; then \
	  rm -f $(BUS_STAGE_NETS); \
	  LIBS='$(TOP_SLOW_LIBS)' STAGE_NETS_ODB=$(TOP_DIR)/final.odb BUS_PLAN=$(BUS_PLAN) STAGE_NETS_OUT=$(BUS_STAGE_NETS) \
	  $(PNR_CMD) flow/cunene_sf/stage_nets.tcl > $(BUS_DIR)/stage_nets.log 2>&1 \
	  || { tail -5 $(BUS_DIR)/stage_nets.log; echo "bus-plan: FAIL, flow/cunene_sf/stage_nets.tcl did not list the stages"; exit 1; }; \
	  grep '^stage_nets:' $(BUS_DIR)/stage_nets.log; \
	fi
	@for level in top bank; do \
	  if [ $$level = top ]; then odb=$(TOP_DIR)/final.odb; out=$(BUS_TOP_PINS); else odb=$(BANK_DIR)/final.odb; out=$(BUS_BANK_PINS); fi; \
	  [ "$$out" = "$(BUS_DIR)/pins_$$level.tsv" ] || continue; \
	  rm -f $$out; \
	  ODB_IN=$$odb PINS_OUT=$$out $(PNR_CMD) scripts/stage_pins.tcl > $(BUS_DIR)/pins_$$level.log 2>&1 \
	  || { tail -5 $(BUS_DIR)/pins_$$level.log; echo "bus-plan: FAIL, scripts/stage_pins.tcl wrote no pin places of $$odb"; exit 1; }; \
	  grep '^stage_pins:' $(BUS_DIR)/pins_$$level.log; \
	done
	@if [ "$(BUS_BANK_SPEF)" = "$(BUS_DIR)/sf_bank.spef" ]; then \
	  ODB_IN=$(BANK_DIR)/final.odb PARASITICS=extracted RCX_RULES=$(RCX_RULES) SPEF_OUT=$(BUS_BANK_SPEF) \
	  $(PNR_CMD) scripts/level_parasitics.tcl > $(BUS_DIR)/sf_bank_spef.log 2>&1 \
	  || { tail -20 $(BUS_DIR)/sf_bank_spef.log; exit 1; }; \
	fi
	@if [ "$(BUS_TOP_SPEF)" = "$(BUS_DIR)/cunene_sf.spef" ]; then \
	  LIBS='$(TOP_SLOW_LIBS)' ODB_IN=$(TOP_DIR)/final.odb PARASITICS=extracted RCX_RULES=$(RCX_RULES) \
	  SET_RC=$(SET_RC) SPEF_OUT=$(BUS_TOP_SPEF) \
	  $(PNR_CMD) scripts/level_parasitics.tcl > $(BUS_DIR)/cunene_sf_spef.log 2>&1 \
	  || { tail -20 $(BUS_DIR)/cunene_sf_spef.log; exit 1; }; \
	fi
	@status=0; \
	$(foreach session,$(BUS_SESSIONS), \
	  corner=$(word 1,$(subst :, ,$(session))); mode=$(word 2,$(subst :, ,$(session))); \
	  BUS_CORNER=$$corner SDC_MODE=$$mode BUS_LIBS='$(FLAT_LIBS_$(word 1,$(subst :, ,$(session))))' \
	  BANK_NETLIST=$(BANK_DIR)/final.v BANK_SPEF=$(BUS_BANK_SPEF) \
	  TOP_NETLIST=$(BUS_TOP_NETLIST) TOP_SPEF=$(BUS_TOP_SPEF) TOP_SDC=$(TOP_SDC) BUS_PLAN=$(BUS_PLAN) \
	  REPORT_OUT=$(BUS_DIR)/bus_$${corner}_$$mode.txt \
	  WIRES_OUT=$$([ $$corner = slow ] && echo $(BUS_DIR)/wires_$$mode.tsv) \
	  $(PNR_CMD) scripts/bus_slack.tcl > $(BUS_DIR)/bus_$${corner}_$$mode.log 2>&1 || status=1; \
	  if [ ! -s $(BUS_DIR)/bus_$${corner}_$$mode.txt ]; then \
	    echo "bus-plan: no report at $$corner in $$mode"; grep -m3 'Error\|bus_slack:' $(BUS_DIR)/bus_$${corner}_$$mode.log; \
	    status=1; \
	  else \
	    grep '^FAIL' $(BUS_DIR)/bus_$${corner}_$$mode.txt; \
	    tail -1 $(BUS_DIR)/bus_$${corner}_$$mode.log; \
	  fi;) \
	if [ $$status -ne 0 ]; then echo "bus-plan: FAIL, see $(BUS_DIR)/bus_*.txt and .log"; exit 1; fi
	@python3 scripts/bus_table.py --out $(BUS_TABLE) --source '$(BUS_SOURCE)' \
	  --reports $(foreach session,$(BUS_SESSIONS),$(BUS_DIR)/bus_$(subst :,_,$(session)).txt) \
	  --wires $(BUS_DIR)/wires_func.tsv $(BUS_DIR)/wires_impl.tsv \
	  --top-def $(TOP_DIR)/final.def --bank-def $(BANK_DIR)/final.def \
	  --top-pins $(BUS_TOP_PINS) --bank-pins $(BUS_BANK_PINS) \
	  --plan $(BUS_PLAN) --plan-out $(BUS_PLAN_TABLE) --layer-share $(BUS_LAYER_SHARE) \
	  --repeaters $(BUS_REPEATERS) --long-nets $(BUS_LONG_NETS) --stage-nets $(BUS_STAGE_NETS)
	@echo "bus-plan: PASS, tables in $(BUS_TABLE) and $(BUS_PLAN_TABLE)"
