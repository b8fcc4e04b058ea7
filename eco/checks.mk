# own checks on the patched layout
ECO_CHECK_FLOW := build/eco/flow
ECO_CHECK_PATCH ?= $(ECO_PATCH)
ECO_CHECK_SETTINGS = CHECK_DB=$(ECO_CHECK_FLOW)/7_final.odb CHECK_CHAINS=$(ECO_CHECK_FLOW)/7_1_patch.chains.json \
  CHECK_DIR=build/eco/checks OWN_DB=$(ECO_CHECK_FLOW)/7_final.odb OWN_SPEF=$(ECO_CHECK_FLOW)/7_final.spef \
  OWN_CHAINS=$(ECO_CHECK_FLOW)/7_1_patch.chains.json OWN_RTL=build/eco/src/rtl OWN_DESIGN=build/eco/design.json \
  OWN_DIR=build/eco/own_checks CLOCK_DB=$(ECO_CHECK_FLOW)/7_final.odb CLOCK_SPEF=$(ECO_CHECK_FLOW)/7_final.spef \
  CLOCK_DIR=build/eco/reports/clock_report SPARE_PATCH=$(ECO_CHECK_PATCH)

.PHONY: eco-check-own eco-check-own-faults check-spare-patch-faults

# Every check runs, and the target fails if any of them failed. make eco-report gives the clock
# report on the patched layout.
eco-check-own:
	@status=0; \
	for target in check-floorplan check-own; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_SETTINGS) || status=1; \
	done; \
	exit $$status

eco-check-own-faults:
	@$(MAKE) --no-print-directory check-spare-patch-faults $(ECO_CHECK_SETTINGS)

# A damaged copy of the patch file counts one spare cell wrong. The floorplan rules must fail on
# the rule given, and the clock gating and scan shift checks on a line that names the cell.
define spare_patch_fault
	@$(PYTHON) tests/faults/spare_patch.py $(SPARE_PATCH) $(1) $(FAULT_DIR)/spare_patch_$(1).eco \
	  > $(FAULT_DIR)/spare_patch_$(1).damage.log 2>&1 || { tail -5 $(FAULT_DIR)/spare_patch_$(1).damage.log; exit 1; }
	$(call expect_failure,spare_patch_$(1),$(CHECK_DB) --chains $(CHECK_CHAINS) \
	  --patch $(FAULT_DIR)/spare_patch_$(1).eco,$(2),)
	$(call own_fault,gated_flops,$(OPENROAD_PYTHON) checks/gated_flops.py -- $(OWN_DB) \
	  --patch $(FAULT_DIR)/spare_patch_$(1).eco,$(3),spare_patch_$(1)_gated)
	$(call own_fault,scan_shift,$(PYTHON) checks/scan_shift.py $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --patch $(FAULT_DIR)/spare_patch_$(1).eco --out $(FAULT_DIR)/spare_patch_$(1)_scan,$(4),spare_patch_$(1)_scan)
endef

check-spare-patch-faults:
	@test -n "$(SPARE_PATCH)" || { echo "check-spare-patch-faults: SPARE_PATCH names no cell patch file"; exit 1; }
	@mkdir -p $(FAULT_DIR) $(FLOORPLAN_FAULT_DIR)
	$(call spare_patch_fault,tied,spares.wiring,not behind a clock gate spare_[0-9]+_flop,off the chains spare_[0-9]+_flop)
	$(call spare_patch_fault,unnamed,scan.spares,clocked spare_[0-9]+_flop,on a chain spare_[0-9]+_flop)
	$(call spare_patch_fault,not_spare,spares.patch,which is no spare cell,which is no spare cell)
