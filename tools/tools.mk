# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

TOOL_THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,RTL,SDC,OUT,PARAMETERS,KEPT MODULES,BLACK BOXES,LIBS,LEFS)
synthesize = mkdir -p $(4) && \
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_PARAMS='$(5)' SYNTH_KEEP='$(6)' SYNTH_BLACKBOX='$(7)' \
	SYNTH_LIBS='$(8)' SYNTH_LEFS='$(9)' SYNTH_TECH_LEF='$(TECH_LEF)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_THREADS=$(TOOL_THREADS) \
	gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# Reference of the RTL for the equivalence check
# The equivalence job lets no x of the reference pass, so a finding of an x,
# a z or an undriven net stops here rather than as a search without answer.
# $(call reference,TOP,RTL,OUT FILE,LIBS,PARAMETERS,REMOVED PORTS,THREADS)
reference = { gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
	$(foreach p,$(5),-G $(p)) $(foreach port,$(6),--remove-port $(port)) \
	--threads $(or $(7),$(TOOL_THREADS)) --findings $(3).findings -o $(3) $(2) && \
	! grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' $(3).findings; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG) runs one stage script from the project root, and
# layout_status does the same but leaves the exit status to the caller.
layout_status = laypnr -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1
layout = $(layout_status) || { tail -40 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,FOLDER,TOP,LIBS,THREADS) writes the job of the design TOP
# into the folder and runs it there, with its inputs one folder below. Only
# exit 0 with the equivalent verdict passes. Exit 2 is no answer and can hide
# a real difference.
equivalence_job = tools/eqcheck/$(1).yaml
equivalence = sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(3),'$(lib)'))|" \
	-e "s|@THREADS@|$(or $(4),$(TOOL_THREADS))|" $(call equivalence_job,$(2)) > $(1)/job.yaml && \
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -20 eqcheck.log; \
	if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log; then status=1; fi; \
	exit $$status

# $(call equivalence_differs,FOLDER) succeeds only when the run in the folder
# found a difference, for the cases that must fail
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_netlist,FILE LIST,TOP,SEED,THREADS) runs a netlist in four states
# with the kit's cell models, without their timing
simulate_netlist = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) -nospecify --timescale 1ns/1ps
