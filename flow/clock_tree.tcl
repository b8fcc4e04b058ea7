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
set tree_nets {}
set root_buffers {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend tree_nets [[add_root_buffer $port $::env(CTS_ROOT_BUFFER)] getName]
  lappend root_buffers [[ord::get_db_block] findInst clock_root_$port]
}
place_gates_at_centroids
if {$::env(CLOCK_GATE_CELL) ne ""} {
  foreach gate [clock_gates] {
    $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  }
}
detailed_placement

# The tree builder would move a root buffer to the middle of its sinks.
foreach root $root_buffers {
  $root setPlacementStatus FIRM
}

# A macro clock gate's own net is left unbuffered, since its chain is built after the tree.
foreach gate [clock_gates] {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [net_sinks $net]
  if {[llength $sinks] && ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    lappend tree_nets [$net getName]
  }
}

# The tree builder buffers the root nets and every gated net each on its own, and leaves the
# branches unbalanced against each other. balance_branches evens them out once clocks propagate.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [join $tree_nets " "] -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) \
  -dont_use_dummy_load -repair_clock_nets
