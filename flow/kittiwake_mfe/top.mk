# ============================================================================
# top.mk
# Make rules of the top, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The bank is a hardened block here, read through its abstract and its
# timing view, so its RTL but for the package stays out of the top's synthesis.
TOP_DESIGN      := design.json
TOP_SOURCES     := $(filter-out $(filter-out %_pkg.sv,$(BANK_SOURCES)),$(call design_files,$(TOP_DESIGN)))
TOP_SYNTH       := $(BUILD)/kittiwake_mfe/synth
TOP_NETLIST     := $(TOP_SYNTH)/kittiwake_mfe.v
TOP_SDC         := constraints/kittiwake_mfe/func.sdc
BANK_VIEW_LIB   := $(BANK_VIEWS)/mfe_bank_slow_1p08V_125C.lib
BANK_VIEW_LEF   := $(BANK_VIEWS)/mfe_bank.lef

.PHONY: top-synth top-early
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_SOURCES) constraints/kittiwake_mfe/*.sdc tools/synth.tcl $(BANK_VIEW_LEF) $(BANK_VIEW_LIB)
	$(call synthesize,kittiwake_mfe,$(TOP_SOURCES),$(TOP_SDC),$(TOP_SYNTH),,,,$(SLOW_LIB) $(BANK_VIEW_LIB),$(CELL_LEF) $(BANK_VIEW_LEF))

top-early: $(TOP_NETLIST) bank-views
	signoff run signoff/kittiwake_mfe.toml --early $<

TOP_LAYOUT      := $(BUILD)/kittiwake_mfe/layout
TOP_FLOW_ENV     = FLOW_OUT=$(TOP_LAYOUT) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
                   FLOW_BANK_LEF=$(BANK_VIEW_LEF) FLOW_BANK_LIB=$(BANK_VIEW_LIB)
TOP_FLOW_LIB    := $(wildcard flow/lib/*.tcl) flow/kittiwake_mfe/settings.tcl

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_LAYOUT)/2_pdn.odb
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) flow/kittiwake_mfe/floorplan.tcl $(TOP_FLOW_LIB)
	mkdir -p $(TOP_LAYOUT)
	$(TOP_FLOW_ENV) $(call layout,flow/kittiwake_mfe/floorplan.tcl,$(TOP_LAYOUT)/1_floorplan.log)

$(TOP_LAYOUT)/2_pdn.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/kittiwake_mfe/pdn.tcl
	$(TOP_FLOW_ENV) $(call layout,flow/kittiwake_mfe/pdn.tcl,$(TOP_LAYOUT)/2_pdn.log)

top-place: $(TOP_LAYOUT)/3_place.odb
$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_pdn.odb flow/kittiwake_mfe/place.tcl
	$(TOP_FLOW_ENV) $(call layout,flow/kittiwake_mfe/place.tcl,$(TOP_LAYOUT)/3_place.log)

runs/kittiwake_mfe_place.png: $(TOP_LAYOUT)/3_place.def scripts/layout_image.tcl
	FLOW_SRAM_LEFS='$(SRAM_LEFS) $(BANK_VIEW_LEF)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(TOP_LAYOUT)/image.log 2>&1 || { tail $(TOP_LAYOUT)/image.log; exit 1; }
