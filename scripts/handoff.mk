# Hand-off views of both levels, included from the top Makefile after flow/cunene_sf/rules.mk
#
# make handoff writes each level's views into build/handoff/LEVEL/ from its
# saved layout alone: the GDS and final netlist copied, the LEF abstract, the
# Liberty and SPEF of each corner and the SDC of each mode. The layouts are
# named by absolute paths, so that make never reaches the layout stages' rules
# and rebuilds a level. make check-handoff reads the views back in plain
# OpenROAD, as a chip team would (scripts/check_views.tcl).

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := sf_bank cunene_sf
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture

# The SDC and the check run in OpenROAD itself, which a chip team has
HANDOFF_OPENROAD ?= openroad -exit -no_splash -threads $(FLOW_THREADS)

# Saved layouts of both levels, and the bank's views that the top was built against
HANDOFF_ODB_sf_bank := $(abspath $(BANK_DIR)/final.odb)
HANDOFF_GDS_sf_bank := $(abspath $(BANK_DIR)/final.gds)
HANDOFF_NETLIST_sf_bank := $(abspath $(BANK_DIR)/final.v)
HANDOFF_ODB_cunene_sf := $(abspath $(TOP_DIR)/final.odb)
HANDOFF_GDS_cunene_sf := $(abspath $(TOP_DIR)/final.gds)
HANDOFF_NETLIST_cunene_sf := $(abspath $(TOP_DIR)/final.v)
HANDOFF_BANK_LEF := $(abspath $(BANK_DIR)/sf_bank.lef)
HANDOFF_BANK_LIB_slow := $(abspath $(BANK_DIR)/sf_bank_slow.lib)
HANDOFF_BANK_LIB_typical := $(abspath $(BANK_DIR)/sf_bank_typical.lib)
HANDOFF_BANK_LIB_fast := $(abspath $(BANK_DIR)/sf_bank_fast.lib)
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ODB_$(level)) $(HANDOFF_GDS_$(level)) $(HANDOFF_NETLIST_$(level))) \
                  $(HANDOFF_BANK_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_LIB_$(corner)))

# Kit cells and macros of each level and corner, without the bank's view
HANDOFF_KIT_LIBS_sf_bank_slow := $(BANK_SLOW_LIBS)
HANDOFF_KIT_LIBS_sf_bank_typical := $(BANK_TYPICAL_LIBS)
HANDOFF_KIT_LIBS_sf_bank_fast := $(BANK_FAST_LIBS)
HANDOFF_KIT_LIBS_cunene_sf_slow := $(filter-out $(TOP_BANK_SLOW_LIB),$(TOP_SLOW_LIBS))
HANDOFF_KIT_LIBS_cunene_sf_typical := $(foreach vt,$(TOP_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
                                      $(TOP_REGFILE_LIB)
HANDOFF_KIT_LIBS_cunene_sf_fast := $(filter-out $(TOP_BANK_FAST_LIB),$(TOP_FAST_LIBS))
HANDOFF_KIT_LEFS_sf_bank := $(BANK_LEFS)
HANDOFF_KIT_LEFS_cunene_sf := $(filter-out $(TOP_BANK_LEF),$(TOP_LEFS))

# The kit's sequential libraries give each ICG cell's falling clock arc the
# condition "(ENA) + (!ENA * SE)". In OpenSTA that condition, once the test
# enable holds the gate open, disables the cell's default arc, so the gate
# passes no rising edge and its registers go untimed in shift. The sign-off
# mends its copies of these files by dropping the condition, and the SDC and
# the check read copies mended the same way.
HANDOFF_MENDED_DIR := $(HANDOFF_WORK)/liberty
handoff_mended = $(foreach lib,$(1),$(if $(filter asap7sc7p5t_SEQ_%.lib,$(notdir $(lib))),$(HANDOFF_MENDED_DIR)/$(notdir $(lib)),$(lib)))

$(HANDOFF_MENDED_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.new
	@if [ "$$(perl -0ne 'print scalar(() = /combinational_fall;\s*when : "\(ENA\)/g)' $@.new)" != 0 ]; then \
	  echo "$@: a clock gate's condition is left"; rm -f $@.new; exit 1; \
	fi
	@if cmp -s $< $@.new; then echo "$<: no clock gate's condition found to mend"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# Libraries of the sessions that write the views: the top takes the bank's
# views of the same corner for its eight sf_bank instances
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval HANDOFF_LIBS_sf_bank_$(corner) := $(HANDOFF_KIT_LIBS_sf_bank_$(corner))) \
  $(eval HANDOFF_LIBS_cunene_sf_$(corner) := $(HANDOFF_KIT_LIBS_cunene_sf_$(corner)) $(HANDOFF_BANK_LIB_$(corner))))
HANDOFF_LEFS_sf_bank := $(HANDOFF_KIT_LEFS_sf_bank)
HANDOFF_LEFS_cunene_sf := $(HANDOFF_KIT_LEFS_cunene_sf) $(HANDOFF_BANK_LEF)

# Constraints of each level: the bank's one file takes its mode from
# SIGNOFF_MODE, the top has a file for each mode
HANDOFF_SDC_sf_bank_func := constraints/sf_bank.sdc
HANDOFF_SDC_sf_bank_shift := constraints/sf_bank.sdc
HANDOFF_SDC_sf_bank_capture := constraints/sf_bank.sdc
HANDOFF_SDC_cunene_sf_func := constraints/cunene_sf_func.sdc
HANDOFF_SDC_cunene_sf_shift := constraints/cunene_sf_shift.sdc
HANDOFF_SDC_cunene_sf_capture := constraints/cunene_sf_capture.sdc
HANDOFF_VIEW_SDC_sf_bank := constraints/sf_bank.sdc
HANDOFF_VIEW_SDC_cunene_sf := constraints/cunene_sf.sdc

# $(call handoff_views,LEVEL): every view of one level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff check-handoff handoff-tests

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
	@for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    if [ $$level = sf_bank ]; then \
	      cmp -s $(HANDOFF_DIR)/sf_bank/sf_bank_$$corner.lib $(BANK_DIR)/sf_bank_$$corner.lib \
	        && echo "handoff: sf_bank_$$corner.lib is the one the top was built against" \
	        || echo "handoff: sf_bank_$$corner.lib differs from $(BANK_DIR)/sf_bank_$$corner.lib, which the top was built against"; \
	    fi; \
	  done; \
	  for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do \
	    spef=$(HANDOFF_DIR)/$$level/$${level}_$$corner.spef; slow=$(HANDOFF_DIR)/$$level/$${level}_slow.spef; \
	    cmp -s $$slow $$spef && echo "handoff: $${level}_$$corner.spef is the same as $${level}_slow.spef" \
	      || echo "handoff: $${level}_$$corner.spef differs from $${level}_slow.spef in $$(diff $$slow $$spef | grep -c '^<') of $$(wc -l < $$slow) lines"; \
	  done; \
	  echo "handoff: $$level views in $(HANDOFF_DIR)/$$level"; \
	done

# The layouts come from the layout flows, and nothing here rebuilds them.
$(filter-out $(TOP_BANK_VIEWS) $(TOP_BANK_GDS) $(TOP_BANK_ODB),$(HANDOFF_INPUTS)):
	@echo "$@ is missing: the layout flow writes it (make final views top-final)"; exit 1

# $(call handoff_level_rules,LEVEL)
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_NETLIST_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_ODB_$(1)) flow/write_views.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	ODB_IN=$(HANDOFF_ODB_$(1)) LEF_OUT=$$@ \
	$$(PNR_CMD) flow/write_views.tcl > $(HANDOFF_WORK)/$(1)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/lef.log; exit 1; }

# The timing views' constraints, without the driving cells
$(HANDOFF_WORK)/$(1)/views.sdc: $(HANDOFF_VIEW_SDC_$(1))
	@mkdir -p $$(@D)
	{ echo '# Generated by scripts/handoff.mk from $$<, without set_driving_cell'; \
	  grep -v '^set_driving_cell' $$<; } > $$@
	@if grep -q '^[[:space:]]*set_driving_cell' $$@; then echo "$$@: set_driving_cell left in"; exit 1; fi
endef

# $(call handoff_corner_rules,LEVEL,CORNER): the Liberty of one corner, written
# by the bank flow's script in a session with only that corner's libraries,
# and the SPEF that the session extracts and times
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef &: $(HANDOFF_ODB_$(1)) $(HANDOFF_WORK)/$(1)/views.sdc \
    flow/write_views.tcl flow/extract_wires.tcl $(filter $(HANDOFF_INPUTS),$(HANDOFF_LIBS_$(1)_$(2)))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	rm -f $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib.spef
	SDC_MODE=impl LIBS='$(HANDOFF_LIBS_$(1)_$(2))' ODB_IN=$(HANDOFF_ODB_$(1)) SDC_IN=$(HANDOFF_WORK)/$(1)/views.sdc \
	LIB_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib LIBRARY_NAME=$(1)_$(2) CELL_NAME=$(1) \
	$$(PNR_CMD) flow/write_views.tcl > $(HANDOFF_WORK)/$(1)/lib_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/lib_$(2).log; exit 1; }
	mv $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib.spef $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
	mv $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib
endef

# $(call handoff_mode_rules,LEVEL,MODE): the SDC of one mode, with the port
# budgets resolved in OpenROAD (scripts/handoff_sdc.tcl)
define handoff_mode_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_VIEW_SDC_$(1)) scripts/handoff_sdc.tcl \
    $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
    $(filter $(HANDOFF_INPUTS) $(HANDOFF_MENDED_DIR)/%,$(HANDOFF_LEFS_$(1)) $(call handoff_mended,$(HANDOFF_LIBS_$(1)_slow)))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	SDC_LEVEL=$(1) SDC_MODE_NAME=$(2) SDC_SOURCE=$(HANDOFF_SDC_$(1)_$(2)) SDC_CORNER=slow \
	SDC_LEFS='$(HANDOFF_LEFS_$(1))' SDC_LIBS='$(call handoff_mended,$(HANDOFF_LIBS_$(1)_slow))' \
	SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef SDC_OUT=$$@ \
	$$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; exit 1; }
	@if grep -n '^[[:space:]]*source\b\|/opt/' $$@ || grep -v '^#' $$@ | grep -n 'at_mean_arrival\|mean_clock_arrival'; then \
	  echo "$$@ does not stand alone"; rm -f $$@; exit 1; \
	fi
	@sed -n 's/^handoff_sdc: //p' $(HANDOFF_WORK)/$(1)/sdc_$(2).log
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level_rules,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))

# Read-back of the views in plain OpenROAD (scripts/check_views.tcl): each
# level, corner and mode in a session of its own, which make -j may run side
# by side. The views come from HANDOFF_CHECK_IN, the reports go to
# HANDOFF_CHECK_OUT, and check-handoff fails if any session does.
HANDOFF_CHECK_IN ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_SESSIONS := $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
                            $(foreach mode,$(HANDOFF_MODES),$(level)_$(corner)_$(mode))))

# What each level's check reads besides its own views: the top links its
# eight sf_bank instances to the bank's views in the same folder
HANDOFF_CHECK_LEFS_sf_bank = $(HANDOFF_KIT_LEFS_sf_bank)
HANDOFF_CHECK_LEFS_cunene_sf = $(HANDOFF_KIT_LEFS_cunene_sf) $(HANDOFF_CHECK_IN)/sf_bank/sf_bank.lef
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval HANDOFF_CHECK_LIBS_sf_bank_$(corner) = $$(call handoff_mended,$$(HANDOFF_KIT_LIBS_sf_bank_$(corner)))) \
  $(eval HANDOFF_CHECK_LIBS_cunene_sf_$(corner) = $$(call handoff_mended,$$(HANDOFF_KIT_LIBS_cunene_sf_$(corner))) \
                                                  $$(HANDOFF_CHECK_IN)/sf_bank/sf_bank_$(corner).lib))

# $(call handoff_check_rules,LEVEL,CORNER,MODE): one session, whose report
# ends in its verdict whatever happens to the session
define handoff_check_rules
$(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).txt: $(filter $(HANDOFF_MENDED_DIR)/%,$(call handoff_mended,$(HANDOFF_KIT_LIBS_$(1)_$(2)))) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@:.txt=.log)
	@CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) \
	CHECK_LEFS='$$(HANDOFF_CHECK_LEFS_$(1))' CHECK_LIBS='$$(HANDOFF_CHECK_LIBS_$(1)_$(2))' \
	CHECK_GDS=$$(HANDOFF_CHECK_IN)/$(1)/$(1).gds CHECK_LEF=$$(HANDOFF_CHECK_IN)/$(1)/$(1).lef CHECK_LIB=$$(HANDOFF_CHECK_IN)/$(1)/$(1)_$(2).lib \
	CHECK_NETLIST=$$(HANDOFF_CHECK_IN)/$(1)/$(1).v CHECK_SPEF=$$(HANDOFF_CHECK_IN)/$(1)/$(1)_$(2).spef \
	CHECK_SDC=$$(HANDOFF_CHECK_IN)/$(1)/$(1)_$(3).sdc CHECK_REPORT=$$@ \
	$$(HANDOFF_OPENROAD) scripts/check_views.tcl > $$(@:.txt=.log) 2>&1; \
	if ! tail -1 $$@ 2>/dev/null | grep -q '^PASS\|^FAIL'; then \
	  echo "FAIL $(1) $(2) $(3): no verdict, see $$(@:.txt=.log): $$$$(tail -1 $$(@:.txt=.log))" >> $$@; \
	fi
endef

$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_check_rules,$(level),$(corner),$(mode))))))

check-handoff: $(foreach name,$(HANDOFF_CHECK_SESSIONS),$(HANDOFF_CHECK_OUT)/$(name).txt)
	@rm -f $(HANDOFF_CHECK_OUT)/check_views.txt
	@status=0; \
	for name in $(HANDOFF_CHECK_SESSIONS); do \
	  tail -1 $(HANDOFF_CHECK_OUT)/$$name.txt; \
	  tail -1 $(HANDOFF_CHECK_OUT)/$$name.txt | grep -q '^PASS' || status=1; \
	  { cat $(HANDOFF_CHECK_OUT)/$$name.txt; echo; } >> $(HANDOFF_CHECK_OUT)/check_views.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-handoff: FAIL on $(HANDOFF_CHECK_IN), see $(HANDOFF_CHECK_OUT)/check_views.txt"; exit 1; fi; \
	echo "check-handoff: PASS on $(HANDOFF_CHECK_IN), see $(HANDOFF_CHECK_OUT)/check_views.txt"

# The check must fail on broken copies of the views (tests/handoff/run.sh)
handoff-tests:
	tests/handoff/run.sh
