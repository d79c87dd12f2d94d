# ============================================================================
# current_density.mk
# Supply grid current density of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------------
# Each level's final database is solved for every supply net at 1.25 times
# the sign-off command's power of the sustained workload, fed at the same
# pins as its IR run. Each wire piece, via cut and tap is then held to the
# technology LEF's DC current density. The rules read the layouts and the
# sign-off power tables that are built and never rebuild one.
CURRENT_OUT     := $(BUILD)/current_density
CURRENT_SCALE   := 1.25
CURRENT_VOLTS   := 1.2
CURRENT_THREADS := 4

# The optional fourth argument of current_solve names another build folder,
# whose layouts and power tables are then read in place of this one's.
current_build   = $(or $(4),$(BUILD))

CURRENT_NETS_mfe_bank        := VDD VSS
CURRENT_NETS_kittiwake_mfe   := VDD VDD_SW VSS
CURRENT_TAPS_kittiwake_mfe   := --taps
CURRENT_BLOCKS_kittiwake_mfe  = mfe_bank $(current_build)/signoff/mfe_bank/power/instances.tsv

# $(call current_solve,LEVEL,OUT FOLDER,CASE SCRIPT[,BUILD FOLDER])
current_solve = mkdir -p $(2) && \
	CURRENT_DB=$(current_build)/$(1)/layout/6_final.odb CURRENT_OUT=$(2) CURRENT_CASE=$(3) \
	CURRENT_POWER=$(current_build)/signoff/$(1)/power/instances.tsv \
	CURRENT_BLOCK_POWERS='$(CURRENT_BLOCKS_$(1))' CURRENT_NETS='$(CURRENT_NETS_$(1))' \
	CURRENT_SCALE=$(CURRENT_SCALE) CURRENT_VOLTS=$(CURRENT_VOLTS) CURRENT_TECH_LEF=$(TECH_LEF) \
	$(call layout,scripts/current_density.tcl,$(2)/solve.log)

# $(call current_judge,LEVEL,OUT FOLDER)
current_judge = python3 scripts/current_density.py $(CURRENT_TAPS_$(1)) $(2) $(1) $(TECH_LEF) $(CURRENT_NETS_$(1))

# Both levels are solved and judged before the rule fails.
.PHONY: current-density current-density-case
current-density: TOOL_THREADS := $(CURRENT_THREADS)
current-density:
	@failed=0; \
	$(foreach level,mfe_bank kittiwake_mfe,\
	  rm -rf $(CURRENT_OUT)/$(level); \
	  $(call current_solve,$(level),$(CURRENT_OUT)/$(level),) || exit 1; \
	  $(call current_judge,$(level),$(CURRENT_OUT)/$(level)) > $(CURRENT_OUT)/$(level)/report.txt; \
	  status=$$?; cat $(CURRENT_OUT)/$(level)/report.txt; \
	  if [ $$status -eq 1 ]; then failed=1; elif [ $$status -ne 0 ]; then exit 1; fi;) \
	if [ $$failed -ne 0 ]; then echo "current-density: pieces over their limit"; exit 1; fi

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------
# The first case narrows each TopMetal2 strap that ends in a south tap of the
# top to the layer's minimum width of 2 um, from the die edge to its first
# via, in the solver's copy of the database. Those stretches must then be
# over their limit. The second hands
# the checker a copy of the top's results with one line cut short, one net
# without rows and one file missing, and each must be refused.
CURRENT_CASE_OUT    := $(CURRENT_OUT)/case
CURRENT_CASE_NARROW := tests/cases/current_density_narrow_straps.tcl
CURRENT_CASE_OVER_REASON     := ^current_density: FAIL kittiwake_mfe: [0-9]+ pieces over their limit
CURRENT_CASE_LINE_REASON     := ^current_density: FAIL kittiwake_mfe VDD: .*VDD\.current\.csv:[0-9]+: line not understood
CURRENT_CASE_EMPTY_REASON    := ^current_density: FAIL kittiwake_mfe VSS: .*VSS\.current\.csv: no rows
CURRENT_CASE_MISSING_REASON  := ^current_density: FAIL kittiwake_mfe VDD_SW: .*VDD_SW\.shapes\.csv: no such file

# At the Release 1.3 workload the narrowed straps carry 93% of their limit,
# so the case draws twice the check's scale, where they must be over it.
current-density-case: TOOL_THREADS := $(CURRENT_THREADS)
current-density-case: CURRENT_SCALE := 2.5
current-density-case:
	@rm -rf $(CURRENT_CASE_OUT) && mkdir -p $(CURRENT_CASE_OUT); \
	out=$(CURRENT_CASE_OUT)/narrow; \
	$(call current_solve,kittiwake_mfe,$$out,$(CURRENT_CASE_NARROW)) || exit 1; \
	if $(call current_judge,kittiwake_mfe,$$out) > $$out/report.txt; then \
	  cat $$out/report.txt; echo "the check passed narrowed straps"; exit 1; \
	elif ! grep -E '$(CURRENT_CASE_OVER_REASON)' $$out/report.txt; then \
	  cat $$out/report.txt; echo "the check refused narrowed straps for another reason"; exit 1; \
	fi; \
	grep -E '^kittiwake_mfe +(VDD|VSS) +TopMetal2 ' $$out/report.txt; \
	out=$(CURRENT_CASE_OUT)/cut; \
	test -s $(CURRENT_OUT)/kittiwake_mfe/VDD.current.csv || { echo "run current-density first"; exit 1; }; \
	mkdir -p $$out && cp $(CURRENT_OUT)/kittiwake_mfe/*.csv $$out/; \
	sed -i '100s/,[^,]*$$//' $$out/VDD.current.csv; \
	head -1 $(CURRENT_OUT)/kittiwake_mfe/VSS.current.csv > $$out/VSS.current.csv; \
	rm $$out/VDD_SW.shapes.csv; \
	if $(call current_judge,kittiwake_mfe,$$out) > $$out/report.txt; then \
	  cat $$out/report.txt; echo "the check passed a cut line, an empty net and a missing file"; exit 1; \
	elif ! grep -E '$(CURRENT_CASE_LINE_REASON)' $$out/report.txt || ! grep -E '$(CURRENT_CASE_EMPTY_REASON)' $$out/report.txt \
	    || ! grep -E '$(CURRENT_CASE_MISSING_REASON)' $$out/report.txt; then \
	  cat $$out/report.txt; echo "the check refused the cut results for another reason"; exit 1; \
	fi; \
	echo "current-density failed on every broken input for its reason"
