# Equivalence of each level's netlists with the RTL, included from the top
# Makefile after flow/flow.mk and flow/cunene_sf/rules.mk

EQUIV_DIR := build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_CMD = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv_job.sh

# Netlists under check, the last of each level's flow
EQUIV_BANK_NETLIST ?= $(BANK_DIR)/synth.v
EQUIV_BANK_STAGES ?= $(dir $(EQUIV_BANK_NETLIST))stages
EQUIV_BANK_DB ?= $(BANK_DIR)/routed.odb
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/synth.v
EQUIV_TOP_STAGES ?= $(dir $(EQUIV_TOP_NETLIST))stages

.PHONY: equiv equiv-bank equiv-bank-synth equiv-bank-routed equiv-top

equiv: equiv-bank equiv-top

equiv-bank: equiv-bank-synth equiv-bank-routed

# Bank after synthesis, every port compared
equiv-bank-synth: $(EQUIV_BANK_NETLIST)
	EQUIV_TOP=sf_bank EQUIV_DIR=$(EQUIV_DIR)/sf_bank_synth \
	EQUIV_NETLIST=$(EQUIV_BANK_NETLIST) EQUIV_STAGES=$(EQUIV_BANK_STAGES) \
	EQUIV_RTL='$(BANK_RTL)' EQUIV_LIBS='$(BANK_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	$(EQUIV_CMD)

# Bank after routing. Scan flops come in at the floorplan and their chains are
# stitched at placement, so we compare in functional mode: scan_en is held low
# and scan_out, which the RTL ties to zero, is taken off both sides.
$(EQUIV_DIR)/sf_bank_routed.v: $(EQUIV_BANK_DB) tools/equiv_netlist.tcl
	mkdir -p $(@D)
	ODB_IN=$(EQUIV_BANK_DB) VERILOG_OUT=$@ $(PNR_CMD) tools/equiv_netlist.tcl > $(EQUIV_DIR)/sf_bank_routed_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/sf_bank_routed_netlist.log; exit 1; }

equiv-bank-routed: $(EQUIV_DIR)/sf_bank_routed.v $(EQUIV_BANK_NETLIST)
	EQUIV_TOP=sf_bank EQUIV_DIR=$(EQUIV_DIR)/sf_bank_routed \
	EQUIV_NETLIST=$(EQUIV_DIR)/sf_bank_routed.v EQUIV_STAGES=$(EQUIV_BANK_STAGES) \
	EQUIV_RTL='$(BANK_RTL)' EQUIV_LIBS='$(BANK_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS='scan_en: 0' \
	$(EQUIV_CMD)

# Top after synthesis, with the banks and register files compared at their pins.
# clk_axi is made inside from clk by the RTL's own clock gate, which is compared
# as a library cell, and the job's clocks must be inputs, so only clk is named
# and the control rule stays on. The checker gives no crossing sign-off between
# clk and clk_axi, so those paths rest on the sign-off's crossing check.
equiv-top: $(EQUIV_TOP_NETLIST)
	EQUIV_TOP=cunene_sf EQUIV_DIR=$(EQUIV_DIR)/cunene_sf_synth \
	EQUIV_NETLIST=$(EQUIV_TOP_NETLIST) EQUIV_STAGES=$(EQUIV_TOP_STAGES) \
	EQUIV_RTL='$(TOP_RTL)' EQUIV_LIBS='$(TOP_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	$(EQUIV_CMD)
