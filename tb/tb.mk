# ============================================================================
# tb.mk
# Top-level testbench runs in Verilator and the simulator
# ============================================================================

# Run from the repository root: make tb-verilator, make tb-simulator, or one
# run with make tb-verilator-one TB_ARGS="+test=power".

PDK_ROOT ?= /opt/pdk

TB_DIR         ?= build/tb
TB_JOBS        ?= 4
TB_PERIOD_NS   ?= 8.695
TB_RUNS_FILE   := tb/runs.txt
TB_SRAM_MODELS ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                    RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    RM_IHPSG13_1P_512x32_c2_bm_bist.v)
TB_BANK_RTL    ?= $(sort $(wildcard rtl/bank/*.sv))
TB_DESIGN      := $(sort $(wildcard rtl/common/*.sv)) $(filter %_pkg.sv,$(TB_BANK_RTL)) \
                  $(filter-out %_pkg.sv,$(TB_BANK_RTL)) $(sort $(wildcard rtl/top/*.sv))
TB_SOURCES     := tb/mfe_ref_pkg.sv tb/mfe_tb_pkg.sv $(sort $(wildcard sim/cells/*.sv)) \
                  $(TB_SRAM_MODELS) $(TB_DESIGN) tb/kittiwake_mfe_tb.sv
TB_BINARY      := $(TB_DIR)/verilator/Vkittiwake_mfe_tb

.PHONY: tb-build tb-verilator tb-verilator-one tb-simulator tb-simulator-one

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
$(TB_DIR)/files.f: $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_DIR)
	@test -n "$(TB_BANK_RTL)" || { echo "tb.mk: no bank sources"; exit 1; }
	@{ echo "+define+FUNCTIONAL"; for file in $(TB_SOURCES); do echo "$$file"; done; } > $@

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_DIR)/files.f
	verilator --binary --timing -j $(TB_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module kittiwake_mfe_tb --Mdir $(TB_DIR)/verilator \
	  -f $(TB_DIR)/files.f

# Every run of the list; a run passes only on a last line of BENCH PASS
tb-verilator: $(TB_BINARY)
	@bash tb/run_bench.sh $(TB_DIR)/logs/verilator $(TB_RUNS_FILE) $(TB_PERIOD_NS) $(TB_BINARY)

tb-verilator-one: $(TB_BINARY)
	$(TB_BINARY) $(TB_ARGS) +period_ns=$(TB_PERIOD_NS)

# ----------------------------------------------------------------------------
# Four-state simulator, whose command line stands in tools/
# ----------------------------------------------------------------------------
TB_SEED ?= 1

tb-simulator: $(TB_DIR)/files.f
	@bash tb/run_bench.sh $(TB_DIR)/logs/simulator $(TB_RUNS_FILE) $(TB_PERIOD_NS) \
	  $(call simulate,$(TB_DIR)/files.f,kittiwake_mfe_tb,$(TB_SEED)) --timescale 1ns/1ps

tb-simulator-one: $(TB_DIR)/files.f
	$(call simulate,$(TB_DIR)/files.f,kittiwake_mfe_tb,$(TB_SEED)) --timescale 1ns/1ps \
	  $(TB_ARGS) +period_ns=$(TB_PERIOD_NS)

# ----------------------------------------------------------------------------
# Macro faults
# ----------------------------------------------------------------------------
# The sign-off command's bench may not reach inside the design, so the runs
# that force faults into the macros have their own top around the bench and
# their own list, run here on the RTL alone.
TB_FAULT_DIR     := $(TB_DIR)/fault
TB_FAULT_RUNS    := tb/fault_runs.txt
TB_FAULT_SOURCES := $(TB_SOURCES) tb/mfe_bist_fault_tb.sv
TB_FAULT_BINARY  := $(TB_FAULT_DIR)/verilator/Vmfe_bist_fault_tb

.PHONY: tb-fault-verilator tb-fault-simulator

$(TB_FAULT_DIR)/files.f: $(TB_FAULT_SOURCES) tb/tb.mk
	@mkdir -p $(TB_FAULT_DIR)
	@{ echo "+define+FUNCTIONAL"; for file in $(TB_FAULT_SOURCES); do echo "$$file"; done; } > $@

$(TB_FAULT_BINARY): $(TB_FAULT_DIR)/files.f
	verilator --binary --timing -j $(TB_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mfe_bist_fault_tb --Mdir $(TB_FAULT_DIR)/verilator \
	  -f $(TB_FAULT_DIR)/files.f

tb-fault-verilator: $(TB_FAULT_BINARY)
	@bash tb/run_bench.sh $(TB_FAULT_DIR)/logs/verilator $(TB_FAULT_RUNS) $(TB_PERIOD_NS) $(TB_FAULT_BINARY)

tb-fault-simulator: $(TB_FAULT_DIR)/files.f
	@bash tb/run_bench.sh $(TB_FAULT_DIR)/logs/simulator $(TB_FAULT_RUNS) $(TB_PERIOD_NS) \
	  $(call simulate,$(TB_FAULT_DIR)/files.f,mfe_bist_fault_tb,$(TB_SEED)) --timescale 1ns/1ps
