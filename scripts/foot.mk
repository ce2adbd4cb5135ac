# Area, spread and worst paths of the top's foot, included from the top Makefile after scripts/checks.mk
#
# FOOT_ODB may be any placed or routed top, such as a placed trial of a new
# floorplan. FOOT_EXTRACT=1 times extracted wires, which the slow session
# writes beside the report for the fast one, and 0 wires estimated from the
# placement.

FOOT_ODB ?= $(TOP_DIR)/routed.odb
FOOT_EXTRACT ?= 1
FOOT_REPORT ?= build/foot/foot_report.txt
FOOT_PLAN ?= flow/cunene_sf/bus_plan.json
FOOT_REPEATERS ?= $(TOP_DIR)/repeaters.tsv

FOOT_SESSION = SDC_MODE=func FOOT_ODB=$(FOOT_ODB) FOOT_EXTRACT=$(FOOT_EXTRACT) FOOT_SDC=$(TOP_SDC) \
  FOOT_PLAN=$(FOOT_PLAN) FOOT_REPEATERS=$(FOOT_REPEATERS) FOOT_SPEF=$(FOOT_REPORT).spef

.PHONY: foot-report

foot-report:
	@mkdir -p $(dir $(FOOT_REPORT))
	@rm -f $(FOOT_REPORT) $(FOOT_REPORT).slow $(FOOT_REPORT).fast $(FOOT_REPORT).spef
	@$(call need_inputs,$(FOOT_ODB) $(TOP_SDC) $(FOOT_PLAN) $(FOOT_REPEATERS) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB))
	@$(FOOT_SESSION) FOOT_CORNER=slow FOOT_LIBS='$(TOP_SLOW_LIBS)' FOOT_REPORT=$(FOOT_REPORT).slow \
	  $(PNR_CMD) scripts/foot_report.tcl > $(FOOT_REPORT).slow.log 2>&1 \
	  || { grep -m3 'rror\|foot_report:' $(FOOT_REPORT).slow.log; echo "foot-report: FAIL at slow, see $(FOOT_REPORT).slow.log"; exit 1; }
	@$(FOOT_SESSION) FOOT_CORNER=fast FOOT_LIBS='$(TOP_FAST_LIBS)' FOOT_REPORT=$(FOOT_REPORT).fast \
	  $(PNR_CMD) scripts/foot_report.tcl > $(FOOT_REPORT).fast.log 2>&1 \
	  || { grep -m3 'rror\|foot_report:' $(FOOT_REPORT).fast.log; echo "foot-report: FAIL at fast, see $(FOOT_REPORT).fast.log"; exit 1; }
	@cat $(FOOT_REPORT).slow $(FOOT_REPORT).fast > $(FOOT_REPORT)
	@sed -n '/^area by unit/,/^unattributed/p;/^worst/,/^$$/p' $(FOOT_REPORT)
	@echo "foot-report: written to $(FOOT_REPORT)"
