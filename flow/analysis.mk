# ============================================================================
# analysis.mk
# Analyses of the final layouts outside the sign-off run
# ============================================================================

# ----------------------------------------------------------------------------
# Endpoints under the written exceptions
# ----------------------------------------------------------------------------
# Lists, in every mode at the slow corner, the endpoints of the paths that the
# reset bound and the crossing bounds of clock.sdc cover, so that their sum
# can be held against the sign-off command's count of excepted endpoints.
EXCEPT_OUT    := $(BUILD)/excepted_endpoints
EXCEPT_CORNER := slow_1p08V_125C

.PHONY: excepted-endpoints
excepted-endpoints: TOOL_THREADS := $(FLAT_THREADS)
excepted-endpoints:
	@mkdir -p $(EXCEPT_OUT) && rm -f $(EXCEPT_OUT)/*.txt; \
	$(foreach m,$(FLAT_MODES),\
	  EXCEPT_MODE=$(m) EXCEPT_SDC_DIR=$(FLAT_SDC_DIR) EXCEPT_NETLIST=$(TOP_LAYOUT)/6_final.v \
	  EXCEPT_SPEF=$(TOP_LAYOUT)/views/kittiwake_mfe_$(EXCEPT_CORNER).spef \
	  EXCEPT_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BANK_VIEWS)/mfe_bank.lef' \
	  EXCEPT_LIBS='$(CORNER_LIBS_$(EXCEPT_CORNER)) $(BANK_VIEWS)/mfe_bank_$(EXCEPT_CORNER).lib' \
	  EXCEPT_TABLE=$(EXCEPT_OUT)/$(m).txt \
	  $(call layout_status,scripts/excepted_endpoints.tcl,$(EXCEPT_OUT)/$(m).log) || { tail -20 $(EXCEPT_OUT)/$(m).log; exit 1; }; \
	  grep '^excepted_endpoints:' $(EXCEPT_OUT)/$(m).log;) \
	echo "excepted endpoints over all modes: $$(cut -d' ' -f3 $(EXCEPT_OUT)/*.txt | sort -u | wc -l)"

# ----------------------------------------------------------------------------
# Antennas across the bank's edge, stricter deck
# ----------------------------------------------------------------------------
# The kit's antenna deck counts a driver that only a higher metal joins, so a
# net that leaves the bank can pass it while the gates beside it collect
# charge. This run makes a stricter copy of the deck in the build folder at
# run time, in which only a diode protects a gate, and runs it on the merged
# top. It takes over half an hour.
KIT_DRC_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT    := $(BUILD)/antenna_strict

.PHONY: antenna-strict
antenna-strict:
	@test -s $(TOP_LAYOUT)/6_final.gds || { echo "antenna-strict: $(TOP_LAYOUT)/6_final.gds is missing"; exit 1; }
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	! cmp -s $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_OUT)/strict.drc
	$(KLAYOUT) -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(TOP_LAYOUT)/6_final.gds -rd topcell=kittiwake_mfe \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/antenna.log 2>&1 || { tail -20 $(ANTENNA_OUT)/antenna.log; exit 1; }
	@test -s $(ANTENNA_OUT)/antenna.lyrdb || { echo "antenna-strict: no report"; exit 1; }
	@echo "antenna-strict: $$(grep -c '<item>' $(ANTENNA_OUT)/antenna.lyrdb) markers in $(ANTENNA_OUT)/antenna.lyrdb"
