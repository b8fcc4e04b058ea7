# A macro with its own clock gate has the gate at the head of the chain, beside the tap, so that
# the chain itself is gated.
set chain_buffer $::env(MACRO_CLOCK_BUFFER)
set chain_driver $::env(MACRO_CLOCK_DRIVER)

proc build_chain {index tap length iterm} {
  global block
  lassign $tap net tap_x tap_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$::chain_gate($index) ne ""} {
    set gate [$block findInst $::chain_gate($index)]
    [$gate findITerm CLK] connect $net
    $gate setPlacementStatus PLACED
    $gate setLocation $tap_x $tap_y
    set net [[$gate findITerm GCLK] getNet]
  }
  for {set link 0} {$link < $length} {incr link} {
    set last [expr {$link == $length - 1}]
    set master [[ord::get_db] findMaster [expr {$last ? $::chain_driver : $::chain_buffer}]]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_${index}_$link]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_${index}_$link]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {$last ? 1.0 : double($link) / $length}]
    $buffer setLocation [expr {round($tap_x + $share * ($pin_x - $tap_x))}] \
      [expr {round($tap_y + $share * ($pin_y - $tap_y))}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}

proc remove_chain {index length iterm} {
  global block
  $iterm disconnect
  if {$::chain_gate($index) ne ""} {
    [[$block findInst $::chain_gate($index)] findITerm CLK] disconnect
  }
  for {set link 0} {$link < $length} {incr link} {
    odb::dbInst_destroy [$block findInst macro_clock_buffer_${index}_$link]
    odb::dbNet_destroy [$block findNet macro_clock_${index}_$link]
  }
}

# ungated buffered nets of one clock, with their driver's place and arrivals, leaving out the
# chains, which may be rebuilt
proc clock_taps {root} {
  set taps {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match macro_clock_buffer_* [$inst getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      set output [get_pins [$inst getName]/Y]
      lappend frontier $next
      lappend taps [list $next {*}[$inst getLocation] [clock_arrival $output max] [clock_arrival $output min]]
    }
  }
  return $taps
}

# A chain of n buffers across a distance d is taken to add n * a + d * b at each corner. Both
# factors are fitted by least squares to every chain measured so far, starting from a guess.
set chain_fit {max {30.0 0.7} min {13.0 0.3}}
set chain_samples {max {} min {}}

proc chain_delay {side length distance} {
  lassign [dict get $::chain_fit $side] per_buffer per_um
  return [expr {$length * $per_buffer + $distance * $per_um}]
}

proc learn_chain {side length distance delay} {
  dict lappend ::chain_samples $side [list $length $distance $delay]
  set samples [dict get $::chain_samples $side]
  if {[llength $samples] < 3} return
  lassign {0.0 0.0 0.0 0.0 0.0} nn nd dd ny dy
  foreach sample $samples {
    lassign $sample n d y
    set nn [expr {$nn + $n * $n}]
    set nd [expr {$nd + $n * $d}]
    set dd [expr {$dd + $d * $d}]
    set ny [expr {$ny + $n * $y}]
    set dy [expr {$dy + $d * $y}]
  }
  set determinant [expr {$nn * $dd - $nd * $nd}]
  if {abs($determinant) < 1e-6 * $nn * $dd} return
  dict set ::chain_fit $side [list [expr {($ny * $dd - $dy * $nd) / $determinant}] \
    [expr {($nn * $dy - $nd * $ny) / $determinant}]]
}

proc tap_distance {tap iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign $tap net x y
  return [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Ungated taps within a radius of a pin, or within 20 um more than the nearest tap where none is so
# near. Chosen among every tap, the table's way 1 took its gate from the root net
# beside the clock pin, 190 um from the macro, and the gate's enable kept 0.5 ps of setup.
proc nearby_taps {root iterm radius} {
  set all [clock_taps $root]
  set nearest [tcl::mathfunc::min {*}[lmap tap $all {tap_distance $tap $iterm}]]
  set radius [expr {max($radius, $nearest + 20.0)}]
  set taps {}
  foreach tap $all {
    if {[tap_distance $tap $iterm] <= $radius} {
      lappend taps $tap
    }
  }
  return $taps
}

# Delay steps of one chain buffer from the L flavour to R and to SL, as {R {max min} SL {max min}}.
# When set, a chain is judged by the error left after the best number of buffers in R or in SL,
# which the timing ECO then chooses. It is empty while the tree is built.
set flavour_steps {}

# Longest stretch of wire, in um, that one chain buffer may drive towards the pin, so that a far
# tap takes more buffers. It is empty, and no bound, while the tree is built.
set chain_segment {}

# flavour changes open to a chain of this length, as {flavour count {max min}} with the delay added
proc flavour_shifts {length} {
  set shifts {{L 0 {0.0 0.0}}}
  dict for {vt step} $::flavour_steps {
    for {set count 1} {$count <= $length} {incr count} {
      lappend shifts [list $vt $count [lmap delay $step {expr {$count * $delay}}]]
    }
  }
  return $shifts
}

# The tap and length whose predicted arrival lies nearest the target at both corners, among
# those not yet tried, as {{tap length} error {flavour count}}. A gate at the head counts as one
# more stage.
proc choose_chain {taps iterm target gated tried} {
  set choice {}
  set choice_error 1e9
  set choice_flavours {}
  foreach tap $taps {
    set distance [tap_distance $tap $iterm]
    for {set length 1} {$length <= $::env(MACRO_CLOCK_CHAIN)} {incr length} {
      if {[dict exists $tried [[lindex $tap 0] getName],$length]} continue
      if {$::chain_segment ne "" && $distance > $::chain_segment * $length} continue
      foreach shift [flavour_shifts $length] {
        lassign $shift vt count delays
        set error 0.0
        foreach side {max min} arrival [lrange $tap 3 4] delay $delays {
          set predicted [expr {$arrival + [chain_delay $side [expr {$length + $gated}] $distance] + $delay}]
          set error [expr {max($error, abs($predicted - [dict get $target $side]))}]
        }
        if {$error < $choice_error} {
          set choice [list $tap $length]
          set choice_error $error
          set choice_flavours [list $vt $count]
        }
      }
    }
  }
  return [list $choice $choice_error $choice_flavours]
}

# the first count buffers of chain index in another flavour
proc set_chain_flavour {index vt count} {
  for {set link 0} {$link < $count} {incr link} {
    set name macro_clock_buffer_${index}_$link
    replace_cell $name [regsub {_(R|L|SL)$} [[[[ord::get_db_block] findInst $name] getMaster] getName] _$vt]
  }
}

# the chain that brings one pin nearest its targets, by trials
proc hang_macro_clock {index iterm pin root target} {
  set best {}
  set tried {}
  set gated [expr {$::chain_gate($index) ne ""}]
  set taps [nearby_taps $root $iterm $::env(MACRO_CLOCK_TAP_RADIUS)]
  for {set trial 0} {$trial < $::env(MACRO_CLOCK_TRIALS)} {incr trial} {
    set choice [lindex [choose_chain $taps $iterm $target $gated $tried] 0]
    lassign $choice tap length
    dict set tried [[lindex $tap 0] getName],$length 1
    build_chain $index $tap $length $iterm
    detailed_placement
    estimate_parasitics -placement

    set error 0.0
    set leads {}
    foreach side {max min} tap_arrival [lrange $tap 3 4] {
      set arrival [clock_arrival $pin $side]
      learn_chain $side [expr {$length + $gated}] [tap_distance $tap $iterm] [expr {$arrival - $tap_arrival}]
      lappend leads [expr {[dict get $target $side] + $::lead - $arrival}]
      set error [expr {max($error, abs($arrival - [dict get $target $side]))}]
    }
    if {$best eq {} || $error < [lindex $best 1]} {
      set best [list $choice $error $leads]
    }
    if {$error <= $::tolerance} break
    remove_chain $index $length $iterm
  }

  lassign $best choice error leads
  if {$error > $::tolerance} {
    build_chain $index {*}$choice $iterm
    detailed_placement
    estimate_parasitics -placement
  }

  # Later legalization and hold buffers would move the chain off its measured place.
  if {$::chain_gate($index) ne ""} {
    [$::block findInst $::chain_gate($index)] setPlacementStatus FIRM
  }
  for {set link 0} {$link < [lindex $choice 1]} {incr link} {
    [$::block findInst macro_clock_buffer_${index}_$link] setPlacementStatus FIRM
  }
  return [list {*}$choice $leads]
}

# Buffers that drive nothing come out, up the tree until every buffer drives a load. The spare
# buffers drive nothing by design, and their dont_touch mark keeps them.
proc remove_idle_buffers {} {
  set idle_buffers 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      if {$output ne "NULL" && [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr idle_buffers
      set removed 1
    }
  }
  return $idle_buffers
}

# the chain that feeds a macro clock pin, as {index length gate}
proc chain_of {iterm} {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  if {![regexp {^macro_clock_buffer_(\d+)_(\d+)$} $driver -> index last]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not fed by a macro clock chain"
  }
  set gate ""
  set head [[[ord::get_db_block] findInst macro_clock_buffer_${index}_0] findITerm A]
  foreach other [[$head getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      set gate [[$other getInst] getName]
    }
  }
  return [list $index [expr {$last + 1}] $gate]
}
