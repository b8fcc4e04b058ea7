set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(VIEWS_OUT)/reedling_tma.lef
read_verilog $::env(VIEWS_OUT)/reedling_tma.v
link_design reedling_tma

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster reedling_tma]
set dbu [[$db getTech] getDbUnitsPerMicron]
set errors {}

# every port of the netlist is a pin of the abstract, in the same direction
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [$mterm getIoType]
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend errors "port $name is no pin of the abstract"
  } elseif {[dict get $pins $name] ne [$bterm getIoType]} {
    lappend errors "port $name is [$bterm getIoType] and its pin [dict get $pins $name]"
  }
}

# supply pins on M9
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend errors "no $type pin $net"
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr shapes
      }
    }
  }
  if {!$shapes} {
    lappend errors "pin $net has no M9 shape"
  }
  puts "views lef $net: $shapes M9 shapes"
}

# no obstruction on M1 to M4 inside the keep-out
lassign $::env(KEEPOUT) keepout_width keepout_height fraction_x fraction_y
set x0 [expr {round($fraction_x * [$master getWidth])}]
set y0 [expr {round($fraction_y * [$master getHeight])}]
set x1 [expr {$x0 + round($keepout_width * $dbu)}]
set y1 [expr {$y0 + round($keepout_height * $dbu)}]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4}} continue
  if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    lappend errors "$layer obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] inside the keep-out"
  }
}

# Share of a region that the abstract leaves free on one layer.
proc free_share {master layer x0 y0 x1 y1} {
  set region [odb::newSetFromRect $x0 $y0 $x1 $y1]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set covered 0.0
  foreach rectangle [odb::getRectangles [odb::andSet [odb::orSets $boxes] $region]] {
    set covered [expr {$covered + [$rectangle area]}]
  }
  return [expr {1.0 - $covered / (double($x1 - $x0) * ($y1 - $y0))}]
}

# The chip reaches the monitor on M8 and M9 between the straps and down through the gaps of M5
# to M7 over the keep-out. Around the keep-out, M5 to M7 stay closed.
set width [$master getWidth]
set height [$master getHeight]
set block_area [expr {double($width) * $height}]
set keepout_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
foreach layer {M5 M6 M7 M8 M9} {
  set keepout_free [free_share $master $layer $x0 $y0 $x1 $y1]
  set block_free [free_share $master $layer 0 0 $width $height]
  if {$layer in {M5 M6 M7}} {
    puts [format "views lef %s: %.1f%% of the keep-out free" $layer [expr {100 * $keepout_free}]]
    if {$keepout_free <= 0} {
      lappend errors "$layer has no free area over the keep-out"
    }
    if {abs($block_free * $block_area - $keepout_free * $keepout_area) >= 1} {
      lappend errors "$layer is not obstructed all around the keep-out"
    }
  } else {
    puts [format "views lef %s: %.1f%% of the block free, %.1f%% of the keep-out free" $layer \
      [expr {100 * $block_free}] [expr {100 * $keepout_free}]]
    if {$block_free <= 0} {
      lappend errors "$layer has no gap between its obstructions"
    }
  }
}

puts [format "views lef: %.3f by %.3f um, %d pins for %d signal ports, %d instances linked" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [llength [$master getMTerms]] $ports [llength [$block getInsts]]]
foreach error $errors {
  puts "views lef error: $error"
}
if {[llength $errors]} {
  error "[llength $errors] faults in the abstract"
}
