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
        bank-ci bank-early bank-depths bank-views bank-equivalence bank-cts bank-grt \
        bank-route bank-final bank-gds bank-signoff bank-route-case

bank-synth: $(BANK_NETLIST)
$(BANK_NETLIST): $(BANK_SOURCES) constraints/mfe_bank/*.sdc tools/synth.tcl
	$(call synthesize,mfe_bank,$(BANK_SOURCES),$(BANK_SDC),$(BANK_SYNTH),HDR_DEPTH $(BANK_DEPTH),$(BANK_KEEP),,$(SLOW_LIB) $(SRAM_SLOW),$(CELL_LEF) $(SRAM_LEFS))

# The bank's runs take six threads, whatever the other levels take.
BANK_THREADS    := 6
$(BANK_NETLIST): TOOL_THREADS := $(BANK_THREADS)
$(BANK_LAYOUT)/%: TOOL_THREADS := $(BANK_THREADS)

BANK_FLOW_ENV   = FLOW_OUT=$(BANK_LAYOUT) FLOW_NETLIST=$(BANK_NETLIST) FLOW_SDC=$(BANK_SDC) \
                  FLOW_FAST_LIBS='$(FAST_LIB) $(SRAM_FAST)' FLOW_THREADS=$(TOOL_THREADS)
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

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and fill
# ----------------------------------------------------------------------------
bank-cts: $(BANK_LAYOUT)/4_cts.odb
$(BANK_LAYOUT)/4_cts.odb: $(BANK_LAYOUT)/3_place.odb flow/mfe_bank/cts.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/cts.tcl,$(BANK_LAYOUT)/4_cts.log)

bank-grt: $(BANK_LAYOUT)/5_1_grt.odb
$(BANK_LAYOUT)/5_1_grt.odb: $(BANK_LAYOUT)/4_cts.odb flow/mfe_bank/grt.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/grt.tcl,$(BANK_LAYOUT)/5_1_grt.log)

$(BANK_LAYOUT)/5_2_antenna.odb: $(BANK_LAYOUT)/5_1_grt.odb flow/mfe_bank/antenna.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/antenna.tcl,$(BANK_LAYOUT)/5_2_antenna.log)

bank-route: $(BANK_LAYOUT)/5_3_route.odb
$(BANK_LAYOUT)/5_3_route.odb: $(BANK_LAYOUT)/5_2_antenna.odb flow/mfe_bank/route.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/route.tcl,$(BANK_LAYOUT)/5_3_route.log)

$(BANK_LAYOUT)/5_4_eco.odb: $(BANK_LAYOUT)/5_3_route.odb flow/mfe_bank/eco.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/eco.tcl,$(BANK_LAYOUT)/5_4_eco.log)

bank-final: $(BANK_LAYOUT)/6_final.odb
$(BANK_LAYOUT)/6_final.def $(BANK_LAYOUT)/6_final.v: $(BANK_LAYOUT)/6_final.odb
$(BANK_LAYOUT)/6_final.odb: $(BANK_LAYOUT)/5_4_eco.odb flow/mfe_bank/fill.tcl
	$(BANK_FLOW_ENV) $(call layout,flow/mfe_bank/fill.tcl,$(BANK_LAYOUT)/6_final.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
KLAYOUT        ?= klayout
LAYER_MAP      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
BANK_CELL_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

bank-gds: $(BANK_LAYOUT)/6_final.gds
$(BANK_LAYOUT)/6_stream.gds: $(BANK_LAYOUT)/6_final.odb flow/lib/merge_gds.py
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd def_file=$(BANK_LAYOUT)/6_final.def -rd out_file=$@ \
	  -rd lef_list='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' -rd gds_list='$(BANK_CELL_GDS)' \
	  -rd layer_map=$(LAYER_MAP) -rd top_cell=mfe_bank > $(BANK_LAYOUT)/6_gds.log 2>&1 \
	  || { grep -v '^Warning: No mapping' $(BANK_LAYOUT)/6_gds.log | tail -20; exit 1; }

# ----------------------------------------------------------------------------
# Metal and active fill
# ----------------------------------------------------------------------------
# The SRAMs' abstracts block Metal1 to Metal4, so those stay unfilled over
# them. TopMetal2 fill keeps clear of the top's straps over the bank: a
# 10 um strap above each of the bank's supply straps (37.8 um apart from
# 9.56 um) and the VDD trunk at 1918.46 um, as the top's floorplan places
# them. The top's DRC and LVS see any strap that moves.
FILL_THREADS     := 8
KIT_FILLER       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
FILL_SCRIPTS     := flow/lib/fill_gds.py flow/lib/fill_topup.py
BANK_FILL_WORK   := $(BANK_LAYOUT)/fill
BANK_FILL_ARGS   := -rd blocked='RM_IHPSG13_*:Metal1,Metal2,Metal3,Metal4' \
                    -rd topup=Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal2 -rd replace=Metal2,Metal3,TopMetal2 \
                    -rd metal_space_um=0.22 \
                    -rd reserved_columns=TopMetal2:9.56:37.8:10:98 -rd reserved=TopMetal2:1918.46,-1,1928.46,462.2

$(BANK_LAYOUT)/6_final.gds: $(BANK_LAYOUT)/6_stream.gds $(FILL_SCRIPTS)
	rm -rf $(BANK_FILL_WORK)
	PDK=ihp-sg13g2 $(KLAYOUT) -zz -r flow/lib/fill_gds.py -rd in_file=$< -rd out_file=$@ -rd top_cell=mfe_bank \
	  -rd work_dir=$(BANK_FILL_WORK) -rd kit_filler=$(KIT_FILLER) -rd threads=$(FILL_THREADS) -rd klayout=$(KLAYOUT) \
	  $(BANK_FILL_ARGS) > $(BANK_LAYOUT)/6_fill.log 2>&1 || { tail -20 $(BANK_LAYOUT)/6_fill.log; exit 1; }
	@grep '^fill_gds:' $(BANK_LAYOUT)/6_fill.log

# ----------------------------------------------------------------------------
# Sign-off of the routed bank
# ----------------------------------------------------------------------------
bank-signoff: $(BANK_LAYOUT)/6_final.gds
	signoff run signoff/mfe_bank.toml -j $(BANK_THREADS)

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

# The router's marker count must find the markers of a broken report.
BANK_ROUTE_CASE := tests/cases/bank_route_markers_broken.rpt
bank-route-case:
	@count=$$(echo 'source flow/lib/routing.tcl; puts [flow_route_markers $(BANK_ROUTE_CASE)]' | tclsh) || exit 1; \
	if [ "$$count" -eq 0 ]; then echo "marker count passed a broken report"; exit 1; \
	else echo "marker count found $$count markers in $(BANK_ROUTE_CASE)"; fi

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links, so it runs in the real folder. Its
# path is taken when the rule runs, because a fresh checkout has no build
# folder while make reads this file.
BANK_EQ          = $(realpath $(BUILD))/equivalence/mfe_bank
BANK_EQ_THREADS := 4
BANK_EQ_LIBS    := $(SLOW_LIB) $(SRAM_SLOW)
bank-equivalence: $(BANK_LAYOUT)/3_place.odb
	test -n "$(realpath $(BUILD))" && rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	$(call reference,mfe_bank,$(BANK_SOURCES),$(BANK_EQ)/in/reference.v,$(BANK_EQ_LIBS),HDR_DEPTH=$(BANK_DEPTH),scan_out,$(BANK_EQ_THREADS)) \
	  > $(BANK_EQ)/reference.log 2>&1 || { tail $(BANK_EQ)/reference.log; exit 1; }
	scripts/strip_ports.py $(BANK_LAYOUT)/3_place.v $(BANK_EQ)/in/netlist.v mfe_bank scan_out
	cp -r $(BANK_SYNTH)/stages $(BANK_EQ)/in/stages
	$(call equivalence,$(BANK_EQ),mfe_bank,$(BANK_EQ_LIBS),$(BANK_EQ_THREADS))

# ----------------------------------------------------------------------------
# Views of the bank for the top
# ----------------------------------------------------------------------------
# Abstract, timing views and parasitics of each corner, netlist and GDS, all
# from the routed and filled bank. The timing views hold the arcs of every
# mode, so each of the top's modes reads the same ones.
BANK_VIEW_STAGE := 6_final
BANK_VIEWS      := $(BANK_LAYOUT)/views
BANK_VIEW_SDC   := constraints/mfe_bank/all_modes.sdc
CORNER_LIBS_slow_1p08V_125C := $(SLOW_LIB) $(SRAM_SLOW)
CORNER_LIBS_typ_1p20V_25C   := $(TYP_LIB) $(SRAM_TYP)
CORNER_LIBS_fast_1p32V_m40C := $(FAST_LIB) $(SRAM_FAST)
VIEW_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

bank-views: $(foreach c,$(VIEW_CORNERS),$(BANK_VIEWS)/mfe_bank_$(c).lib) $(BANK_VIEWS)/mfe_bank.gds
$(BANK_VIEWS)/mfe_bank.lef $(BANK_VIEWS)/mfe_bank.v: $(BANK_VIEWS)/mfe_bank_slow_1p08V_125C.lib
$(BANK_VIEWS)/mfe_bank_%.spef: $(BANK_VIEWS)/mfe_bank_%.lib
$(BANK_VIEWS)/mfe_bank_%.lib: $(BANK_LAYOUT)/$(BANK_VIEW_STAGE).odb flow/mfe_bank/views.tcl $(BANK_VIEW_SDC)
	$(BANK_FLOW_ENV) FLOW_VIEW_SDC=$(BANK_VIEW_SDC) FLOW_VIEW_STAGE=$(BANK_VIEW_STAGE) FLOW_VIEW_DIR=$(BANK_VIEWS) FLOW_VIEW_CORNER=$* FLOW_CORNER_LIBS='$(CORNER_LIBS_$*)' \
	  $(call layout,flow/mfe_bank/views.tcl,$(BANK_LAYOUT)/views_$*.log)

# Slow and fast views under the crosstalk bound, read by the top's ECO alone
BANK_BOUND_VIEWS := $(BANK_VIEWS)/bound
BOUND_CORNERS    := slow_1p08V_125C fast_1p32V_m40C
bank-views: $(foreach c,$(BOUND_CORNERS),$(BANK_BOUND_VIEWS)/mfe_bank_$(c).lib)
$(BANK_BOUND_VIEWS)/mfe_bank_%.lib: $(BANK_LAYOUT)/$(BANK_VIEW_STAGE).odb flow/mfe_bank/views.tcl flow/lib/routing.tcl $(BANK_VIEW_SDC)
	$(BANK_FLOW_ENV) FLOW_VIEW_SDC=$(BANK_VIEW_SDC) FLOW_VIEW_STAGE=$(BANK_VIEW_STAGE) FLOW_VIEW_DIR=$(BANK_BOUND_VIEWS) FLOW_VIEW_CORNER=$* FLOW_VIEW_BOUND=1 \
	  FLOW_CORNER_LIBS='$(CORNER_LIBS_$*)' $(call layout,flow/mfe_bank/views.tcl,$(BANK_LAYOUT)/views_bound_$*.log)

$(BANK_VIEWS)/mfe_bank.gds: $(BANK_LAYOUT)/6_final.gds
	mkdir -p $(BANK_VIEWS) && cp $< $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/mfe_bank_place.png: $(BANK_LAYOUT)/3_place.def scripts/layout_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(BANK_LAYOUT)/image.log 2>&1 || { tail $(BANK_LAYOUT)/image.log; exit 1; }

runs/mfe_bank_final.png: $(BANK_LAYOUT)/6_final.def scripts/layout_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(BANK_LAYOUT)/final_image.log 2>&1 || { tail $(BANK_LAYOUT)/final_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration of the bank
# ----------------------------------------------------------------------------
# Through placement with the stage gates, the floorplan and scan check with
# its broken case, the gates' and the marker count's broken cases, and the
# early sign-off on the placed layout. The equivalence run is the separate target bank-equivalence.
bank-ci: bank-place bank-check bank-check-case bank-gates-case bank-route-case bank-early

bank-early: $(BANK_LAYOUT)/3_place.def
	signoff run signoff/mfe_bank.toml --early $<

