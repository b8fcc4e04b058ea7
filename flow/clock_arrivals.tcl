# Late arrivals (max) come from the slow corner and early arrivals (min) from the fast corner,
# since both corners are loaded and the timer keeps the worst of each side.
proc clock_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $side]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_of_pin {pin} {
  return [get_full_name [lindex [get_property $pin clocks] 0]]
}

# clock pins of the registers on one clock that drive or take a macro's data pins
proc macro_registers {macro clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set cell [get_cells $macro]
  set found {}
  set inputs [get_pins -of_objects $cell -filter "direction==input&&is_clock==0"]
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[dict exists $registers [get_full_name $pin]]} {
      dict set found [get_full_name $pin] 1
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      if {[dict exists $registers [get_full_name $clock_pin]]} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [get_pins [dict keys $found]]
}

# macro clock pins, as {macro pin} pairs
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# insertion delay and spread of each clock, and how far each macro clock leads its registers
proc clock_summary {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set pins [all_registers -clock $name -clock_pins -edge_triggered]
    foreach side {max min} {
      set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $side}]]
      lappend lines [format "%s_insertion_%s_ps %.1f" $name $side [mean_arrival $pins $side]]
      lappend lines [format "%s_spread_%s_ps %.1f" $name $side [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
  }
  foreach macro_pin [macro_clock_pins] {
    lassign $macro_pin macro pin_name
    set pin [get_pins "$macro/$pin_name"]
    set registers [macro_registers $macro [clock_of_pin $pin]]
    set lead {}
    foreach side {max min} {
      lappend lead [format %.1f [expr {[mean_arrival $registers $side] - [clock_arrival $pin $side]}]]
    }
    lappend lines "macro_lead_ps $macro/$pin_name [join $lead { }] registers [llength $registers]"
  }
  return [join $lines "\n"]
}
