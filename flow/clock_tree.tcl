proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# clock gates in netlist order
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# the pins that a net clocks, without the net's driver
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A gate's clock input is taken from the tree above, so a gate that feeds other gates is moved
# after them: gates are moved deepest first.
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
    if {[is_clock_gate $driver]} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}

proc place_gates_at_centroids {} {
  set ordered [lsort -integer -decreasing -index 1 \
    [lmap gate [clock_gates] {list $gate [gate_depth $gate]}]]
  foreach entry $ordered {
    set gate [lindex $entry 0]
    set sinks [net_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    lassign [centroid $sinks] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
}

# root buffer beside the clock pin, in the first row inside the core
proc add_root_buffer {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_root_$port]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net

  set core [$block getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set height [[$root getMaster] getHeight]
  set width [[$root getMaster] getWidth]
  if {$pin_x <= [$core xMin]} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  $root setLocation $x [expr {$pin_y - $height / 2}]
  $root setPlacementStatus PLACED
  return $root_net
}

# root buffers and gates
set root_buffers {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  add_root_buffer $port $::env(CTS_ROOT_BUFFER)
  lappend root_buffers [[ord::get_db_block] findInst clock_root_$port]
}
place_gates_at_centroids
if {$::env(CLOCK_GATE_CELL) ne ""} {
  foreach gate [clock_gates] {
    $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  }
}
detailed_placement

# Splits pins at the median of the longer side of their box until each part holds at most
# size pins within diameter um.
proc split_sinks {iterms size diameter} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && max($width, $height) <= $diameter * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lsort -integer -index $axis [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [split_sinks $low $size $diameter] [split_sinks $high $size $diameter]]
}

# One buffer for each group of pins, placed at the group's centroid and driven from the net.
proc drive_groups {net groups master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach iterms $groups {
    set name ${prefix}_buffer_[incr ::clock_tree_buffer_count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${prefix}_$::clock_tree_buffer_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [centroid $iterms] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![is_clock_gate [$iterm getInst]]}]
}

set ::clock_tree_buffer_count 0
set leaf_buffer $::env(CLOCK_LEAF_BUFFER)
set leaf_size $::env(CLOCK_CLUSTER_SIZE)
set leaf_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# Below a gate, its registers go in clusters, each on a leaf buffer that the gate drives, and the
# gates that it clocks hang on its own net. A gate's deepest registers are then two stages below
# it, the gate and one leaf buffer, and a gate that drives many leaves is made stronger.
foreach gate [clock_gates] {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [net_sinks $net]
  if {![llength $sinks] || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} continue
  set registers [lmap iterm $sinks {expr {[is_register_pin $iterm] ? $iterm : [continue]}}]
  set loads [expr {[llength $sinks] - [llength $registers]}]
  if {[llength $registers]} {
    incr loads [llength [drive_groups $net [split_sinks $registers $leaf_size $leaf_diameter] $leaf_buffer clock_leaf]]
  }
  if {$loads > $::env(CLOCK_GATE_LOADS)} {
    $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_STRONG_GATE_CELL)]
  }
}

# Each root net drives a trunk: a centre buffer, and trunk leaves that each take the gates and
# register clusters within CLOCK_TRUNK_DIAMETER. Ungated registers hang on leaf buffers of their own
# under the trunk leaves near them, and wait for the gated branches in balance_branches.
foreach root $root_buffers {
  set net [[$root findITerm Y] getNet]
  set sinks [net_sinks $net]
  set registers [lmap iterm $sinks {expr {[is_register_pin $iterm] ? $iterm : [continue]}}]
  if {[llength $registers]} {
    drive_groups $net [split_sinks $registers $leaf_size $leaf_diameter] $leaf_buffer clock_leaf
  }
  set groups [split_sinks [net_sinks $net] $::env(CLOCK_TRUNK_FANOUT) $::env(CLOCK_TRUNK_DIAMETER)]
  set trunk [drive_groups $net $groups $::env(CLOCK_TRUNK_BUFFER) clock_trunk]
  if {[llength $trunk] > 1} {
    set centre [drive_groups $net [list [net_sinks $net]] $::env(CLOCK_CENTRE_BUFFER) clock_centre]
  }
}
puts "clock tree buffers [set ::clock_tree_buffer_count]"
