# ============================================================================
# top.mk
# Smoke and APB bridge testbenches, built with Verilator
# ============================================================================

# Run from the repository root: make -f tests/top/top.mk top-smoke

TOP_SMOKE_DIR     ?= build/top_rtl/smoke
TOP_SMOKE_JOBS    ?= 3
TOP_BANK_SOURCES  ?= $(sort $(wildcard rtl/bank/*_pkg.sv)) \
                     $(sort $(filter-out %_pkg.sv,$(wildcard rtl/bank/*.sv)))
TOP_SRAM_MODELS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_MACRO_MODELS  ?= $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(TOP_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(TOP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TOP_SMOKE_SOURCES := $(sort $(wildcard rtl/common/*.sv)) \
                     $(sort $(wildcard sim/cells/*.sv)) \
                     $(TOP_MACRO_MODELS) \
                     $(TOP_BANK_SOURCES) \
                     $(sort $(wildcard rtl/top/*.sv)) \
                     tests/top/top_smoke_tb.sv

.PHONY: top-smoke top-smoke-build

top-smoke-build: $(TOP_SMOKE_DIR)/Vtop_smoke_tb

$(TOP_SMOKE_DIR)/Vtop_smoke_tb: $(TOP_SMOKE_SOURCES)
	@test -n "$(TOP_BANK_SOURCES)" || { echo "top.mk: no bank sources"; exit 1; }
	mkdir -p $(TOP_SMOKE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(TOP_SMOKE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module top_smoke_tb --Mdir $(TOP_SMOKE_DIR) -o Vtop_smoke_tb $(TOP_SMOKE_SOURCES) > $(TOP_SMOKE_DIR).build.log

# The run passes only when it prints SMOKE PASS and no error line
top-smoke: $(TOP_SMOKE_DIR)/Vtop_smoke_tb
	$(TOP_SMOKE_DIR)/Vtop_smoke_tb +verilator+quiet > $(TOP_SMOKE_DIR)/smoke.log 2>&1; status=$$?; \
	  cat $(TOP_SMOKE_DIR)/smoke.log; \
	  test $$status -eq 0 && grep -qx "SMOKE PASS" $(TOP_SMOKE_DIR)/smoke.log && \
	  ! grep -q "^ERROR\|SMOKE FAIL" $(TOP_SMOKE_DIR)/smoke.log

# ----------------------------------------------------------------------------
# APB bridge
# ----------------------------------------------------------------------------
# Run from the repository root: make -f tests/top/top.mk bridge-test. BRIDGE_RTL
# names another copy of rtl/ to run the bench on.

BRIDGE_DIR     ?= build/top_rtl/bridge
BRIDGE_RTL     ?= rtl
BRIDGE_SOURCES := $(BRIDGE_RTL)/common/mfe_sync.sv $(BRIDGE_RTL)/common/mfe_reset_sync.sv \
                  $(BRIDGE_RTL)/top/mfe_apb_bridge.sv tests/top/bridge_tb.sv

.PHONY: bridge-test bridge-build

bridge-build: $(BRIDGE_DIR)/Vbridge_tb

$(BRIDGE_DIR)/Vbridge_tb: $(BRIDGE_SOURCES)
	mkdir -p $(BRIDGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(TOP_SMOKE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bridge_tb --Mdir $(BRIDGE_DIR) -o Vbridge_tb $(BRIDGE_SOURCES) > $(BRIDGE_DIR).build.log

# The run passes only when it prints BRIDGE PASS and no error line
bridge-test: $(BRIDGE_DIR)/Vbridge_tb
	$(BRIDGE_DIR)/Vbridge_tb +verilator+quiet > $(BRIDGE_DIR)/bridge.log 2>&1; status=$$?; \
	  cat $(BRIDGE_DIR)/bridge.log; \
	  test $$status -eq 0 && grep -qx "BRIDGE PASS" $(BRIDGE_DIR)/bridge.log && \
	  ! grep -q "^ERROR\|BRIDGE FAIL" $(BRIDGE_DIR)/bridge.log
