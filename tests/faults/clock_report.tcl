# Deliberate test fault. The parasitics written here are damaged on purpose: the wire into the clock
# pin of one port register of clk gets 400 kOhm, so that the pin arrives far after its clock's mean,
# and the clock report must fail on it.
read_db $::env(FAULT_DB)
source checks/corner_libraries.tcl
read_corner_libraries TT
read_sdc constraints/func.sdc
source flow/clock_arrivals.tcl

set register [lindex [lsort [lindex [port_registers clk] 1]] 0]
if {$register eq ""} {
  error "no port register on clk"
}
regexp {^(.*)/([^/]+)$} $register -> instance pin_name
puts "damaged register clock pin $register"

# The parasitics name instances through their name map, with each special character escaped.
set input [open $::env(FAULT_SPEF)]
set output [open $::env(FAULT_OUT) w]
set node ""
set resistors 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*R_UNIT (\S+) (\S+)} $line -> scale unit] && ($scale != 1 || $unit ne "OHM")} {
    error "resistance unit $scale $unit, not 1 OHM"
  }
  if {$node eq "" && [regexp {^\*(\d+) (\S+)$} $line -> index name] && [string map {\\ {}} $name] eq $instance} {
    set node "*$index:$pin_name"
  }
  if {$node ne "" && [regexp {^(\d+) (\S+) (\S+) (\S+)\s*$} $line -> number from to value] && $node in [list $from $to]} {
    set line "$number $from $to 400000"
    incr resistors
  }
  puts $output $line
}
close $input
close $output
if {!$resistors} {
  error "no resistor reaches $register in $::env(FAULT_SPEF)"
}
puts "$resistors resistors into it set to 400 kOhm"
