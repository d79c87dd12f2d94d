# ============================================================================
# layout_compare.mk
# Layout digests and the masks that the ECO changes
# ============================================================================

PYTHON_EXE ?= python3

# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------
# Digests of the final DEF and GDS of both levels in DIGEST_BUILD, this
# build by default, without the dates that every stream carries. Paths are
# printed below the build folder, so that the digests of two builds can be
# held side by side. With DIGEST_REFERENCE set to another build folder the
# target fails unless both give the same digests. Both folders are only read.
DIGEST_BUILD ?= $(BUILD)
DIGEST_FILES := mfe_bank/layout/6_final.def mfe_bank/layout/6_final.gds \
                kittiwake_mfe/layout/6_final.def kittiwake_mfe/layout/6_final.gds
DIGEST_OUT   := $(BUILD)/layout_digest

# $(call layout_digest,BUILD FOLDER,OUTPUT FILE)
layout_digest = ( cd $(1) && $(PYTHON_EXE) $(abspath scripts/layout_digest.py) $(DIGEST_FILES) ) > $(2) \
	|| { echo "layout-digest: FAIL files below $(1) not read"; exit 1; }

.PHONY: layout-digest layout-digest-case
layout-digest:
	@mkdir -p $(DIGEST_OUT)
	@$(call layout_digest,$(DIGEST_BUILD),$(DIGEST_OUT)/digest.txt); cat $(DIGEST_OUT)/digest.txt
	@if [ -n "$(DIGEST_REFERENCE)" ]; then \
	  $(call layout_digest,$(DIGEST_REFERENCE),$(DIGEST_OUT)/reference.txt); \
	  if diff $(DIGEST_OUT)/reference.txt $(DIGEST_OUT)/digest.txt; then \
	    echo "layout-digest: $(DIGEST_BUILD) gives the digests of $(DIGEST_REFERENCE)"; \
	  else echo "layout-digest: $(DIGEST_BUILD) differs from $(DIGEST_REFERENCE)"; exit 1; fi; \
	fi

# A copy of the bank's GDS with other dates must keep its digest, and one
# with a shape moved 0.1 um must not.
DIGEST_CASE_GDS ?= $(DIGEST_BUILD)/mfe_bank/layout/6_final.gds
DIGEST_CASE     := $(DIGEST_OUT)/case

layout-digest-case: tests/cases/layout_digest_broken.py
	@rm -rf $(DIGEST_CASE) && mkdir -p $(DIGEST_CASE)
	$(PYTHON_EXE) tests/cases/layout_digest_broken.py $(DIGEST_CASE_GDS) mfe_bank $(DIGEST_CASE)
	@$(PYTHON_EXE) scripts/layout_digest.py $(DIGEST_CASE_GDS) $(DIGEST_CASE)/redated.gds $(DIGEST_CASE)/moved.gds \
	  > $(DIGEST_CASE)/digest.txt || exit 1; cat $(DIGEST_CASE)/digest.txt
	@set -- $$(cut -d' ' -f1 $(DIGEST_CASE)/digest.txt); \
	if cmp -s $(DIGEST_CASE_GDS) $(DIGEST_CASE)/redated.gds; then \
	  echo "layout-digest-case: the redated copy equals the original byte for byte"; exit 1; \
	elif [ "$$1" != "$$2" ]; then echo "layout-digest-case: the digest follows the dates"; exit 1; \
	elif [ "$$1" = "$$3" ]; then echo "layout-digest-case: the digest missed the moved shape"; exit 1; fi; \
	echo "layout-digest-case: dates left out and the moved shape seen"

# ----------------------------------------------------------------------------
# Masks changed by the ECO
# ----------------------------------------------------------------------------
# Every layer of the top GDS before the ECO against the one after it. A
# mask is a drawn layer with its fill (datatype 22), and the table in
# masks.csv keeps them on rows of their own. Both GDS files are only read.
ECO_START_GDS ?= $(TOP_LAYOUT)/6_final.gds
ECO_GDS       ?= $(BUILD)/kittiwake_mfe/eco/6_final.gds
ECO_OUT       := $(BUILD)/kittiwake_mfe/eco
ECO_JOBS      := 4

# $(call gds_layers,START,END,OUTPUT NAME) writes NAME.csv and NAME.log
gds_layers = $(PYTHON_EXE) scripts/gds_layers.py $(1) $(2) --top kittiwake_mfe --jobs $(ECO_JOBS) \
	--csv $(3).csv > $(3).log 2>&1 || { rm -f $(3).csv; cat $(3).log; exit 1; }

.PHONY: eco-masks eco-masks-case
eco-masks:
	@mkdir -p $(ECO_OUT)
	@$(call gds_layers,$(ECO_START_GDS),$(ECO_GDS),$(ECO_OUT)/masks)
	@cat $(ECO_OUT)/masks.log

# The start GDS against itself must be the same on every layer. Against a
# copy with a Metal2 square added and a Metal3 fill shape removed it must
# change exactly those two layers, and a copy cut short must not be read.
ECO_CASE         := $(ECO_OUT)/case
ECO_CASE_CHANGED := 10/0 30/22

eco-masks-case: tests/cases/gds_layers_broken.py
	@rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)
	$(PYTHON_EXE) tests/cases/gds_layers_broken.py $(ECO_START_GDS) kittiwake_mfe $(ECO_CASE)/broken.gds
	head -c 1000000 $(ECO_START_GDS) > $(ECO_CASE)/short.gds
	@$(call gds_layers,$(ECO_START_GDS),$(ECO_START_GDS),$(ECO_CASE)/self)
	@tail -3 $(ECO_CASE)/self.log
	@if awk -F, 'NR > 1 && $$4 != "same"' $(ECO_CASE)/self.csv | grep -q .; then \
	  echo "eco-masks-case: the start GDS differs from itself"; exit 1; fi
	@$(call gds_layers,$(ECO_START_GDS),$(ECO_CASE)/broken.gds,$(ECO_CASE)/broken)
	@grep -v ' same ' $(ECO_CASE)/broken.log
	@changed=$$(awk -F, 'NR > 1 && $$4 != "same" {print $$2}' $(ECO_CASE)/broken.csv | sort | xargs); \
	if [ "$$changed" != "$(ECO_CASE_CHANGED)" ]; then \
	  echo "eco-masks-case: changed layers '$$changed', where '$(ECO_CASE_CHANGED)' must be"; exit 1; fi
	@if $(PYTHON_EXE) scripts/gds_layers.py $(ECO_START_GDS) $(ECO_CASE)/short.gds --csv $(ECO_CASE)/short.csv \
	    > $(ECO_CASE)/short.log 2>&1 || [ -e $(ECO_CASE)/short.csv ]; then \
	  cat $(ECO_CASE)/short.log; echo "eco-masks-case: a GDS cut short was compared"; exit 1; fi
	@grep '^gds_layers: FAIL' $(ECO_CASE)/short.log
	@echo "eco-masks-case: self compare same, the broken copy changed $(ECO_CASE_CHANGED) alone, the short copy refused"
