# The same cell in another threshold flavour. The flavours share one layout, so a swap on the
# routed database changes no wire and leaves the extracted parasitics valid.
proc flavour_of {master vt} {
  return [regsub {_(R|L|SL)$} $master _$vt]
}

proc master_of {name} {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# the buffers that drive a pin's clock, from the pin up to the first cell that is no buffer
proc clock_buffers_above {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# How far a macro clock pin lies from its planned lead, at the worse corner, on the late slow and
# early fast arrivals. The hold pass below guards the leads so, since each of its trials moves
# registers and a reading per corner would take the registers' arrivals afresh each time.
proc lead_error {pin registers lead} {
  set error 0.0
  foreach side {max min} {
    set offset [expr {[mean_arrival $registers $side] - [clock_arrival $pin $side]}]
    set error [expr {max($error, abs($offset - $lead))}]
  }
  return $error
}

# how far a macro clock pin lies from its planned lead, at the worse corner, read per corner
# against its registers' mean arrivals {slow fast}
proc window_error {pin means lead} {
  set error 0.0
  foreach corner {slow fast} mean $means {
    set error [expr {max($error, abs($mean - [corner_arrival $pin $corner] - $lead))}]
  }
  return $error
}

# The buffer or gate that drives a clock net, and its clock input, or an empty list where the
# driver is another cell or kept as it is.
proc clock_cell_driving {net} {
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch]} break
    if {[string match BUF* $master]} {
      return [list $driver A]
    } elseif {[string match ICG* $master]} {
      return [list $driver CLK]
    }
  }
  return {}
}

# The clock cells that serve only one pin, from the pin up to the first cell whose output also
# drives another load: the chain's buffers, the macro's own gate, and any tree buffer left with
# that gate as its only load. A change to any of them moves the pin and no register.
proc exclusive_clock_cells {iterm} {
  return [clock_cells_above $iterm 1000 1]
}

# The clock cells that serve only one macro clock pin take the combination of flavours that brings
# the pin nearest its planned lead at both corners, while the worst setup and hold slack stay at
# their margins or no worse than before. Every combination of up to six cells is tried, since a
# sweep cell by cell stops where no single step helps, and one step moves a pin about twice as far
# at SS as at FF. A chain of two cells can still leave a pin outside. Run 44's way 1 reads 35.8 ps
# ahead at SS and 18.6 ps at FF, and none of its nine combinations fits. The chain's buffers alone
# could leave a pin outside with every buffer at the end of its range (run 37's bank 1 write
# clock, 18.7 ps ahead at FF with its one buffer in SLVT). Returns the cells changed and the error
# left.
proc tune_macro_clock_chain {macro pin_name lead setup_margin hold_margin} {
  set iterm [[[ord::get_db_block] findInst $macro] findITerm $pin_name]
  set pin [get_pins $macro/$pin_name]
  set registers [macro_registers $macro [clock_of_pin $pin]]
  set chain [lrange [exclusive_clock_cells $iterm] 0 5]
  set original [lmap name $chain {master_of $name}]

  # the chain moves only the pin, so its registers' means are read once
  set means [lmap corner {slow fast} {mean_corner_arrival $registers $corner}]
  set setup_floor [expr {min([worst_slack -max], $setup_margin)}]
  set hold_floor [expr {min([worst_slack -min], $hold_margin)}]

  # Combinations are counted in base three, one digit a cell, and the slacks are read only for a
  # combination nearer the lead than the best so far.
  set best $original
  set best_error [window_error $pin $means $lead]
  set combinations [expr {3 ** [llength $chain]}]
  for {set number 0} {$number < $combinations} {incr number} {
    set rest $number
    set masters {}
    foreach name $chain master $original {
      lappend masters [flavour_of $master [lindex {R L SL} [expr {$rest % 3}]]]
      set rest [expr {$rest / 3}]
      if {[master_of $name] ne [lindex $masters end]} {
        replace_cell $name [lindex $masters end]
      }
    }
    set error [window_error $pin $means $lead]
    if {$error < $best_error - 0.05 && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
      set best $masters
      set best_error $error
    }
  }
  foreach name $chain master $best {
    replace_cell $name $master
  }

  set changed 0
  foreach name $chain master $original {
    if {[master_of $name] ne $master} {
      incr changed
    }
  }
  return [list $changed [window_error $pin $means $lead]]
}

# Port registers later than the tolerance behind their clock's mean get faster flavours on the
# leaf buffer above them and on its driver, while each change brings the register nearer the
# mean. Their neighbours on the same buffers arrive earlier too. Returns the buffers changed.
proc hasten_port_registers {clock tolerance} {
  lassign [port_registers $clock] all_pins port_pins
  set registers [get_pins $all_pins]
  set changed 0
  foreach name $port_pins {
    set pin [get_pins $name]
    set offset [expr {[clock_arrival $pin max] - [mean_arrival $registers max]}]
    if {$offset <= $tolerance} continue
    foreach buffer [lrange [clock_buffers_above [sta::sta_to_db_pin $pin]] 0 1] {
      foreach vt {L SL} {
        set current [master_of $buffer]
        replace_cell $buffer [flavour_of $current $vt]
        set faster [expr {[clock_arrival $pin max] - [mean_arrival $registers max]}]
        if {$faster < $offset} {
          set offset $faster
          incr changed
        } else {
          replace_cell $buffer $current
        }
      }
      if {$offset <= $tolerance} break
    }
    puts [format "port register %s ends %.1f ps after the mean of %s" $name $offset $clock]
  }
  return $changed
}

proc is_register {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc output_slack {cell side} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [expr {min($slack, [get_property $pin slack_$side])}]
  }
  return $slack
}

# the combinational cells of a path, from its endpoint backwards, as pairs of database name and
# timing object
proc path_cells {path_end} {
  set cells {}
  foreach point [lreverse [get_property $path_end points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [is_register $cell]} continue
    dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
  return $cells
}

# Each endpoint under the margin of one side gets other flavours, in the given order, on the
# cells of its worst path, from the endpoint backwards. A change stays where it improves the
# endpoint and leaves the other side's slack through the cell above that side's margin. Returns
# the cells changed.
proc swap_path_flavours {side margin other_margin flavours} {
  set other [dict get {max min min max} $side]
  set corner [dict get {max slow min fast} $side]

  # Path ends do not outlive a change to the netlist, so the paths are listed first.
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend paths [list [get_property $path_end endpoint] [path_cells $path_end]]
  }

  set changed 0
  foreach path $paths {
    lassign $path endpoint cells
    dict for {name cell} $cells {
      set slack [get_property $endpoint slack_$side]
      if {$slack >= $margin} break
      foreach vt $flavours {
        set current [master_of $name]
        if {[flavour_of $current $vt] eq $current} continue
        replace_cell $cell [flavour_of $current $vt]
        if {[get_property $endpoint slack_$side] > $slack && [output_slack $cell $other] >= $other_margin} {
          set slack [get_property $endpoint slack_$side]
          incr changed
        } else {
          replace_cell $cell $current
        }
      }
    }
  }
  return $changed
}

# Pins over their slew limit get a faster flavour on the cell that drives them, the stronger
# drive of the same layout. A register keeps the change only where its hold slack stays above
# the margin. Returns the cells changed.
proc repair_slew_by_flavour {hold_margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [[sta::sta_to_db_inst $cell] getName] [list $cell [get_nets -of_objects $pin]]
    }
  }
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry cell net
    set pins [get_pins -of_objects $net]
    set original [master_of $name]
    set best $original
    set best_slew [worst_pin_slew $pins]
    foreach vt {L SL} {
      set trial [flavour_of $original $vt]
      if {$trial eq $original} continue
      replace_cell $cell $trial
      if {[worst_pin_slew $pins] < $best_slew && [output_slack $cell min] >= $hold_margin} {
        set best $trial
        set best_slew [worst_pin_slew $pins]
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      incr changed
    }
  }
  return $changed
}

proc worst_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Setup endpoints still under the margin may gain from an earlier clock at their launching
# register. Its leaf buffer and that buffer's driver take faster flavours where the endpoint
# improves, the register's own inputs keep the setup margin and no hold slack in the design
# falls below the hold margin. Returns the buffers changed.
proc hasten_launch_clocks {margin hold_margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set launch [get_cells -quiet -of_objects $start]
    if {$launch eq "" || ![is_register $launch]} continue
    set clock_pin [get_pins -quiet -of_objects $launch -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} continue
    lappend paths [list [get_property $path_end endpoint] $launch $clock_pin]
  }

  set changed 0
  foreach path $paths {
    lassign $path endpoint launch clock_pin
    set inputs [get_pins -of_objects $launch -filter "direction==input&&is_clock==0"]
    foreach buffer [lrange [clock_buffers_above [sta::sta_to_db_pin $clock_pin]] 0 1] {
      foreach vt {L SL} {
        set slack [get_property $endpoint slack_max]
        if {$slack >= $margin} break
        set current [master_of $buffer]
        if {[flavour_of $current $vt] eq $current} continue
        set hold [worst_slack -min]
        replace_cell $buffer [flavour_of $current $vt]
        set input_slack 1e9
        foreach pin $inputs {
          set input_slack [expr {min($input_slack, [get_property $pin slack_max])}]
        }
        set hold_after [worst_slack -min]
        if {[get_property $endpoint slack_max] > $slack && $input_slack >= $margin
            && ($hold_after >= $hold_margin || $hold_after >= $hold)} {
          incr changed
        } else {
          replace_cell $buffer $current
        }
      }
    }
  }
  return $changed
}

# Hold endpoints still under the margin whose worst path has no cell to slow, a register or a port
# feeding a register, may gain from a later launch clock or an earlier capture clock. A path into
# a macro changes only its launch clock, since the macro's chain is set by the chain pass, and a
# path from a port only its capture clock. Up to three buffers above the launching register take
# the R flavour, and up to three above the capturing register faster flavours, where the endpoint
# improves, the design's worst hold slack does not fall, its worst setup slack stays above the
# setup margin or does not fall, and no macro clock's lead leaves its window. Returns the buffers
# changed.
proc settle_hold_by_clock_flavours {margin setup_margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set pins {}
    foreach end {startpoint endpoint} {
      set point [get_property $path_end $end]
      if {[$point is_top_level_port]} {
        if {$end eq "endpoint"} break
        lappend pins ""
        continue
      }
      set cell [get_cells -quiet -of_objects $point]
      if {$cell eq "" || ![is_register $cell]} break
      if {$end eq "endpoint" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend pins ""
        break
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
      if {[llength $clock_pin] != 1} break
      lappend pins $clock_pin
    }
    if {[llength $pins] == 2 && [join $pins ""] ne ""} {
      lappend paths [list [get_property $path_end endpoint] {*}$pins]
    }
  }

  # Registers that talk to a macro set its clock's lead, which must not leave the window. A pin
  # already outside it may move by half a picosecond, since the macro clock pass that follows sets
  # its chain again. Without that allowance the pass kept run 43's worst hold path, a scan link, at
  # +4.3 ps, where a slower launch leaf buffer gave +7.6 ps at no cost in setup.
  lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
  set lead [expr {($lead_min + $lead_max) / 2.0}]
  set tolerance [expr {($lead_max - $lead_min) / 2.0}]
  set macros [macro_pin_registers]

  set changed 0
  foreach path $paths {
    lassign $path endpoint launch_pin capture_pin
    set trials {}
    if {$launch_pin ne ""} {
      foreach buffer [lrange [clock_buffers_above [sta::sta_to_db_pin $launch_pin]] 0 2] {
        lappend trials $buffer R
      }
    }
    if {$capture_pin ne ""} {
      foreach buffer [lrange [clock_buffers_above [sta::sta_to_db_pin $capture_pin]] 0 2] {
        lappend trials $buffer L $buffer SL
      }
    }
    foreach {buffer vt} $trials {
      set slack [get_property $endpoint slack_min]
      if {$slack >= $margin} break
      set current [master_of $buffer]
      if {[flavour_of $current $vt] eq $current} continue
      set setup [worst_slack -max]
      set hold [worst_slack -min]
      set errors [dict map {name entry} $macros {lead_error {*}$entry $lead}]
      replace_cell $buffer [flavour_of $current $vt]
      set setup_after [worst_slack -max]
      if {[get_property $endpoint slack_min] > $slack && [worst_slack -min] >= $hold
          && [leads_kept $macros $errors $lead $tolerance]
          && ($setup_after >= $setup_margin || $setup_after >= $setup)} {
        incr changed
      } else {
        replace_cell $buffer $current
      }
    }
  }
  return $changed
}

# Leakage at SS is mostly the L and SL cells'. Each logic cell whose setup slack is at least the
# headroom over the margin takes the R flavour, and keeps it where its slack stays above the
# margin. Clock tree cells keep their flavour, since a slower one moves the clock. Returns the
# cells changed.
proc recover_leakage {margin headroom} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set current [[$inst getMaster] getName]
    if {![regexp {_(L|SL)$} $current] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {^(clkbuf_|delaybuf_|clock_|macro_clock_buffer_)} [$inst getName]]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq "" || [is_register $cell]} continue
    set slack [output_slack $cell max]
    if {$slack > 1e6 || $slack < $margin + $headroom} continue
    replace_cell $cell [flavour_of $current R]
    if {[output_slack $cell max] < $margin} {
      replace_cell $cell $current
    } else {
      incr changed
    }
  }
  return $changed
}

# Every instance's cell without its flavour, which must not change in this stage.
proc instance_footprints {} {
  set footprints {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set footprints [$inst getName] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
  }
  return $footprints
}

# the clock cells above a pin, nearest first, through buffers and gates, at most count, and only
# while each drives nothing else where exclusive is set
proc clock_cells_above {iterm count {exclusive 0}} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $cells] < $count
      && (!$exclusive || ([llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]))} {
    set cell [clock_cell_driving $net]
    if {![llength $cell]} break
    lassign $cell driver input
    lappend cells [$driver getName]
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

# clock pins of one clock's registers, macros left out
proc clock_registers {clock} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc arrival_spread {registers} {
  set arrivals [lsort -real [lmap pin $registers {clock_arrival $pin max}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# every macro clock pin with its registers, by name
proc macro_pin_registers {} {
  set macros {}
  foreach macro_pin [macro_clock_pins] {
    lassign $macro_pin macro pin_name
    set pin [get_pins $macro/$pin_name]
    dict set macros $macro/$pin_name [list $pin [macro_registers $macro [clock_of_pin $pin]]]
  }
  return $macros
}

# Whether every macro clock pin keeps its lead after a change, against its error before: a pin
# inside the window stays inside, and one outside moves at most half a picosecond further out.
proc leads_kept {macros errors lead tolerance} {
  dict for {name entry} $macros {
    set before [dict get $errors $name]
    set limit [expr {$before <= $tolerance ? $tolerance : $before + 0.5}]
    if {[lead_error {*}$entry $lead] > $limit} {
      return 0
    }
  }
  return 1
}

# how far a macro clock pin lies from its planned lead at the worse corner, as the clock report
# reads it
proc report_lead_error {pin registers lead} {
  return [tcl::mathfunc::max {*}[lmap offset [macro_leads $pin $registers] {expr {abs($offset - $lead)}}]]
}

# Faster and slower flavours of a cell, in the order tried.
set faster_flavours {R {L SL} L {SL}}
set slower_flavours {SL {L R} L {R}}

# The spread of one clock's register arrivals at the slow corner comes down to the bound by other
# flavours on the clock cells above its extreme registers, faster above the latest register, then
# slower above the earliest once the latest can move no further. Up to three cells above each
# register are tried, leaf buffer first. A change stays where the register moves towards the rest,
# the spread does not grow, every macro clock pin keeps its lead, and the worst setup and hold
# slack stay at their margins or no worse than before. The tree builder balances branches in whole
# buffers of about 35 ps, and run 69's branches ended 56 ps apart after routing. Returns the cells
# changed and the spread left.
proc narrow_clock_spread {clock bound setup_margin hold_margin} {
  set registers [clock_registers $clock]
  set macros [macro_pin_registers]
  lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
  set lead [expr {($lead_min + $lead_max) / 2.0}]
  set tolerance [expr {($lead_max - $lead_min) / 2.0}]
  set setup_floor [expr {min([worst_slack -max], $setup_margin)}]
  set hold_floor [expr {min([worst_slack -min], $hold_margin)}]
  set stuck {}
  set changed 0
  while {1} {
    set arrivals [lsort -real -index 1 [lmap pin $registers {list $pin [clock_arrival $pin max]}]]
    set spread [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
    if {$spread <= $bound} break

    # the extreme register to move, late side first
    set late [lindex $arrivals end 0]
    set early [lindex $arrivals 0 0]
    if {![dict exists $stuck [get_full_name $late]]} {
      set pin $late
      set flavours $::faster_flavours
    } elseif {![dict exists $stuck [get_full_name $early]]} {
      set pin $early
      set flavours $::slower_flavours
    } else {
      break
    }
    set before [clock_arrival $pin max]
    set errors [dict map {name entry} $macros {lead_error {*}$entry $lead}]

    set moved 0
    foreach name [clock_cells_above [sta::sta_to_db_pin $pin] 3] {
      set current [master_of $name]
      regexp {_(R|L|SL)$} $current -> vt
      if {![dict exists $flavours $vt]} continue
      foreach next [dict get $flavours $vt] {
        replace_cell $name [flavour_of $current $next]
        set gain [expr {$pin eq $late ? $before - [clock_arrival $pin max] : [clock_arrival $pin max] - $before}]
        if {$gain >= 0.5 && [arrival_spread $registers] <= $spread && [leads_kept $macros $errors $lead $tolerance]
            && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
          set moved 1
          incr changed
          break
        }
        replace_cell $name $current
      }
      if {$moved} break
    }
    if {!$moved} {
      dict set stuck [get_full_name $pin] 1
    }
  }
  return [list $changed $spread]
}

# A macro clock pin that its chain leaves outside the window is brought in from its registers'
# side. The leaf buffers above those registers, those that drive most of them first, take faster
# flavours where the pin leads by too much and slower ones where it leads too little. A change
# stays where the pin comes nearer its lead, the other pins keep theirs, the clock's spread stays
# within the bound or no wider, and the worst setup and hold slack stay at their margins or no worse
# than before. Run 69's bank 1 write clock read 46.5 ps ahead at SS with every cell of its chain
# already in the slowest flavour. Returns the cells changed.
proc move_macro_registers {macro pin_name lead tolerance bound setup_margin hold_margin} {
  set pin [get_pins $macro/$pin_name]
  set clock [clock_of_pin $pin]
  set registers [macro_registers $macro $clock]
  set all_registers [clock_registers $clock]
  set macros [macro_pin_registers]
  set setup_floor [expr {min([worst_slack -max], $setup_margin)}]
  set hold_floor [expr {min([worst_slack -min], $hold_margin)}]

  set leads [macro_leads $pin $registers]
  set flavours [expr {[tcl::mathop::+ {*}$leads] / 2.0 > $lead ? $::faster_flavours : $::slower_flavours}]
  set leaves {}
  foreach register $registers {
    set leaf [lindex [clock_cells_above [sta::sta_to_db_pin $register] 1] 0]
    if {$leaf ne ""} {
      dict incr leaves $leaf
    }
  }
  set leaves [lsort -integer -decreasing -stride 2 -index 1 $leaves]

  set changed 0
  foreach {name count} $leaves {
    if {[report_lead_error $pin $registers $lead] <= $tolerance - 2.0} break
    set error [lead_error $pin $registers $lead]
    set errors [dict map {other entry} $macros {lead_error {*}$entry $lead}]
    set spread [arrival_spread $all_registers]
    set current [master_of $name]
    regexp {_(R|L|SL)$} $current -> vt
    if {![dict exists $flavours $vt]} continue
    foreach next [dict get $flavours $vt] {
      replace_cell $name [flavour_of $current $next]
      dict set errors $macro/$pin_name 1e9
      if {[lead_error $pin $registers $lead] < $error - 0.3 && [leads_kept $macros $errors $lead $tolerance]
          && [arrival_spread $all_registers] <= max($bound, $spread)
          && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
        incr changed
        break
      }
      replace_cell $name $current
    }
  }
  return $changed
}

# narrow_clock_spread on every clock, each clock's result printed, the cells changed returned
proc narrow_clock_spreads {setup_margin hold_margin} {
  set changed 0
  foreach clock [all_clocks] {
    lassign [narrow_clock_spread [get_full_name $clock] $::env(CLOCK_SPREAD_BOUND) $setup_margin $hold_margin] \
      count spread
    puts [format "clock %s: %d cells changed, spread %.1f ps" [get_full_name $clock] $count $spread]
    incr changed $count
  }
  return $changed
}
