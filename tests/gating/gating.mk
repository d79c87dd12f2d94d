# ============================================================================
# gating.mk
# Gated units proved against their Release 1.2 RTL
# ============================================================================

# Run from the repository root: make gating-equivalence gating-equivalence-case

GATING_BUILD   ?= build/gating
GATING_RELEASE ?= c08d4c7
GATING_THREADS ?= 4
GATING_HELD    ?= scan_en
GATING_LIB      = $(SLOW_LIB)
GATING_UNITS   := queue rob

GATING_queue_TOP       := mfe_bank_header_queue
GATING_queue_RTL       := rtl/bank/mfe_bank_header_queue.sv
GATING_queue_SUPPORT   := rtl/bank/mfe_bank_pkg.sv rtl/common/mfe_clock_gate.sv
GATING_queue_REFERENCE := mfe_bank_pkg_r12.sv mfe_bank_header_queue_r12.sv

GATING_rob_TOP         := mfe_rob
GATING_rob_RTL         := rtl/top/mfe_rob.sv
GATING_rob_SUPPORT     := rtl/common/mfe_clock_gate.sv
GATING_rob_REFERENCE   := mfe_rob_r12.sv

.PHONY: gating-reference gating-equivalence gating-equivalence-case \
        $(foreach unit,$(GATING_UNITS),gating-equivalence-$(unit) gating-equivalence-case-$(unit))

# ----------------------------------------------------------------------------
# Release 1.2 units
# ----------------------------------------------------------------------------
gating-reference:
	rm -rf $(GATING_BUILD)/r12
	python3 tests/gating/gating_units.py reference --commit $(GATING_RELEASE) --out $(GATING_BUILD)/r12

# ----------------------------------------------------------------------------
# Proof of one unit
# ----------------------------------------------------------------------------
# $(call gating_prove,UNIT,FOLDER,UNIT RTL) writes the reference and the
# candidate below the folder and runs the checker there. Ports of the current
# unit that are named in GATING_HELD and missing from the reference are tied
# to 0, and the candidate's log lists them.
gating_prove = rm -rf $(2) && mkdir -p $(2)/in && \
	$(call reference,$(GATING_$(1)_TOP)_r12,$(addprefix $(GATING_BUILD)/r12/,$(GATING_$(1)_REFERENCE)),$(2)/in/reference.v,$(GATING_LIB),,,$(GATING_THREADS)) && \
	GATING_TOP='$(GATING_$(1)_TOP)' GATING_SOURCES='$(GATING_$(1)_SUPPORT) $(3)' \
	GATING_LIB='$(GATING_LIB)' GATING_HELD_PORTS='$(GATING_HELD)' GATING_OUT='$(2)/in/candidate.v' \
	TMPDIR=/tmp yosys -q -l $(2)/candidate.log -c tests/gating/candidate.tcl > /dev/null && \
	grep -h 'held at 0' $(2)/candidate.log && \
	( $(call equivalence,$(2),gating_$(1),$(GATING_LIB),$(GATING_THREADS)) )

gating-equivalence: $(foreach unit,$(GATING_UNITS),gating-equivalence-$(unit))

$(foreach unit,$(GATING_UNITS),gating-equivalence-$(unit)): gating-equivalence-%: gating-reference
	$(call gating_prove,$*,$(GATING_BUILD)/$*,$(GATING_$*_RTL))

# ----------------------------------------------------------------------------
# Planted difference
# ----------------------------------------------------------------------------
# Each unit is copied with one enable made wrong, and the case passes only
# when the checker finds a difference (exit 1). No answer or a refusal fails.
gating-equivalence-case: $(foreach unit,$(GATING_UNITS),gating-equivalence-case-$(unit))

$(foreach unit,$(GATING_UNITS),gating-equivalence-case-$(unit)): gating-equivalence-case-%: gating-reference
	python3 tests/gating/gating_units.py mutate --unit $* --source $(GATING_$*_RTL) \
	  --out $(GATING_BUILD)/case/rtl/$(notdir $(GATING_$*_RTL))
	@$(call gating_prove,$*,$(GATING_BUILD)/case/$*,$(GATING_BUILD)/case/rtl/$(notdir $(GATING_$*_RTL))); status=$$?; \
	if [ $$status -eq 0 ]; then echo "gating-equivalence-case-$*: the planted difference was proved equal"; exit 1; \
	elif [ $$status -ne 1 ] || ! $(call equivalence_differs,$(GATING_BUILD)/case/$*); then \
	  echo "gating-equivalence-case-$*: no verdict of a difference (exit $$status)"; exit 1; \
	else echo "gating-equivalence-case-$*: the planted difference was found, as it must"; fi
