set_thread_count $::env(THREADS)
read_db $::env(SCAN_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_constraints $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Every endpoint must be constrained except the shift-data inputs, which stay open until the
# scan stitch after this stage. The repair stage checks them once they are stitched.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set reported 0
if {$endpoint_report ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $endpoint_report -> reported]} {
  error "check_setup gave a report that was not understood\n$endpoint_report"
}
set endpoints [lmap line [lsearch -all -inline -regexp [split $endpoint_report "\n"] {^\s+\S+$}] {string trim $line}]
set others [lsearch -all -inline -not -regexp $endpoints {/SI$}]
if {[llength $endpoints] != $reported || [llength $others]} {
  error "$reported unconstrained endpoints, [llength $others] of them besides the open shift-data inputs: [lrange $others 0 9]"
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# macros still fixed inside the core, clear of each other and of the hard blockages
set block [ord::get_db_block]
set core [$block getCoreArea]
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles "a placement blockage" [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach {name other} $obstacles {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend obstacles [$inst getName] $box
}

# timing-driven placement adds buffers without supply connections
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lrange $unconnected 0 4]"
}

write_db $::env(PLACE_GLOBAL_DB)
