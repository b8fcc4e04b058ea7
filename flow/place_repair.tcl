set_thread_count $::env(THREADS)
read_db $::env(PLACE_STITCH_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_constraints $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_connect

# every endpoint constrained, scan inputs included now that the chains are stitched
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {$unconstrained ne ""} {
  error $unconstrained
}

# one tie cell beside each load
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# select trees ahead of repair, which leaves their marked cells and nets
source $::env(FLOW_SCRIPTS)/fanout_trees.tcl
foreach line [build_fanout_trees $::env(FANOUT_TREE_DRIVERS) $::env(MAX_FANOUT) $::env(FANOUT_TREE_SLEW)] {
  puts $line
}

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
source $::env(FLOW_SCRIPTS)/mirroring.tcl
puts "mirrored [mirror_cells] cells"

# The nets that the scan stitch loaded, on every scan flop's output and scan input, are repaired
# again on the legal placement with margins in percent of each limit, since routed slew on long nets
# from the x1 scan flops came out up to 1.4 times the placement estimate. repair_design takes no
# list of nets, and its margins on every net would deepen the scan_en tree. The port buffers keep
# the chain ends short. Setup repair's placement legalizes the buffers added here.
estimate_parasitics -placement
set slew_margin 30
set cap_margin 20
# The nets go by name: sorted as timer objects they would follow their heap addresses.
set stitched_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == output || lib_pin_name == SI"] {
  foreach net [get_nets -quiet -of_objects $pin] {
    dict set stitched_nets [get_full_name $net] $net
  }
}
set cells_before_margin [llength [get_cells *]]
foreach name [lsort [dict keys $stitched_nets]] {
  rsz::repair_net_cmd [dict get $stitched_nets $name] 0 $slew_margin $cap_margin
}
puts [format "stitched nets %d, cells added with margins %d" [dict size $stitched_nets] \
  [expr {[llength [get_cells *]] - $cells_before_margin}]]

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PLACE_DB)

# reports
estimate_parasitics -placement
sta::redirect_file_begin $::env(PLACE_TIMING)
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
set taps 0
array set vt_cells {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr vt_cells($vt)
  }
}

set report [open $::env(PLACE_REPORT) w]
puts $report [format "setup_wns_ps %.1f" [worst_slack -corner slow -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -corner fast -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -corner fast -min]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $placed_area / $core_area}]]
puts $report "cells $cells"
puts $report "taps $taps"
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts $report [format "cells_%s %d %.1f%%" $name $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $cells}]]
}
close $report

write_def $::env(PLACE_DEF)
