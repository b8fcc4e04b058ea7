set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
read_db $::env(TIMING_DB)

# one kit corner per session
source checks/corner_libraries.tcl
define_corners $corner
read_corner_libraries $corner
# mode constraints on the built tree
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $::env(TIMING_SPEF)
read_constraints $::env(TIMING_SDC)

# The SDC sets no fanout limit, so the one that repair worked to is checked.
set_max_fanout $::env(MAX_FANOUT) [current_design]

close [open $report w]
proc line {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}
line "timing_report $mode $corner on $::env(TIMING_DB) with $::env(TIMING_SPEF)"
line "times in ps, capacitances in fF"

line "section setup"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

line "section hold"
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

line "section limits"
line "violators slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

line "section clocks"
foreach clock [all_clocks] {
  line "clock [get_full_name $clock]"
  report_clock_latency -clock $clock -digits 1 >> $report
}
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
line "end of report"
