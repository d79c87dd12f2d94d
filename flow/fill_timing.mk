# ============================================================================
# fill_timing.mk
# Timing of a final layout with its metal fill
# ============================================================================

# ----------------------------------------------------------------------------
# Fill timing
# ----------------------------------------------------------------------------
# The fill of the final GDS is added as grounded metal to a copy of the
# level's final database. Both copies are extracted as the hand-off set
# extracts them, and every mode is timed at the slow and fast corners on
# sign-off's reading and under the crosstalk bound. The rule reads what is
# built and never rebuilds a layout. It passes no judgement on the slacks,
# but fails when a step or a figure is missing, and when the GDS holds no
# fill.
FILL_TIMING_LEVEL   ?= mfe_bank
FILL_TIMING_OUT     ?= $(BUILD)/fill_timing/$(FILL_TIMING_LEVEL)
FILL_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_TIMING_THREADS := 4

FILL_LAYOUT_mfe_bank      := $(BANK_LAYOUT)
FILL_LAYOUT_kittiwake_mfe := $(TOP_LAYOUT)
FILL_TIMING_DB  ?= $(FILL_LAYOUT_$(FILL_TIMING_LEVEL))/6_final.odb
FILL_TIMING_GDS ?= $(FILL_LAYOUT_$(FILL_TIMING_LEVEL))/6_final.gds

FILL_MODES_mfe_bank      := func scan_shift bist
FILL_MODES_kittiwake_mfe := func func_sw_off scan_shift bist
FILL_MODES := $(FILL_MODES_$(FILL_TIMING_LEVEL))

# Each reading takes the cell libraries of the rule that it repeats:
# sign-off's for sign-off's reading, the kit's for the crosstalk bound. The
# top reads the bank through its abstract and timing views.
FILL_BANK_VIEW = $(if $(filter kittiwake_mfe,$(FILL_TIMING_LEVEL)),$(1))
FILL_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(call FILL_BANK_VIEW,$(BANK_VIEWS)/mfe_bank.lef)
FILL_LIBS_signoff = $(SIGNOFF_CELL_LIB_$(1)) $(HANDOFF_SRAM_$(1)) $(call FILL_BANK_VIEW,$(BANK_VIEWS)/mfe_bank_$(1).lib)
FILL_LIBS_bound   = $(CORNER_LIBS_$(1)) $(call FILL_BANK_VIEW,$(BANK_VIEWS)/mfe_bank_$(1).lib)

# Coupling factor of the crosstalk bound at each corner
FILL_BOUND_slow_1p08V_125C := $(CROSSTALK_MILLER)
FILL_BOUND_fast_1p32V_m40C := 0

# $(call fill_extract,VARIANT,DATABASE) extracts one variant twice: as the
# hand-off set does from its DEF, for sign-off's reading, and as the
# crosstalk bound does from its database, with every coupling kept.
fill_extract = HANDOFF_LEVEL=$(FILL_TIMING_LEVEL) HANDOFF_DIR=$$out/$(1) HANDOFF_WORK=$$out/$(1) \
	HANDOFF_LEFS='$(FILL_LEFS)' HANDOFF_DEF=$$out/$(1).def HANDOFF_RULES=$(HANDOFF_RULES) \
	HANDOFF_CORNERS= \
	$(OPENROAD) -no_init -threads $(FILL_TIMING_THREADS) -exit flow/handoff_spef.tcl > $$out/$(1)/extract.log 2>&1 \
	|| { tail -20 $$out/$(1)/extract.log; echo "fill timing: extraction of $(1) failed"; exit 1; }; \
	[ -s $$out/$(1)/$(FILL_TIMING_LEVEL)_nominal.spef ] || { echo "fill timing: no parasitics of $(1)"; exit 1; }; \
	CROSSTALK_DB=$(2) CROSSTALK_RULES=$(CROSSTALK_RULES) CROSSTALK_SPEF=$$out/$(1)/coupled_nominal.spef \
	$(call layout_status,scripts/crosstalk_extract.tcl,$$out/$(1)/extract_coupled.log) \
	|| { tail -20 $$out/$(1)/extract_coupled.log; echo "fill timing: coupled extraction of $(1) failed"; exit 1; }; \
	grep '^crosstalk_extract:' $$out/$(1)/extract_coupled.log

# $(call fill_time,VARIANT,MODE,CORNER,READING,NOMINAL SPEF,COUPLING FACTOR)
fill_time = log=$$out/$(1)/$(2)_$(3)_$(4).log; \
	FILL_DB=$(FILL_TIMING_DB) FILL_SPEF=$$out/$(1)/$(5) FILL_CORNER=$(3) FILL_COUPLING=$(6) \
	FILL_SDC=constraints/$(FILL_TIMING_LEVEL)/$(2).sdc FILL_OUT=$$out/$(1)/$(2)_$(3)_$(4) \
	FILL_LIBS='$(call FILL_LIBS_$(4),$(3))' \
	$(call layout_status,scripts/fill_timing.tcl,$$log) \
	|| { tail -20 $$log; echo "fill timing: $(1) $(2) $(3) $(4) failed"; exit 1; }; \
	grep '^fill_timing:' $$log;

.PHONY: fill-timing
fill-timing: TOOL_THREADS := $(FILL_TIMING_THREADS)
fill-timing:
	@out=$(FILL_TIMING_OUT); rm -rf $$out && mkdir -p $$out/bare $$out/filled; \
	ls -l --time-style=full-iso $(FILL_TIMING_DB) $(FILL_TIMING_GDS) > $$out/inputs.txt || exit 1; \
	$(KLAYOUT) -zz -r scripts/fill_shapes.py -rd gds_file=$(FILL_TIMING_GDS) -rd top_cell=$(FILL_TIMING_LEVEL) \
	  -rd out_file=$$out/fill_boxes.txt > $$out/shapes.log 2>&1; status=$$?; \
	grep '^fill_shapes:' $$out/shapes.log || tail -20 $$out/shapes.log; \
	if [ $$status -ne 0 ]; then echo "fill timing: no fill read from $(FILL_TIMING_GDS)"; exit 1; fi; \
	FILL_DB=$(FILL_TIMING_DB) FILL_SHAPES=$$out/fill_boxes.txt FILL_BARE_DEF=$$out/bare.def FILL_FILLED_DEF=$$out/filled.def \
	  FILL_FILLED_DB=$$out/filled.odb \
	  $(call layout_status,scripts/fill_insert.tcl,$$out/insert.log) \
	  || { tail -20 $$out/insert.log; echo "fill timing: fill not added"; exit 1; }; \
	grep '^fill_insert:' $$out/insert.log; \
	$(call fill_extract,bare,$(FILL_TIMING_DB)); \
	$(call fill_extract,filled,$$out/filled.odb); \
	$(foreach variant,bare filled,$(foreach corner,$(FILL_TIMING_CORNERS),$(foreach mode,$(FILL_MODES),\
	  $(call fill_time,$(variant),$(mode),$(corner),signoff,$(FILL_TIMING_LEVEL)_nominal.spef,1) \
	  $(call fill_time,$(variant),$(mode),$(corner),bound,coupled_nominal.spef,$(FILL_BOUND_$(corner)))))) \
	python3 scripts/fill_timing_table.py $$out --level $(FILL_TIMING_LEVEL) \
	  --modes '$(FILL_MODES)' --corners '$(FILL_TIMING_CORNERS)' > $$out/table.log 2>&1; status=$$?; \
	cat $$out/table.log; \
	if [ $$status -ne 0 ]; then echo "fill timing: table not written"; exit 1; fi
