# ============================================================================
# crosstalk.mk
# Crosstalk bound of the bank and the flat top
# ============================================================================

# ----------------------------------------------------------------------------
# Crosstalk bound
# ----------------------------------------------------------------------------
# Both routed levels are extracted again with their couplings kept. Each
# coupling is then doubled to ground for setup at the slow corner and left
# out for hold at the fast corner, and both levels are timed in every mode
# beside the flow's own parasitics. Like flat timing, the rules read the
# final layouts that are built and never rebuild one.
CROSSTALK_OUT        := $(BUILD)/crosstalk
CROSSTALK_RULES      := $(PLATFORM)/rcx_patterns.rules
CROSSTALK_MILLER     := 2
CROSSTALK_CORNERS    := slow_1p08V_125C fast_1p32V_m40C
CROSSTALK_TOP_MODES  := func func_sw_off scan_shift bist
CROSSTALK_BANK_MODES := func scan_shift bist
CROSSTALK_BANKS      := u_bank0 u_bank1 u_bank2 u_bank3
CROSSTALK_THREADS    := 4

# $(call crosstalk_extract_env,LAYOUT,LEVEL,OUT FOLDER)
crosstalk_extract_env = CROSSTALK_DB=$(1)/6_final.odb CROSSTALK_RULES=$(CROSSTALK_RULES) \
	CROSSTALK_SPEF=$(3)/$(2)_coupled.spef

# $(call crosstalk_bounds,LAYOUT,LEVEL,OUT FOLDER)
crosstalk_bounds = python3 scripts/crosstalk_spef.py $(3)/$(2)_coupled.spef $(2) $(1)/6_final.def $(3) \
	--miller $(CROSSTALK_MILLER)

# $(call crosstalk_prepare,LAYOUT,LEVEL,OUT FOLDER) extracts one level and
# writes its two bounds and its coupling ranking.
crosstalk_prepare = $(call crosstalk_extract_env,$(1),$(2),$(3)) \
	$(call layout_status,scripts/crosstalk_extract.tcl,$(3)/$(2)_extract.log) \
	|| { tail -20 $(3)/$(2)_extract.log; echo "extraction of $(2) failed"; exit 1; }; \
	$(call crosstalk_bounds,$(1),$(2),$(3)) || exit 1

# $(call crosstalk_env,LEVEL,CORNER,OUT FOLDER)
crosstalk_env = CROSSTALK_OUT=$(3) CROSSTALK_LEVEL=$(1) CROSSTALK_CORNER=$(2) \
	CROSSTALK_MODES='$(if $(filter flat,$(1)),$(CROSSTALK_TOP_MODES),$(CROSSTALK_BANK_MODES))' \
	CROSSTALK_SDC_DIR=constraints/$(if $(filter flat,$(1)),kittiwake_mfe,mfe_bank) \
	CROSSTALK_BANKS='$(CROSSTALK_BANKS)' \
	CROSSTALK_TOP_NETLIST=$(TOP_LAYOUT)/6_final.v CROSSTALK_BANK_NETLIST=$(BANK_LAYOUT)/6_final.v \
	CROSSTALK_FLOW_TOP_SPEF=$(TOP_LAYOUT)/views/kittiwake_mfe_$(2).spef \
	CROSSTALK_FLOW_BANK_SPEF=$(BANK_LAYOUT)/views/mfe_bank_$(2).spef \
	CROSSTALK_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' CROSSTALK_LIBS='$(CORNER_LIBS_$(2))'

# Exit 3 of the timing script is a negative bound, and any other exit means
# that the bound could not be worked out. Both fail the rule, the first only
# after every level and corner has been timed.
.PHONY: crosstalk crosstalk-case
crosstalk: TOOL_THREADS := $(CROSSTALK_THREADS)
crosstalk:
	@mkdir -p $(CROSSTALK_OUT) && find $(CROSSTALK_OUT) -maxdepth 1 -type f -delete; \
	$(call crosstalk_prepare,$(BANK_LAYOUT),mfe_bank,$(CROSSTALK_OUT)); \
	$(call crosstalk_prepare,$(TOP_LAYOUT),kittiwake_mfe,$(CROSSTALK_OUT)); \
	missed=0; \
	$(foreach level,bank flat,$(foreach corner,$(CROSSTALK_CORNERS),\
	  log=$(CROSSTALK_OUT)/$(level)_$(corner).log; \
	  $(call crosstalk_env,$(level),$(corner),$(CROSSTALK_OUT)) $(call layout_status,scripts/crosstalk.tcl,$$log); \
	  status=$$?; grep '^crosstalk:' $$log; \
	  if [ $$status -eq 3 ]; then missed=1; \
	  elif [ $$status -ne 0 ]; then tail -20 $$log; echo "crosstalk of $(level) at $(corner) ended with $$status"; exit 1; fi;)) \
	{ head -1 $(CROSSTALK_OUT)/table_bank_$(firstword $(CROSSTALK_CORNERS)).txt; \
	  $(foreach level,bank flat,$(foreach corner,$(CROSSTALK_CORNERS),\
	    tail -n +2 $(CROSSTALK_OUT)/table_$(level)_$(corner).txt;)) } > $(CROSSTALK_OUT)/table.txt; \
	cat $(CROSSTALK_OUT)/table.txt; \
	python3 scripts/crosstalk_nets.py $(CROSSTALK_OUT) || exit 1; \
	if [ $$missed -ne 0 ]; then echo "crosstalk: negative slack under the bound"; exit 1; fi

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------
# The first case extracts the bank with every coupling folded into ground,
# as the flow's own extraction does, and the bound must refuse that SPEF.
# The second times the flat top at the slow corner with one bank copy left
# without parasitics, after a good extraction of both levels.
CROSSTALK_CASE_OUT := $(CROSSTALK_OUT)/case
CROSSTALK_CASE_UNCOUPLED_REASON := FAIL .*_coupled\.spef: no coupling capacitance
CROSSTALK_CASE_MISSING_REASON   := FAIL parasitics: coupled: drivers with loads but without parasitics: .*u_bank2 [0-9]

crosstalk-case: TOOL_THREADS := $(CROSSTALK_THREADS)
crosstalk-case:
	@rm -rf $(CROSSTALK_CASE_OUT) && mkdir -p $(CROSSTALK_CASE_OUT)/uncoupled $(CROSSTALK_CASE_OUT)/missing; \
	out=$(CROSSTALK_CASE_OUT)/uncoupled; log=$$out/crosstalk_spef.log; \
	CROSSTALK_CASE=tests/cases/crosstalk_spef_uncoupled.tcl $(call crosstalk_extract_env,$(BANK_LAYOUT),mfe_bank,$$out) \
	  $(call layout_status,scripts/crosstalk_extract.tcl,$$out/mfe_bank_extract.log) \
	  || { tail -20 $$out/mfe_bank_extract.log; echo "extraction of the case failed"; exit 1; }; \
	if $(call crosstalk_bounds,$(BANK_LAYOUT),mfe_bank,$$out) > $$log 2>&1; then \
	  cat $$log; echo "the bound took a SPEF without couplings"; exit 1; \
	elif ! grep -E '^crosstalk_spef: $(CROSSTALK_CASE_UNCOUPLED_REASON)' $$log; then \
	  tail -20 $$log; echo "the bound refused the SPEF without couplings for another reason"; exit 1; \
	fi; \
	out=$(CROSSTALK_CASE_OUT)/missing; log=$$out/flat_slow_1p08V_125C.log; \
	$(call crosstalk_prepare,$(BANK_LAYOUT),mfe_bank,$$out); \
	$(call crosstalk_prepare,$(TOP_LAYOUT),kittiwake_mfe,$$out); \
	if CROSSTALK_CASE=tests/cases/crosstalk_bank_spef_missing.tcl \
	    $(call crosstalk_env,flat,slow_1p08V_125C,$$out) $(call layout_status,scripts/crosstalk.tcl,$$log); then \
	  grep '^crosstalk:' $$log; echo "the bound passed with a bank copy's parasitics missing"; exit 1; \
	elif ! grep -E '^crosstalk: $(CROSSTALK_CASE_MISSING_REASON)' $$log; then \
	  tail -20 $$log; echo "the bound failed on the missing bank copy for another reason"; exit 1; \
	fi; \
	echo "crosstalk failed on every broken input for its reason"
