# ============================================================================
# handoff.mk
# Hand-off set of the bank and the block
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------
# The rules copy and derive from whatever final layouts, views and signed-off
# reports are built, and never rebuild one, so a missing file stops the rule
# rather than restarting a level's flow.
HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_THREADS  := 4
# Sessions side by side, of two threads each, for the block's models
HANDOFF_CHAR_JOBS := 4
HANDOFF_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_LEVELS   := mfe_bank kittiwake_mfe
HANDOFF_FILL_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2

HANDOFF_MODES_mfe_bank      := func scan_shift bist
HANDOFF_MODES_kittiwake_mfe := func func_sw_off scan_shift bist
HANDOFF_LAYOUT_mfe_bank      := $(BANK_LAYOUT)
HANDOFF_LAYOUT_kittiwake_mfe := $(TOP_LAYOUT)
HANDOFF_VIEWS_mfe_bank       := $(BANK_VIEWS)
HANDOFF_VIEWS_kittiwake_mfe  := $(TOP_LAYOUT)/views
HANDOFF_SYNTH_mfe_bank       := $(BANK_NETLIST)
HANDOFF_SYNTH_kittiwake_mfe  := $(TOP_NETLIST)
# The bank's timing models hold every mode's arcs in one model a corner. The
# block has one model for each mode and corner (top.mk).
HANDOFF_LIB_MODES_mfe_bank      := all_modes
HANDOFF_LIB_MODES_kittiwake_mfe := $(TOP_VIEW_MODES)
HANDOFF_LIB_MODE_mfe_bank       := all_modes

# Sign-off times the standard cells with the flow platform's Liberty, an
# older revision than the kit's, and the SRAMs with the kit's.
SIGNOFF_CELL_LIB_slow_1p08V_125C := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_CELL_LIB_typ_1p20V_25C   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIGNOFF_CELL_LIB_fast_1p32V_m40C := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_CELL_LIB_slow_1p08V_125C     := $(SLOW_LIB)
KIT_CELL_LIB_typ_1p20V_25C       := $(TYP_LIB)
KIT_CELL_LIB_fast_1p32V_m40C     := $(FAST_LIB)
HANDOFF_SRAM_slow_1p08V_125C     := $(SRAM_SLOW)
HANDOFF_SRAM_typ_1p20V_25C       := $(SRAM_TYP)
HANDOFF_SRAM_fast_1p32V_m40C     := $(SRAM_FAST)

# $(call handoff_lefs,LEVEL) and $(call handoff_libs,LEVEL,CORNER,CELL LIBRARY)
# The block reads the bank through the set's own abstract and timing model.
handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(if $(filter kittiwake_mfe,$(1)),$(HANDOFF)/mfe_bank/mfe_bank.lef)
handoff_libs = $(3) $(HANDOFF_SRAM_$(2)) $(if $(filter kittiwake_mfe,$(1)),$(HANDOFF)/mfe_bank/mfe_bank_$(HANDOFF_LIB_MODE_mfe_bank)_$(2).lib)

# $(call handoff_view_lib,LEVEL,MODE,CORNER) is a timing model in the level's
# views. The bank's views carry no mode in their names.
handoff_view_lib = $(HANDOFF_VIEWS_$(1))/$(1)_$(if $(filter all_modes,$(2)),,$(2)_)$(3).lib

# $(call handoff_need,FILES) stops on the first missing or empty file. It is
# expanded twice, once by the level's recipe and once by make.
handoff_need = for file in $(1); do \
	  [ -s $$$$file ] || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done

.PHONY: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
	@echo "handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level))"

handoff-kittiwake_mfe: handoff-mfe_bank

# $(call handoff_level,LEVEL) is the recipe of one level's folder.
define handoff_level
handoff-$(1):
	@$(call handoff_need,$(HANDOFF_LAYOUT_$(1))/6_final.gds $(HANDOFF_LAYOUT_$(1))/6_final.def \
	  $(HANDOFF_LAYOUT_$(1))/6_final.v $(HANDOFF_SYNTH_$(1)) $(HANDOFF_VIEWS_$(1))/$(1).lef \
	  $(foreach m,$(HANDOFF_LIB_MODES_$(1)),$(foreach c,$(HANDOFF_CORNERS),$(call handoff_view_lib,$(1),$(m),$(c)))) \
	  $(foreach m,$(HANDOFF_MODES_$(1)),constraints/$(1)/$(m).sdc))
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)

# Layout, abstract, timing models and netlists
	cp $(HANDOFF_LAYOUT_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	$(foreach m,$(HANDOFF_LIB_MODES_$(1)),$(foreach c,$(HANDOFF_CORNERS),\
	  cp $(call handoff_view_lib,$(1),$(m),$(c)) $(HANDOFF)/$(1)/$(1)_$(m)_$(c).lib;))
	cp $(HANDOFF_SYNTH_$(1)) $(HANDOFF)/$(1)/$(1)_synth.v
	cp $(HANDOFF_LAYOUT_$(1))/6_final.v $(HANDOFF)/$(1)/$(1)_final.v
	$(if $(filter kittiwake_mfe,$(1)),cp constraints/kittiwake_mfe/kittiwake_mfe.upf $(HANDOFF)/$(1)/kittiwake_mfe.upf)
	$(if $(filter kittiwake_mfe,$(1)),$$(call handoff_upf,$(HANDOFF)/$(1)/kittiwake_mfe.upf,$(HANDOFF)/$(1)/$(1)_final.v,\
	  $(HANDOFF)/mfe_bank/mfe_bank.lef) > $(HANDOFF_WORK)/$(1)/upf.log 2>&1 \
	  || { grep '^handoff_upf: FAIL' $(HANDOFF_WORK)/$(1)/upf.log; exit 1; })
	@$(if $(filter kittiwake_mfe,$(1)),grep '^handoff_upf: PASS' $(HANDOFF_WORK)/$(1)/upf.log)
	$(KLAYOUT) -zz -r scripts/check_handoff_gds.py -rd gds_file=$(HANDOFF)/$(1)/$(1).gds -rd top_cell=$(1) \
	  $(if $(filter kittiwake_mfe,$(1)),-rd block_gds=$(HANDOFF)/mfe_bank/mfe_bank.gds -rd block_cell=mfe_bank \
	    -rd lef_file=$(HANDOFF)/$(1)/$(1).lef -rd fill_layers=$(HANDOFF_FILL_LAYERS)) \
	  > $(HANDOFF_WORK)/$(1)/gds_check.log 2>&1 || { cat $(HANDOFF_WORK)/$(1)/gds_check.log; exit 1; }
	@grep '^check_handoff_gds:' $(HANDOFF_WORK)/$(1)/gds_check.log

# Parasitics at every corner
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  HANDOFF_LEFS='$(call handoff_lefs,$(1))' HANDOFF_DEF=$(HANDOFF_LAYOUT_$(1))/6_final.def \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_spef.tcl > $(HANDOFF_WORK)/$(1)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/spef.log; exit 1; }
	@grep '^handoff_spef:' $(HANDOFF_WORK)/$(1)/spef.log

# Constraints of every mode and corner, written as sign-off reads them
	@$(foreach m,$(HANDOFF_MODES_$(1)),$(foreach c,$(HANDOFF_CORNERS),\
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(m) HANDOFF_CORNER=$(c) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_LEFS='$(call handoff_lefs,$(1))' \
	  HANDOFF_LIBS='$(call handoff_libs,$(1),$(c),$(SIGNOFF_CELL_LIB_$(c)))' \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1)_final.v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(c).spef \
	  HANDOFF_SDC=constraints/$(1)/$(m).sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(m)_$(c).sdc \
	  HANDOFF_ASKED=$(HANDOFF_WORK)/$(1)/$(m)_$(c).asked \
	  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$(1)/sdc_$(m)_$(c).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(m)_$(c).log; exit 1; }; \
	  grep '^handoff_sdc:' $(HANDOFF_WORK)/$(1)/sdc_$(m)_$(c).log;))
	scripts/check_handoff_sdc.py $(foreach m,$(HANDOFF_MODES_$(1)),$(foreach c,$(HANDOFF_CORNERS),\
	  $(HANDOFF_WORK)/$(1)/$(m)_$(c).asked $(HANDOFF)/$(1)/$(1)_$(m)_$(c).sdc))

# Timing models of every mode and corner: the layout tool's model, with the
# values of its check and clock-to-output tables from the open timer
# (scripts/model_char.py), since the layout tool's own timer read some arcs
# up to 26 ps off sign-off's
	@$(if $(filter kittiwake_mfe,$(1)),$(foreach m,$(HANDOFF_MODES_$(1)),$(foreach c,$(HANDOFF_CORNERS),\
	  STA=$$(STA) scripts/model_char.sh $(call handoff_view_lib,$(1),$(m),$(c)) $(HANDOFF)/$(1)/$(1)_$(m)_$(c).sdc \
	    $(HANDOFF)/$(1)/$(1)_final.v $(HANDOFF)/$(1)/$(1)_$(c).spef $(HANDOFF_WORK)/$(1)/model_$(m)_$(c) \
	    $(HANDOFF)/$(1)/$(1)_$(m)_$(c).lib $(HANDOFF_CHAR_JOBS) $(call handoff_libs,$(1),$(c),$(SIGNOFF_CELL_LIB_$(c))) \
	    > $(HANDOFF_WORK)/$(1)/model_$(m)_$(c).log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/model_$(m)_$(c).log; exit 1; }; \
	  grep '^model_char:' $(HANDOFF_WORK)/$(1)/model_$(m)_$(c).log;)))

# Constraints of every mode and corner for the block's timing models
	@$(if $(filter kittiwake_mfe,$(1)),$(foreach m,$(HANDOFF_MODES_$(1)),$(foreach c,$(HANDOFF_CORNERS),\
	  for step in driver ramp; do \
	    MODEL_TOP=$(1) MODEL_MODE=$(m) MODEL_CORNER=$(c) MODEL_STEP=$$$$step \
	    MODEL_LIBS='$(call handoff_libs,$(1),$(c),$(SIGNOFF_CELL_LIB_$(c)))' \
	    MODEL_NETLIST=$(HANDOFF)/$(1)/$(1)_final.v MODEL_SPEF=$(HANDOFF)/$(1)/$(1)_$(c).spef \
	    MODEL_SDC=$(HANDOFF)/$(1)/$(1)_$(m)_$(c).sdc MODEL_OUT=$(HANDOFF)/$(1)/$(1)_$(m)_$(c)_model.sdc \
	    MODEL_FIGURES=$(HANDOFF_WORK)/$(1)/model_$(m)_$(c).arrivals \
	    $$(STA) -no_splash -exit scripts/handoff_model_sdc.tcl >> $(HANDOFF_WORK)/$(1)/model_sdc_$(m)_$(c).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/model_sdc_$(m)_$(c).log; exit 1; }; done; \
	  grep '^handoff_model_sdc:' $(HANDOFF_WORK)/$(1)/model_sdc_$(m)_$(c).log;)))

# Notes and manifest
	cp flow/handoff_readme.txt $(HANDOFF)/$(1)/README.txt
# Each timing model and constraint file names the modes that it serves.
	cd $(HANDOFF)/$(1) && for file in $$$$(ls | grep -v '^MANIFEST.txt$$$$' | sort); do \
	  case $$$$file in \
	    *_all_modes_*.lib) modes=$(subst $(eval) ,$(comma),$(HANDOFF_MODES_$(1)));; \
	    *_model.sdc) modes=$$$${file#$(1)_}; modes=$$$${modes%_*_*_*_*};; \
	    *.lib|*.sdc) modes=$$$${file#$(1)_}; modes=$$$${modes%_*_*_*};; \
	    *) modes=-;; \
	  esac; \
	  printf '%-44s %12s  %s  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1) $$$$modes; \
	done > MANIFEST.txt
	@echo "handoff: $(HANDOFF)/$(1) holds $$$$(wc -l < $(HANDOFF)/$(1)/MANIFEST.txt) files"
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Read as an integrator
# ----------------------------------------------------------------------------
# A fresh timer session for each mode and corner sees the kit and the set
# alone. The read with the cell Liberty that sign-off timed with must come
# within HANDOFF_TOLERANCE_PS of the sign-off figures. The read with the
# kit's own revision is shown beside it.
STA                 ?= sta
HANDOFF_READ        := $(HANDOFF)/read
HANDOFF_READ_CORNERS := $(HANDOFF_CORNERS)
HANDOFF_TOLERANCE_PS := 3
HANDOFF_REPORT      := $(BUILD)/signoff/kittiwake_mfe/report.json

# $(call handoff_read_env,LABEL,MODE,CORNER,CELL LIBRARY,OUT FILE)
handoff_read_env = READ_TOP=kittiwake_mfe READ_LABEL=$(1) READ_MODE=$(2) READ_CORNER=$(3) \
	READ_NETLIST=$(HANDOFF)/kittiwake_mfe/kittiwake_mfe_final.v \
	READ_SPEF=$(HANDOFF)/kittiwake_mfe/kittiwake_mfe_$(3).spef \
	READ_SDC=$(HANDOFF)/kittiwake_mfe/kittiwake_mfe_$(2)_$(3).sdc \
	READ_LIBS='$(call handoff_libs,kittiwake_mfe,$(3),$(4))' READ_OUT=$(5)

# $(call handoff_read_one,LABEL,MODE,CORNER,CELL LIBRARY) also writes the
# port paths of the read with sign-off's cells, for the model read.
handoff_read_one = $(call handoff_read_env,$(1),$(2),$(3),$(4),$(HANDOFF_READ)/$(1)_$(2)_$(3).txt) \
	$(if $(filter signoff,$(1)),READ_PORTS=$(HANDOFF_READ)/netlist_$(2)_$(3).ports) \
	$(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_read.tcl > $(HANDOFF_READ)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -5 $(HANDOFF_READ)/$(1)_$(2)_$(3).log; exit 1; }; \
	grep '^handoff_read:' $(HANDOFF_READ)/$(1)_$(2)_$(3).log;

# The block through its own model of the mode, in a wrapper with the mode's
# constraints on the ports, against the netlist read's port paths. A model
# holds its tables at a few slews and loads, so it may read some
# picoseconds off the netlist, and HANDOFF_MODEL_TOLERANCE_PS allows that.
HANDOFF_MODEL_TOLERANCE_PS := 10

# $(call handoff_model_env,MODE,CORNER,MODEL,OUT FILE,WORK) reads the set
# alone: the model, the final netlist for its port list, and the mode's
# constraints for model use.
handoff_model_env = READ_TOP=kittiwake_mfe READ_MODE=$(1) READ_CORNER=$(2) READ_MODEL=$(3) \
	READ_CELL_LIB=$(SIGNOFF_CELL_LIB_$(2)) READ_NETLIST=$(HANDOFF)/kittiwake_mfe/kittiwake_mfe_final.v \
	READ_SDC=$(HANDOFF)/kittiwake_mfe/kittiwake_mfe_$(1)_$(2)_model.sdc READ_OUT=$(4) READ_WORK=$(5)

# $(call handoff_model_one,MODE,CORNER)
handoff_model_lib  = $(HANDOFF)/kittiwake_mfe/kittiwake_mfe_$(1)_$(2).lib
handoff_model_one = $(call handoff_model_env,$(1),$(2),$(call handoff_model_lib,$(1),$(2)),$(HANDOFF_READ)/model_$(1)_$(2).ports,$(HANDOFF_READ)/model) \
	$(STA) -no_splash -exit scripts/handoff_model_read.tcl > $(HANDOFF_READ)/model_$(1)_$(2).log 2>&1 \
	|| { tail -5 $(HANDOFF_READ)/model_$(1)_$(2).log; exit 1; }; \
	grep '^handoff_model_read:' $(HANDOFF_READ)/model_$(1)_$(2).log;

HANDOFF_MODEL_PAIRS = $(foreach m,$(HANDOFF_MODES_kittiwake_mfe),$(foreach c,$(HANDOFF_READ_CORNERS),\
	$(m):$(c):$(HANDOFF_READ)/netlist_$(m)_$(c).ports:$(HANDOFF_READ)/model_$(m)_$(c).ports))

.PHONY: handoff-read handoff-read-case
handoff-read:
	@rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ); \
	$(foreach m,$(HANDOFF_MODES_kittiwake_mfe),$(foreach c,$(HANDOFF_READ_CORNERS),\
	  $(call handoff_read_one,signoff,$(m),$(c),$(SIGNOFF_CELL_LIB_$(c))) \
	  $(call handoff_read_one,kit,$(m),$(c),$(KIT_CELL_LIB_$(c))))) \
	scripts/handoff_compare.py $(HANDOFF_REPORT) $(TOP_LAYOUT)/6_final.def constraints/kittiwake_mfe $(HANDOFF_TOLERANCE_PS) \
	  '$(HANDOFF_MODES_kittiwake_mfe)' '$(HANDOFF_READ_CORNERS)' $(HANDOFF_READ)/table.txt \
	  $(foreach m,$(HANDOFF_MODES_kittiwake_mfe),$(foreach c,$(HANDOFF_READ_CORNERS),\
	    $(HANDOFF_READ)/signoff_$(m)_$(c).txt $(HANDOFF_READ)/kit_$(m)_$(c).txt)); \
	compared=$$?; \
	$(foreach m,$(HANDOFF_MODES_kittiwake_mfe),$(foreach c,$(HANDOFF_READ_CORNERS),$(call handoff_model_one,$(m),$(c)))) \
	scripts/handoff_model_compare.py $(HANDOFF_REPORT) $(HANDOFF_MODEL_TOLERANCE_PS) $(HANDOFF_TOLERANCE_PS) \
	  $(HANDOFF_READ)/model_table.txt $(HANDOFF_MODEL_PAIRS); \
	modeled=$$?; \
	powered=0; \
	for netlist in final synth; do \
	  $(call handoff_upf,$(HANDOFF)/kittiwake_mfe/kittiwake_mfe.upf,$(HANDOFF)/kittiwake_mfe/kittiwake_mfe_$$netlist.v,$(HANDOFF)/mfe_bank/mfe_bank.lef) \
	    > $(HANDOFF_READ)/upf_$$netlist.log 2>&1 || powered=1; \
	  grep -v '^handoff_upf: line ' $(HANDOFF_READ)/upf_$$netlist.log; \
	done; \
	[ $$compared -eq 0 ] && [ $$modeled -eq 0 ] && [ $$powered -eq 0 ]

# ----------------------------------------------------------------------------
# Power intent against a netlist
# ----------------------------------------------------------------------------
# The read takes cell pins and functions from the Liberty, the bank's pins
# from its abstract, and the RTL for nets that synthesis does not keep by
# name. make handoff-upf reads UPF_FILE against UPF_NETLIST, by default the
# block's UPF and final netlist, so it needs no hand-off set.
UPF_FILE     ?= constraints/kittiwake_mfe/kittiwake_mfe.upf
UPF_NETLIST  ?= $(TOP_LAYOUT)/6_final.v
UPF_BANK_LEF ?= $(BANK_VIEW_LEF)
UPF_RTL      ?= $(TOP_SOURCES)
UPF_WORK     := $(BUILD)/upf

# $(call handoff_upf,UPF,NETLIST,BANK ABSTRACT)
handoff_upf = scripts/handoff_upf.py --top kittiwake_mfe --upf $(1) --netlist $(2) \
	--liberty $(SIGNOFF_CELL_LIB_slow_1p08V_125C) --lef $(3) --rtl $(UPF_RTL)

# Each broken input must fail for the reason beside it. A case with a sed
# script edits the UPF, or the netlist for netlist_*, and release_1_4 is the
# UPF of Release 1.4 as it was handed over.
HANDOFF_UPF_CASES := release_1_4 group_left_out instance_missing other_signal sense_high unknown_option \
                     netlist_enable_moved netlist_clamp_or upf_missing

HANDOFF_UPF_REASON_release_1_4          := FAIL name: .*isolation signal clamp_enable is not in the netlist
HANDOFF_UPF_REASON_group_left_out       := FAIL isolation: 1 output .*clamped by no strategy: u_bank1/crd_return$$
HANDOFF_UPF_REASON_instance_missing     := FAIL name: iso_bank0_east .*clamp u_clamp0_east/g_bit\[116\]/u_clamp/u_clamp is no cell
HANDOFF_UPF_REASON_other_signal         := FAIL clamp: iso_bank0_east .*116 clamps (not reached by|with an enable pin that the RTL does not connect to) u_clamp1_east/enable
HANDOFF_UPF_REASON_sense_high           := FAIL clamp: iso_bank1_east .*116 clamps of sg13g2_and2_1 that would not clamp low
HANDOFF_UPF_REASON_unknown_option       := FAIL option: .*set_isolation has no option -clamp
HANDOFF_UPF_REASON_netlist_enable_moved := FAIL clamp: iso_bank0_east .*(no one net reaches every enable pin|1 clamp not reached by u_clamp0_east/enable: .* from net scan_mode)
HANDOFF_UPF_REASON_netlist_clamp_or     := FAIL clamp: iso_bank1_west .*1 clamp of sg13g2_or2_1 that would not clamp low
HANDOFF_UPF_REASON_upf_missing          := FAIL input: .*\.upf is missing

# $(call handoff_upf_case,CASE,UPF,NETLIST,BANK ABSTRACT,WORK)
handoff_upf_case = \
	upf=$(strip $(2)); netlist=$(strip $(3)); log=$(5)/$(1).log; \
	case $(1) in \
	  release_1_4) upf=tests/cases/handoff_upf_release_1_4.upf;; \
	  upf_missing) upf=$(5)/missing.upf; rm -f $$upf;; \
	  netlist_*) netlist=$(5)/$(1).v; sed -f tests/cases/handoff_upf_$(1).sed $(strip $(3)) > $$netlist;; \
	  *) upf=$(5)/$(1).upf; sed -f tests/cases/handoff_upf_$(1).sed $(strip $(2)) > $$upf;; \
	esac; \
	if $(call handoff_upf,$$upf,$$netlist,$(4)) > $$log 2>&1; then \
	  grep '^handoff_upf: PASS' $$log; echo "power intent read passed the broken input of $(1)"; exit 1; \
	elif ! grep -E '^handoff_upf: $(HANDOFF_UPF_REASON_$(1))' $$log; then \
	  grep '^handoff_upf: FAIL' $$log; echo "power intent read failed on $(1) for another reason"; exit 1; \
	fi;

.PHONY: handoff-upf handoff-upf-case
handoff-upf:
	@mkdir -p $(UPF_WORK); \
	$(call handoff_upf,$(UPF_FILE),$(UPF_NETLIST),$(UPF_BANK_LEF)) > $(UPF_WORK)/read.log 2>&1; \
	status=$$?; grep -v '^handoff_upf: line ' $(UPF_WORK)/read.log; exit $$status

handoff-upf-case:
	@mkdir -p $(UPF_WORK)/case; \
	$(foreach case,$(HANDOFF_UPF_CASES),$(call handoff_upf_case,$(case),$(UPF_FILE),$(UPF_NETLIST),$(UPF_BANK_LEF),$(UPF_WORK)/case)) \
	echo "power intent read failed on every broken input for its reason"

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------
# Each case must fail for the reason beside it: the func constraints without
# the bound on the crossing from clk to apb_pclk, and the slow parasitics
# missing. The read cases time func at the slow corner. The power intent
# cases follow (handoff-upf-case), on the set's UPF and final netlist.
HANDOFF_READ_CASES := handoff_read_max_delay_removed handoff_read_spef_missing
HANDOFF_CASE_REASON_handoff_read_max_delay_removed  := handoff_compare: FAIL (setup|hold) func slow_1p08V_125C
HANDOFF_CASE_REASON_handoff_read_spef_missing       := handoff_read: FAIL input: .*\.spef is missing

handoff-read-case:
	@mkdir -p $(HANDOFF_READ)/case; \
	$(foreach case,$(HANDOFF_READ_CASES),\
	  log=$(HANDOFF_READ)/case/$(case).log; rm -f $(HANDOFF_READ)/case/$(case)*.txt; \
	  { READ_CASE=tests/cases/$(case).tcl READ_CASE_DIR=$(HANDOFF_READ)/case \
	      $(call handoff_read_env,signoff,func,slow_1p08V_125C,$(SIGNOFF_CELL_LIB_slow_1p08V_125C),$(HANDOFF_READ)/case/$(case).txt) \
	      $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_read.tcl && \
	    cp $(HANDOFF_READ)/case/$(case).txt $(HANDOFF_READ)/case/$(case)_kit.txt && \
	    sed -i 's/^handoff_read: signoff /handoff_read: kit /' $(HANDOFF_READ)/case/$(case)_kit.txt && \
	    scripts/handoff_compare.py $(HANDOFF_REPORT) $(TOP_LAYOUT)/6_final.def constraints/kittiwake_mfe $(HANDOFF_TOLERANCE_PS) \
	      func slow_1p08V_125C $(HANDOFF_READ)/case/$(case)_table.txt \
	      $(HANDOFF_READ)/case/$(case).txt $(HANDOFF_READ)/case/$(case)_kit.txt; } > $$log 2>&1; \
	  if [ $$? -eq 0 ]; then \
	    grep -E '^handoff_(read|compare):' $$log; echo "handoff read passed the broken input of $(case)"; exit 1; \
	  elif ! grep -E '^$(HANDOFF_CASE_REASON_$(case))' $$log; then \
	    tail -20 $$log; echo "handoff read failed on $(case) for another reason"; exit 1; \
	  fi;) \
	mkdir -p $(HANDOFF_READ)/case/upf; \
	$(foreach case,$(HANDOFF_UPF_CASES),$(call handoff_upf_case,$(case),$(HANDOFF)/kittiwake_mfe/kittiwake_mfe.upf,\
	  $(HANDOFF)/kittiwake_mfe/kittiwake_mfe_final.v,$(HANDOFF)/mfe_bank/mfe_bank.lef,$(HANDOFF_READ)/case/upf)) \
	echo "handoff read failed on every broken input for its reason"

# Each case offers the model of another mode or corner and must fail for the
# reason beside it. The func model in func_sw_off times the scan outputs of
# u_bank0 and u_bank1, which the clamps cut there. The slow corner's func
# model read as the typical one is the mix-up of a corner's file.
HANDOFF_MODEL_CASE  := $(HANDOFF_READ)/case/model
HANDOFF_MODEL_CASES := func_model_for_func_sw_off slow_model_for_typ

# Mode and corner read, then mode and corner of the model offered
HANDOFF_MODEL_CASE_func_model_for_func_sw_off := func_sw_off slow_1p08V_125C func slow_1p08V_125C
HANDOFF_MODEL_CASE_slow_model_for_typ         := func typ_1p20V_25C func slow_1p08V_125C
HANDOFF_MODEL_REASON_func_model_for_func_sw_off := handoff_model_compare: FAIL func_sw_off slow_1p08V_125C: .*scan_out\[[0-9]+\] (setup|hold): netlist - ns
HANDOFF_MODEL_REASON_slow_model_for_typ         := handoff_model_compare: FAIL (setup|hold) func typ_1p20V_25C (input_to_register|register_to_output): netlist

# $(call handoff_model_case,CASE,MODE,CORNER,MODEL MODE,MODEL CORNER)
handoff_model_case = \
	folder=$(HANDOFF_MODEL_CASE)/$(1); log=$(HANDOFF_MODEL_CASE)/$(1).log; rm -rf $$folder; mkdir -p $$folder; \
	{ $(call handoff_read_env,signoff,$(2),$(3),$(SIGNOFF_CELL_LIB_$(3)),$$folder/netlist.txt) \
	    READ_PORTS=$$folder/netlist.ports \
	    $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_read.tcl && \
	  $(call handoff_model_env,$(2),$(3),$(call handoff_model_lib,$(4),$(5)),$$folder/model.ports,$$folder/work) \
	    $(STA) -no_splash -exit scripts/handoff_model_read.tcl && \
	  scripts/handoff_model_compare.py $(HANDOFF_REPORT) $(HANDOFF_MODEL_TOLERANCE_PS) $(HANDOFF_TOLERANCE_PS) \
	    $$folder/table.txt $(2):$(3):$$folder/netlist.ports:$$folder/model.ports; } > $$log 2>&1; \
	if [ $$? -eq 0 ]; then \
	  grep '^handoff_model_compare:' $$log; echo "model read passed the $(4) $(5) model in $(2) at $(3)"; exit 1; \
	elif ! grep -E '^$(HANDOFF_MODEL_REASON_$(1))' $$log; then \
	  tail -20 $$log; echo "model read failed on $(1) for another reason"; exit 1; \
	fi;

# $(call handoff_model_case_of,CASE) spreads the case's words over the call
handoff_model_case_of = $(call handoff_model_case,$(1),$(word 1,$(HANDOFF_MODEL_CASE_$(1))),$(word 2,$(HANDOFF_MODEL_CASE_$(1))),$(word 3,$(HANDOFF_MODEL_CASE_$(1))),$(word 4,$(HANDOFF_MODEL_CASE_$(1))))

.PHONY: handoff-model-case
handoff-model-case:
	@$(foreach case,$(HANDOFF_MODEL_CASES),$(call handoff_model_case_of,$(case))) \
	echo "model read failed on every offered model for its reason"

# The set's own checks on broken copies: written constraints with one case
# analysis left out, and the bank's GDS offered as the block's.
HANDOFF_CASE := $(HANDOFF_WORK)/case

.PHONY: handoff-case
handoff-case:
	@mkdir -p $(HANDOFF_CASE); \
	sed '0,/^set_case_analysis /{/^set_case_analysis /d}' \
	  $(HANDOFF)/kittiwake_mfe/kittiwake_mfe_func_sw_off_slow_1p08V_125C.sdc > $(HANDOFF_CASE)/case_analysis_removed.sdc; \
	if scripts/check_handoff_sdc.py $(HANDOFF_WORK)/kittiwake_mfe/func_sw_off_slow_1p08V_125C.asked \
	    $(HANDOFF_CASE)/case_analysis_removed.sdc > $(HANDOFF_CASE)/sdc.log 2>&1; then \
	  cat $(HANDOFF_CASE)/sdc.log; echo "constraint check passed a missing case analysis"; exit 1; \
	elif ! grep '^FAIL .*: set_case_analysis: ' $(HANDOFF_CASE)/sdc.log; then \
	  cat $(HANDOFF_CASE)/sdc.log; echo "constraint check failed for another reason"; exit 1; \
	fi; \
	if $(KLAYOUT) -zz -r scripts/check_handoff_gds.py -rd gds_file=$(HANDOFF)/mfe_bank/mfe_bank.gds \
	    -rd top_cell=kittiwake_mfe -rd block_gds=$(HANDOFF)/mfe_bank/mfe_bank.gds -rd block_cell=mfe_bank \
	    > $(HANDOFF_CASE)/gds.log 2>&1; then \
	  cat $(HANDOFF_CASE)/gds.log; echo "GDS check passed the bank as the block"; exit 1; \
	elif ! grep '^check_handoff_gds: FAIL .*top cells' $(HANDOFF_CASE)/gds.log; then \
	  cat $(HANDOFF_CASE)/gds.log; echo "GDS check failed for another reason"; exit 1; \
	fi; \
	awk '/^    LAYER TopMetal2 ;/ { skip = 2 } skip > 0 { skip--; next } { print }' \
	  $(HANDOFF)/kittiwake_mfe/kittiwake_mfe.lef > $(HANDOFF_CASE)/open_topmetal2.lef; \
	if $(KLAYOUT) -zz -r scripts/check_handoff_gds.py -rd gds_file=$(HANDOFF)/kittiwake_mfe/kittiwake_mfe.gds \
	    -rd top_cell=kittiwake_mfe -rd lef_file=$(HANDOFF_CASE)/open_topmetal2.lef -rd fill_layers=$(HANDOFF_FILL_LAYERS) \
	    > $(HANDOFF_CASE)/lef.log 2>&1; then \
	  cat $(HANDOFF_CASE)/lef.log; echo "GDS check passed an abstract that leaves TopMetal2 open"; exit 1; \
	elif ! grep '^check_handoff_gds: FAIL .*leaves TopMetal2 open' $(HANDOFF_CASE)/lef.log; then \
	  cat $(HANDOFF_CASE)/lef.log; echo "GDS check failed for another reason"; exit 1; \
	fi; \
	echo "hand-off checks failed on every broken input for its reason"
