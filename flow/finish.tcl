set_thread_count $::env(THREADS)
read_db $::env(ECO_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl

# filler in every gap left in the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FINAL_NETLIST)

# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
read_spef -corner slow $::env(FINAL_SPEF)
read_spef -corner fast $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# reports
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
sta::redirect_file_begin $::env(FINAL_TIMING)
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
sta::redirect_string_begin
report_wire_length -detailed_route -summary
set wire_report [sta::redirect_string_end]
set wire_length 0.0
foreach {line length} [regexp -all -inline {M\d+\s+([\d.]+)um} $wire_report] {
  set wire_length [expr {$wire_length + $length}]
}

set report [open $::env(FINAL_REPORT) w]
puts $report [format "setup_wns_ps %.1f" [worst_slack -corner slow -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -corner fast -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -corner fast -min]]
puts $report [format "hold_slow_wns_ps %.1f" [worst_slack -corner slow -min]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $placed_area / $core_area}]]
puts $report "cells $cells"
puts $report [format "wire_length_um %.0f" $wire_length]
puts $report [clock_summary]
close $report
