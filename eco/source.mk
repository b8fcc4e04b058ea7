# Patched copy of the sources for a metal-only change. No change is open on this base, so
# ECO_SOURCE_PATCH and ECO_SIGNOFF_CONFIG name nothing until one is.

ECO_DIR := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SOURCE_PATCH ?=
ECO_SIGNOFF_CONFIG ?=

ECO_SOURCE_INPUTS = $(ECO_SOURCE_PATCH) design.json eco/source_design.py \
  $(sort $(shell find rtl tb model -type f -not -path '*/__pycache__/*'))

.PHONY: eco-source eco-synth eco-bench eco-model-test eco-function

eco-source: $(ECO_DESIGN_JSON)

$(ECO_DESIGN_JSON).md5: FORCE
	@test -n "$(ECO_SOURCE_PATCH)" || { echo "no source patch: set ECO_SOURCE_PATCH"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is made afresh, so the patch always meets the frozen files. A hunk that needs
# fuzz or an offset counts as a failure, since the frozen files should match it exactly.
$(ECO_DESIGN_JSON): $(ECO_DESIGN_JSON).md5
	rm -rf $(ECO_SOURCE_DIR) $@
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	@patch -p1 -d $(ECO_SOURCE_DIR) --fuzz=0 --batch --forward --no-backup-if-mismatch \
	  -i $(CURDIR)/$(ECO_SOURCE_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  && ! grep -q -i -e offset -e fuzz $(ECO_DIR)/patch.log \
	  || { cat $(ECO_DIR)/patch.log; echo "$(ECO_SOURCE_PATCH) does not apply cleanly to rtl/, tb/ and model/"; exit 1; }
	@cat $(ECO_DIR)/patch.log
	$(PYTHON) eco/source_design.py design.json $(ECO_SOURCE_DIR) $@

# synthesis with the frozen design's settings, in its own flow folder
eco-synth: eco-source
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN_JSON) FLOW_DIR=$(ECO_DIR)/flow

# the bench's own recipe on the patched copy, found after eco-source has made it
ECO_BENCH_RTL = $(ECO_SOURCE_DIR)/rtl/tma_pkg.sv \
  $(filter-out $(ECO_SOURCE_DIR)/rtl/tma_pkg.sv,$(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv)))
ECO_BENCH_SOURCES = $(sort $(wildcard $(ECO_SOURCE_DIR)/tb/models/*.sv)) \
  $(ECO_SOURCE_DIR)/tb/tma_bench_pkg.sv $(ECO_SOURCE_DIR)/tb/reedling_tma_tb.sv

eco-bench: eco-source
	$(MAKE) bench BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_SOURCES="$(ECO_BENCH_SOURCES)"

eco-model-test: eco-source
	$(MAKE) -C $(ECO_SOURCE_DIR) -f model/model.mk model-test MODEL_BUILD=$(CURDIR)/$(ECO_DIR)/model

eco-function: eco-source
	@test -n "$(ECO_SIGNOFF_CONFIG)" || { echo "no configuration for the patched design: set ECO_SIGNOFF_CONFIG"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out $(CI_DIR)/eco_function
