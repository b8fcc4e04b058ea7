SHELL := /bin/bash
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

.DELETE_ON_ERROR:

# physical design flow, synthesis through placement

DESIGN_JSON ?= design.json
include flow/config.mk

design_info = $(shell $(PYTHON) flow/design_info.py $(DESIGN_JSON) $(1) 2>/dev/null)
export DESIGN_TOP := $(call design_info,top)
export RTL_FILES := $(call design_info,files)
export RTL_INCLUDES := $(call design_info,inc)
SDC_FILE ?= $(call design_info,flow_sdc)
export SDC_FILE := $(SDC_FILE)

export FLOW_DIR := build/flow
export FLOW_SCRIPTS := flow
LOG_DIR := $(FLOW_DIR)/logs

export SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
export SYNTH_REPORT := $(FLOW_DIR)/1_synth.cells.txt
export FLOOR_INIT_DB := $(FLOW_DIR)/2_1_init.odb
export FLOOR_MACRO_DB := $(FLOW_DIR)/2_2_macros.odb
export FLOOR_DB := $(FLOW_DIR)/2_floorplan.odb
export FLOOR_REPORT := $(FLOW_DIR)/2_floorplan.size.txt
export FLOOR_MACRO_REPORT := $(FLOW_DIR)/2_floorplan.macros.txt
export PDN_DB := $(FLOW_DIR)/3_pdn.odb
export SCAN_DB := $(FLOW_DIR)/4_scan.odb
export SCAN_REPORT := $(FLOW_DIR)/4_scan.txt
export PLACE_GLOBAL_DB := $(FLOW_DIR)/5_1_global.odb
export PLACE_SPARES_DB := $(FLOW_DIR)/5_1_spares.odb
export SPARE_REPORT := $(FLOW_DIR)/5_1_spares.txt
export PLACE_STITCH_DB := $(FLOW_DIR)/5_2_stitch.odb
export PLACE_DB := $(FLOW_DIR)/5_place.odb
export PLACE_DEF := $(FLOW_DIR)/5_place.def
export PLACE_REPORT := $(FLOW_DIR)/5_place.txt
export PLACE_TIMING := $(FLOW_DIR)/5_place.timing.rpt
export PLACE_PICTURE := $(FLOW_DIR)/5_place.png
export SCAN_CHAINS_JSON := $(FLOW_DIR)/5_place.chains.json
export SCAN_STITCH_REPORT := $(FLOW_DIR)/5_place.chains.txt

# abc wants a scratch folder and a terminal
export TMPDIR := /tmp
export TERM ?= dumb

.PHONY: flow synth floorplan pdn scan place macro-views clean_flow
flow: place
synth: $(SYNTH_NETLIST)
floorplan: $(FLOOR_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place-global: $(PLACE_STITCH_DB)
place: $(PLACE_DB)

# A stage reruns when the content of its inputs or settings changes. Its stamp file is
# rewritten only then, so make compares against the last change and not the last save. The
# speed grade counts as a setting of every stage, since it selects the constraints' period.
define content_stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@md5sum $(1) > $@.new && echo '$(2) $(SPEED_GRADE)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(1): $(LOG_DIR)/$(1).log"
	@/usr/bin/time -f "$(1) %e s" -o $(LOG_DIR)/$(1).time $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

OPENROAD_RUN := $(OPENROAD) -threads $(THREADS) -no_init -exit
OPENROAD_PYTHON := $(OPENROAD) -python -threads $(THREADS) -no_init -exit

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl
SYNTH_SETTINGS = $(DESIGN_TOP) $(SYNTH_VT) $(SYNTH_MAP_VT) $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS)

$(SYNTH_NETLIST).md5: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).md5
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(SYNTH_REPORT)

FLOOR_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) flow/libraries.tcl flow/floorplan.tcl flow/floorplan.py flow/taps.tcl
FLOOR_SETTINGS = $(DIE_AREA) $(CORE_AREA) $(MACRO_CHANNEL) $(MACRO_HALO) \
  $(KEEPOUT) $(PIN_PITCH) $(TAP_DISTANCE)

$(FLOOR_DB).md5: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOOR_INPUTS),$(FLOOR_SETTINGS))

$(FLOOR_DB): $(FLOOR_DB).md5
	$(call run,2_1_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)
	$(call run,2_2_macros,$(OPENROAD_PYTHON) flow/floorplan.py)
	$(call run,2_3_taps,$(OPENROAD_RUN) flow/taps.tcl)
	@cat $(FLOOR_REPORT)

PDN_INPUTS = $(FLOOR_DB) flow/pdn.tcl
PDN_SETTINGS = $(BUMP_PITCH) $(BUMP_OFFSET) $(BUMP_SIZE) $(MACRO_HALO)

$(PDN_DB).md5: $(FLOOR_DB) FORCE
	$(call content_stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(PDN_DB): $(PDN_DB).md5
	$(call run,3_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(SCAN_DB).md5: $(PDN_DB) FORCE
	$(call content_stamp,$(PDN_DB) flow/scan_swap.py,)

$(SCAN_DB): $(SCAN_DB).md5
	$(call run,4_scan,$(OPENROAD_PYTHON) flow/scan_swap.py)
	@cat $(SCAN_REPORT)

PLACE_GLOBAL_INPUTS = $(SCAN_DB) $(SDC_FILE) flow/libraries.tcl flow/parasitics.tcl flow/place_global.tcl \
  flow/spare_cells.py flow/scan_stitch.py
PLACE_GLOBAL_SETTINGS = $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(CELL_PAD) \
  $(MACRO_HALO) $(SCAN_CHAINS) $(SCAN_STRIPE)

$(PLACE_STITCH_DB).md5: $(SCAN_DB) FORCE
	$(call content_stamp,$(PLACE_GLOBAL_INPUTS),$(PLACE_GLOBAL_SETTINGS))

# The spare cells go in after global placement, and the scan stitch reads the database that
# holds them.
$(PLACE_STITCH_DB): $(PLACE_STITCH_DB).md5
	$(call run,5_1_global_place,$(OPENROAD_RUN) flow/place_global.tcl)
	$(call run,5_1_spare_cells,$(OPENROAD_PYTHON) flow/spare_cells.py)
	@cat $(SPARE_REPORT)
	$(call run,5_2_scan_stitch,env PLACE_GLOBAL_DB=$(PLACE_SPARES_DB) $(OPENROAD_PYTHON) flow/scan_stitch.py)

PLACE_INPUTS = $(PLACE_STITCH_DB) $(SDC_FILE) flow/libraries.tcl flow/parasitics.tcl flow/place_repair.tcl flow/mirroring.tcl \
  flow/fanout_trees.tcl flow/layout_picture.py
PLACE_SETTINGS = $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(FANOUT_TREE_DRIVERS) $(FANOUT_TREE_SLEW) \
  $(MAX_FANOUT)

$(PLACE_DB).md5: $(PLACE_STITCH_DB) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DB).md5
	$(call run,5_3_repair,$(OPENROAD_RUN) flow/place_repair.tcl)
	$(call run,5_4_picture,$(KLAYOUT) -zz -r flow/layout_picture.py)
	@cat $(PLACE_REPORT)

# macro Liberty without power groups, for power and drop analysis
VIEWS_DIR := build/views
VIEWS := $(foreach macro,$(MACRO_NAMES),$(VIEWS_DIR)/$(macro).lib)
macro-views: $(VIEWS)

$(VIEWS_DIR)/views.md5: FORCE
	$(call content_stamp,flow/macro_views.py $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib),)

$(VIEWS) &: $(VIEWS_DIR)/views.md5
	$(PYTHON) flow/macro_views.py --out $(VIEWS_DIR)

FORCE:

clean_flow:
	rm -rf $(FLOW_DIR)

# bench and model
include tb/bench.mk
include model/model.mk
include tests/mutants/mutants.mk
include tests/formal/formal.mk
include tests/units.mk
include flow/backend.mk
include flow/views.mk
include checks/checks.mk
include checks/own.mk
include flow/reports.mk
include eco/source.mk
include eco/layout.mk
include eco/checks.mk

# Continuous integration: the function checks with coverage and mutants, the hand-drawn mutants
# of the changed lines, the model's own test, the flow through placement, the floorplan and scan
# rules, and signoff's early run on the placed database in both speed grades.
CI_DIR := build/ci
SIGNOFF_CONFIG := signoff/reedling_tma.toml
FAST_SIGNOFF_CONFIG := signoff/reedling_tma_fast.toml

.PHONY: ci
ci: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	$(MAKE) model-test
	$(MAKE) -j4 mutants-changed
	$(MAKE) place
	$(MAKE) check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB) --out $(CI_DIR)/early
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(PLACE_DB) --out $(CI_DIR)/early_fast

# IR drop sources, one set of points on each bump's own straps, written from the power grid
SOURCES_CONFIG := signoff/reedling_tma.sources.toml

.PHONY: bump-sources
bump-sources: $(PDN_DB)
	$(OPENROAD_PYTHON) flow/bump_sources.py $(PDN_DB) $(SOURCES_CONFIG)

# The whole sign-off: the flow to the GDS, then two sequences side by side. One signs off the
# standard grade with signoff, the project's own checks and its reports; the other signs off the
# fast grade with signoff and gives its power at 833 ps. The fast grade's timing report and study
# follow, since they read the clock report of the first. Every part runs, and the target fails if
# any failed. It takes hours.
FAST_SETTINGS := SPEED_GRADE=fast POWER_GRADE=fast POWER_PERIOD_NS=0.833 OWN_DIR=build/own_checks_fast \
  REPORTS_DIR=build/reports/fast CLOCK_DIR=build/own_checks/clock_report

.PHONY: signoff signoff-standard signoff-fast reports-fast
signoff: macro-views
	$(MAKE) gds
	$(MAKE) bump-sources
	@status=0; \
	$(MAKE) --no-print-directory signoff-fast > build/signoff_fast.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory signoff-standard || status=1; \
	wait $$fast || status=1; \
	cat build/signoff_fast.log; \
	$(MAKE) --no-print-directory reports-fast || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-standard:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-own OWN_DB=$(FINAL_DB) OWN_SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) report-clocks || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) timing-report SPEED_GRADE=standard || status=1; \
	exit $$status

signoff-fast:
	@status=0; \
	signoff run $(FAST_SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) check-power OWN_DB=$(FINAL_DB) OWN_SPEF=$(FINAL_SPEF) $(FAST_SETTINGS) || status=1; \
	$(MAKE) power-report $(FAST_SETTINGS) || status=1; \
	exit $$status

reports-fast:
	@status=0; \
	$(MAKE) timing-report $(FAST_SETTINGS) || status=1; \
	$(MAKE) timing-study REPORTS_DIR=build/reports/fast || status=1; \
	exit $$status
