# ============================================================================
# flat.mk
# Flat timing of the top with its bank copies
# ============================================================================

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The top's final netlist with the bank's final netlist under each u_bank*,
# every level with its own parasitics, in every mode at both corners. One
# session times one corner, because the count of unannotated drivers does
# not tell the corners of a session apart.
#
# The rules time whatever final layouts are built and never rebuild one,
# so a missing or older file is the script's failure, not make's work.
FLAT_OUT      := $(BUILD)/flat_timing
FLAT_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
FLAT_MODES    := func func_sw_off scan_shift bist
FLAT_BANKS    := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_SDC_DIR  := constraints/kittiwake_mfe
FLAT_THREADS  := 4

# $(call flat_env,CORNER,OUT FOLDER)
flat_env = FLAT_OUT=$(2) FLAT_CORNER=$(1) FLAT_MODES='$(FLAT_MODES)' \
	FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_BANKS='$(FLAT_BANKS)' \
	FLAT_TOP_NETLIST=$(TOP_LAYOUT)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_LAYOUT)/views/kittiwake_mfe_$(1).spef \
	FLAT_BANK_NETLIST=$(BANK_LAYOUT)/6_final.v \
	FLAT_BANK_SPEF=$(BANK_LAYOUT)/views/mfe_bank_$(1).spef \
	FLAT_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' FLAT_LIBS='$(CORNER_LIBS_$(1))'

# Exit 3 of the script is a negative worst slack, which may stand in
# signoff/pending under the key flat_timing. Any other exit means that the
# timing could not be trusted.
.PHONY: flat-timing flat-timing-case
flat-timing: TOOL_THREADS := $(FLAT_THREADS)
flat-timing:
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/*.txt $(FLAT_OUT)/*.paths; \
	missed=0; \
	$(foreach c,$(FLAT_CORNERS),\
	  $(call flat_env,$(c),$(FLAT_OUT)) $(call layout_status,scripts/flat_timing.tcl,$(FLAT_OUT)/$(c).log); \
	  status=$$?; grep '^flat_timing:' $(FLAT_OUT)/$(c).log; \
	  if [ $$status -eq 3 ]; then missed=1; \
	  elif [ $$status -ne 0 ]; then tail -20 $(FLAT_OUT)/$(c).log; echo "flat timing at $(c) ended with $$status"; exit 1; fi;) \
	for table in table crossings; do \
	  { head -1 $(FLAT_OUT)/$${table}_$(firstword $(FLAT_CORNERS)).txt; \
	    $(foreach c,$(FLAT_CORNERS),tail -n +2 $(FLAT_OUT)/$${table}_$(c).txt;) } > $(FLAT_OUT)/$$table.txt; \
	done; \
	cat $(FLAT_OUT)/table.txt; \
	if [ $$missed -ne 0 ]; then echo "flat timing: negative worst slack"; exit 1; fi

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------
# Each case must stop the script at the slow corner with the reason given
# beside it: one bank copy without its parasitics, and the top's parasitics
# cut off halfway.
FLAT_CASES := flat_timing_bank_spef_missing flat_timing_top_spef_cut
FLAT_CASE_REASON_flat_timing_bank_spef_missing := FAIL parasitics: drivers with loads but without parasitics: .*u_bank2 [0-9]
FLAT_CASE_REASON_flat_timing_top_spef_cut      := FAIL parasitics: (top: .*_cut\.spef|drivers with loads but without parasitics: top [0-9])

flat-timing-case: TOOL_THREADS := $(FLAT_THREADS)
flat-timing-case:
	@mkdir -p $(FLAT_OUT)/case; \
	$(foreach case,$(FLAT_CASES),\
	  log=$(FLAT_OUT)/case/$(case).log; \
	  if FLAT_CASE=tests/cases/$(case).tcl $(call flat_env,slow_1p08V_125C,$(FLAT_OUT)/case) \
	      $(call layout_status,scripts/flat_timing.tcl,$$log); then \
	    grep '^flat_timing:' $$log; echo "flat timing passed the broken input of $(case)"; exit 1; \
	  elif ! grep -E '^flat_timing: $(FLAT_CASE_REASON_$(case))' $$log; then \
	    tail -20 $$log; echo "flat timing failed on $(case) for another reason"; exit 1; \
	  fi;) \
	echo "flat timing failed on every broken input for its reason"
