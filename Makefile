# Cunene-SF: RTL checks, layout of both levels, hand-off views and sign-off
SHELL := /bin/bash

include flow/flow.mk
include flow/cunene_sf/rules.mk
include scripts/handoff.mk
include scripts/checks.mk
include scripts/foot.mk
include scripts/bus_plan.mk
include tools/equiv.mk
include tools/sim.mk
include tests/sim.mk

SIGNOFF ?= signoff
BANK_SIGNOFF := signoff/sf_bank.toml
TOP_SIGNOFF := signoff/cunene_sf.toml

.PHONY: help model bench units check-floorplan early quick slack-gate checks-listed ci ci-quick ci-flow signoff print-bank-lefs print-pnr-cmd print-top-slow-libs

help:
	@echo "make bench            top-level testbench, every run"
	@echo "make units            unit benches of bank, foot, head, registers and gated clocks"
	@echo "make model            protocol models (outside CI)"
	@echo "make synth|floorplan|place|cts|route|eco|final|views   the bank"
	@echo "make top-synth|top-floorplan|top-place              the top, from the bank's views"
	@echo "make equiv            synthesized and final netlists of both levels against the RTL"
	@echo "make check-floorplan  floorplan and pin rules of both placed levels"
	@echo "make early            sign-off constraint checks on both placed levels"
	@echo "make slack-gate       stop on negative slack in the latest stage reports unless pending"
	@echo "make scan-sim         scan shift through every chain of both netlists"
	@echo "make reset-sim        four-state reset of the RTL and the top's netlist"
	@echo "make flat-timing      timing across both levels from extracted parasitics, slow and fast"
	@echo "make vt-share         SLVT share and hold-buffer share of each level"
	@echo "make utilization      bank starting utilization and the top's plain channels"
	@echo "make channel-cells    where the bank's first-level reduce was placed"
	@echo "make port-clock       mean clock arrival of the port budgets at each corner"
	@echo "make handoff          hand-off views of both levels in build/handoff"
	@echo "make check-handoff    read the hand-off views back in OpenROAD"
	@echo "make bus-plan         routed slack, layers and repeaters of the long buses"
	@echo "make foot-report      placed area, spread and worst paths of the top's foot"
	@echo "make pin-table        pin table of the integration notes"
	@echo "make bank-congestion  picture of the bank's global-route overflow"
	@echo "make check-tests      must-fail tests of the project's checks"
	@echo "make ci               what CI runs"
	@echo "make signoff          every level from a clean build to GDS, then sign-off"

# Protocol models
model:
	model/run_models.sh

# Simulation
bench:
	tb/run.sh

units:
	tests/bank/run.sh
	tests/foot/run.sh
	tests/head/run.sh
	tests/config/run.sh
	tests/clock_edges/run.sh

# Floorplan rules of the placed levels
check-floorplan: $(BANK_DIR)/placed.def $(TOP_DIR)/placed_report.txt
	FP_LEVEL=sf_bank FP_STAGE=placed FP_DEF=$(BANK_DIR)/placed.def FP_LEFS='$(BANK_LEFS)' \
	FP_MAX_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(BANK_CONFIG)) \
	FP_REPORT=$(BANK_DIR)/floorplan_check.txt $(IMAGE_CMD) scripts/check_floorplan.tcl
	FP_LEVEL=cunene_sf FP_STAGE=placed FP_DEF=$(TOP_DIR)/placed.def FP_LEFS='$(TOP_LEFS)' \
	FP_MAX_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(TOP_CONFIG)) \
	FP_REPORT=$(TOP_DIR)/floorplan_check.txt $(IMAGE_CMD) scripts/check_floorplan.tcl
	tests/floorplan/run.sh

# Constraint checks before routing
early: $(BANK_DIR)/placed.def $(TOP_DIR)/placed_report.txt
	$(SIGNOFF) run $(BANK_SIGNOFF) --early $(BANK_DIR)/placed.def --out build/signoff_early_bank
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_DIR)/placed.def --out build/signoff_early_top

# Negative slack in a stage report stops the build unless signoff/pending lists it
slack-gate: $(BANK_DIR)/eco_report.txt $(TOP_DIR)/eco_report.txt
	tests/slack_gate/run.sh
	python3 scripts/slack_gate.py sf_bank $(BANK_DIR)/eco_report.txt signoff/pending
	python3 scripts/slack_gate.py cunene_sf $(TOP_DIR)/eco_report.txt signoff/pending

# Lock, design description, bench, mutants and coverage of both levels
QUICK_JOBS ?= 8

quick:
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(QUICK_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff_quick_top
	$(SIGNOFF) run $(BANK_SIGNOFF) -j $(QUICK_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff_quick_bank

# Both levels to GDS, with the project's own checks; the whole sign-off runs
# are left to make signoff, since the top's takes about an hour. The quick
# sign-off runs beside the layout, which keeps CI near its 30 minutes.
CI_FLOW := units final views top-place top-final slack-gate early check-floorplan equiv sims checks-listed

ci:
	$(MAKE) --no-print-directory -j2 ci-quick ci-flow

ci-quick:
	$(MAKE) --no-print-directory -j1 quick

ci-flow:
	$(MAKE) --no-print-directory -j1 $(CI_FLOW)

# The project's checks, where a failing one stops the build unless signoff/pending lists it by name
checks-listed:
	$(MAKE) --no-print-directory vt-share utilization port-clock channel-cells
	$(MAKE) --no-print-directory flat-timing || { grep -q '^flat_timing ' signoff/pending && echo "flat-timing failed, listed in signoff/pending"; }

# Every level from a clean build to GDS, the project's checks and the bus
# plan's measurement (which rewrites its tables in doc/), then the whole
# sign-off of the bank before the top, whose levels check reads the bank's run.
# Cores are pinned, so that a run repeats its figures. SIGNOFF_FLAGS passes
# --record after a change that moves the figures, or --release for a release.
SIGNOFF_BANK_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_FLAGS ?=

signoff: final views top-final slack-gate check-floorplan sims checks bus-plan
	$(SIGNOFF) run $(BANK_SIGNOFF) -j $(SIGNOFF_BANK_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

print-bank-lefs:
	@echo $(BANK_LEFS)

print-pnr-cmd:
	@echo $(PNR_CMD)

print-top-slow-libs:
	@echo $(TOP_SLOW_LIBS)
