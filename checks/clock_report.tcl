set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_DB)

# A session loads one kit corner only, since arrivals of several loaded corners mix.
source checks/corner_libraries.tcl
define_corners $corner
read_corner_libraries $corner

# The parasitics go in before the mode constraints, since the port budgets take the mean clock
# arrival that the timer gives when the constraints are read.
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_constraints $::env(CLOCK_SDC)

source flow/clock_arrivals.tcl

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock_report $mode $corner on $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
set errors {}

# An arrival is computed from the wires only when every clock net that reaches a pin has
# parasitics. Nets that drive nothing, such as clock buffers left without loads, do not count.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set on_clock [llength [get_property $driver clocks]]
  } else {
    set driver [get_ports -quiet $name]
    set on_clock [dict exists $clock_sources $name]
  }
  if {$driver eq "" || !$on_clock} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
  if {[llength $loads]} {
    lappend errors "clock net of $name has no parasitics for its [llength $loads] loads"
  }
}

# Like mean_clock_arrival, an arrival is midway between the pin's early and late arrival.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# register clock pins of each clock and their arrivals, macros left out
set arrivals {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set falling 0
  foreach pin [all_registers -fall_clock $name -clock_pins -edge_triggered] {
    if {![is_macro $pin]} {
      incr falling
    }
  }
  if {$falling} {
    lappend errors "$name has $falling registers on its falling edge, which this report does not measure"
  }
  dict set arrivals $name {}
  set unclocked {}
  foreach pin [all_registers -rise_clock $name -clock_pins -edge_triggered] {
    if {[is_macro $pin]} continue
    if {[catch {dict set arrivals $name [get_full_name $pin] [arrival $pin]}]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    lappend errors "[llength $unclocked] registers of $name have no clock arrival in this mode,\
      [lindex [lsort $unclocked] 0] among them"
  }
}

# Spare flops stand off the chains with their clock pin on a tie cell, so they are counted apart
# from the registers that a clock must reach.
proc is_tied_spare {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![regexp {^spare_[0-9]+_flop$} [$inst getName]] || $net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# registers and macros that a clock reaches in this mode, out of all in the block
set clocked 0
set tied 0
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[is_tied_spare $pin]} {
    incr tied
  } else {
    lappend registers $pin
  }
}
foreach pin $registers {
  if {![catch {arrival $pin}]} {
    incr clocked
  }
}
puts $report "\nclocked registers and macros: $clocked of [llength $registers]"
puts $report "spare flops with a tied clock: $tied"
if {$clocked != [llength $registers]} {
  lappend errors "[expr {[llength $registers] - $clocked}] of [llength $registers] registers and macros have no clock\
    arrival in this mode"
}

# insertion delay
puts $report "\ninsertion delay at register clock pins, ps"
puts $report [format "%-10s %9s %8s %8s %8s %8s" clock registers min mean max spread]
set means {}
dict for {name pins} $arrivals {
  if {![dict size $pins]} {
    lappend errors "$name reaches no register"
    continue
  }
  set times [lsort -real [dict values $pins]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $name $mean
  puts $report [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] [lindex $times 0] $mean \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

  # port budgets count from the SDC's mean, so it must be the mean of these same registers
  set reference [mean_clock_arrival $name]
  if {abs($reference - $mean) > 0.05} {
    lappend errors [format "%s: mean_clock_arrival gives %.2f ps, these registers %.2f ps" $name $reference $mean]
  }
}

# Port registers are bound to a share of the functional period, in shift mode too.
set bounds $::env(CLOCK_BOUNDS)
puts $report "\nport registers from their clock's mean arrival, ps"
puts $report [format "%-10s %9s %8s %8s %8s %5s  %s" clock registers mean worst bound over register]
dict for {name mean} $means {
  if {![dict exists $bounds $name]} {
    lappend errors "$name has no period in the design's clock list"
    continue
  }
  set bound [dict get $bounds $name]
  set pins [dict get $arrivals $name]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  set port_pins [lindex [port_registers $name] 1]
  foreach pin $port_pins {
    if {![dict exists $pins $pin]} continue
    incr count
    set distance [expr {[dict get $pins $pin] - $mean}]
    if {abs($distance) > $bound} {
      incr over
    }
    if {$worst_pin eq "" || abs($distance) > abs($worst)} {
      set worst $distance
      set worst_pin $pin
    }
  }
  if {!$count} {
    lappend errors "none of the [llength $port_pins] port registers of $name has a clock arrival"
    continue
  }
  puts $report [format "%-10s %9d %8.1f %+8.1f %8.2f %5d  %s" $name $count $mean $worst $bound $over $worst_pin]
}

# macro clock offset, positive when the macro clock pin leads its registers
lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
puts $report "\nmacro clock pins ahead of their registers' mean arrival, ps, planned $lead_min to $lead_max"
puts $report [format "%-48s %-10s %9s %8s %8s %8s" pin clock registers arrival mean offset]
set macro_pins [macro_clock_pins]
if {![llength $macro_pins]} {
  lappend errors "no macro clock pins"
}
foreach macro_pin $macro_pins {
  lassign $macro_pin macro pin_name
  set pin [get_pins "$macro/$pin_name"]
  set label [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend errors "$label takes [llength $clocks] clocks"
    continue
  }
  set name [get_full_name [lindex $clocks 0]]
  set pins [dict get $arrivals $name]
  set registers [macro_registers $macro $name]
  set times {}
  foreach register $registers {
    set register [get_full_name $register]
    if {[dict exists $pins $register]} {
      lappend times [dict get $pins $register]
    }
  }
  if {![llength $times]} {
    lappend errors "none of the [llength $registers] registers on the data pins of $label has a clock arrival"
    continue
  }
  if {[catch {arrival $pin} macro_arrival]} {
    lappend errors $macro_arrival
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset [expr {$mean - $macro_arrival}]
  set note ""
  if {$offset < 0} {
    set note late
  } elseif {$offset < $lead_min || $offset > $lead_max} {
    set note "outside plan"
  }
  puts $report [string trimright [format "%-48s %-10s %9d %8.1f %8.1f %8.1f  %s" $label $name [llength $times] \
    $macro_arrival $mean $offset $note]]
}

puts $report ""
foreach problem $errors {
  puts $report "error: $problem"
}
puts $report "end of report"
close $report
