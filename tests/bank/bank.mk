# ============================================================================
# bank.mk
# Unit bench of the bank partition in Verilator
# ============================================================================

# Run from the repository root: make -f tests/bank/bank.mk bank-test

BANK_BUILD   ?= build/bank_rtl/tb
BANK_JOBS    ?= 3
VERILATOR    ?= verilator
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BANK_RTL := \
  rtl/bank/mfe_bank_pkg.sv \
  rtl/bank/mfe_ecc_encode.sv \
  rtl/bank/mfe_ecc_decoder.sv \
  rtl/bank/mfe_bank_header_queue.sv \
  rtl/bank/mfe_bank_scheduler.sv \
  rtl/bank/mfe_bank_datapath.sv \
  rtl/bank/mfe_bank_bist.sv \
  rtl/bank/mfe_sram_1p512x64.sv \
  rtl/bank/mfe_sram_1p512x32.sv \
  rtl/bank/mfe_sram_2p256x32.sv \
  rtl/bank/mfe_bank.sv \
  rtl/common/mfe_clock_gate.sv

BANK_MODELS := \
  sim/cells/sg13g2_slgcp_1.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BANK_BENCH := tests/bank/mfe_bank_tb.sv

.PHONY: bank-test

$(BANK_BUILD)/Vmfe_bank_tb: $(BANK_RTL) $(BANK_BENCH) $(BANK_MODELS)
	mkdir -p $(BANK_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mfe_bank_tb --build-jobs $(BANK_JOBS) --threads 1 \
	  -Mdir $(BANK_BUILD) $(BANK_RTL) $(BANK_MODELS) $(BANK_BENCH)

# The simulator's own report follows the bench, so the verdict line is
# searched for; a crash or a missing line fails
bank-test: $(BANK_BUILD)/Vmfe_bank_tb
	$(BANK_BUILD)/Vmfe_bank_tb > $(BANK_BUILD)/run.log 2>&1; status=$$?; cat $(BANK_BUILD)/run.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(BANK_BUILD)/run.log && ! grep -q "BENCH FAIL" $(BANK_BUILD)/run.log
