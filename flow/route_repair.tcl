set_thread_count $::env(THREADS)
read_db $::env(ROUTE_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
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

# The constraints come after the parasitics, as in sign-off, since the port delays are taken from
# the mean clock arrival on the extracted tree. Read before them, the port budgets hung on another
# register, hold repair left the descriptor inputs short, and sign-off read +3.1 ps on run 48.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -min]

source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set port_register_moves 0
foreach clock [all_clocks] {
  incr port_register_moves [repair_port_register_skew [get_full_name $clock] $::env(PORT_SKEW_TOLERANCE)]
}

set_max_fanout $::env(MAX_FANOUT) [current_design]
set tree_flavours [clock_tree_flavours]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
puts "clock tree flavours restored after design repair [restore_clock_tree_flavours $tree_flavours]"
set clock_slew_buffers [repair_clock_pin_slew $::env(ROUTE_CLOCK_PIN_SLEW)]
set tree_flavours [clock_tree_flavours]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
puts "clock tree flavours restored after setup repair [restore_clock_tree_flavours $tree_flavours]"

# Endpoints that repair left within USEFUL_SKEW_SLACK get useful skew. The launching register's
# clock pin moves onto a copy of its clock buffer when its own inputs keep the gain plus the setup
# margin. Hold paths from it are left to the hold repair that follows. Port registers stay where
# they are, since their skew is bounded.
set port_pins {}
foreach clock [all_clocks] {
  foreach pin [lindex [port_registers [get_full_name $clock]] 1] {
    dict set port_pins $pin 1
  }
}

# Path ends do not outlive a change to the netlist, so the short paths are listed first.
set short_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(USEFUL_SKEW_SLACK) -sort_by_slack] {
  lappend short_paths [list [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

proc path_slack {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $path_ends]} {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}

set skew_moves 0
set skewed {}
foreach short_path $short_paths {
  lassign $short_path start end slack
  set launch [get_cells -of_objects [get_pins -quiet $start]]
  set clock_pin [get_pins -quiet -of_objects $launch -filter "is_clock==1"]
  if {[llength $clock_pin] != 1} continue
  set name [get_full_name $clock_pin]
  if {[dict exists $skewed $name] || [dict exists $port_pins $name]} continue
  dict set skewed $name 1

  set iterm [sta::sta_to_db_pin $clock_pin]
  set buffer [clock_buffer_of $iterm]
  if {$buffer eq ""} continue
  set gain [expr {[clock_arrival $clock_pin max] - [clock_arrival [get_pins [$buffer getName]/A] max]}]
  set input_slack [path_slack -path_delay max -corner slow \
    -to [get_pins -of_objects $launch -filter "direction==input&&is_clock==0"]]
  if {$input_slack < $gain + $::env(ROUTE_SETUP_MARGIN)} {
    puts [format "useful skew: %s stays, up to %.1f ps earlier would leave %.1f ps of setup into it" $name \
      $gain [expr {$input_slack - $gain}]]
    continue
  }
  set copy [copy_clock_buffer $buffer [list $iterm] clock_skew]
  puts [format "useful skew: %s moves onto %s, up to %.1f ps earlier, for %s at %.1f ps" $name [$copy getName] \
    $gain $end $slack]
  incr skew_moves
}
if {$skew_moves} {
  detailed_placement
  set tree_flavours [clock_tree_flavours]
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
  puts "clock tree flavours restored after setup repair [restore_clock_tree_flavours $tree_flavours]"
}

# Macro clock chains are hung again where the extracted tree has moved their pin more than
# MACRO_CLOCK_REHANG_TOLERANCE from the middle of its window. The chain model is fitted to the
# extracted chains, so that each new chain is chosen on extracted tap arrivals alone, and the
# reroute below gives it its wires. A pin inside the window keeps its chain unless the new one is
# predicted nearer by more than the tolerance, since the model's error is of that order. The
# hold repair that follows sees the new chains, though not yet their wires.
source $::env(FLOW_SCRIPTS)/macro_chains.tcl
set block [ord::get_db_block]
lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
set lead [expr {($lead_min + $lead_max) / 2.0}]

# Leads, taps and steps below are read per corner, as the clock report reads them
# (corner_arrival), while the chain model keeps its sides max and min for slow and fast.

# Every chain takes the L flavour before it is measured, and a chain hung again is built in L,
# so that the timing ECO can move each buffer either way. The mean step of one buffer to R and
# to SL is measured on all chains at once, and a new chain is chosen for the lead left after
# the best number of such steps.
set chain_segment $::env(MACRO_CLOCK_SEGMENT)
set chain_buffer [regsub {_R$} $::env(MACRO_CLOCK_BUFFER) _L]
set chain_driver [regsub {_R$} $::env(MACRO_CLOCK_DRIVER) _L]
set chain_buffers [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] macro_clock_buffer_*]
set chain_pins [lmap macro_pin [macro_clock_pins] {get_pins [join $macro_pin /]}]

proc chain_flavour {names vt} {
  foreach name $names {
    replace_cell $name [regsub {_(R|L|SL)$} [[[[ord::get_db_block] findInst $name] getMaster] getName] _$vt]
  }
  return [lmap corner {slow fast} {
    expr {[tcl::mathop::+ {*}[lmap pin $::chain_pins {corner_arrival $pin $corner}]] / [llength $::chain_buffers]}
  }]
}

set arrivals {}
foreach vt {R SL L} {
  dict set arrivals $vt [chain_flavour $chain_buffers $vt]
}
foreach vt {R SL} {
  dict set flavour_steps $vt [lmap delay [dict get $arrivals $vt] base [dict get $arrivals L] {expr {$delay - $base}}]
}
puts "chain buffer steps from L: $flavour_steps"

set clock_roots {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_roots [get_full_name $clock] [[$block findBTerm $port] getNet]
}

set misplaced {}
foreach macro_pin [macro_clock_pins] {
  lassign $macro_pin macro pin_name
  set iterm [[$block findInst $macro] findITerm $pin_name]
  set pin [get_pins $macro/$pin_name]
  set clock [clock_of_pin $pin]
  lassign [chain_of $iterm] index length gate
  set head [expr {$gate eq "" ? "macro_clock_buffer_${index}_0/A" : "$gate/CLK"}]
  set tap_driver [[clock_buffer_of [sta::sta_to_db_pin [get_pins $head]]] getName]
  set tap [list NULL {*}[[$block findInst $tap_driver] getLocation]]
  set target {}
  set arrivals {}
  set registers [macro_registers $macro $clock]
  foreach side {max min} corner {slow fast} {
    lappend arrivals [corner_arrival $pin $corner]
    learn_chain $side [expr {$length + ($gate ne "")}] [tap_distance $tap $iterm] \
      [expr {[lindex $arrivals end] - [corner_arrival [get_pins $tap_driver/Y] $corner]}]
    dict set target $side [expr {[mean_corner_arrival $registers $corner] - $lead}]
  }

  # the error left after the best flavours on the present chain, which it takes
  set error 1e9
  foreach shift [flavour_shifts $length] {
    lassign $shift vt count delays
    set worst 0.0
    foreach side {max min} arrival $arrivals delay $delays {
      set worst [expr {max($worst, abs($arrival + $delay - [dict get $target $side]))}]
    }
    if {$worst < $error} {
      set error $worst
      set flavours [list $vt $count]
    }
  }
  set_chain_flavour $index {*}$flavours
  if {$error > $::env(MACRO_CLOCK_REHANG_TOLERANCE)} {
    lappend misplaced [list $iterm $pin [dict get $clock_roots $clock] $target $index $length $gate $error]
  }
}
puts "chain model on the extracted chains: $chain_fit"
foreach side {max min} {
  set squares 0.0
  foreach sample [dict get $chain_samples $side] {
    lassign $sample stages distance delay
    set squares [expr {$squares + ([chain_delay $side $stages $distance] - $delay) ** 2}]
  }
  puts [format "chain model %s: %.1f ps rms over %d chains" $side \
    [expr {sqrt($squares / [llength [dict get $chain_samples $side]])}] [llength [dict get $chain_samples $side]]]
}

# taps with their driver's arrival at each corner
proc tap_arrivals {taps} {
  return [lmap tap $taps {
    foreach other [[lindex $tap 0] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    lreplace $tap 3 4 [corner_arrival $driver slow] [corner_arrival $driver fast]
  }]
}

# whether a gate's enable keeps ROUTE_SETUP_MARGIN when the gate moves to a tap, with its clock
# from there and MACRO_CLOCK_GATE_WIRE_DELAY ps for each um that the enable's wire grows
proc enable_covers {gate tap} {
  # A path end is freed by the next timing query, so its slack is read at once.
  set path [lindex [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return 0
  }
  set slack [get_property $path slack]
  set earlier [expr {[corner_arrival [get_pins $gate/CLK] slow] - [lindex $tap 3]}]
  set moved [tap_distance $tap [[[ord::get_db_block] findInst $gate] findITerm CLK]]
  set cost [expr {max(0.0, $earlier) + $moved * $::env(MACRO_CLOCK_GATE_WIRE_DELAY)}]
  return [expr {$slack - $cost >= $::env(ROUTE_SETUP_MARGIN)}]
}

set chains_rehung 0
foreach entry $misplaced {
  lassign $entry iterm pin root target index length gate error
  set taps [tap_arrivals [nearby_taps $root $iterm $::env(MACRO_CLOCK_TAP_RADIUS)]]
  lassign [choose_chain $taps $iterm $target [expr {$gate ne ""}] {}] choice predicted flavours

  # Where no near tap serves, taps up to MACRO_CLOCK_FAR_RADIUS away are tried, upper trunk levels
  # among them. A near leaf reached over a long trunk wire arrives early at SS against the
  # registers, whose delay is mostly in cells, and no flavour of the chain brings such a pin into
  # the window at both corners (the table's way 2 in run 35, 39.4 ps at SS and 19.6 at FF).
  # The gate moves to the tap and takes its clock earlier, and its enable then crosses the
  # distance, so a far tap is taken only where the enable's setup slack covers both.
  if {$predicted > $::env(MACRO_CLOCK_REHANG_TOLERANCE)} {
    set far_taps [tap_arrivals [nearby_taps $root $iterm $::env(MACRO_CLOCK_FAR_RADIUS)]]
    if {$gate ne ""} {
      set far_taps [lmap tap $far_taps {
        if {![enable_covers $gate $tap]} continue
        set tap
      }]
    }
    lassign [choose_chain $far_taps $iterm $target [expr {$gate ne ""}] {}] far_choice far_predicted far_flavours
    if {$far_choice ne {} && $far_predicted < $predicted - $::env(MACRO_CLOCK_REHANG_TOLERANCE)} {
      puts [format "macro clock %s takes a far tap, %.1f ps off its lead against %.1f from a near one" \
        [get_full_name $pin] $far_predicted $predicted]
      set choice $far_choice
      set predicted $far_predicted
      set flavours $far_flavours
    }
  }
  lassign $choice tap new_length
  set inside [expr {$error <= $lead_max - $lead}]
  if {$predicted >= $error || ($inside && $predicted > $error - $::env(MACRO_CLOCK_REHANG_TOLERANCE))} {
    puts [format "macro clock %s stays %.1f ps from its lead, the best new chain %.1f ps" [get_full_name $pin] \
      $error $predicted]
    continue
  }
  set chain_gate($index) $gate
  remove_chain $index $length $iterm
  build_chain $index $tap $new_length $iterm
  set_chain_flavour $index {*}$flavours
  puts [format "macro clock %s hung again from %s through %d buffers, from %.1f to %.1f ps off its lead" \
    [get_full_name $pin] [[lindex $tap 0] getName] $new_length $error $predicted]
  incr chains_rehung
}
if {$chains_rehung} {
  detailed_placement
  puts "idle clock buffers removed [remove_idle_buffers]"
}

# The chains hung again have no wires until the reroute below. Each of their nets carries the
# platform's clock wire capacitance over its pins' half-perimeter, so that hold repair sees about
# the delay of the routed chain. Without it, bank 0's new write clock chain read 128 ps of lead
# at SS on run 20's database, and with it 24 ps, against 30 ps predicted.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
regexp {set_wire_rc -clock\s[^\n]*-capacitance\s+(\S+)} [read $stream] -> clock_wire_cap
close $stream
set dbu [$block getDbUnitsPerMicron]
set estimated_nets {}
foreach net [$block getNets] {
  if {![string match macro_clock_* [$net getName]] || [$net getWire] ne "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set_load [expr {$clock_wire_cap * $length}] [get_nets [$net getName]]
  lappend estimated_nets [$net getName]
}
puts [clock_summary]

set cells_before_hold [llength [[ord::get_db_block] getInsts]]
set tree_flavours [clock_tree_flavours]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
puts "clock tree flavours restored after hold repair [restore_clock_tree_flavours $tree_flavours]"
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
set_thread_count $::env(THREADS)

# The hold repair above saw the new chains' own wires only by estimate, and not what their routed
# wires add to the tap nets above them (run 78: a scan link under such a net went from +10.2 to
# -11.8 ps over the reroute). Where the extracted reroute leaves hold under the margin, hold
# repair runs again and the block is routed once more.
foreach name $estimated_nets {
  set_load 0 [get_nets $name]
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPAIR_SPEF)
read_spef -corner slow $::env(REPAIR_SPEF)
read_spef -corner fast $::env(REPAIR_SPEF)
set hold_rerouted [worst_slack -min]
set second_hold_buffers 0
puts [format "hold after the reroute %.1f ps" $hold_rerouted]
if {$hold_rerouted < $::env(REPAIR_HOLD_MARGIN)} {
  set cells_before_hold [llength [[ord::get_db_block] getInsts]]
  set tree_flavours [clock_tree_flavours]
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
  puts "clock tree flavours restored after the second hold repair [restore_clock_tree_flavours $tree_flavours]"
  set second_hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}]
  incr hold_buffers $second_hold_buffers
  detailed_placement
  set hold_after [worst_slack -min]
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
}
check_placement -verbose
write_db $::env(REPAIR_DB)

set report [open $::env(REPAIR_REPORT) w]
puts $report [format "setup_wns_ps_before %.1f" $setup_before]
puts $report [format "hold_wns_ps_before %.1f" $hold_before]
puts $report [format "setup_wns_ps_repaired %.1f" $setup_after]
puts $report [format "hold_wns_ps_repaired %.1f" $hold_after]
puts $report "hold_buffers $hold_buffers"
puts $report [format "hold_wns_ps_rerouted %.1f" $hold_rerouted]
puts $report "second_hold_buffers $second_hold_buffers"
puts $report "clock_slew_buffers $clock_slew_buffers"
puts $report "port_register_moves $port_register_moves"
puts $report "useful_skew_moves $skew_moves"
puts $report "macro_chains_rehung $chains_rehung"
puts $report "router_violations $violations"
close $report
if {$violations > 0} {
  error "$violations routing violations left, see $::env(ROUTE_DRC)"
}
