set_thread_count $::env(THREADS)
read_db $::env(CTS_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(CONGESTION_REPORT) -verbose

# electrical and timing repair on global-route parasitics, the clock tree keeping its flavours
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set tree_flavours [clock_tree_flavours]
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
puts "clock tree flavours restored after design repair [restore_clock_tree_flavours $tree_flavours]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
puts "clock tree flavours restored after setup repair [restore_clock_tree_flavours $tree_flavours]"
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
puts "clock tree flavours restored after hold repair [restore_clock_tree_flavours $tree_flavours]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
global_connect
check_placement -verbose

write_db $::env(GROUTE_DB)

# reports
estimate_parasitics -global_routing
sta::redirect_file_begin $::env(GROUTE_TIMING)
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set report [open $::env(GROUTE_REPORT) w]
puts $report [format "setup_wns_ps %.1f" [worst_slack -corner slow -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -corner fast -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -corner fast -min]]
puts $report [format "hold_slow_wns_ps %.1f" [worst_slack -corner slow -min]]
puts $report [clock_summary]
close $report
