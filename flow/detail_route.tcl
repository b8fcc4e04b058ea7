set_thread_count $::env(ROUTE_THREADS)
read_db $::env(GROUTE_DB)
if {![grt::have_routes]} {
  error "$::env(GROUTE_DB) holds no global routes"
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(ROUTE_DRC) -output_maze $::env(FLOW_DIR)/6_3_route.maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

set violations [drt::detailed_route_num_drvs]
write_db $::env(ROUTE_DB)

set report [open $::env(ROUTE_REPORT) w]
puts $report "router_violations $violations"
close $report
if {$violations > 0} {
  error "$violations routing violations left, see $::env(ROUTE_DRC)"
}
