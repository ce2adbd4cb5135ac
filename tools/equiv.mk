# Equivalence of each level's netlists with the RTL, included from the top
# Makefile after flow/flow.mk and flow/cunene_sf/rules.mk

EQUIV_DIR := build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_CMD = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv_job.sh

# Netlists under check: each level after synthesis, and the last of its flow
EQUIV_BANK_NETLIST ?= $(BANK_DIR)/synth.v
EQUIV_BANK_STAGES ?= $(dir $(EQUIV_BANK_NETLIST))stages
EQUIV_BANK_DB ?= $(BANK_DIR)/routed.odb
EQUIV_BANK_FINAL_NETLIST ?= $(EQUIV_DIR)/sf_bank_final.v
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/synth.v
EQUIV_TOP_STAGES ?= $(dir $(EQUIV_TOP_NETLIST))stages
EQUIV_TOP_FINAL_NETLIST ?= $(EQUIV_DIR)/cunene_sf_final.v

# Functional mode of the laid-out netlists. scan_en is held low, since the
# scan flops and chains come in after synthesis. scan_out is taken off both
# sides: the bank's RTL ties it to zero, and the top's RTL takes it from the
# banks' chains, where the layout ends each chain on a top flop instead.
# scan_mode stays free, because the reset bypass that it selects is RTL and
# the layout adds nothing behind it, so the top is proved for both values.
EQUIV_SCAN_SETTINGS = EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS='scan_en: 0'

.PHONY: equiv equiv-synth equiv-final equiv-bank-synth equiv-bank-routed equiv-bank-final equiv-top equiv-top-final

equiv: equiv-synth equiv-final

equiv-synth: equiv-bank-synth equiv-top

equiv-final: equiv-bank-final equiv-top-final

# Bank after synthesis, every port compared
equiv-bank-synth: $(EQUIV_BANK_NETLIST)
	EQUIV_TOP=sf_bank EQUIV_DIR=$(EQUIV_DIR)/sf_bank_synth \
	EQUIV_NETLIST=$(EQUIV_BANK_NETLIST) EQUIV_STAGES=$(EQUIV_BANK_STAGES) \
	EQUIV_RTL='$(BANK_RTL)' EQUIV_LIBS='$(BANK_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	$(EQUIV_CMD)

# Netlists of the laid-out databases
$(EQUIV_DIR)/sf_bank_routed.v: $(EQUIV_BANK_DB) tools/equiv_netlist.tcl
$(EQUIV_DIR)/sf_bank_final.v: $(BANK_DIR)/final.odb tools/equiv_netlist.tcl
$(EQUIV_DIR)/cunene_sf_final.v: $(TOP_DIR)/final.odb tools/equiv_netlist.tcl

$(EQUIV_DIR)/sf_bank_routed.v $(EQUIV_DIR)/sf_bank_final.v $(EQUIV_DIR)/cunene_sf_final.v:
	mkdir -p $(@D)
	ODB_IN=$< VERILOG_OUT=$@ $(PNR_CMD) tools/equiv_netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
	  || { tail -20 $(@:.v=_netlist.log); exit 1; }

# Bank after routing, outside CI: the final proof covers it, and this one
# tells a fault of the ECO from one of the layout before it
equiv-bank-routed: $(EQUIV_DIR)/sf_bank_routed.v $(EQUIV_BANK_NETLIST)
	EQUIV_TOP=sf_bank EQUIV_DIR=$(EQUIV_DIR)/sf_bank_routed \
	EQUIV_NETLIST=$(EQUIV_DIR)/sf_bank_routed.v EQUIV_STAGES=$(EQUIV_BANK_STAGES) \
	EQUIV_RTL='$(BANK_RTL)' EQUIV_LIBS='$(BANK_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	$(EQUIV_SCAN_SETTINGS) $(EQUIV_CMD)

# Bank's final database, the ECO's with filler
equiv-bank-final: $(EQUIV_BANK_FINAL_NETLIST) $(EQUIV_BANK_NETLIST)
	EQUIV_TOP=sf_bank EQUIV_DIR=$(EQUIV_DIR)/sf_bank_final \
	EQUIV_NETLIST=$(EQUIV_BANK_FINAL_NETLIST) EQUIV_STAGES=$(EQUIV_BANK_STAGES) \
	EQUIV_RTL='$(BANK_RTL)' EQUIV_LIBS='$(BANK_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	$(EQUIV_SCAN_SETTINGS) $(EQUIV_CMD)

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

# Top's final database, after the scan swap and stitch, the port buffers, the
# planned repeaters, the repairs and the routed ECO's buffers, with the same
# boxes and clocks as after synthesis
equiv-top-final: $(EQUIV_TOP_FINAL_NETLIST) $(EQUIV_TOP_NETLIST)
	EQUIV_TOP=cunene_sf EQUIV_DIR=$(EQUIV_DIR)/cunene_sf_final \
	EQUIV_NETLIST=$(EQUIV_TOP_FINAL_NETLIST) EQUIV_STAGES=$(EQUIV_TOP_STAGES) \
	EQUIV_RTL='$(TOP_RTL)' EQUIV_LIBS='$(TOP_SLOW_LIBS)' EQUIV_CLOCKS=clk \
	$(EQUIV_SCAN_SETTINGS) $(EQUIV_CMD)
