# ============================================================================
# top.mk
# Make rules of the top, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The bank is a hardened block here, read through its abstract and its
# timing view, so its RTL but for the package and the shared units stays out
# of the top's synthesis.
TOP_DESIGN      := design.json
TOP_SOURCES     := $(filter-out $(filter-out %_pkg.sv rtl/common/%,$(BANK_SOURCES)),$(call design_files,$(TOP_DESIGN)))
TOP_SYNTH       := $(BUILD)/kittiwake_mfe/synth
TOP_NETLIST     := $(TOP_SYNTH)/kittiwake_mfe.v
TOP_SDC         := constraints/kittiwake_mfe/func.sdc
BANK_VIEW_LIB   := $(BANK_VIEWS)/mfe_bank_slow_1p08V_125C.lib
BANK_VIEW_LEF   := $(BANK_VIEWS)/mfe_bank.lef
TOP_THREADS     := 6

# Units that placement keeps in their regions stay modules of their own.
TOP_KEPT        := mfe_req_skid mfe_decode mfe_decode_compare mfe_dispatch mfe_rob \
                   mfe_apb_bridge mfe_regfile

.PHONY: top-synth top-early
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): TOOL_THREADS := $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_SOURCES) constraints/kittiwake_mfe/*.sdc tools/synth.tcl $(BANK_VIEW_LEF) $(BANK_VIEW_LIB)
	$(call synthesize,kittiwake_mfe,$(TOP_SOURCES),$(TOP_SDC),$(TOP_SYNTH),,$(TOP_KEPT),,$(SLOW_LIB) $(BANK_VIEW_LIB),$(CELL_LEF) $(BANK_VIEW_LEF))

top-early: $(TOP_NETLIST) bank-views
	signoff run signoff/kittiwake_mfe.toml --early $<

TOP_LAYOUT      := $(BUILD)/kittiwake_mfe/layout
TOP_FLOW_ENV     = FLOW_OUT=$(TOP_LAYOUT) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
                   FLOW_BANK_LEF=$(BANK_VIEW_LEF) FLOW_BANK_LIB=$(BANK_VIEW_LIB) FLOW_THREADS=$(TOP_THREADS)
TOP_FLOW_LIB    := $(wildcard flow/lib/*.tcl) flow/kittiwake_mfe/settings.tcl

.PHONY: top-floorplan top-place
$(TOP_LAYOUT)/%: TOOL_THREADS := $(TOP_THREADS)
top-floorplan: $(TOP_LAYOUT)/2_pdn.odb
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) flow/kittiwake_mfe/floorplan.tcl $(TOP_FLOW_LIB)
	mkdir -p $(TOP_LAYOUT)
	$(TOP_FLOW_ENV) $(call layout,flow/kittiwake_mfe/floorplan.tcl,$(TOP_LAYOUT)/1_floorplan.log)

$(TOP_LAYOUT)/2_pdn.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/kittiwake_mfe/pdn.tcl flow/kittiwake_mfe/settings.tcl
	$(TOP_FLOW_ENV) $(call layout,flow/kittiwake_mfe/pdn.tcl,$(TOP_LAYOUT)/2_pdn.log)

# Each stage writes its DEF beside its database.
$(TOP_LAYOUT)/%.def: $(TOP_LAYOUT)/%.odb ;

top-place: $(TOP_LAYOUT)/3_place.odb
# Every release after 1.3 keeps the pins of the Release 1.3 top (section
# "Release 1.3 top" below), whose own build places them.
TOP_PIN_DEF     ?= $(BUILD)/kittiwake_mfe_r13/layout/6_final.def

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_pdn.odb flow/kittiwake_mfe/place.tcl flow/kittiwake_mfe/settings.tcl $(TOP_PIN_DEF)
	$(TOP_FLOW_ENV) FLOW_PIN_DEF=$(TOP_PIN_DEF) $(call layout,flow/kittiwake_mfe/place.tcl,$(TOP_LAYOUT)/3_place.log)

# Both corners from here on, the bank's views with the kit's libraries
TOP_CORNER_ENV   = FLOW_OUT=$(TOP_LAYOUT) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(TOP_THREADS) \
                   FLOW_SRAM_LEFS='$(SRAM_LEFS) $(BANK_VIEW_LEF)' \
                   FLOW_SLOW_LIBS='$(SLOW_LIB) $(SRAM_SLOW) $(BANK_VIEW_LIB)' \
                   FLOW_FAST_LIBS='$(FAST_LIB) $(SRAM_FAST) $(BANK_VIEWS)/mfe_bank_fast_1p32V_m40C.lib'

.PHONY: top-cts
top-cts: $(TOP_LAYOUT)/4_cts.odb
$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.odb flow/kittiwake_mfe/cts.tcl $(BANK_VIEWS)/mfe_bank_fast_1p32V_m40C.lib
	$(TOP_CORNER_ENV) $(call layout,flow/kittiwake_mfe/cts.tcl,$(TOP_LAYOUT)/4_cts.log)

.PHONY: top-grt
top-grt: $(TOP_LAYOUT)/5_grt.odb
$(TOP_LAYOUT)/5_grt.odb: $(TOP_LAYOUT)/4_cts.odb flow/kittiwake_mfe/grt.tcl
	$(TOP_CORNER_ENV) $(call layout,flow/kittiwake_mfe/grt.tcl,$(TOP_LAYOUT)/5_grt.log)

$(TOP_LAYOUT)/5_2_antenna.odb: $(TOP_LAYOUT)/5_grt.odb flow/kittiwake_mfe/antenna.tcl
	$(TOP_CORNER_ENV) $(call layout,flow/kittiwake_mfe/antenna.tcl,$(TOP_LAYOUT)/5_2_antenna.log)

.PHONY: top-route top-final top-gds top-views top-signoff
top-route: $(TOP_LAYOUT)/5_3_route.odb
$(TOP_LAYOUT)/5_3_route.odb: $(TOP_LAYOUT)/5_2_antenna.odb flow/kittiwake_mfe/route.tcl
	$(TOP_CORNER_ENV) $(call layout,flow/kittiwake_mfe/route.tcl,$(TOP_LAYOUT)/5_3_route.log)

# The ECO repairs against the crosstalk bound, with the bank's bound views
$(TOP_LAYOUT)/5_4_eco.odb: $(TOP_LAYOUT)/5_3_route.odb flow/kittiwake_mfe/eco.tcl \
                           $(foreach c,$(BOUND_CORNERS),$(BANK_BOUND_VIEWS)/mfe_bank_$(c).lib)
	$(TOP_CORNER_ENV) FLOW_SLOW_LIBS='$(SLOW_LIB) $(SRAM_SLOW) $(BANK_BOUND_VIEWS)/mfe_bank_slow_1p08V_125C.lib' \
	  FLOW_FAST_LIBS='$(FAST_LIB) $(SRAM_FAST) $(BANK_BOUND_VIEWS)/mfe_bank_fast_1p32V_m40C.lib' \
	  $(call layout,flow/kittiwake_mfe/eco.tcl,$(TOP_LAYOUT)/5_4_eco.log)

# Repeaters at the far ports, for the block's timing models
$(TOP_LAYOUT)/5_5_port_eco.odb: $(TOP_LAYOUT)/5_4_eco.odb flow/kittiwake_mfe/port_eco.tcl \
                                $(foreach c,$(BOUND_CORNERS),$(BANK_BOUND_VIEWS)/mfe_bank_$(c).lib)
	$(TOP_CORNER_ENV) FLOW_SLOW_LIBS='$(SLOW_LIB) $(SRAM_SLOW) $(BANK_BOUND_VIEWS)/mfe_bank_slow_1p08V_125C.lib' \
	  FLOW_FAST_LIBS='$(FAST_LIB) $(SRAM_FAST) $(BANK_BOUND_VIEWS)/mfe_bank_fast_1p32V_m40C.lib' \
	  $(call layout,flow/kittiwake_mfe/port_eco.tcl,$(TOP_LAYOUT)/5_5_port_eco.log)

top-final: $(TOP_LAYOUT)/6_final.odb
$(TOP_LAYOUT)/6_final.def $(TOP_LAYOUT)/6_final.v: $(TOP_LAYOUT)/6_final.odb
$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/5_5_port_eco.odb flow/kittiwake_mfe/fill.tcl
	$(TOP_CORNER_ENV) $(call layout,flow/kittiwake_mfe/fill.tcl,$(TOP_LAYOUT)/6_final.log)

# The bank is taken whole from its own GDS, the kit's cells and SRAMs from
# the kit's.
BANK_GDS      := $(BANK_LAYOUT)/6_final.gds
TOP_CELL_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

top-gds: $(TOP_LAYOUT)/6_final.gds
$(TOP_LAYOUT)/6_stream.gds: $(TOP_LAYOUT)/6_final.odb flow/lib/merge_gds.py $(BANK_GDS)
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd def_file=$(TOP_LAYOUT)/6_final.def -rd out_file=$@ \
	  -rd lef_list='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BANK_VIEW_LEF)' \
	  -rd gds_list='$(TOP_CELL_GDS) $(BANK_GDS)' -rd skip_known=1 \
	  -rd layer_map=$(LAYER_MAP) -rd top_cell=kittiwake_mfe > $(TOP_LAYOUT)/6_gds.log 2>&1 \
	  || { grep -v '^Warning: No mapping' $(TOP_LAYOUT)/6_gds.log | tail -20; exit 1; }

# The top fills around the filled banks and leaves every layer over them to
# the banks' own fill, TopMetal2 between its straps included.
TOP_FILL_WORK := $(TOP_LAYOUT)/fill
TOP_FILL_ARGS := -rd blocked='mfe_bank:Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2' \
                 -rd topup=Activ,Metal1,Metal2,Metal3,Metal4,Metal5 -rd replace=Metal2,Metal3 -rd metal_space_um=0.22

$(TOP_LAYOUT)/6_final.gds: $(TOP_LAYOUT)/6_stream.gds $(FILL_SCRIPTS)
	rm -rf $(TOP_FILL_WORK)
	PDK=ihp-sg13g2 $(KLAYOUT) -zz -r flow/lib/fill_gds.py -rd in_file=$< -rd out_file=$@ -rd top_cell=kittiwake_mfe \
	  -rd work_dir=$(TOP_FILL_WORK) -rd kit_filler=$(KIT_FILLER) -rd threads=$(FILL_THREADS) -rd klayout=$(KLAYOUT) \
	  $(TOP_FILL_ARGS) > $(TOP_LAYOUT)/6_fill.log 2>&1 || { tail -20 $(TOP_LAYOUT)/6_fill.log; exit 1; }
	@grep '^fill_gds:' $(TOP_LAYOUT)/6_fill.log

# Abstract, netlist, constraints and parasitics of the routed top
TOP_VIEW_MODES := func func_sw_off scan_shift bist
TOP_VIEW_LIBS  := $(foreach m,$(TOP_VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(TOP_LAYOUT)/views/kittiwake_mfe_$(m)_$(c).lib))

top-views: $(TOP_LAYOUT)/views/kittiwake_mfe.lef $(TOP_VIEW_LIBS)
$(TOP_LAYOUT)/views/kittiwake_mfe.lef: $(TOP_LAYOUT)/6_final.odb flow/kittiwake_mfe/views.tcl
	$(TOP_CORNER_ENV) $(call layout,flow/kittiwake_mfe/views.tcl,$(TOP_LAYOUT)/views.log)

# Parasitics of the timing views, extracted as for the hand-off set
# (handoff.mk). The layout database keeps the kit's estimated via
# resistances, and a model written from its own extraction read the clock
# tree up to 0.16 ns off the netlist that sign-off times.
TOP_VIEW_RC      := $(TOP_LAYOUT)/views/parasitics
TOP_VIEW_SPEFS   := $(foreach c,$(VIEW_CORNERS),$(TOP_VIEW_RC)/kittiwake_mfe_$(c).spef)

$(TOP_VIEW_SPEFS) &: $(TOP_LAYOUT)/6_final.def flow/handoff_spef.tcl
	mkdir -p $(TOP_VIEW_RC)
	HANDOFF_LEVEL=kittiwake_mfe HANDOFF_DIR=$(TOP_VIEW_RC) HANDOFF_WORK=$(TOP_VIEW_RC) \
	  HANDOFF_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BANK_VIEW_LEF)' HANDOFF_DEF=$(TOP_LAYOUT)/6_final.def \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_CORNERS='$(VIEW_CORNERS)' \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_spef.tcl > $(TOP_VIEW_RC)/spef.log 2>&1 \
	  || { tail -20 $(TOP_VIEW_RC)/spef.log; exit 1; }

# Timing views of the block, one mode and corner a session, with the bank's
# view of the same corner. The standard cells are read with the Liberty
# that sign-off times with (handoff.mk), so that the models describe the
# signed-off netlist.

# $(call top_timing_view,MODE,CORNER)
define top_timing_view
$(TOP_LAYOUT)/views/kittiwake_mfe_$(1)_$(2).lib: $(TOP_LAYOUT)/6_final.odb flow/kittiwake_mfe/timing_view.tcl \
        constraints/kittiwake_mfe/$(1).sdc constraints/kittiwake_mfe/clock.sdc constraints/kittiwake_mfe/interface.sdc \
        $(BANK_VIEWS)/mfe_bank_$(2).lib $(TOP_VIEW_RC)/kittiwake_mfe_$(2).spef
	$$(TOP_CORNER_ENV) FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$(2) FLOW_CORNER_LIBS='$$(SIGNOFF_CELL_LIB_$(2)) $$(HANDOFF_SRAM_$(2)) $$(BANK_VIEWS)/mfe_bank_$(2).lib' \
	  FLOW_VIEW_SPEF=$(TOP_VIEW_RC)/kittiwake_mfe_$(2).spef \
	  $$(call layout,flow/kittiwake_mfe/timing_view.tcl,$(TOP_LAYOUT)/timing_view_$(1)_$(2).log)
endef
$(foreach m,$(TOP_VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(eval $(call top_timing_view,$(m),$(c)))))

top-signoff: $(TOP_LAYOUT)/6_final.gds
	signoff run signoff/kittiwake_mfe.toml -j $(TOP_THREADS)

runs/kittiwake_mfe_place.png: $(TOP_LAYOUT)/3_place.def scripts/layout_image.tcl
	FLOW_SRAM_LEFS='$(SRAM_LEFS) $(BANK_VIEW_LEF)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(TOP_LAYOUT)/image.log 2>&1 || { tail $(TOP_LAYOUT)/image.log; exit 1; }

runs/kittiwake_mfe_final.png: $(TOP_LAYOUT)/6_final.def scripts/layout_image.tcl
	FLOW_SRAM_LEFS='$(SRAM_LEFS) $(BANK_VIEW_LEF)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(TOP_LAYOUT)/final_image.log 2>&1 || { tail $(TOP_LAYOUT)/final_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Release 1.3 top
# ----------------------------------------------------------------------------
# The Release 1.3 top is rebuilt by the same rules from the Release 1.3 RTL,
# which the reverse of each later release's change restores, newest first.
# Its layout is the start that sign-off holds the ports, pins and outline to.
R13_DIR         := $(BUILD)/kittiwake_mfe_r13
R13_CHANGES     := flow/kittiwake_mfe/release_1_5_rtl.patch flow/kittiwake_mfe/release_1_4_regfile.patch
R13_RESTORED    := mfe_regfile mfe_apb_bridge mfe_decode mfe_bank_clamp kittiwake_mfe
R13_SUM_mfe_regfile    := 4b5081cdad0c1882a49e48e014c58a68c2fc443d00ab3fc78752b0a929a0a2fe
R13_SUM_mfe_apb_bridge := 22757e48339a957e93b2f7c7b7057b9c140ba22dd09043d8c92158c65df6d821
R13_SUM_mfe_decode     := 2c295bb60252d62bc29faee70c173141adf94b47b2e1974d80bc7998c4b07452
R13_SUM_mfe_bank_clamp := 157d22a7dee356d7889e76495921ee3612027ac89abacbd15206cc2cfb87fecd
R13_SUM_kittiwake_mfe  := e8a421fc4042bdb72c5bf4295c60b026e1c4aa91b39094c6b60ee6c3b0e2a52a
R13_NOW         := $(foreach f,$(R13_RESTORED),rtl/top/$(f).sv)
R13_FILES       := $(foreach f,$(R13_RESTORED),$(R13_DIR)/rtl/top/$(f).sv)
R13_SOURCES      = $(foreach f,$(TOP_SOURCES),$(if $(filter $(f),$(R13_NOW)),$(R13_DIR)/$(f),$(f)))
R13_REGFILE     := $(R13_DIR)/rtl/.restored
TOP_START_DEF   := $(R13_DIR)/layout/6_final.def

$(R13_REGFILE): $(R13_NOW) $(R13_CHANGES)
	rm -rf $(R13_DIR)/rtl && mkdir -p $(R13_DIR)/rtl/top
	cp $(R13_NOW) $(R13_DIR)/rtl/top/
	$(foreach c,$(R13_CHANGES),patch -s -R -p1 -d $(R13_DIR) < $(c) &&) true
	$(foreach f,$(R13_RESTORED),echo "$(R13_SUM_$(f))  $(R13_DIR)/rtl/top/$(f).sv" | sha256sum -c --quiet &&) true
	touch $@

.PHONY: top-r13
top-r13: $(R13_REGFILE)
	$(MAKE) top-gds TOP_SYNTH=$(R13_DIR)/synth TOP_LAYOUT=$(R13_DIR)/layout TOP_SOURCES='$(R13_SOURCES)' TOP_PIN_DEF=

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
# Every bank strap under a strap of its own net with vias along it, and the
# taps where the specification puts them. The broken case must fail.
TOP_SUPPLY_CASE := tests/cases/top_supply_broken.tcl
TOP_CHECK_ENV    = FLOW_BANK_LEF=$(BANK_VIEW_LEF)

.PHONY: top-check-supply top-check-supply-case
top-check-supply: $(TOP_LAYOUT)/2_pdn.def
	$(TOP_CHECK_ENV) CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_supply_straps.tcl

top-check-supply-case: $(TOP_LAYOUT)/2_pdn.def
	@if $(TOP_CHECK_ENV) CHECK_DEF=$< CHECK_CASE=$(TOP_SUPPLY_CASE) $(OPENROAD) -no_init -exit \
	    scripts/check_supply_straps.tcl > $(TOP_LAYOUT)/supply_case.log 2>&1; then \
	  cat $(TOP_LAYOUT)/supply_case.log; echo "check passed a broken grid"; exit 1; \
	else grep -E '^FAIL|passed,' $(TOP_LAYOUT)/supply_case.log; fi

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------
runs/kittiwake_mfe_grt.png: $(TOP_LAYOUT)/5_grt.def scripts/congestion_image.py
	klayout -zz -r scripts/congestion_image.py -rd def_file=$< \
	  -rd report_file=$(TOP_LAYOUT)/reports/5_grt.congestion -rd png_file=$@ \
	  -rd block_width_um=$$(awk '/^  SIZE/ {print $$2; exit}' $(BANK_VIEW_LEF)) \
	  -rd block_height_um=$$(awk '/^  SIZE/ {print $$4; exit}' $(BANK_VIEW_LEF)) \
	  > $(TOP_LAYOUT)/grt_image.log 2>&1 || { tail $(TOP_LAYOUT)/grt_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# The placed top against the outline, regions, pins, taps, layers and chains.
# The same check reads the routed top for its signal wires. The broken case
# must fail.
TOP_FLOORPLAN_CASE := tests/cases/top_floorplan_broken.tcl

.PHONY: top-check top-check-routed top-check-case
top-check: $(TOP_LAYOUT)/3_place.def
	$(TOP_CHECK_ENV) CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan_top.tcl

top-check-routed: $(TOP_LAYOUT)/6_final.def
	$(TOP_CHECK_ENV) CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan_top.tcl

top-check-case: $(TOP_LAYOUT)/3_place.def
	@if $(TOP_CHECK_ENV) CHECK_DEF=$< CHECK_CASE=$(TOP_FLOORPLAN_CASE) $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan_top.tcl > $(TOP_LAYOUT)/check_case.log 2>&1; then \
	  cat $(TOP_LAYOUT)/check_case.log; echo "check passed a broken floorplan"; exit 1; \
	elif ! grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(TOP_LAYOUT)/check_case.log; then \
	  tail $(TOP_LAYOUT)/check_case.log; echo "check ended before its verdict"; exit 1; \
	else grep -E '^FAIL|passed,' $(TOP_LAYOUT)/check_case.log; fi

# The routed case moves one signal wire to TopMetal2, which the top keeps
# for its supply straps.
.PHONY: top-check-routed-case
top-check-routed-case: $(TOP_LAYOUT)/6_final.def
	awk '/^NETS /{nets=1} nets && !done && / NEW Metal2 /{sub(/ NEW Metal2 /, " NEW TopMetal2 "); done=1} {print}' \
	  $< > $(TOP_LAYOUT)/check_routed_case.def
	@if $(TOP_CHECK_ENV) CHECK_DEF=$(TOP_LAYOUT)/check_routed_case.def $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan_top.tcl > $(TOP_LAYOUT)/check_routed_case.log 2>&1; then \
	  cat $(TOP_LAYOUT)/check_routed_case.log; echo "check passed a signal wire on TopMetal2"; exit 1; \
	elif ! grep -q '^FAIL signal_wires' $(TOP_LAYOUT)/check_routed_case.log; then \
	  tail $(TOP_LAYOUT)/check_routed_case.log; echo "check failed for another reason"; exit 1; \
	else grep -E '^FAIL|passed,' $(TOP_LAYOUT)/check_routed_case.log; fi

# The pins of the later releases come from the Release 1.3 top's layout.
ifneq ($(TOP_PIN_DEF),)
$(TOP_PIN_DEF): $(R13_REGFILE) $(TOP_FLOW_LIB) $(wildcard flow/kittiwake_mfe/*.tcl)
	$(MAKE) top-r13
endif

# ----------------------------------------------------------------------------
# Abstract against Release 1.3
# ----------------------------------------------------------------------------
# The abstract must keep the Release 1.3 size, pins and obstructions. Its
# antenna figures follow the rebuilt wiring and are left out. The broken
# case moves one pin by a track and must fail.
R13_LEF          := $(R13_DIR)/layout/views/kittiwake_mfe.lef
ABSTRACT_COMPARE  = diff <(grep -v ANTENNA $(1)) <(grep -v ANTENNA $(2)) > /dev/null

.PHONY: top-abstract
top-abstract: $(TOP_LAYOUT)/views/kittiwake_mfe.lef

ifneq ($(TOP_PIN_DEF),)
$(R13_LEF): $(TOP_PIN_DEF) flow/kittiwake_mfe/views.tcl
	$(MAKE) top-abstract TOP_SYNTH=$(R13_DIR)/synth TOP_LAYOUT=$(R13_DIR)/layout TOP_SOURCES='$(R13_SOURCES)' TOP_PIN_DEF=
endif

.PHONY: top-abstract-compare top-abstract-compare-case
top-abstract-compare: $(TOP_LAYOUT)/views/kittiwake_mfe.lef $(R13_LEF)
	@$(call ABSTRACT_COMPARE,$<,$(R13_LEF)) \
	  || { echo "top-abstract-compare: the abstract differs from Release 1.3"; exit 1; }
	@echo "top-abstract-compare: size, pins and obstructions as in Release 1.3 ($(R13_LEF))"

top-abstract-compare-case: $(TOP_LAYOUT)/views/kittiwake_mfe.lef $(R13_LEF)
	awk '/^ *PIN / {pin = 1} pin && !done && /^ *RECT / {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}' $< > $(TOP_LAYOUT)/views/abstract_case.lef
	@if $(call ABSTRACT_COMPARE,$(TOP_LAYOUT)/views/abstract_case.lef,$(R13_LEF)); then \
	  echo "top-abstract-compare-case: a moved pin was not seen"; exit 1; \
	else echo "top-abstract-compare-case: the moved pin was seen"; fi
