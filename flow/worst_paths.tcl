set corner $::env(TIMING_CORNER)
set side $::env(TIMING_SIDE)
read_db $::env(TIMING_DB)

# one kit corner per session
source checks/corner_libraries.tcl
define_corners $corner
read_corner_libraries $corner
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $::env(TIMING_SPEF)
read_constraints $::env(TIMING_SDC)

# The launch clock is read late for setup and early for hold, the capture clock the other way.
set launch_side [dict get {max max min min} $side]
set capture_side [dict get {max min min max} $side]
proc clock_pin_arrival {pin side} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
  if {![llength $clock_pins]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $clock_pins 0] arrival_${side}_rise]]
}

set report [open $::env(WORST_PATHS) a]
puts $report "worst_paths $::env(TIMING_MODE) $corner $side on $::env(TIMING_DB) with $::env(TIMING_SPEF)"
puts $report [format "%-8s %-16s %-16s %s -> %s" slack launch_clock capture_clock startpoint endpoint]
# Path ends do not outlive a timing query, so their ends are listed first.
set ends {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count $::env(TIMING_PATHS) -endpoint_path_count 1 \
    -sort_by_slack] {
  lappend ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
}
foreach pair $ends {
  lassign $pair start end
  puts $report [format "%-8.1f %-16s %-16s %s -> %s" [get_property $end slack_$side] [clock_pin_arrival $start $launch_side] \
    [clock_pin_arrival $end $capture_side] [get_full_name $start] [get_full_name $end]]
}
close $report
