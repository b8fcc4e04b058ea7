# targets that sign-off does not measure
OWN_DIR := build/own_checks
OWN_DB ?= $(PLACE_DB)
OWN_NETLIST ?= $(OWN_DB)
OWN_CHAINS ?= $(SCAN_CHAINS_JSON)
OWN_SPEF ?=
OWN_RTL ?= rtl
OWN_DESIGN ?= design.json
OWN_FILTER := grep -v -E '^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO|\[WARNING)'

# Each check writes its log and prints its figure, and its exit code is the check's.
define own_check
	@mkdir -p $(OWN_DIR)
	@$(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; $(OWN_FILTER) $(OWN_DIR)/$(1).log; exit $$status
endef

.PHONY: check-own check-slvt check-gated check-sram-enables check-reset-x check-scan-shift check-power check-own-faults

check-slvt:
	$(call own_check,slvt_share,$(OPENROAD_PYTHON) checks/slvt_share.py -- $(OWN_DB))

check-gated:
	$(call own_check,gated_flops,$(OPENROAD_PYTHON) checks/gated_flops.py -- $(OWN_DB) $(SPARE_PATCH_ARGUMENT))

check-sram-enables:
	$(call own_check,sram_enables,$(PYTHON) checks/sram_enables.py --design $(OWN_DESIGN) --rtl $(OWN_RTL) \
	  --out $(OWN_DIR)/sram_enables)

check-reset-x:
	$(call own_check,reset_x,$(PYTHON) checks/reset_x.py --design $(OWN_DESIGN) --rtl $(OWN_RTL) --out $(OWN_DIR)/reset_x)

check-scan-shift:
	$(call own_check,scan_shift,$(PYTHON) checks/scan_shift.py $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  $(SPARE_PATCH_ARGUMENT) --out $(OWN_DIR)/scan_shift)

# The power bars stand at the standard grade's clock, where the specification sets them. The
# fast grade's figures come from POWER_GRADE=fast with POWER_PERIOD_NS=0.833.
POWER_GRADE ?= standard
POWER_PERIOD_NS ?=

check-power: macro-views
	$(call own_check,power_ratios,env SPEED_GRADE=$(POWER_GRADE) $(PYTHON) checks/power_ratios.py $(OWN_DB) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
	  --design $(OWN_DESIGN) --views $(VIEWS_DIR) $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS)) --out $(OWN_DIR)/power_ratios)

# every check runs, and the target fails if any of them failed
OWN_CHECKS := check-slvt check-gated check-sram-enables check-reset-x check-scan-shift check-power
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

check-own:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# Each damaged copy must make its check fail with a measured figure, not stop it from running,
# and with the line given where the damage has one place.
FAULT_DIR := $(OWN_DIR)/faults

# A fourth argument names a further fault case of the same check.
define own_fault
	@$(2) > $(FAULT_DIR)/$(or $(4),$(1)).log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL) $(1)' $(FAULT_DIR)/$(or $(4),$(1)).log | tail -n 1); \
	  figure=$$(grep -E '^$(1) ' $(FAULT_DIR)/$(or $(4),$(1)).log | tail -n 1); \
	  if [ -n '$(3)' ] && ! grep -qE '$(3)' $(FAULT_DIR)/$(or $(4),$(1)).log; then verdict="$$verdict, no line $(3)"; fi; \
	  if [ $$status -eq 1 ] && [ "$$verdict" = "FAIL $(1)" ]; then echo "$(or $(4),$(1)) fault: $$figure"; \
	  else echo "$(or $(4),$(1)) fault: not caught ($$verdict, exit $$status), see $(FAULT_DIR)/$(or $(4),$(1)).log"; exit 1; fi
endef

define damage
	@$(2) > $(FAULT_DIR)/$(1).damage.log 2>&1 || { tail -5 $(FAULT_DIR)/$(1).damage.log; exit 1; }
endef

check-own-faults: macro-views
	@mkdir -p $(FAULT_DIR)
	$(call damage,slvt_share,$(OPENROAD_PYTHON) tests/faults/slvt_share.py -- $(OWN_DB) $(FAULT_DIR)/slvt_share.odb)
	$(call own_fault,slvt_share,$(OPENROAD_PYTHON) checks/slvt_share.py -- $(FAULT_DIR)/slvt_share.odb)
	$(call damage,gated_flops,$(OPENROAD_PYTHON) tests/faults/gated_flops.py -- $(OWN_DB) $(FAULT_DIR)/gated_flops.odb)
	$(call own_fault,gated_flops,$(OPENROAD_PYTHON) checks/gated_flops.py -- $(FAULT_DIR)/gated_flops.odb)
	$(call damage,sram_enables,$(PYTHON) tests/faults/sram_enables.py $(OWN_RTL) $(FAULT_DIR)/sram_enables_rtl)
	$(call own_fault,sram_enables,$(PYTHON) checks/sram_enables.py --rtl $(FAULT_DIR)/sram_enables_rtl \
	  --out $(FAULT_DIR)/sram_enables)
	$(call damage,reset_x,$(PYTHON) tests/faults/reset_x.py $(OWN_RTL) $(FAULT_DIR)/reset_x_rtl)
	$(call own_fault,reset_x,$(PYTHON) checks/reset_x.py --rtl $(FAULT_DIR)/reset_x_rtl --out $(FAULT_DIR)/reset_x)
	$(call damage,scan_shift,$(PYTHON) tests/faults/scan_shift.py $(OWN_NETLIST) $(OWN_CHAINS) $(FAULT_DIR)/scan_shift.v)
	$(call own_fault,scan_shift,$(PYTHON) checks/scan_shift.py $(FAULT_DIR)/scan_shift.v --chains $(OWN_CHAINS) \
	  --out $(FAULT_DIR)/scan_shift,^  chain  5 .* [1-9][0-9]* wrong)
	$(call damage,spare_group,$(OPENROAD_PYTHON) tests/faults/spare_cells.py -- $(OWN_DB) $(FAULT_DIR)/spare_group.odb)
	$(call own_fault,gated_flops,$(OPENROAD_PYTHON) checks/gated_flops.py -- \
	  $(FAULT_DIR)/spare_group.odb,spares: 24 of 25 spare groups.* groups 13 missing,spare_group_gated)
	$(call own_fault,scan_shift,$(PYTHON) checks/scan_shift.py $(FAULT_DIR)/spare_group.odb --chains $(OWN_CHAINS) \
	  --out $(FAULT_DIR)/spare_group_scan,spares: 24 of 25 spare groups.* groups 13 missing,spare_group_scan)
	$(call damage,power_ratios,$(OPENROAD_PYTHON) tests/faults/power_ratios.py -- $(OWN_DB) $(FAULT_DIR)/power_ratios.v \
	  $(FAULT_DIR)/power_ratios.odb)
	$(call own_fault,power_ratios,$(PYTHON) checks/power_ratios.py $(FAULT_DIR)/power_ratios.odb \
	  --netlist $(FAULT_DIR)/power_ratios.v --views $(VIEWS_DIR) --out $(FAULT_DIR)/power_ratios)

# Clock arrivals on the routed database, in one openroad session for each mode and corner
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF ?= $(FINAL_SPEF)
CLOCK_DIR := $(OWN_DIR)/clock_report
CLOCK_JOBS ?= 3

.PHONY: report-clocks report-clocks-fault

report-clocks:
	@mkdir -p $(CLOCK_DIR)
	@$(PYTHON) checks/clock_report.py $(CLOCK_DB) --spef $(CLOCK_SPEF) --jobs $(CLOCK_JOBS) --out $(CLOCK_DIR) \
	  > $(CLOCK_DIR)/report.log 2>&1; \
	  status=$$?; cat $(CLOCK_DIR)/report.log; exit $$status

# Deliberate test fault. Assigned wire delays in a copy of the functional constraints put one macro
# clock pin of clk 10 ps short of its window and one 10 ps past it at the fast corner. Net derates
# scale an assigned delay, so each is solved from two trial values.
define macro_window_damage
read_db $::env(FAULT_DB)
source checks/corner_libraries.tcl
define_corners FF
read_corner_libraries FF
read_spef $::env(FAULT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/clock_arrivals.tcl

# registers of clk as the report counts them, on the rising edge and without macros
set counted {}
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    dict set counted [get_full_name $pin] 1
  }
}

proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc lead {macro pin} {
  set times {}
  foreach register [macro_registers $macro clk] {
    if {[dict exists $::counted [get_full_name $register]]} {
      lappend times [midway $register]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [midway $pin]}]
}

set input [open constraints/func.sdc]
set constraints [read $input]
close $input
append constraints "\n# deliberate test fault, assigned delays on two macro clock wires\n"

lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
foreach {macro pin_name target} [list u_trie_level\[2\].u_level.u_sram.u_macro clk [expr {$lead_min - 10}] \
                                   u_export_queue.bank\[1\].u_regfile.u_macro wclk [expr {$lead_max + 10}]] {
  set pin [get_pins $macro/$pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set before [lead $macro $pin]
  set_assigned_delay -net -from $driver -to $pin 0
  set at_zero [lead $macro $pin]
  set_assigned_delay -net -from $driver -to $pin 10
  set at_ten [lead $macro $pin]
  set delay [expr {10 * ($target - $at_zero) / ($at_ten - $at_zero)}]
  set_assigned_delay -net -from $driver -to $pin $delay
  set after [lead $macro $pin]
  if {abs($after - $target) > 0.01} {
    error [format "%s leads by %.2f ps, not %.1f ps" [get_full_name $pin] $after $target]
  }
  append constraints [format "set_assigned_delay -net -from \[get_pins {%s}\] -to \[get_pins {%s}\] %.3f\n" \
    [get_full_name $driver] [get_full_name $pin] $delay]
  puts [format "damaged %s lead %.1f ps, was %.1f ps, wire delay %.3f ps" [get_full_name $pin] $after $before $delay]
}

set output [open $::env(FAULT_SDC) w]
puts -nonewline $output $constraints
close $output
endef

# The damaged parasitics put one port register of clk far behind its clock's mean, and one
# session at the fast corner, where delays are least, must find it. The damaged constraints must
# then fail the macro clock window on both pins, at the leads that the damage gave them.
# Held at the port, scan_en stops every clock at its gate in shift mode, and the report must
# find the registers left without a clock.
report-clocks-fault: export MACRO_WINDOW_DAMAGE = $(value macro_window_damage)
report-clocks-fault:
	@mkdir -p $(FAULT_DIR)
	$(call damage,clock_report,FAULT_DB=$(CLOCK_DB) FAULT_SPEF=$(CLOCK_SPEF) FAULT_OUT=$(FAULT_DIR)/clock_report.spef \
	  $(OPENROAD) -threads 4 -no_init -exit tests/faults/clock_report.tcl)
	$(call own_fault,clock_report,$(PYTHON) checks/clock_report.py $(CLOCK_DB) --spef $(FAULT_DIR)/clock_report.spef \
	  --modes func --corners FF --out $(FAULT_DIR)/clock_report,port register .* after the mean)
	@mkdir -p $(FAULT_DIR)/macro_window
	$(call damage,macro_window,FAULT_DB=$(CLOCK_DB) FAULT_SPEF=$(CLOCK_SPEF) FAULT_SDC=$(FAULT_DIR)/macro_window/func.sdc \
	  $(OPENROAD) -threads 4 -no_init -exit /dev/stdin <<< "$$MACRO_WINDOW_DAMAGE")
	@$(PYTHON) checks/clock_report.py $(CLOCK_DB) --spef $(CLOCK_SPEF) --constraints $(FAULT_DIR)/macro_window \
	  --modes func --corners FF --out $(FAULT_DIR)/macro_window > $(FAULT_DIR)/macro_window.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL) clock_report' $(FAULT_DIR)/macro_window.log | tail -n 1); \
	  caught=0; \
	  while read -r _ pin _ lead _; do \
	    line=$$(grep -F "macro clock $$pin leads its registers by $$lead ps" $(FAULT_DIR)/macro_window.log) \
	      && echo "macro_window fault: $${line#  }" && caught=$$((caught + 1)); \
	  done < <(grep '^damaged ' $(FAULT_DIR)/macro_window.damage.log); \
	  if [ $$status -ne 1 ] || [ "$$verdict" != "FAIL clock_report" ] || [ $$caught -ne 2 ]; then \
	    echo "macro_window fault: not caught ($$verdict, exit $$status, $$caught of 2 pins), see $(FAULT_DIR)/macro_window.log"; \
	    exit 1; fi
	@mkdir -p $(FAULT_DIR)/unclocked
	@{ cat constraints/shift.sdc; echo '# deliberate test fault, scan_en held at the port'; \
	  echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(FAULT_DIR)/unclocked/shift.sdc
	@$(PYTHON) checks/clock_report.py $(CLOCK_DB) --spef $(CLOCK_SPEF) --constraints $(FAULT_DIR)/unclocked \
	  --modes shift --corners FF --out $(FAULT_DIR)/unclocked > $(FAULT_DIR)/unclocked.log 2>&1; status=$$?; \
	  line=$$(grep -m 1 'registers and macros have no clock arrival' $(FAULT_DIR)/unclocked.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "unclocked fault: $${line#  }"; \
	  else echo "unclocked fault: not caught (exit $$status), see $(FAULT_DIR)/unclocked.log"; exit 1; fi
