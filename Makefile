# ============================================================================
# Makefile
# Build of the bank partition and the top, by stage
# ============================================================================

include tools/tools.mk
-include tb/tb.mk model/model.mk tests/bank/bank.mk sim/netlist/netlist.mk tests/gating/gating.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PDK_ROOT   ?= /opt/pdk
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_LIB   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SRAMS      := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEFS  := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SRAM_SLOW  := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST  := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP   := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# Probe, power-domain and spare clock-gate cells stay out of synthesis and repair.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dll* sg13g2_dlh*

export PDK_ROOT FLOW_HOME
export FLOW_TECH_LEF  := $(TECH_LEF)
export FLOW_CELL_LEF  := $(CELL_LEF)
export FLOW_SLOW_LIBS := $(SLOW_LIB) $(SRAM_SLOW)
export FLOW_SRAM_LEFS := $(SRAM_LEFS)
export FLOW_DONT_USE  := $(DONT_USE_CELLS)

BUILD := build
comma := ,

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
include flow/mfe_bank/bank.mk
include flow/kittiwake_mfe/top.mk
include flow/flat.mk
include flow/analysis.mk
include flow/crosstalk.mk
include flow/handoff.mk
include flow/current_density.mk
include flow/fill_timing.mk
include flow/markers.mk
include flow/layout_compare.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function checks of both levels with coverage and mutants, the unit benches
# and the BIST fault run, the bank through placement with its gates,
# floorplan check and early sign-off, the bank's equivalence and the top's
# early sign-off. The equivalence step is excused only by its row in
# signoff/pending.
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-units ci-bank ci-equivalence ci-top ci-top-early
ci: ci-function ci-units ci-bank ci-equivalence ci-top
	@echo "ci: every step ended"

ci-function:
	signoff run signoff/mfe_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/mfe_bank_function
	signoff run signoff/kittiwake_mfe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kittiwake_mfe_function

ci-units:
	$(MAKE) -f tests/bank/bank.mk bank-test
	$(MAKE) -f tests/top/top.mk top-smoke
	$(MAKE) -f tests/top/top.mk bridge-test
	$(MAKE) tb-fault-simulator

ci-bank: bank-ci

ci-equivalence: $(BANK_LAYOUT)/3_place.odb
	scripts/run_listed.sh mfe_bank-equivalence $(MAKE) bank-equivalence

# The top's early sign-off reads views of the placed bank, kept apart from
# the routed bank's views, and a synthesis of its own.
ci-top: $(BANK_LAYOUT)/3_place.odb
	$(MAKE) ci-top-early BANK_VIEW_STAGE=3_place BANK_VIEWS=$(CI_OUT)/bank_views TOP_SYNTH=$(CI_OUT)/top_synth

ci-top-early: $(TOP_NETLIST) $(foreach c,$(VIEW_CORNERS),$(BANK_VIEWS)/mfe_bank_$(c).lib)
	signoff run signoff/kittiwake_mfe.toml --early $< -D bank_views=$(BANK_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS and views, the sign-off command on the bank and then on
# the top, and the own checks on the final netlists and layouts. Each own
# check runs under its key in signoff/pending, and every step runs even when
# one before it fails.
FINAL_NETLISTS := NETLIST_BANK=$(BANK_LAYOUT)/6_final.v NETLIST_TOP=$(TOP_LAYOUT)/6_final.v \
                  NETLIST_SIM=$(BUILD)/netlist_sim_final
OWN_CHECKS     := check-scan-shift check-four-state check-isolation check-bist check-supply-straps \
                  check-floorplan check-flat-timing check-current-density

# SIGNOFF_FLAGS=--release applies the release bars at both levels.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-top signoff-checks $(OWN_CHECKS)
signoff:
	$(MAKE) -k signoff-bank signoff-top signoff-checks

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-bank: bank-gds bank-views
	signoff run signoff/mfe_bank.toml -j $(BANK_THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-gds top-views top-r13 runs/kittiwake_mfe_final.png
	signoff run signoff/kittiwake_mfe.toml -j $(TOP_THREADS) $(SIGNOFF_FLAGS)

signoff-checks: $(OWN_CHECKS)

check-scan-shift:
	scripts/run_listed.sh scan_shift $(MAKE) netlist-scan-bank netlist-scan-top \
	  netlist-scan-bank-case netlist-scan-top-case $(FINAL_NETLISTS)

check-four-state:
	scripts/run_listed.sh four_state $(MAKE) netlist-reset netlist-reset-case $(FINAL_NETLISTS)

check-isolation:
	scripts/run_listed.sh isolation $(MAKE) netlist-isolation netlist-isolation-case $(FINAL_NETLISTS)

check-bist:
	scripts/run_listed.sh bist_power_cycle $(MAKE) netlist-bist netlist-bist-case $(FINAL_NETLISTS)

check-supply-straps:
	scripts/run_listed.sh supply_straps $(MAKE) top-check-supply top-check-supply-case

check-floorplan:
	scripts/run_listed.sh floorplan $(MAKE) bank-check bank-check-case top-check-routed top-check-routed-case

check-flat-timing:
	scripts/run_listed.sh flat_timing $(MAKE) flat-timing flat-timing-case

check-current-density:
	scripts/run_listed.sh current_density $(MAKE) current-density current-density-case
