# Metal-only patch of the final layout. No change is open on this base, so ECO_PATCH names no
# cell patch file until one is.

export ECO_PATCH ?=
# the detailed router's threads in the scratch session, which routes the touched nets alone
export ECO_ROUTE_THREADS ?= 8
# The router's layers for the patch's nets, the layers on which the held clock trunks are kept
# clear of them, and the corner rule that the router does not hold against held wiring
# (eco/route.py).
export ECO_SIGNAL_LAYERS ?= M2-M7
export ECO_CLOCK_LAYERS ?= M4-M7
export ECO_TRUNK_HALO_LAYERS ?= M4 M5 M6 M7
export ECO_CORNER_SPACING ?= M2 0.020 M3 0.020
export ECO_CORNER_ROUNDS ?= 4
export ECO_CORNER_LIST = $(ECO_FLOW_DIR)/7_1_corners.json

ECO_FLOW_DIR := build/eco/flow
ECO_LOG_DIR := $(ECO_FLOW_DIR)/logs
export ECO_BASE_DB := $(FINAL_DB)
export ECO_BASE_DEF := $(FINAL_DEF)
export ECO_CONNECT_DB := $(ECO_FLOW_DIR)/7_1_connect.odb
export ECO_TOUCHED_NETS := $(ECO_FLOW_DIR)/7_1_patch.nets
export ECO_ROUTE_JSON := $(ECO_FLOW_DIR)/7_1_route.json
export ECO_ROUTE_DRC := $(ECO_FLOW_DIR)/7_1_route.drc.rpt
export ECO_PATCH_DB := $(ECO_FLOW_DIR)/7_1_patch.odb
export ECO_PATCH_REPORT := $(ECO_FLOW_DIR)/7_1_patch.txt
export ECO_CHAINS_JSON := $(ECO_FLOW_DIR)/7_1_patch.chains.json
export ECO_FINAL_DB := $(ECO_FLOW_DIR)/7_final.odb
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/7_final.def
ECO_FINAL_NETLIST := $(ECO_FLOW_DIR)/7_final.v
ECO_FINAL_SPEF := $(ECO_FLOW_DIR)/7_final.spef
ECO_FINAL_REPORT := $(ECO_FLOW_DIR)/7_final.txt
ECO_FINAL_TIMING := $(ECO_FLOW_DIR)/7_final.timing.rpt
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/7_final.gds

.PHONY: eco-layout eco-finish eco-gds eco-report eco-patch-fault eco-wiring-fault eco-finish-fault
eco-layout: $(ECO_PATCH_DB)
eco-finish: $(ECO_FINAL_DB)
eco-gds: $(ECO_FINAL_GDS)

# The stage reads the base final database and DEF without naming them as prerequisites,
# so that it never starts the flow. The stage logs go beside its outputs.
$(ECO_PATCH_DB).md5 $(ECO_PATCH_DB) $(ECO_FINAL_DB).md5 $(ECO_FINAL_DB) $(ECO_FINAL_GDS).md5 $(ECO_FINAL_GDS): \
  LOG_DIR := $(ECO_LOG_DIR)

ECO_LAYOUT_INPUTS = $(ECO_BASE_DB) $(ECO_BASE_DEF) $(SCAN_CHAINS_JSON) $(ECO_PATCH) eco/patch.py eco/patch_file.py \
  eco/route.py eco/wiring.py eco/wire_paths.py eco/compare.py checks/spares.py
ECO_LAYOUT_SETTINGS = $(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(ECO_TRUNK_HALO_LAYERS) $(ECO_CORNER_SPACING) $(ECO_CORNER_ROUNDS) $(LAYER_ADJUSTMENTS) $(ROUTE_ITERATIONS) $(ECO_ROUTE_THREADS) \
  $(SYNTH_VT) $(MACRO_NAMES)

$(ECO_PATCH_DB).md5: FORCE
	@test -n "$(ECO_PATCH)" || { echo "no cell patch file: set ECO_PATCH"; exit 1; }
	@test -f $(ECO_BASE_DB) -a -f $(ECO_BASE_DEF) || { echo "no $(ECO_BASE_DB) or $(ECO_BASE_DEF); run make gds first"; exit 1; }
	$(call content_stamp,$(ECO_LAYOUT_INPUTS),$(ECO_LAYOUT_SETTINGS))

# Check and rewire on the database, route the touched nets in a scratch session from the DEF
# with every other net held, then splice their wires into the database and compare it with
# the base.
$(ECO_PATCH_DB) $(ECO_PATCH_REPORT) $(ECO_CHAINS_JSON) &: $(ECO_PATCH_DB).md5
	$(call run,7_1_patch,$(OPENROAD_PYTHON) eco/patch.py)
	@rm -f $(ECO_CORNER_LIST) $(ECO_LOG_DIR)/7_1_route.rounds.log
	@for round in $$(seq $(ECO_CORNER_ROUNDS)); do \
	  echo "7_1_route round $$round: $(ECO_LOG_DIR)/7_1_route.log"; \
	  $(OPENROAD) -python -threads $(ECO_ROUTE_THREADS) -no_init -exit eco/route.py > $(ECO_LOG_DIR)/7_1_route.log 2>&1; \
	  status=$$?; cat $(ECO_LOG_DIR)/7_1_route.log >> $(ECO_LOG_DIR)/7_1_route.rounds.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 2 ]; then tail -20 $(ECO_LOG_DIR)/7_1_route.log; exit 1; fi; \
	  grep 'comes within the corner rule' $(ECO_LOG_DIR)/7_1_route.log; \
	done; echo "corners of held shapes still within the corner rule after $(ECO_CORNER_ROUNDS) rounds"; exit 1
	$(call run,7_1_wiring,$(OPENROAD_PYTHON) eco/wiring.py)
	@cat $(ECO_PATCH_REPORT)

# The frozen flow's finish stage on the patched database, then a check that its filler
# placement added nothing to the filled base and that nothing else changed.
$(ECO_FINAL_DB).md5: $(ECO_PATCH_DB) FORCE
	$(call content_stamp,$(ECO_PATCH_DB) $(TIMING_SCRIPTS) flow/finish.tcl eco/finish_check.py eco/compare.py,$(FILL_CELLS))

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) &: $(ECO_FINAL_DB).md5
	$(call run,7_2_finish,env ECO_DB=$(ECO_PATCH_DB) FINAL_DB=$(ECO_FINAL_DB) FINAL_DEF=$(ECO_FINAL_DEF) \
	  FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_SPEF=$(ECO_FINAL_SPEF) FINAL_REPORT=$(ECO_FINAL_REPORT) \
	  FINAL_TIMING=$(ECO_FINAL_TIMING) $(OPENROAD_RUN) flow/finish.tcl)
	$(call run,7_2_finish_check,$(OPENROAD_PYTHON) eco/finish_check.py)
	@cat $(ECO_FINAL_REPORT)

$(ECO_FINAL_GDS).md5: $(ECO_FINAL_DEF) FORCE
	$(call content_stamp,$(ECO_FINAL_DEF) flow/gds.py,$(GDS_ALLOW_EMPTY) $(SYNTH_VT) $(MACRO_NAMES))

$(ECO_FINAL_GDS): $(ECO_FINAL_GDS).md5
	$(call run,7_3_gds,env FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) $(KLAYOUT) -zz -r flow/gds.py)

# Before sign-off, the worst hold paths at FF in both modes and the macro clock leads at every
# corner, on the patched layout's own extraction. Neither names the database as a prerequisite.
ECO_REPORT_DIR := build/eco/reports
ECO_HOLD_PATHS := $(ECO_REPORT_DIR)/hold_paths.txt

define eco_hold_paths
	@WORST_PATHS=$(ECO_HOLD_PATHS) TIMING_DB=$(ECO_FINAL_DB) TIMING_SPEF=$(ECO_FINAL_SPEF) TIMING_MODE=$(1) \
	  TIMING_SDC=constraints/$(1).sdc TIMING_PATHS=5 TIMING_CORNER=FF TIMING_SIDE=min \
	  $(OPENROAD) -threads 1 -no_init -exit flow/worst_paths.tcl > $(ECO_REPORT_DIR)/hold_paths_$(1).log 2>&1 \
	  || { tail -20 $(ECO_REPORT_DIR)/hold_paths_$(1).log; exit 1; }
endef

eco-report:
	@test -f $(ECO_FINAL_DB) -a -f $(ECO_FINAL_SPEF) || { echo "no $(ECO_FINAL_DB) or $(ECO_FINAL_SPEF); run make eco-finish first"; exit 1; }
	@mkdir -p $(ECO_REPORT_DIR)
	@: > $(ECO_HOLD_PATHS)
	$(call eco_hold_paths,func)
	$(call eco_hold_paths,shift)
	@cat $(ECO_HOLD_PATHS)
	@$(MAKE) --no-print-directory report-clocks CLOCK_DB=$(ECO_FINAL_DB) CLOCK_SPEF=$(ECO_FINAL_SPEF) \
	  CLOCK_DIR=$(ECO_REPORT_DIR)/clock_report CLOCK_JOBS=1

# The base and patched GDS compared layer by layer: the masks that the patch cuts again.
ECO_MASK_REPORT := $(ECO_REPORT_DIR)/masks.txt

.PHONY: eco-masks
eco-masks:
	@mkdir -p $(ECO_REPORT_DIR)
	@BASE_GDS=$(FINAL_GDS) PATCHED_GDS=$(ECO_FINAL_GDS) MASK_REPORT=$(ECO_MASK_REPORT) \
	  $(KLAYOUT) -b -r eco/masks.py > $(ECO_REPORT_DIR)/masks.log 2>&1 || { tail -5 $(ECO_REPORT_DIR)/masks.log; exit 1; }
	@cat $(ECO_MASK_REPORT)

# The patch's new paths timed at FF for hold and at SS for setup, first from the placed
# positions before any wire is drawn, then on the routed and extracted patch. The flow's
# constraints leave scan_en free, so that the scan links into and out of the new register are
# timed with the functional paths. With scan_en held high the tool passes no edge through the
# cluster gates ('signoff help closing'), and signoff times shift itself.
ECO_LINK_RUNS := FF:flow SS:func

define eco_link_timing
	@for run in $(ECO_LINK_RUNS); do \
	  corner=$${run%%:*}; mode=$${run#*:}; \
	  $(2) ECO_BASE_DB=$(ECO_BASE_DB) TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_SDC=constraints/$$mode.sdc \
	    LINK_REPORT=$(ECO_REPORT_DIR)/link_$(1)_$$corner.txt \
	    $(OPENROAD) -threads $(THREADS) -no_init -exit eco/link_timing.tcl > $(ECO_REPORT_DIR)/link_$(1)_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_REPORT_DIR)/link_$(1)_$$corner.log; exit 1; }; \
	  grep -E '^\S+/(D|SE|SI) .*(MET|VIOLATED)' $(ECO_REPORT_DIR)/link_$(1)_$$corner.txt | sort -u \
	    | sed "s/^/$(1) $$corner $$mode /"; \
	done
endef

.PHONY: eco-link-timing
eco-link-timing:
	@mkdir -p $(ECO_REPORT_DIR)
	$(call eco_link_timing,placed,)
	$(call eco_link_timing,routed,LINK_DB=$(ECO_FINAL_DB) LINK_SPEF=$(ECO_FINAL_SPEF))

# The power and timing reports of the patched layout, as make power-report and timing-report
# write them for the base. They take the activity of the patched layout's own power check.
.PHONY: eco-reports
eco-reports:
	$(MAKE) --no-print-directory power-report FINAL_DB=$(ECO_FINAL_DB) FINAL_SPEF=$(ECO_FINAL_SPEF) \
	  REPORTS_DIR=$(ECO_REPORT_DIR) OWN_DIR=build/eco/own_checks
	$(MAKE) --no-print-directory timing-report FINAL_DB=$(ECO_FINAL_DB) FINAL_SPEF=$(ECO_FINAL_SPEF) \
	  REPORTS_DIR=$(ECO_REPORT_DIR) OWN_DIR=build/eco/own_checks CLOCK_DIR=$(ECO_REPORT_DIR)/clock_report

# Deliberate faults. A copy of the patch file with the net of its first pin line misspelt must
# stop the stage on that line. A copy of the rewired database with one clock net moved by a
# track must fail the wiring comparison on that net.
ECO_FAULT_DIR := build/eco/faults

eco-patch-fault:
	@test -n "$(ECO_PATCH)" || { echo "patch fault: no cell patch file to damage, set ECO_PATCH"; exit 1; }
	@mkdir -p $(ECO_FAULT_DIR)
	@rm -f $(ECO_FAULT_DIR)/damaged.line
	@awk '!done && $$1 == "pin" {print FNR > "$(ECO_FAULT_DIR)/damaged.line"; $$4 = $$4 "_misspelt"; done = 1} {print}' \
	  $(ECO_PATCH) > $(ECO_FAULT_DIR)/damaged.eco
	@test -s $(ECO_FAULT_DIR)/damaged.line || { echo "patch fault: $(ECO_PATCH) has no pin line to damage"; exit 1; }
	@line=$$(cat $(ECO_FAULT_DIR)/damaged.line); \
	env ECO_PATCH=$(ECO_FAULT_DIR)/damaged.eco ECO_TOUCHED_NETS=$(ECO_FAULT_DIR)/patch.nets \
	  ECO_CHAINS_JSON=$(ECO_FAULT_DIR)/patch.chains.json ECO_CONNECT_DB=$(ECO_FAULT_DIR)/connect.odb \
	  $(OPENROAD_PYTHON) eco/patch.py > $(ECO_FAULT_DIR)/patch.log 2>&1; status=$$?; \
	caught=$$(grep -F "$(ECO_FAULT_DIR)/damaged.eco:$$line: net " $(ECO_FAULT_DIR)/patch.log | grep -F _misspelt); \
	if [ $$status -eq 1 ] && [ -n "$$caught" ]; then echo "patch fault: $$caught"; \
	else echo "patch fault: not caught (exit $$status), see $(ECO_FAULT_DIR)/patch.log"; exit 1; fi

eco-wiring-fault:
	@test -f $(ECO_CONNECT_DB) -a -f $(ECO_ROUTE_JSON) || { echo "no $(ECO_CONNECT_DB) or $(ECO_ROUTE_JSON); run make eco-layout first"; exit 1; }
	@mkdir -p $(ECO_FAULT_DIR)
	@env ECO_DAMAGE=wiring ECO_DAMAGE_INPUT=$(ECO_CONNECT_DB) ECO_DAMAGE_OUTPUT=$(ECO_FAULT_DIR)/connect.odb \
	  $(OPENROAD_PYTHON) eco/damage.py > $(ECO_FAULT_DIR)/wiring.damage.log 2>&1 || { tail -5 $(ECO_FAULT_DIR)/wiring.damage.log; exit 1; }
	@net=$$(sed -n 's/^damage wiring \([^ ]*\) moved.*/\1/p' $(ECO_FAULT_DIR)/wiring.damage.log); \
	rm -f $(ECO_FAULT_DIR)/patch.odb; \
	env ECO_CONNECT_DB=$(ECO_FAULT_DIR)/connect.odb ECO_PATCH_REPORT=$(ECO_FAULT_DIR)/patch.txt \
	  ECO_PATCH_DB=$(ECO_FAULT_DIR)/patch.odb $(OPENROAD_PYTHON) eco/wiring.py > $(ECO_FAULT_DIR)/wiring.log 2>&1; status=$$?; \
	caught=$$(grep -F "[ERROR ECO] $$net has other wiring" $(ECO_FAULT_DIR)/wiring.log); \
	if [ -n "$$net" ] && [ $$status -eq 1 ] && [ -n "$$caught" ] && [ ! -f $(ECO_FAULT_DIR)/patch.odb ]; then \
	  echo "wiring fault: $$caught"; \
	else echo "wiring fault: not caught (exit $$status), see $(ECO_FAULT_DIR)/wiring.log"; exit 1; fi

# The patched database less one filler stands for a base that was not filled. Against the
# finished database, the check must then count the filler as added.
eco-finish-fault:
	@test -f $(ECO_PATCH_DB) -a -f $(ECO_FINAL_DB) || { echo "no $(ECO_PATCH_DB) or $(ECO_FINAL_DB); run make eco-finish first"; exit 1; }
	@mkdir -p $(ECO_FAULT_DIR)
	@env ECO_DAMAGE=filler ECO_DAMAGE_INPUT=$(ECO_PATCH_DB) ECO_DAMAGE_OUTPUT=$(ECO_FAULT_DIR)/patch_unfilled.odb \
	  $(OPENROAD_PYTHON) eco/damage.py > $(ECO_FAULT_DIR)/finish.damage.log 2>&1 || { tail -5 $(ECO_FAULT_DIR)/finish.damage.log; exit 1; }
	@filler=$$(sed -n 's/^damage filler \([^ ]*\) removed/\1/p' $(ECO_FAULT_DIR)/finish.damage.log); \
	env ECO_PATCH_DB=$(ECO_FAULT_DIR)/patch_unfilled.odb $(OPENROAD_PYTHON) eco/finish_check.py \
	  > $(ECO_FAULT_DIR)/finish.log 2>&1; status=$$?; \
	caught=$$(grep -F "[ERROR ECO] $$filler added" $(ECO_FAULT_DIR)/finish.log); \
	if [ -n "$$filler" ] && [ $$status -eq 1 ] && [ -n "$$caught" ]; then \
	  echo "finish fault: $$(grep '^finish_check' $(ECO_FAULT_DIR)/finish.log)"; \
	else echo "finish fault: not caught (exit $$status), see $(ECO_FAULT_DIR)/finish.log"; exit 1; fi
