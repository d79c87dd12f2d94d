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

.PHONY: antenna-strict antenna-strict-case
$(ANTENNA_OUT)/strict.drc: $(KIT_DRC_DECKS)/antenna.drc
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $< > $@
	! cmp -s $< $@

antenna-strict: $(ANTENNA_OUT)/strict.drc
	@test -s $(TOP_LAYOUT)/6_final.gds || { echo "antenna-strict: $(TOP_LAYOUT)/6_final.gds is missing"; exit 1; }
	$(KLAYOUT) -b -r $< -rd input=$(TOP_LAYOUT)/6_final.gds -rd topcell=kittiwake_mfe \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/antenna.log 2>&1 || { tail -20 $(ANTENNA_OUT)/antenna.log; exit 1; }
	@test -s $(ANTENNA_OUT)/antenna.lyrdb || { echo "antenna-strict: no report"; exit 1; }
	@echo "antenna-strict: $$(grep -c '<item>' $(ANTENNA_OUT)/antenna.lyrdb) markers in $(ANTENNA_OUT)/antenna.lyrdb"

# A gate on a long Metal1 wire whose diode joins it only on Metal2 must give
# markers. The kit's own deck gives none on it.
ANTENNA_CASE := $(ANTENNA_OUT)/case
antenna-strict-case: $(ANTENNA_OUT)/strict.drc tests/cases/antenna_strict_broken.py
	mkdir -p $(ANTENNA_CASE)
	$(KLAYOUT) -zz -r tests/cases/antenna_strict_broken.py -rd out_file=$(ANTENNA_CASE)/case.gds
	$(KLAYOUT) -b -r $< -rd input=$(ANTENNA_CASE)/case.gds -rd topcell=antenna_case \
	  -rd report=$(abspath $(ANTENNA_CASE))/antenna.lyrdb > $(ANTENNA_CASE)/antenna.log 2>&1 || { tail -20 $(ANTENNA_CASE)/antenna.log; exit 1; }
	@test -s $(ANTENNA_CASE)/antenna.lyrdb || { echo "antenna-strict-case: no report"; exit 1; }
	@markers=$$(grep -c '<item>' $(ANTENNA_CASE)/antenna.lyrdb); \
	if [ $$markers -eq 0 ]; then echo "antenna-strict-case: the stricter deck passed a broken layout"; exit 1; \
	else echo "antenna-strict-case: $$markers markers on the broken layout, as it must"; fi

# ----------------------------------------------------------------------------
# Hold cells by class, stage and corner
# ----------------------------------------------------------------------------
# Each level's hold cells from its final database, with the stage that added
# them, the class of path that they delay and the corner that binds them.
HOLD_OUT          := $(BUILD)/hold_cells
HOLD_STAGES_mfe_bank      := 4_cts 5_1_grt 5_3_route 5_4_eco
HOLD_STAGES_kittiwake_mfe := 4_cts 5_grt 5_3_route 5_4_eco
HOLD_MODES_mfe_bank       := func scan_shift bist
HOLD_MODES_kittiwake_mfe  := func func_sw_off scan_shift bist
HOLD_LAYOUT_mfe_bank      := $(BANK_LAYOUT)
HOLD_LAYOUT_kittiwake_mfe := $(TOP_LAYOUT)

.PHONY: hold-cells
hold-cells: $(foreach level,mfe_bank kittiwake_mfe,$(HOLD_OUT)/$(level).txt)

$(HOLD_OUT)/%.txt: TOOL_THREADS := 4
$(HOLD_OUT)/mfe_bank.txt: HOLD_ENV = $(BANK_FLOW_ENV)
$(HOLD_OUT)/kittiwake_mfe.txt: HOLD_ENV = $(TOP_CORNER_ENV)
$(HOLD_OUT)/%.txt: $(BUILD)/%/layout/6_final.odb scripts/hold_cells.tcl
	mkdir -p $(HOLD_OUT)/$*
	$(HOLD_ENV) FLOW_OUT=$(HOLD_OUT)/$* HOLD_LEVEL=$* HOLD_LAYOUT=$(HOLD_LAYOUT_$*) HOLD_MODES='$(HOLD_MODES_$*)' \
	  HOLD_STAGES='$(foreach s,$(HOLD_STAGES_$*),$(s) $(HOLD_LAYOUT_$*)/$(s).def)' \
	  HOLD_TABLE=$@ HOLD_LIST=$(HOLD_OUT)/$*/cells.txt \
	  $(call layout,scripts/hold_cells.tcl,$(HOLD_OUT)/$*/hold_cells.log)
	@cat $@

# ----------------------------------------------------------------------------
# Full DRC deck
# ----------------------------------------------------------------------------
# A release leaves the kit's extra rules out at this size, so the full deck
# runs here on the same GDS, one level after the other, each in a folder of
# its own. The top's extra rules take over an hour. A run of some checks
# ends as partial whatever they find, so the drc check's own status counts.
DRC_FULL_OUT  := $(BUILD)/drc_full
DRC_FULL_JOBS := 8
# A level whose GDS has not changed since its last full deck can be left
# out on the command line.
DRC_FULL_LEVELS := mfe_bank kittiwake_mfe

.PHONY: drc-full
drc-full:
	@test -s $(BANK_LAYOUT)/6_final.gds -a -s $(TOP_LAYOUT)/6_final.gds || { echo "drc-full: a final GDS is missing"; exit 1; }
	@for level in $(DRC_FULL_LEVELS); do \
	  signoff run signoff/$$level.toml --only drc -j $(DRC_FULL_JOBS) --out $(DRC_FULL_OUT)/$$level || exit 1; \
	  python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["drc"]["status"]; \
	    print(f"drc-full: {sys.argv[2]} drc {status}"); sys.exit(status != "pass")' $(DRC_FULL_OUT)/$$level/report.json $$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Density by window
# ----------------------------------------------------------------------------
# Lowest and highest window of each layer in the filled GDS, for the
# specification. The kit's density rules themselves run in sign-off.
DENSITY_OUT := $(BUILD)/density

.PHONY: density-windows
density-windows:
	@mkdir -p $(DENSITY_OUT)
	@for level in mfe_bank kittiwake_mfe; do \
	  layout=$$( [ $$level = mfe_bank ] && echo $(BANK_LAYOUT) || echo $(TOP_LAYOUT) ); \
	  test -s $$layout/6_final.gds || { echo "density-windows: $$layout/6_final.gds is missing"; exit 1; }; \
	  $(KLAYOUT) -zz -r scripts/density_windows.py -rd gds_file=$$layout/6_final.gds -rd top_cell=$$level \
	    -rd out_file=$(DENSITY_OUT)/$$level.txt -rd threads=4 > $(DENSITY_OUT)/$$level.log 2>&1 \
	    || { tail -5 $(DENSITY_OUT)/$$level.log; exit 1; }; \
	  cat $(DENSITY_OUT)/$$level.txt; \
	done

# ----------------------------------------------------------------------------
# Release against release
# ----------------------------------------------------------------------------
# One table of two releases, each from its build folder of make release in a
# clean checkout (RELEASE_OLD and RELEASE_NEW). A release folder is only read.
# The density windows of its final GDS, and its current density where it has
# none of its own, are measured into this build folder. A window run takes
# minutes on a filled top, so one that names the same GDS and is newer than
# it is kept.
RELEASE_OLD_LABEL := 1.3
RELEASE_NEW_LABEL := 1.4
COMPARE_OUT       := $(BUILD)/release_compare

# $(call compare_folders,RELEASE FOLDER,LABEL) sets density and current to
# the release's own results where it holds them for both levels, or else to
# folders of this build.
compare_folders = \
	density=$(1)/density; current=$(1)/current_density; \
	[ -s $$density/mfe_bank.txt -a -s $$density/kittiwake_mfe.txt ] || density=$(COMPARE_OUT)/$(2)/density; \
	[ -s $$current/mfe_bank/report.txt -a -s $$current/kittiwake_mfe/report.txt ] || current=$(COMPARE_OUT)/$(2)/current_density

# $(call compare_measure,RELEASE FOLDER,LABEL) measures what the release
# lacks. The judge's exit 1 is a piece over its limit and still a result.
compare_measure = \
	$(call compare_folders,$(1),$(2)); \
	if [ $$density = $(COMPARE_OUT)/$(2)/density ]; then \
	  mkdir -p $$density; \
	  for level in mfe_bank kittiwake_mfe; do \
	    gds=$(1)/$$level/layout/6_final.gds; \
	    test -s $$gds || { echo "release-compare: $$gds is missing"; exit 1; }; \
	    if head -1 $$density/$$level.txt 2>/dev/null | grep -qF "\# $$gds, cell $$level," && [ $$density/$$level.txt -nt $$gds ]; then \
	      echo "release-compare: $(2) $$level windows kept from $$density/$$level.txt"; continue; fi; \
	    $(KLAYOUT) -zz -r scripts/density_windows.py -rd gds_file=$$gds -rd top_cell=$$level \
	      -rd out_file=$$density/$$level.txt -rd threads=4 > $$density/$$level.log 2>&1 \
	      || { tail -5 $$density/$$level.log; rm -f $$density/$$level.txt; exit 1; }; \
	  done; \
	fi; \
	if [ $$current = $(COMPARE_OUT)/$(2)/current_density ]; then \
	  $(foreach level,mfe_bank kittiwake_mfe,\
	    rm -rf $$current/$(level); \
	    $(call current_solve,$(level),$$current/$(level),,$(1)) || exit 1; \
	    $(call current_judge,$(level),$$current/$(level)) > $$current/$(level)/report.txt; \
	    [ $$? -le 1 ] || { cat $$current/$(level)/report.txt; exit 1; };) \
	fi

.PHONY: release-compare release-compare-case
release-compare: TOOL_THREADS := 4
release-compare:
	@test -d "$(RELEASE_OLD)" -a -d "$(RELEASE_NEW)" || { echo "release-compare: set RELEASE_OLD and RELEASE_NEW to two release build folders"; exit 1; }
	@mkdir -p $(COMPARE_OUT); \
	$(call compare_measure,$(RELEASE_OLD),$(RELEASE_OLD_LABEL)); old="$$density $$current"; \
	$(call compare_measure,$(RELEASE_NEW),$(RELEASE_NEW_LABEL)); new="$$density $$current"; \
	python3 scripts/release_compare.py --release $(RELEASE_OLD_LABEL) $(RELEASE_OLD) $$old \
	  --release $(RELEASE_NEW_LABEL) $(RELEASE_NEW) $$new > $(COMPARE_OUT)/table.rst || exit 1; \
	python3 scripts/power_table.py --sections kind --release $(RELEASE_OLD_LABEL) $(RELEASE_OLD) \
	  --release $(RELEASE_NEW_LABEL) $(RELEASE_NEW) --rst $(COMPARE_OUT)/power.rst || exit 1; \
	{ echo; cat $(COMPARE_OUT)/power.rst; } >> $(COMPARE_OUT)/table.rst; \
	cat $(COMPARE_OUT)/table.rst

# A copy of the new release's top report without its drc check, and of its
# crosstalk table with one line cut short, must each be refused by name,
# and nothing else. The copies stand in a folder whose other entries lead to
# the release, and the table must first be written from the release itself.
COMPARE_CASE_OUT           := $(COMPARE_OUT)/case
COMPARE_CASE_REPORT_REASON := ^release_compare: FAIL .*/case/build/signoff/kittiwake_mfe/report\.json: no section checks\.drc$$
COMPARE_CASE_LINE_REASON   := ^release_compare: FAIL .*/case/build/crosstalk/table\.txt:8: line not understood

release-compare-case:
	@test -d "$(RELEASE_OLD)" -a -d "$(RELEASE_NEW)" || { echo "release-compare-case: set RELEASE_OLD and RELEASE_NEW to two release build folders"; exit 1; }
	@case=$(abspath $(COMPARE_CASE_OUT))/build; new=$(abspath $(RELEASE_NEW)); \
	rm -rf $(COMPARE_CASE_OUT) && mkdir -p $$case/signoff/kittiwake_mfe $$case/crosstalk; \
	$(call compare_folders,$(RELEASE_OLD),$(RELEASE_OLD_LABEL)); old="$$density $$current"; \
	$(call compare_folders,$(RELEASE_NEW),$(RELEASE_NEW_LABEL)); \
	python3 scripts/release_compare.py --release $(RELEASE_OLD_LABEL) $(RELEASE_OLD) $$old \
	  --release $(RELEASE_NEW_LABEL) $(RELEASE_NEW) $$density $$current > $(COMPARE_CASE_OUT)/good.rst \
	  || { echo "release-compare-case: the releases themselves give no table, run release-compare first"; exit 1; }; \
	ln -s $$new/mfe_bank $$new/kittiwake_mfe $$case/; \
	ln -s $$new/signoff/mfe_bank $$case/signoff/; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["drc"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $$new/signoff/kittiwake_mfe/report.json $$case/signoff/kittiwake_mfe/report.json || exit 1; \
	awk 'NR == 8 { NF = 6 } 1' $$new/crosstalk/table.txt > $$case/crosstalk/table.txt; \
	if python3 scripts/release_compare.py --release $(RELEASE_OLD_LABEL) $(RELEASE_OLD) $$old \
	    --release $(RELEASE_NEW_LABEL) $$case $$density $$current > $(COMPARE_CASE_OUT)/table.rst 2> $(COMPARE_CASE_OUT)/errors.txt; then \
	  echo "release-compare-case: the table was written from a broken report and table"; exit 1; \
	elif ! grep -E '$(COMPARE_CASE_REPORT_REASON)' $(COMPARE_CASE_OUT)/errors.txt \
	    || ! grep -E '$(COMPARE_CASE_LINE_REASON)' $(COMPARE_CASE_OUT)/errors.txt || [ $$(wc -l < $(COMPARE_CASE_OUT)/errors.txt) -ne 2 ]; then \
	  cat $(COMPARE_CASE_OUT)/errors.txt; echo "release-compare-case: refused for another reason"; exit 1; \
	fi; \
	echo "release-compare-case: both broken inputs refused for their reasons"

# ----------------------------------------------------------------------------
# Power by unit and kind
# ----------------------------------------------------------------------------
# Workload power of two build folders (POWER_OLD and POWER_NEW) at both
# levels, from each level's sign-off power table and routed layout. Both
# folders are only read.
POWER_OLD_LABEL := 1.2
POWER_NEW_LABEL := 1.3
POWER_OUT       := $(BUILD)/power_table

.PHONY: power-table power-table-case
power-table:
	@test -d "$(POWER_OLD)" -a -d "$(POWER_NEW)" || { echo "power-table: set POWER_OLD and POWER_NEW to two build folders"; exit 1; }
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_table.py --release $(POWER_OLD_LABEL) $(POWER_OLD) --release $(POWER_NEW_LABEL) $(POWER_NEW) \
	  --rst $(POWER_OUT)/table.rst --text $(POWER_OUT)/table.txt
	@cat $(POWER_OUT)/table.txt

# Three copies of POWER_OLD, each of links to it but for one level's power
# table: the top's missing, the bank's with a line that holds no number,
# and the bank's cut short so that it no longer sums to sign-off's total.
# Each must be refused for its reason alone.
POWER_CASE_OUT            := $(POWER_OUT)/case
POWER_CASE_LEVEL_missing  := kittiwake_mfe
POWER_CASE_LEVEL_line     := mfe_bank
POWER_CASE_LEVEL_total    := mfe_bank
POWER_CASE_REASON_missing := /missing/signoff/kittiwake_mfe/power/instances\.tsv: no such file$$
POWER_CASE_REASON_line    := /line/signoff/mfe_bank/power/instances\.tsv:5: line not understood
POWER_CASE_REASON_total   := /total/signoff/mfe_bank/power/instances\.tsv: cells sum to [0-9.]+ mW, sign-off.s total is [0-9.]+ mW

# $(call power_case_folder,CASE FOLDER,BUILD FOLDER,LEVEL WITHOUT TABLE)
power_case_folder = \
	rm -rf $(1) && mkdir -p $(1)/signoff && ln -s $(2)/mfe_bank $(2)/kittiwake_mfe $(1)/ && \
	for part in mfe_bank kittiwake_mfe; do \
	  mkdir -p $(1)/signoff/$$part/power; \
	  for entry in $(2)/signoff/$$part/*; do [ $${entry\#\#*/} = power ] || ln -s $$entry $(1)/signoff/$$part/; done; \
	  for entry in $(2)/signoff/$$part/power/*; do \
	    [ $${entry\#\#*/} = instances.tsv -a $$part = $(3) ] || ln -s $$entry $(1)/signoff/$$part/power/; done; \
	done

# $(call power_case,NAME,BUILD FOLDER,COMMAND WRITING THE TABLE FROM $$tsv)
power_case = \
	case=$(abspath $(POWER_CASE_OUT))/$(1); \
	$(call power_case_folder,$$case,$(2),$(POWER_CASE_LEVEL_$(1))) || exit 1; \
	tsv=$(2)/signoff/$(POWER_CASE_LEVEL_$(1))/power/instances.tsv; \
	$(3) $(if $(3),> $$case/signoff/$(POWER_CASE_LEVEL_$(1))/power/instances.tsv;) \
	python3 scripts/power_table.py --release $(POWER_OLD_LABEL) $(2) --release case $$case \
	  --rst $$case/table.rst 2> $$case/errors.txt; status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $$case/errors.txt; echo "power-table-case: $(1): exit $$status, not 1"; exit 1; \
	elif ! grep -E '^power_table: FAIL Release case: .*$(POWER_CASE_REASON_$(1))' $$case/errors.txt \
	    || [ $$(wc -l < $$case/errors.txt) -ne 1 ]; then \
	  cat $$case/errors.txt; echo "power-table-case: $(1): refused for another reason"; exit 1; \
	fi

power-table-case:
	@test -d "$(POWER_OLD)" || { echo "power-table-case: set POWER_OLD to a build folder"; exit 1; }
	@$(call power_case,missing,$(abspath $(POWER_OLD)),)
	@$(call power_case,line,$(abspath $(POWER_OLD)),\
	  { head -4 $$tsv; printf 'u_bist.broken\tsg13g2_inv_1\tnone\t0.0\t0.0\t0.0\n'; tail -n +5 $$tsv | head -20; })
	@$(call power_case,total,$(abspath $(POWER_OLD)),head -1001 $$tsv)
	@echo "power-table-case: every broken folder refused for its reason"
