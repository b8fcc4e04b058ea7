set_thread_count $::env(THREADS)
read_db $::env(PLACE_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_constraints $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder would put the SRAM and register file clock pins on a macro tree of their own,
# with arrivals far from their flops. A pin without a gate of its own is taken off here. A gated
# pin stays on its gate while the tree is built, so that the tree gets a tap beside the macro, and
# comes off with its gate afterwards. Both kinds are hung on the built tree below.
set block [ord::get_db_block]
set detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} continue
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq ""} {
      lappend detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] ""]
      $iterm disconnect
    } else {
      set root [[$gate findITerm CLK] getNet]
      lappend detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$root getName] [$gate getName]]
    }
  }
}

# clock trees for clk and host_clk
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement

# macro clock gates off the tree
foreach detached $detached_clock_pins {
  lassign $detached macro pin_name net_name gate
  if {$gate eq ""} continue
  [[$block findInst $gate] findITerm CLK] disconnect
  [[$block findInst $macro] findITerm $pin_name] disconnect
}

# propagated clocks, port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set clock_slew_buffers [repair_clock_pin_slew $::env(CLOCK_PIN_SLEW)]
set leaf_buffers_downsized [downsize_leaf_buffers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_LEAF_BUFFERS)]
set trunk_buffers [hasten_clock_trunks]
detailed_placement
estimate_parasitics -placement
set balance_buffers 0
foreach clock [all_clocks] {
  incr balance_buffers [balance_branches [get_full_name $clock] $::env(CLOCK_BALANCE_TOLERANCE) \
    $::env(MACRO_CLOCK_BUFFER)]
}
source $::env(FLOW_SCRIPTS)/cts_macro_clocks.tcl

# port budgets again, with the macro clock buffers on the tree
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# setup at the slow corner, then hold at the fast corner
set tree_flavours [clock_tree_flavours]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
puts "clock tree flavours restored after setup repair [restore_clock_tree_flavours $tree_flavours]"
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "clock tree flavours restored after hold repair [restore_clock_tree_flavours $tree_flavours]"

detailed_placement
source $::env(FLOW_SCRIPTS)/mirroring.tcl
puts "mirrored [mirror_cells] cells"

# Whole balance buffers leave branches up to the tolerance apart, and the chains and the hold
# buffers' moves add to it. Flavours narrow it again.
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_tuning.tcl
set spread_cells [narrow_clock_spreads $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
global_connect
check_placement -verbose

write_db $::env(CTS_DB)

# reports
estimate_parasitics -placement

sta::redirect_file_begin $::env(CTS_TIMING)
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set report [open $::env(CTS_REPORT) w]
puts $report [format "setup_wns_ps %.1f" [worst_slack -corner slow -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -corner fast -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -corner fast -min]]
puts $report [format "hold_slow_wns_ps %.1f" [worst_slack -corner slow -min]]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|delaybuf_|clock_|macro_clock_buffer_)} [$inst getName]]} {
    incr tree_buffers
  }
}
puts $report "tree_buffers $tree_buffers"
puts $report "hold_buffers $hold_buffers"
puts $report "clock_slew_buffers $clock_slew_buffers"
puts $report "leaf_buffers_downsized $leaf_buffers_downsized"
puts $report "balance_buffers $balance_buffers"
puts $report "trunk_buffers $trunk_buffers"
puts $report "spread_clock_cells_changed $spread_cells"
puts $report [clock_summary]
close $report
