set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set_thread_count $::env(THREADS)
read_db $::env(VIEWS_DB)
source $::env(FLOW_SCRIPTS)/views_libraries.tcl

# Parasitics come before the constraints, as in sign-off, since the port delays are taken from
# the mean clock arrival on the extracted tree.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source flow/read_constraints.tcl

# The model session reads the func constraints without set_driving_cell. With the driver, every
# arc from a port, the clock ports' included, carries that cell's delay, which the chip's own
# driver then adds a second time.
if {$mode eq "model"} {
  set stream [open $::env(VIEWS_SDC)]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
  if {[string first set_driving_cell $text] >= 0} {
    error "$::env(VIEWS_SDC) has a set_driving_cell that is not a line of its own"
  }
  set constraints $::env(VIEWS_OUT)/model.$corner.sdc
  set stream [open $constraints w]
  puts -nonewline $stream $text
  close $stream
  puts "views model $corner: $drivers set_driving_cell commands left out of $::env(VIEWS_SDC)"
  read_constraints $constraints

  set model $::env(VIEWS_OUT)/reedling_tma.$corner.lib
  write_timing_model -library_name reedling_tma_$corner -cell_name reedling_tma $model

  # The model writes the supply ports as data inputs. They become supply pins at the library's
  # own voltage, so that the chip's netlist can tie them to its supply nets.
  set stream [open $model]
  set text [read $stream]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    error "$model has no nom_voltage"
  }
  set supplies 0
  foreach {net type} {VDD primary_power VSS primary_ground} {
    incr supplies [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
      "pg_pin($net) {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
  }
  if {$supplies != 2} {
    error "$model: $supplies of the pins VDD and VSS found"
  }
  regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
} else {
  read_constraints $::env(VIEWS_SDC)
  write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUT)/reedling_tma.$mode.$corner.sdc
}

puts [format "views %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]
