# Late arrivals (max) come from the slow corner and early arrivals (min) from the fast corner,
# since both corners are loaded and the timer keeps the worst of each side.
proc clock_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

# A macro clock's lead is read as the clock report reads it, from one corner at a time: each
# arrival is midway between the early and the late arrival at that corner. Read as above, the late
# slow and the early fast arrival made leads about 8 ps longer at SS and 6 ps shorter at FF
# than the report's (run 23).
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 [get_full_name $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_corner_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# leads of a macro clock pin ahead of its registers' mean, at {slow fast}
proc macro_leads {pin registers} {
  return [lmap corner {slow fast} {
    expr {[mean_corner_arrival $registers $corner] - [corner_arrival $pin $corner]}
  }]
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
    set lead [lmap value [macro_leads $pin $registers] {format %.1f $value}]
    lappend lines "macro_lead_ps $macro/$pin_name [join $lead { }] registers [llength $registers]"
  }
  return [join $lines "\n"]
}

# The buffer that drives a clock pin's net, or an empty name when that is no buffer.
proc clock_buffer_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Moves register clock pins onto a copy of their clock buffer, fed from that buffer's own input and
# placed among them. The copy drives only these pins, so they arrive earlier than on the shared
# buffer and with a sharper edge. The copy is returned.
proc copy_clock_buffer {buffer iterms prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_buffer_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] ${prefix}_buffer_$index]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${prefix}_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  return $copy
}

# Register clock pins whose slew at the slow corner is over the limit sit at the far end of a
# long leaf wire, and move onto a copy of their leaf buffer. The number of copies is returned.
# Pins behind a clock gate's own output are left as they are.
proc repair_clock_pin_slew {limit} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit} continue
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
  set copies 0
  dict for {net_name iterms} $slow {
    set leaf [clock_buffer_of [lindex $iterms 0]]
    if {$leaf eq ""} continue
    copy_clock_buffer $leaf $iterms clock_slew
    incr copies
  }
  return $copies
}

# The tree builder gives every level of a gated net's tree a BUFx16f, and in run 35 the 565 such
# buffers that drive register clock pins drew 3.5 mW of the clock network's 5.0 mW at full load.
# Each of those leaf buffers takes the smallest of the given cells that keeps every pin it drives
# within the slew limit at the slow corner. Returns the buffers changed.
proc downsize_leaf_buffers {limit cells} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set name [$inst getName]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    if {![llength $loads]} continue
    set leaf 1
    foreach load $loads {
      if {![get_property $load is_register_clock]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    set original [[$inst getMaster] getName]
    foreach cell $cells {
      replace_cell $name $cell
      set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
      if {$worst <= $limit} break
      replace_cell $name $original
    }
    if {[[$inst getMaster] getName] ne $original} {
      incr changed
    }
  }
  return $changed
}

proc feeds_gate {gate} {
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The clock gates above a register, nearest first, and the branch head where its delay goes: the
# nearest gate's clock pin where that gate clocks no other gate, and otherwise the first buffer
# below the nearest gate or root buffer, or the register's own clock pin where it hangs there.
proc clock_path {iterm} {
  set gates {}
  set head [list [$iterm getInst] [[$iterm getMTerm] getName]]
  set below $head
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {![llength $gates]} {
        set head [expr {[feeds_gate $driver] ? $below : [list $driver CLK]}]
      }
      lappend gates $driver
      set below [list $driver CLK]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      if {[string match clock_root_* [$driver getName]]} {
        if {![llength $gates]} {
          set head $below
        }
        break
      }
      set below [list $driver A]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $gates $head]
}

proc delay_pin {head_inst head_pin count buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$head_inst getLocation] x y
  set load_pin [get_pins [$head_inst getName]/$head_pin]
  for {set link 0} {$link < $count} {incr link} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance
  }
}

# The tree builder buffers each gated net on its own, so branches below one gate level arrive
# well ahead of those below two, and ungated registers ahead of both. Branches are delayed from the
# top down until their registers' mean arrival is within the tolerance of the latest branch's. A
# gate that clocks other gates first takes the delay that all branches below it share, which also
# keeps its own clock, and so its enable's budget, with its registers. Every branch then takes what
# it still lacks at its head. The number of buffers is returned.
proc balance_branches {clock tolerance buffer_cell} {
  set groups {}
  set heads {}
  set gates_of {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [clock_path [sta::sta_to_db_pin $pin]] gates head
    set key [[lindex $head 0] getName]/[lindex $head 1]
    dict lappend groups $key $pin
    dict set heads $key $head
    dict set gates_of $key $gates
  }

  set target 0.0
  dict for {key pins} $groups {
    set target [expr {max($target, [mean_arrival $pins max])}]
  }

  # shared delay above each gate that clocks other gates, outermost first
  set buffer_delay 35.0
  set buffers 0
  set shared {}
  dict for {key gates} $gates_of {
    foreach gate $gates {
      if {[feeds_gate $gate]} {
        dict lappend shared [$gate getName] $key
      }
    }
  }
  dict for {gate_name keys} $shared {
    set latest 0.0
    foreach key $keys {
      set latest [expr {max($latest, [mean_arrival [dict get $groups $key] max])}]
    }
    set count [expr {int(($target - $latest) / $buffer_delay)}]
    if {$count < 1} continue
    delay_pin [[ord::get_db_block] findInst $gate_name] CLK $count $buffer_cell
    incr buffers $count
  }
  detailed_placement
  estimate_parasitics -placement

  # Each round adds the whole buffers that fit in each gap, with the delay of a buffer taken from
  # what the previous round's buffers added.
  for {set round 0} {$round < 3} {incr round} {
    set added {}
    dict for {key pins} $groups {
      lassign [dict get $heads $key] head_inst head_pin
      set arrival [mean_arrival $pins max]
      set count [expr {int(($target - $arrival + $tolerance) / $buffer_delay)}]
      if {$target - $arrival <= $tolerance || $count < 1} continue
      delay_pin $head_inst $head_pin $count $buffer_cell
      dict set added $key [list $count $arrival]
      incr buffers $count
    }
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement

    set total_delay 0.0
    set total_count 0
    dict for {key change} $added {
      lassign $change count arrival
      set total_delay [expr {$total_delay + [mean_arrival [dict get $groups $key] max] - $arrival}]
      incr total_count $count
    }
    set buffer_delay [expr {$total_delay / $total_count}]
  }
  return $buffers
}

# clock pins of the registers that take an input port or drive an output port
proc port_registers {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  set found {}
  set inputs [get_ports -quiet {desc_valid desc_data[*] export_ready scan_in[*]}]
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      if {[dict exists $registers [get_full_name $clock_pin]]} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[dict exists $registers [get_full_name $pin]]} {
      dict set found [get_full_name $pin] 1
    }
  }
  return [list [dict keys $registers] [dict keys $found]]
}

# Registers on port paths must arrive near the mean of their clock's registers. Each one later
# than the tolerance moves onto a copy of its clock buffer. Early ones are reported and left. The
# number of moves is returned.
proc repair_port_register_skew {clock tolerance} {
  lassign [port_registers $clock] all_pins port_pins
  set mean [mean_arrival [get_pins $all_pins] max]
  set moves 0
  foreach name $port_pins {
    set pin [get_pins $name]
    set offset [expr {[clock_arrival $pin max] - $mean}]
    if {$offset < -$tolerance} {
      puts [format "port register %s is early by %.1f ps" $name [expr {-$offset}]]
    }
    if {$offset <= $tolerance} continue
    set iterm [sta::sta_to_db_pin $pin]
    set buffer [clock_buffer_of $iterm]
    if {$buffer eq ""} continue
    set copy [copy_clock_buffer $buffer [list $iterm] clock_skew]
    puts [format "port register %s moves onto %s, %.1f ps late" $name [$copy getName] $offset]
    incr moves
  }
  return $moves
}

# buffers and gates of both clock trees, from the clock ports down, or the buffers above the gates
# alone where gates is 0
proc clock_tree_cells {{gates 1}} {
  set block [ord::get_db_block]
  set cells {}
  set frontier {}
  foreach clock [all_clocks] {
    lappend frontier [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output Y
      } elseif {$gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      lappend cells $inst
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend frontier $next
      }
    }
  }
  return $cells
}

# Timing repair after the tree stage may swap a tree cell's flavour. Run 69's global route stage
# gave the root buffer, the first branch buffer and the eastern second-level buffer the SL flavour
# and left the southern one in L, which brought the eastern registers 22 to 31 ps earlier and the
# western ones 11 ps, and the spread grew from 50.6 to 59.3 ps. The tree's flavours are read
# before each repair and put back after it. The tree's own passes still tune them.
proc clock_tree_flavours {} {
  return [lmap inst [clock_tree_cells] {list [$inst getName] [[$inst getMaster] getName]}]
}

proc restore_clock_tree_flavours {flavours} {
  set block [ord::get_db_block]
  set restored 0
  foreach entry $flavours {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set current [[$inst getMaster] getName]
    if {$current ne $master && [regsub {_(R|L|SL)$} $current ""] eq [regsub {_(R|L|SL)$} $master ""]} {
      replace_cell $name $master
      incr restored
    }
  }
  return $restored
}

# The buffers of each clock's trunk, from its port down to the gates and the ungated registers,
# take the SL flavour. Left in L, the route stages' timing repair gave SL to some of them and not
# to others (run 69), and with all in L run 76 read 398.1 ps of mean insertion at global route
# against the bar of 340 ps at sign-off, some 44 to 58 ps lower. Returns the buffers changed.
proc hasten_clock_trunks {} {
  set changed 0
  foreach inst [clock_tree_cells 0] {
    set master [[$inst getMaster] getName]
    if {![regexp {_SL$} $master]} {
      replace_cell [$inst getName] [regsub {_(R|L)$} $master _SL]
      incr changed
    }
  }
  return $changed
}
