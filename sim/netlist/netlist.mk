# ============================================================================
# netlist.mk
# Gate-level simulations of the bank and top netlists
# ============================================================================

# Run from the repository root, through the Makefile or alone with
# make -f sim/netlist/netlist.mk netlist-sims. The netlists are variables,
# so the same checks run on the routed netlists.

ifndef simulate
include tools/tools.mk
endif

PDK_ROOT ?= /opt/pdk

NETLIST_BANK        ?= build/mfe_bank/layout/3_place.v
NETLIST_TOP         ?= build/kittiwake_mfe/layout/3_place.v
NETLIST_BANK_CHAINS ?= build/mfe_bank/layout/reports/scan_chains.txt
NETLIST_TOP_CHAINS  ?= build/kittiwake_mfe/layout/reports/scan_chains.txt
NETLIST_SIM         ?= build/netlist_sim
NETLIST_SEED        ?= 1
NETLIST_THREADS     := 3

# Scan ports of the top's own chains, in the order of its chain report
NETLIST_CORE_PORTS := 6:24,7:25,8:26,9:27
NETLIST_APB_PORTS  := 10:28

# Flops whose isolating values must not disturb the switched banks' chains
NETLIST_ISOLATION_FLOPS := '.*isolate_q.*' '.*bank_reset_q.*'
NETLIST_SWITCHED_BANKS  := u_bank0,u_bank1

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the SRAM models without their timing checks.
NETLIST_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS := $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(addprefix $(NETLIST_KIT)/sg13g2_sram/verilog/, \
                    RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    RM_IHPSG13_1P_512x32_c2_bm_bist.v)

NETLIST_TOOL := sim/netlist/netlist_tool.py
NETLIST_RUN  := sim/netlist/run_check.sh

# $(call netlist_files,FOLDER,SOURCES,NETLISTS) writes FOLDER/files.f
netlist_files = mkdir -p $(1) && \
	{ echo +define+FUNCTIONAL; echo +incdir+sim/netlist; echo +incdir+$(1); \
	  for file in $(2) $(NETLIST_MODELS) $(3); do test -f $$file || { echo "netlist.mk: no $$file" >&2; exit 1; }; \
	  echo $$file; done; } > $(1)/files.f

# $(call netlist_check,NAME,TAG,pass|fail,BENCH,PLUSARGS) runs the bench of
# FOLDER/files.f and judges it
netlist_check = $(NETLIST_RUN) $(1) $(2) $(3) $(NETLIST_SIM)/$(1)/run.log \
	$(call simulate_netlist,$(NETLIST_SIM)/$(1)/files.f,$(4),$(NETLIST_SEED),$(NETLIST_THREADS)) $(5)

# $(call netlist_broken,NAME,NETLIST,CASE) writes the broken netlist of CASE
netlist_broken = mkdir -p $(NETLIST_SIM)/$(1) && \
	$(NETLIST_TOOL) apply $(2) $(3) $(NETLIST_SIM)/$(1)/broken.v

.PHONY: netlist-sims netlist-cases netlist-tools \
        netlist-scan-bank netlist-scan-top netlist-reset netlist-isolation netlist-bist \
        netlist-scan-bank-case netlist-scan-top-case netlist-reset-case netlist-isolation-case \
        netlist-bist-case

netlist-sims: netlist-scan-bank netlist-scan-top netlist-reset netlist-isolation netlist-bist

# Every check seen to fail on its broken input
netlist-cases: netlist-scan-bank-case netlist-scan-top-case netlist-reset-case netlist-isolation-case \
               netlist-bist-case

netlist-tools:
	@test -n '$(value simulate_netlist)' || { echo "netlist.mk: tools/tools.mk defines no simulate_netlist"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
NETLIST_SCAN_BANK_SOURCES := sim/netlist/scan_shift_check.sv sim/netlist/bank_scan_tb.sv
NETLIST_SCAN_TOP_SOURCES  := sim/netlist/scan_shift_check.sv sim/netlist/top_scan_tb.sv

netlist_bank_chains = $$($(NETLIST_TOOL) chains $(NETLIST_BANK_CHAINS))
netlist_top_chains  = $$($(NETLIST_TOOL) chains $(NETLIST_BANK_CHAINS) $(NETLIST_TOP_CHAINS) \
                        $(NETLIST_CORE_PORTS) $(NETLIST_APB_PORTS))

netlist-scan-bank: netlist-tools
	@$(call netlist_files,$(NETLIST_SIM)/scan_bank,$(NETLIST_SCAN_BANK_SOURCES),$(NETLIST_BANK))
	@chains=$(netlist_bank_chains) && \
	  $(call netlist_check,scan_bank,SCAN,pass,bank_scan_tb,+chains=$$chains)

netlist-scan-bank-case: netlist-tools
	@$(call netlist_broken,scan_bank_case,$(NETLIST_BANK),tests/cases/netlist_scan_bank_broken.txt)
	@$(call netlist_files,$(NETLIST_SIM)/scan_bank_case,$(NETLIST_SCAN_BANK_SOURCES),$(NETLIST_SIM)/scan_bank_case/broken.v)
	@chains=$(netlist_bank_chains) && \
	  $(call netlist_check,scan_bank_case,SCAN,fail,bank_scan_tb,+chains=$$chains)

netlist-scan-top: netlist-tools
	@$(call netlist_files,$(NETLIST_SIM)/scan_top,$(NETLIST_SCAN_TOP_SOURCES),$(NETLIST_BANK) $(NETLIST_TOP))
	@$(NETLIST_TOOL) watch $(NETLIST_TOP) $(NETLIST_SIM)/scan_top/watch_flops.svh $(NETLIST_ISOLATION_FLOPS)
	@chains=$(netlist_top_chains) && \
	  $(call netlist_check,scan_top,SCAN,pass,top_scan_tb,+chains=$$chains)

# The clamps and the bank reset each get their broken input
netlist-scan-top-case: netlist-tools
	@for case in clamp bank_reset; do \
	  $(call netlist_broken,scan_top_$$case,$(NETLIST_TOP),tests/cases/netlist_scan_top_$$case.txt) && \
	  $(call netlist_files,$(NETLIST_SIM)/scan_top_$$case,$(NETLIST_SCAN_TOP_SOURCES),$(NETLIST_BANK) $(NETLIST_SIM)/scan_top_$$case/broken.v) && \
	  $(NETLIST_TOOL) watch $(NETLIST_TOP) $(NETLIST_SIM)/scan_top_$$case/watch_flops.svh $(NETLIST_ISOLATION_FLOPS) && \
	  chains=$(netlist_top_chains) && \
	  $(call netlist_check,scan_top_$$case,SCAN,fail,top_scan_tb,+chains=$$chains) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
netlist-reset: netlist-tools
	@$(call netlist_files,$(NETLIST_SIM)/reset,sim/netlist/reset_tb.sv,$(NETLIST_BANK) $(NETLIST_TOP))
	@$(call netlist_check,reset,RESET,pass,reset_tb)

netlist-reset-case: netlist-tools
	@$(call netlist_broken,reset_case,$(NETLIST_TOP),tests/cases/netlist_reset_broken.txt)
	@$(call netlist_files,$(NETLIST_SIM)/reset_case,sim/netlist/reset_tb.sv,$(NETLIST_BANK) $(NETLIST_SIM)/reset_case/broken.v)
	@$(call netlist_check,reset_case,RESET,fail,reset_tb)

# ----------------------------------------------------------------------------
# Isolation with VDD_SW off
# ----------------------------------------------------------------------------
netlist-isolation: netlist-tools
	@$(call netlist_files,$(NETLIST_SIM)/isolation,sim/netlist/isolation_tb.sv,$(NETLIST_BANK) $(NETLIST_TOP))
	@$(NETLIST_TOOL) state $(NETLIST_TOP) $(NETLIST_BANK) $(NETLIST_SWITCHED_BANKS) $(NETLIST_SIM)/isolation/netlist_state.svh
	@$(call netlist_check,isolation,ISOLATION,pass,isolation_tb)

netlist-isolation-case: netlist-tools
	@$(call netlist_broken,isolation_case,$(NETLIST_TOP),tests/cases/netlist_isolation_broken.txt)
	@$(call netlist_files,$(NETLIST_SIM)/isolation_case,sim/netlist/isolation_tb.sv,$(NETLIST_BANK) $(NETLIST_SIM)/isolation_case/broken.v)
	@$(NETLIST_TOOL) state $(NETLIST_TOP) $(NETLIST_BANK) $(NETLIST_SWITCHED_BANKS) $(NETLIST_SIM)/isolation_case/netlist_state.svh
	@$(call netlist_check,isolation_case,ISOLATION,fail,isolation_tb)

# ----------------------------------------------------------------------------
# BIST after VDD_SW returns
# ----------------------------------------------------------------------------
netlist-bist: netlist-tools
	@$(call netlist_files,$(NETLIST_SIM)/bist,sim/netlist/bist_tb.sv,$(NETLIST_BANK) $(NETLIST_TOP))
	@$(NETLIST_TOOL) state $(NETLIST_TOP) $(NETLIST_BANK) $(NETLIST_SWITCHED_BANKS) $(NETLIST_SIM)/bist/netlist_state.svh
	@$(call netlist_check,bist,BIST,pass,bist_tb)

# The bank's broken input reaches both switched banks
netlist-bist-case: netlist-tools
	@$(call netlist_broken,bist_case,$(NETLIST_BANK),tests/cases/netlist_bist_broken.txt)
	@$(call netlist_files,$(NETLIST_SIM)/bist_case,sim/netlist/bist_tb.sv,$(NETLIST_SIM)/bist_case/broken.v $(NETLIST_TOP))
	@$(NETLIST_TOOL) state $(NETLIST_TOP) $(NETLIST_SIM)/bist_case/broken.v $(NETLIST_SWITCHED_BANKS) $(NETLIST_SIM)/bist_case/netlist_state.svh
	@$(call netlist_check,bist_case,BIST,fail,bist_tb)
