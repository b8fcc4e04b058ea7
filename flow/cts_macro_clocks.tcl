# Each macro clock pin is fed from an ungated net of the built tree near the macro, through its
# own clock gate where it has one and a short chain of buffers, chosen so that the pin leads the registers that the macro talks to by MACRO_CLOCK_LEAD
# at the slow and the fast corner. The macro inputs need 50 ps of hold, and this early clock meets
# most of it without hold buffers. The chain is mostly cell delay, like the registers' own path
# through their gate and subtree, so its delay scales with the corner as theirs does. Its last
# buffer is a strong one beside the pin, since each macro clock pin loads 25 fF.
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_CLOCK_LEAD) lead_min lead_max
set lead [expr {($lead_min + $lead_max) / 2.0}]
set tolerance [expr {($lead_max - $lead_min) / 2.0}]

source $::env(FLOW_SCRIPTS)/macro_chains.tcl

set clock_roots {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_roots [[[$block findBTerm $port] getNet] getName] [get_full_name $clock]
}

# Later chains load the tree a little and move the earlier pins, so every pin is checked again
# and hung anew where it has left the window.
set chains {}
for {set pass 0} {$pass < 2} {incr pass} {
  set index 0
  foreach detached $detached_clock_pins {
    lassign $detached macro pin_name net_name gate
    set iterm [[$block findInst $macro] findITerm $pin_name]
    set chain_gate($index) $gate
    set pin [get_pins "$macro/$pin_name"]
    set registers [macro_registers $macro [dict get $clock_roots $net_name]]
    set target {}
    set error 0.0
    foreach side {max min} {
      dict set target $side [expr {[mean_arrival $registers $side] - $lead}]
      if {$pass > 0} {
        set error [expr {max($error, abs([clock_arrival $pin $side] - [dict get $target $side]))}]
      }
    }
    if {$pass > 0 && $error <= $tolerance} {
      incr index
      continue
    }
    if {$pass > 0} {
      remove_chain $index [lindex [dict get $chains $index] 1] $iterm
    }
    set chain [hang_macro_clock $index $iterm $pin [$block findNet $net_name] $target]
    dict set chains $index $chain
    lassign $chain tap length leads
    puts [format "macro clock %s/%s from %s through %d buffers, lead %.1f ps slow, %.1f ps fast, %d registers" \
      $macro $pin_name [[lindex $tap 0] getName] $length {*}$leads [llength $registers]]
    incr index
  }
}

# Tree buffers that drove only a macro clock gate, whose chain was hung elsewhere, now drive
# nothing and come out.
puts "idle clock buffers removed [remove_idle_buffers]"
