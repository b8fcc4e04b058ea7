set_thread_count $::env(THREADS)
read_db $::env(ROUTE_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires, the same at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPAIR_SPEF)
read_spef -corner slow $::env(REPAIR_SPEF)
read_spef -corner fast $::env(REPAIR_SPEF)

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -min]

source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set port_register_moves 0
foreach clock [all_clocks] {
  incr port_register_moves [repair_port_register_skew [get_full_name $clock] $::env(PORT_SKEW_TOLERANCE)]
}

set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
set clock_slew_buffers [repair_clock_pin_slew $::env(CLOCK_PIN_SLEW)]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}]
detailed_placement
set setup_after [worst_slack -corner slow -max]
set hold_after [worst_slack -min]

# On this routed database the router neither reroutes single nets cleanly nor keeps the old
# wires beside fresh guides (DRT checkConnectivity breaks), so every signal net is routed anew.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 100 -congestion_report_file $::env(CONGESTION_REPORT)
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
check_placement -verbose
write_db $::env(REPAIR_DB)

set report [open $::env(REPAIR_REPORT) w]
puts $report [format "setup_wns_ps_before %.1f" $setup_before]
puts $report [format "hold_wns_ps_before %.1f" $hold_before]
puts $report [format "setup_wns_ps_repaired %.1f" $setup_after]
puts $report [format "hold_wns_ps_repaired %.1f" $hold_after]
puts $report "hold_buffers $hold_buffers"
puts $report "clock_slew_buffers $clock_slew_buffers"
puts $report "port_register_moves $port_register_moves"
puts $report "router_violations $violations"
close $report
if {$violations > 0} {
  error "$violations routing violations left, see $::env(ROUTE_DRC)"
}
