set_thread_count $::env(THREADS)
read_db $::env(REPAIR_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
source $::env(FLOW_SCRIPTS)/clock_tuning.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# The select trees are dont_touch so that repair keeps their shape. Their flavours may change here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Parasitics of the routed wires, extracted in a session of their own. Every edit below keeps the
# layout, so they hold to the end. After many swaps the timer's incremental slacks were seen far
# off a fresh reading of the same database (-1696.5 ps against +6.3 ps). Each pass starts from the
# parasitics read again, and the stage reports only its starting figures and what it changed. The
# finish stage's report is the fresh reading of the result.
proc fresh_timing {} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}
fresh_timing

# The constraints come after the parasitics, as in sign-off, since the port delays are taken from
# the mean clock arrival on the extracted tree. Read before them, the port budgets hung on another
# register, and run 48's worst port hold path read +6.0 ps here against +3.1 ps in sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

proc eco_figures {stage} {
  set figures [list \
    [format "setup_wns_ps %.1f" [worst_slack -corner slow -max]] \
    [format "setup_tns_ps %.1f" [total_negative_slack -corner slow -max]] \
    [format "hold_wns_ps %.1f" [worst_slack -corner fast -min]]]
  foreach clock [all_clocks] {
    lassign [port_registers [get_full_name $clock]] all_pins port_pins
    set mean [mean_arrival [get_pins $all_pins] max]
    set worst 0.0
    foreach name $port_pins {
      set worst [expr {max($worst, [clock_arrival [get_pins $name] max] - $mean)}]
    }
    lappend figures [format "%s_port_register_late_ps %.1f" [get_full_name $clock] $worst]
  }
  lappend figures {*}[split [clock_summary] "\n"]
  return [lmap line $figures {string cat ${stage}_ $line}]
}

set figures [eco_figures before]
puts [join $figures "\n"]
set footprints [instance_footprints]

# port registers
set port_buffers 0
foreach clock [all_clocks] {
  incr port_buffers [hasten_port_registers [get_full_name $clock] $::env(PORT_SKEW_TOLERANCE)]
}

# leakage by slower flavours where slack allows
fresh_timing
set leakage_cells [recover_leakage $::env(LEAKAGE_SLACK_MARGIN) $::env(LEAKAGE_SLACK_HEADROOM)]

# the slew bound below the library's limit
set_max_transition $::env(ECO_SLEW_BOUND) [current_design]

# slew, then setup by faster flavours and earlier launch clocks, then hold by slower flavours
fresh_timing
set slew_cells [repair_slew_by_flavour $::env(ECO_HOLD_MARGIN)]
fresh_timing
set setup_cells [swap_path_flavours max $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) {L SL}]
fresh_timing
set launch_buffers [hasten_launch_clocks $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
fresh_timing
set hold_cells [swap_path_flavours min $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) {L R}]
fresh_timing
set hold_clock_buffers [settle_hold_by_clock_flavours $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]

# Clock spread after the hold pass, whose clock changes take no heed of it.
fresh_timing
set spread_cells [narrow_clock_spreads $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]

# Macro clock chains come last, since every pass above may move their registers' mean arrival.
fresh_timing
lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
set lead [expr {($lead_min + $lead_max) / 2.0}]
set macro_links 0
foreach macro_pin [macro_clock_pins] {
  lassign [tune_macro_clock_chain {*}$macro_pin $lead $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] count error
  puts [format "macro clock %s: %d links changed, %.1f ps from a %.0f ps lead" [join $macro_pin /] $count \
    $error $lead]
  incr macro_links $count
}

# pins that their chains leave outside the window, from their registers' side
set tolerance [expr {($lead_max - $lead_min) / 2.0}]
set macro_register_cells 0
foreach macro_pin [macro_clock_pins] {
  set pin [get_pins [join $macro_pin /]]
  if {[report_lead_error $pin [macro_registers [lindex $macro_pin 0] [clock_of_pin $pin]] $lead] <= $tolerance} continue
  set count [move_macro_registers {*}$macro_pin $lead $tolerance $::env(CLOCK_SPREAD_BOUND) $::env(ECO_SETUP_MARGIN) \
    $::env(ECO_HOLD_MARGIN)]
  puts [format "macro clock %s: %d register clock cells changed" [join $macro_pin /] $count]
  incr macro_register_cells $count
}

# hold paths left under the margin
fresh_timing
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN) -sort_by_slack] {
  puts [format "hold path under the margin: %s to %s, %.1f ps" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# no cell added, removed or given another layout
if {[instance_footprints] ne $footprints} {
  error "a cell changed its layout or was added or removed"
}
write_db $::env(ECO_DB)

set report [open $::env(ECO_REPORT) w]
puts $report [join $figures "\n"]
puts $report "macro_clock_links_changed $macro_links"
puts $report "macro_register_clock_cells_changed $macro_register_cells"
puts $report "port_clock_buffers_changed $port_buffers"
puts $report "spread_clock_cells_changed $spread_cells"
puts $report "leakage_cells_changed $leakage_cells"
puts $report "slew_cells_changed $slew_cells"
puts $report "setup_cells_changed $setup_cells"
puts $report "launch_clock_buffers_changed $launch_buffers"
puts $report "hold_cells_changed $hold_cells"
puts $report "hold_clock_buffers_changed $hold_clock_buffers"
close $report
