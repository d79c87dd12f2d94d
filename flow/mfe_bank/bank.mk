# ============================================================================
# bank.mk
# Make rules of the bank partition, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------
# Sources in the order of the design description
design_files     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BANK_DESIGN     := designs/mfe_bank.json
BANK_SOURCES    := $(call design_files,$(BANK_DESIGN))
BANK_DEPTH      ?= 48
# Both decoder copies stay as modules of their own, so the netlist shows them.
BANK_KEEP       ?= mfe_ecc_decoder
BANK_SYNTH      := $(BUILD)/mfe_bank/synth
BANK_NETLIST    := $(BANK_SYNTH)/mfe_bank.v
BANK_SDC        := constraints/mfe_bank/func.sdc
BANK_LAYOUT     := $(BUILD)/mfe_bank/layout

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-check-case bank-gates-case \
        bank-ci bank-early bank-depths bank-views bank-equivalence

bank-synth: $(BANK_NETLIST)
$(BANK_NETLIST): $(BANK_SOURCES) constraints/mfe_bank/*.sdc tools/synth.tcl
	$(call synthesize,mfe_bank,$(BANK_SOURCES),$(BANK_SDC),$(BANK_SYNTH),HDR_DEPTH $(BANK_DEPTH),$(BANK_KEEP),,$(SLOW_LIB) $(SRAM_SLOW),$(CELL_LEF) $(SRAM_LEFS))

BANK_FLOW_ENV   = FLOW_OUT=$(BANK_LAYOUT) FLOW_NETLIST=$(BANK_NETLIST) FLOW_SDC=$(BANK_SDC)
BANK_FLOW_LIB   := $(wildcard flow/lib/*.tcl) flow/mfe_bank/settings.tcl

bank-floorplan: $(BANK_LAYOUT)/2_pdn.odb
$(BANK_LAYOUT)/1_floorplan.odb: $(BANK_NETLIST) flow/mfe_bank/floorplan.tcl $(BANK_FLOW_LIB)
	mkdir -p $(BANK_LAYOUT)
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/floorplan.tcl,$(BANK_LAYOUT)/1_floorplan.log)

$(BANK_LAYOUT)/2_pdn.odb: $(BANK_LAYOUT)/1_floorplan.odb flow/mfe_bank/pdn.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/pdn.tcl,$(BANK_LAYOUT)/2_pdn.log)

bank-place: $(BANK_LAYOUT)/3_place.odb
$(BANK_LAYOUT)/3_place.odb: $(BANK_LAYOUT)/2_pdn.odb flow/mfe_bank/place.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/place.tcl,$(BANK_LAYOUT)/3_place.log)

# Trial synthesis over the header queue's range of depths
BANK_DEPTHS := 32 48 64
bank-depths: $(foreach d,$(BANK_DEPTHS),$(BUILD)/mfe_bank/depth_$(d)/mfe_bank.v)
	@for d in $(BANK_DEPTHS); do \
	  grep -h 'FLOW-040' $(BUILD)/mfe_bank/depth_$$d/synth.log | sed "s/^/HDR_DEPTH $$d: /"; \
	done
$(BUILD)/mfe_bank/depth_%/mfe_bank.v: $(BANK_SOURCES) constraints/mfe_bank/*.sdc tools/synth.tcl
	$(call synthesize,mfe_bank,$(BANK_SOURCES),$(BANK_SDC),$(BUILD)/mfe_bank/depth_$*,HDR_DEPTH $*,$(BANK_KEEP),,$(SLOW_LIB) $(SRAM_SLOW),$(CELL_LEF) $(SRAM_LEFS))

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
OPENROAD ?= openroad
BANK_CHECK_CASE := tests/cases/bank_floorplan_broken.tcl
bank-check: $(BANK_LAYOUT)/3_place.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The broken case must fail, so the check is seen to catch it.
bank-check-case: $(BANK_LAYOUT)/3_place.def
	@if CHECK_DEF=$< CHECK_CASE=$(BANK_CHECK_CASE) $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan.tcl > $(BANK_LAYOUT)/check_case.log 2>&1; then \
	  cat $(BANK_LAYOUT)/check_case.log; echo "check passed a broken floorplan"; exit 1; \
	else grep -E '^FAIL|passed,' $(BANK_LAYOUT)/check_case.log; fi

# The broken constraints and layout must stop the gates.
bank-gates-case: $(BANK_LAYOUT)/3_place.odb
	@if GATE_DB=$< GATE_SDC=tests/cases/bank_gates_broken.sdc GATE_CASE=tests/cases/bank_gates_broken.tcl \
	    GATE_REPORT=$(BANK_LAYOUT)/reports/gates_case.txt $(call layout_status,scripts/run_gates.tcl,$(BANK_LAYOUT)/gates_case.log); then \
	  echo "gates passed a broken layout"; exit 1; \
	else cat $(BANK_LAYOUT)/reports/gates_case.txt; fi

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links, so it runs in the real folder.
BANK_EQ := $(realpath $(BUILD))/mfe_bank/equivalence
bank-equivalence: $(BANK_LAYOUT)/3_place.odb
	rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	$(call reference,mfe_bank,$(BANK_SOURCES),$(BANK_EQ)/in/reference.v,$(SLOW_LIB) $(SRAM_SLOW),HDR_DEPTH=$(BANK_DEPTH),scan_out) \
	  > $(BANK_EQ)/reference.log 2>&1 || { tail $(BANK_EQ)/reference.log; exit 1; }
	scripts/strip_ports.py $(BANK_LAYOUT)/3_place.v $(BANK_EQ)/in/netlist.v mfe_bank scan_out
	cp -r $(BANK_SYNTH)/stages $(BANK_EQ)/in/stages
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIB) $(SRAM_SLOW),'$(lib)'))|" \
	  tools/eqcheck/mfe_bank.yaml > $(BANK_EQ)/job.yaml
	$(call equivalence,$(BANK_EQ),job.yaml)

# ----------------------------------------------------------------------------
# Views of the bank for the top
# ----------------------------------------------------------------------------
# Until the bank is routed the views come from its placement, so the top's
# figures that rest on them are estimates.
BANK_VIEW_STAGE ?= 3_place
BANK_VIEWS      := $(BANK_LAYOUT)/views
CORNER_LIBS_slow_1p08V_125C := $(SLOW_LIB) $(SRAM_SLOW)
CORNER_LIBS_typ_1p20V_25C   := $(TYP_LIB) $(SRAM_TYP)
CORNER_LIBS_fast_1p32V_m40C := $(FAST_LIB) $(SRAM_FAST)
VIEW_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

bank-views: $(foreach c,$(VIEW_CORNERS),$(BANK_VIEWS)/mfe_bank_$(c).lib)
$(BANK_VIEWS)/mfe_bank.lef: $(BANK_VIEWS)/mfe_bank_slow_1p08V_125C.lib
$(BANK_VIEWS)/mfe_bank_%.lib: $(BANK_LAYOUT)/$(BANK_VIEW_STAGE).odb flow/mfe_bank/views.tcl
	$(BANK_FLOW_ENV) FLOW_VIEW_STAGE=$(BANK_VIEW_STAGE) FLOW_VIEW_CORNER=$* FLOW_CORNER_LIBS='$(CORNER_LIBS_$*)' \
	  $(call layout,flow/mfe_bank/views.tcl,$(BANK_LAYOUT)/views_$*.log)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/mfe_bank_place.png: $(BANK_LAYOUT)/3_place.def scripts/layout_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(BANK_LAYOUT)/image.log 2>&1 || { tail $(BANK_LAYOUT)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration of the bank
# ----------------------------------------------------------------------------
# Through placement with the stage gates, the floorplan and scan check with
# its broken case, the gates' broken case, and the early sign-off on the
# placed layout. The equivalence run is the separate target bank-equivalence.
bank-ci: bank-place bank-check bank-check-case bank-gates-case bank-early

bank-early: $(BANK_LAYOUT)/3_place.def
	signoff run signoff/mfe_bank.toml --early $<

