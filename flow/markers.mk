# ============================================================================
# markers.mk
# Top DRC markers inside the bank copies, traced
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# MARKERS_RUN is the build folder of the run whose hand-off GDS and marker
# reports are read, this build's by default. It is only read.
PYTHON_EXE       ?= python3
MARKERS_RUN      ?= $(BUILD)
MARKERS_GDS      ?= $(MARKERS_RUN)/handoff/kittiwake_mfe/kittiwake_mfe.gds
MARKERS_BANK_GDS ?= $(MARKERS_RUN)/handoff/mfe_bank/mfe_bank.gds
MARKERS_REPORTS  ?= $(MARKERS_RUN)/drc_full/kittiwake_mfe/drc $(MARKERS_RUN)/signoff/kittiwake_mfe/drc
MARKERS_OUT      := $(BUILD)/markers
MARKERS_JOBS     := 4
KIT_DRC          := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

trace_markers = $(PYTHON_EXE) scripts/trace_markers.py --top kittiwake_mfe --bank-cell mfe_bank

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Fails on a marker that the hand-off GDS holds and on one that can't be
# traced. The table, the shape listing and the clips for the kit's deck
# are left in MARKERS_OUT.
.PHONY: trace-markers trace-markers-deck trace-markers-case
trace-markers:
	@mkdir -p $(MARKERS_OUT)
	$(trace_markers) --gds $(MARKERS_GDS) --bank-gds $(MARKERS_BANK_GDS) \
	  --reports $(MARKERS_REPORTS) --out $(MARKERS_OUT) 2>&1 | grep -v '^Warning' | tee $(MARKERS_OUT)/trace.log; \
	  exit $${PIPESTATUS[0]}

# The kit's own deck, flat, on windows of 12 um around every marker, cut
# from the hand-off GDS and from each GDS that the sign-off deck read. Cut
# edges give markers of their own, which are counted and left out. A run
# of the deck exits 1 on any marker, so its report is judged instead.
trace-markers-deck: trace-markers
	@for clip in $(MARKERS_OUT)/clip_*.gds; do \
	  name=$$(basename $$clip .gds); name=$${name#clip_}; \
	  rm -rf $(MARKERS_OUT)/clips/$$name; mkdir -p $(MARKERS_OUT)/clips; \
	  $(PYTHON_EXE) $(KIT_DRC) --path=$$clip --topcell=marker_clips --run_dir=$(MARKERS_OUT)/clips/$$name \
	    --run_mode=flat --mp=$(MARKERS_JOBS) --no_density > $(MARKERS_OUT)/clips/$$name.log 2>&1; \
	  grep -q 'Total DRC Run time' $(MARKERS_OUT)/clips/$$name.log || { tail -20 $(MARKERS_OUT)/clips/$$name.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/check_marker_clips.py $(MARKERS_OUT)/markers.json $(MARKERS_OUT)/clips \
	  | tee $(MARKERS_OUT)/clips.log; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------
# A copy of the hand-off GDS without the bank's own shapes at the first
# space marker and the first area marker must give both as held, and a
# report with a marker outside every copy must stop the trace.
MARKERS_CASE := $(MARKERS_OUT)/case
trace-markers-case: tests/cases/trace_markers_broken.py
	@rm -rf $(MARKERS_CASE) && mkdir -p $(MARKERS_CASE)
	$(PYTHON_EXE) tests/cases/trace_markers_broken.py --gds $(MARKERS_GDS) --bank-cell mfe_bank \
	  --reports $(MARKERS_REPORTS) --out $(MARKERS_CASE) > $(MARKERS_CASE)/broken.log 2>&1 \
	  || { cat $(MARKERS_CASE)/broken.log; exit 1; }
	@grep '^trace_markers_broken:' $(MARKERS_CASE)/broken.log
	@if $(trace_markers) --gds $(MARKERS_CASE)/removed.gds --bank-gds $(MARKERS_BANK_GDS) \
	  --reports $(MARKERS_REPORTS) --out $(MARKERS_CASE)/removed > $(MARKERS_CASE)/removed.log 2>&1; then \
	  echo "trace-markers-case: the trace passed a GDS with shapes removed at two markers"; exit 1; fi
	@for place in $$(cat $(MARKERS_CASE)/removed.places); do \
	  grep -q "^trace_markers: FAIL .* at $$place is held" $(MARKERS_CASE)/removed.log \
	    || { grep -v '^Warning' $(MARKERS_CASE)/removed.log | tail -20; echo "trace-markers-case: marker at $$place not judged held"; exit 1; }; \
	done
	@grep '^trace_markers: FAIL' $(MARKERS_CASE)/removed.log
	@if $(trace_markers) --gds $(MARKERS_GDS) --bank-gds $(MARKERS_BANK_GDS) \
	  --reports $(MARKERS_REPORTS) $(MARKERS_CASE)/outside --out $(MARKERS_CASE)/outside_run > $(MARKERS_CASE)/outside.log 2>&1; then \
	  echo "trace-markers-case: the trace passed a marker outside every copy"; exit 1; fi
	@grep -q 'lies inside 0 copies' $(MARKERS_CASE)/outside.log || { tail -5 $(MARKERS_CASE)/outside.log; exit 1; }
	@grep '^trace_markers: FAIL' $(MARKERS_CASE)/outside.log
	@echo "trace-markers-case: both broken inputs failed for their reason"
