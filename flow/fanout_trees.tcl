# Timing-driven placement buffers a wide select in a few long branches, and the fanout bound of
# the repair at global route splits each branch into a chain. Each listed select gets a tree here
# instead, with leaf buffers at the centroids of groups of loads, branch buffers over the leaves
# when one root would drive too many, and the root beside the register. The trees' cells and nets
# are marked dont_touch, so that later repair leaves them.

set tree_buffer_sizes {BUFx4 BUFx5 BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set tree_flavour L
set tree_branches 6
set tree_near 15

# buffers below a net and the loads below them
proc tree_parts {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [tree_parts [[$inst findITerm Y] getNet]] below_buffers below_loads
      lappend buffers $inst {*}$below_buffers
      lappend loads {*}$below_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

# loads moved onto the net itself and the buffers between removed
proc flatten_net {net} {
  lassign [tree_parts $net] buffers loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# Items are {x y payload}. They are halved across the longer side of their box until no group
# holds more than size, with each cut placed so that the groups come out near equal.
proc split_by_place {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [list {*}[split_by_place [lrange $sorted 0 $cut-1] $size] \
    {*}[split_by_place [lrange $sorted $cut end] $size]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# a buffer at place driving the given pins, from the net they are on
proc tree_buffer {name place pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::tree_buffer_sizes 0]_ASAP7_75t_$::tree_flavour]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [[lindex $pins 0] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return $buffer
}

# one level of buffers over the items' pins, one per group, at the groups' centroids
proc tree_level {items size name} {
  set buffers {}
  set index 0
  if {![llength $items]} {
    return {}
  }
  foreach group [split_by_place $items $size] {
    lappend buffers [tree_buffer ${name}_$index [centroid $group] [lmap item $group {lindex $item 2}]]
    incr index
  }
  return $buffers
}

proc input_items {buffers} {
  return [lmap buffer $buffers {list {*}[$buffer getLocation] [$buffer findITerm A]}]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# smallest size whose loads see a slew under the limit, the largest if none does
proc size_buffer {buffer limit} {
  set output [[$buffer findITerm Y] getNet]
  foreach size $::tree_buffer_sizes {
    replace_cell [$buffer getName] ${size}_ASAP7_75t_$::tree_flavour
    if {[worst_load_slew $output] < $limit} break
  }
  return [worst_load_slew $output]
}

# The net's buffers are already removed. The scan input and the pins in kept stay on the net.
proc build_fanout_tree {net name leaf_loads kept} {
  set register [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $iterm in $kept} continue
    lappend loads [list {*}[pin_place $iterm] $iterm]
  }

  # Loads near the register take leaves of their own on the root, so that the control logic
  # there does not wait on a branch placed among the far loads.
  lassign [$register getLocation] register_x register_y
  set reach [expr {$::tree_near * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set near {}
  set far {}
  foreach load $loads {
    lassign $load x y
    if {abs($x - $register_x) + abs($y - $register_y) < $reach} {
      lappend near $load
    } else {
      lappend far $load
    }
  }
  set near_leaves [tree_level $near $leaf_loads ${name}_near]
  set leaves [tree_level $far $leaf_loads ${name}_leaf]
  # Far leaves always hang from branches, so that the root's own net stays short. With five
  # leaves on the root, run 63's way select read 59.8 ps at the leaves' inputs even from BUFx24.
  set branches {}
  set level [input_items $leaves]
  if {[llength $leaves] > 1} {
    set branches [tree_level $level $::tree_branches ${name}_branch]
    set level [input_items $branches]
  }
  lappend level {*}[input_items $near_leaves]
  set root [tree_buffer ${name}_root [$register getLocation] [lmap item $level {lindex $item 2}]]
  return [list [llength $loads] [list {*}$near_leaves {*}$leaves] $branches $root [llength $near_leaves]]
}

# Every pin matching drivers heads a tree, and so does each inverter on it, which gives the
# select's other polarity. The inverters and the scan inputs stay on the register's net, where
# a hold buffer can take a scan input alone.
proc build_fanout_trees {drivers leaf_loads slew_limit} {
  set pins [get_pins -quiet $drivers]
  if {[llength $drivers] && ![llength $pins]} {
    error "no pins match the fanout tree drivers $drivers"
  }
  set nets {}
  set inverters {}
  set removed 0
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    incr removed [flatten_net $net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        set inverted [[$inst findITerm Y] getNet]
        incr removed [flatten_net $inverted]
        lappend nets $inverted
        lappend inverters $iterm
      }
    }
  }

  set trees {}
  set index 0
  foreach net $nets {
    lappend trees [list [$net getName] {*}[build_fanout_tree $net fanout_tree_$index $leaf_loads $inverters]]
    incr index
  }

  # A new size keeps the parasitics of the net it drives but drops those of the net it loads,
  # so each level is estimated afresh.
  set worst {}
  foreach part {2 3 4} {
    estimate_parasitics -placement
    foreach tree $trees {
      foreach buffer [lindex $tree $part] {
        dict set worst $buffer [size_buffer $buffer $slew_limit]
      }
    }
  }

  # supply pins before dont_touch, which global_connect skips
  global_connect

  set report [list "fanout trees replace $removed placement buffers"]
  foreach tree $trees {
    lassign $tree name loads leaves branches root near
    set buffers [list {*}$leaves {*}$branches $root]
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
      [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    set slew [tcl::mathfunc::max {*}[lmap buffer $buffers {dict get $worst $buffer}]]
    set line [format "fanout tree on %s: %d loads, %d leaves of which %d near, %d branches, root %s, worst slew %.1f ps" \
      $name $loads [llength $leaves] $near [llength $branches] [[$root getMaster] getName] $slew]
    if {$slew >= $slew_limit} {
      error "$line, over the limit of $slew_limit ps"
    }
    lappend report $line
  }
  return $report
}
