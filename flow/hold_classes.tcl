set report_file $::env(HOLD_REPORT)
set stages [list \
  $::env(CTS_DB) "tree stage" \
  $::env(GROUTE_DB) "global route" \
  $::env(ROUTE_DB) "detailed route" \
  $::env(REPAIR_DB) "route repair" \
  $::env(ECO_DB) "timing ECO"]
set stage_reports [list "tree stage" $::env(CTS_REPORT) "route repair" $::env(REPAIR_REPORT)]
foreach file [list $::env(FINAL_DB) $::env(FINAL_SPEF) {*}[dict keys $stages] {*}[dict values $stage_reports]] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
set started [clock seconds]

# The hold repair of repair_timing names each buffer it inserts hold<N> from one counter for the whole design,
# so a name found in a stage's database was there when that stage wrote it.
set hold_pattern {^hold[0-9]+$}
proc hold_buffer_masters {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $::hold_pattern [$inst getName]]} {
      dict set found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

# hold buffers of each stage database
set stage_masters {}
dict for {file stage} $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  dict set stage_masters $stage [hold_buffer_masters [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
}

# The tree stage and route repair report how many cells their hold repair added, and a stage
# database that is not its stage's shows here.
set previous {}
dict for {stage masters} $stage_masters {
  set new_names [llength [lmap name [dict keys $masters] {
    if {[dict exists $previous $name]} continue
    set name
  }]]
  dict set new_counts $stage $new_names
  set previous $masters
}
dict for {stage file} $stage_reports {
  set stream [open $file]
  set found [regexp -line {^hold_buffers (\d+)$} [read $stream] -> reported]
  close $stream
  if {!$found} {
    error "$file has no hold_buffers line"
  }
  if {$reported != [dict get $new_counts $stage]} {
    error "$file reports $reported hold buffers, its database adds [dict get $new_counts $stage]"
  }
}

# the final database at the fast corner, on its extracted parasitics
read_db $::env(FINAL_DB)
source checks/corner_libraries.tcl
define_corners fast
read_corner_libraries FF
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
suppress_message STA 1010

# The estimator is set up by one placement estimate, which the SPEF then replaces everywhere, so
# that it can estimate single nets later.
estimate_parasitics -placement
read_spef $::env(FINAL_SPEF)
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no annotation count in: $text"
  }
  return $count
}
set unannotated [unannotated_drivers]
set final_masters [hold_buffer_masters $block]

# The stage that added a buffer is the first whose database holds its name. A name that a later
# stage lost and the final database has again would be another buffer under an old name.
set hold_stages {"tree stage" "global route" "route repair"}
set problems {}
set added {}
set resized 0
dict for {name master} $final_masters {
  set present [lmap stage [dict values $stages] {dict exists [dict get $stage_masters $stage] $name}]
  set first [lsearch $present 1]
  if {$first < 0} {
    lappend problems "$name is in no stage database"
    continue
  }
  if {[lsearch -start $first $present 0] >= 0} {
    lappend problems "$name leaves a stage database after [lindex $stages [expr {2 * $first + 1}]] and comes back"
    continue
  }
  set stage [lindex $stages [expr {2 * $first + 1}]]
  if {$stage ni $hold_stages} {
    lappend problems "$name first appears at the $stage, which runs no hold repair"
    continue
  }
  dict set added $name $stage
  if {[dict get $stage_masters $stage $name] ne $master} {
    incr resized
  }
}
if {[llength $problems]} {
  error "[llength $problems] hold buffers without a stage:\n[join [lrange $problems 0 19] \n]"
}

proc time_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc cell_name {pin} {
  return [get_property [sta::Pin_instance $pin] ref_name]
}

proc is_macro {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster] isBlock]
}

proc is_buffer {pin} {
  set cell [get_lib_cells -quiet -of_objects [sta::Pin_instance $pin]]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# early arrival of the rising clock at a sink, as the launch of a hold check sees it
proc launch_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $early
}

# The clock branch of a sink is the net on its clock pin and the nearest clock gate above it,
# read from the clock path's pins, which run from the sink back to the clock's port.
proc clock_branch {clock_pins} {
  set gate ""
  foreach pin [lrange $clock_pins 1 end] {
    if {![sta::Pin_is_top_level_port $pin] && [string match ICG* [cell_name $pin]]} {
      set gate [get_full_name [sta::Pin_instance $pin]]
      break
    }
  }
  return [list [get_full_name [sta::Pin_net [lindex $clock_pins 0]]] $gate]
}

# worst hold path through each buffer, on the final database
set paths {}
set buffer_path {}
foreach name [lsort -dictionary [dict keys $added]] {
  set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  if {$path_end eq "" || [sta::PathEnd_is_unconstrained $path_end]} {
    lappend problems "$name is on no constrained hold path"
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set pins [lreverse [sta::Path_pins [sta::PathEnd_path $path_end]]]
  set start_index [lsearch -exact $pins $start]
  set end_index [lsearch -exact $pins $end]

  # the launching register's clock pin comes just before its output on the path
  set launch_pin ""
  set launch_clock_pins {}
  if {![sta::Pin_is_top_level_port $start] && $start_index > 0} {
    set launch_pin [lindex $pins [expr {$start_index - 1}]]
    set launch_clock_pins [lreverse [lrange $pins 0 [expr {$start_index - 1}]]]
  }
  set key [list [get_full_name $start] [get_full_name $end]]
  dict set buffer_path $name $key
  if {[dict exists $paths $key]} continue

  # Path ends do not outlive another search, so all is read from this one before the launch arrival.
  set between [lrange $pins [expr {$start_index + 1}] [expr {$end_index - 1}]]
  set only_buffers 1
  foreach pin $between {
    if {![is_buffer $pin]} {
      set only_buffers 0
    }
  }
  set target_path [sta::PathEnd_target_clk_path $path_end]
  set capture_clock_pins [expr {$target_path eq "NULL" ? {} : [sta::Path_pins $target_path]}]
  set path [dict create start $start end $end launch_pin $launch_pin \
    start_clock [get_full_name [get_property $path_end startpoint_clock]] \
    end_clock [get_full_name [get_property $path_end endpoint_clock]] \
    slack [get_property $path_end slack] only_buffers $only_buffers \
    launch [time_ps [sta::Path_arrival [sta::Path_start_path [sta::PathEnd_path $path_end]]]] \
    capture [time_ps [sta::PathEnd_target_clk_delay $path_end]] \
    launch_branch [expr {$launch_pin eq "" ? {} : [clock_branch $launch_clock_pins]}] \
    capture_branch [expr {[llength $capture_clock_pins] ? [clock_branch $capture_clock_pins] : {}}]]
  if {$launch_pin ne ""} {
    dict set path launch [launch_arrival $launch_pin]
  }
  dict set paths $key $path
}

proc branch_relation {launch_branch capture_branch} {
  lassign $launch_branch launch_net launch_gate
  lassign $capture_branch capture_net capture_gate
  if {$launch_net eq $capture_net || ($launch_gate ne "" && $launch_gate eq $capture_gate)} {
    return leaf
  }
  if {($launch_gate eq "") != ($capture_gate eq "")} {
    return ungated_gated
  }
  if {$launch_gate ne ""} {
    return gate_gate
  }
  return cluster_cluster
}

# Ports come first, then macro capture pins and scan shift, so that the branch classes hold
# register to register paths of one clock only.
proc path_class {path} {
  dict with path {
    if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
      return port
    }
    if {[is_macro $end]} {
      return macro
    }
    if {[is_macro $start] || $start_clock ne $end_clock || ![llength $launch_branch] || ![llength $capture_branch]} {
      return ""
    }
    if {[sta::Pin_port_name $end] eq "SI" && $only_buffers} {
      return shift
    }
    return [branch_relation $launch_branch $capture_branch]
  }
}

dict for {key path} $paths {
  dict set paths $key class [path_class $path]
}
dict for {name key} $buffer_path {
  if {[dict get $paths $key class] eq ""} {
    lappend problems "$name: no class for the path $key"
  }
}
if {[llength $problems]} {
  error "[llength $problems] hold buffers unclassified:\n[join [lrange $problems 0 19] \n]"
}

# buffers that drive only scan-in pins, directly and at the end of their chain
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $::hold_pattern [$inst getName]]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  return $loads
}
set scan_direct 0
set scan_chain 0
dict for {name stage} $added {
  set net [[[$block findInst $name] findITerm Y] getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend direct [[$iterm getMTerm] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend direct port
  }
  if {[llength $direct] && [lsort -unique $direct] eq "SI"} {
    incr scan_direct
  }
  set loads [chain_loads $net]
  if {[llength $loads] && [lsort -unique $loads] eq "SI"} {
    incr scan_chain
  }
}

# Every hold buffer is bypassed: each group of nets that hold buffers join becomes one new net,
# and the buffers and old nets are deleted. The new nets get placement estimates and every other
# net, the clock nets among them, keeps its extracted parasitics.
set joined {}
set roots {}
dict for {name stage} $added {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  dict lappend joined [$in_net getName] [[$inst findITerm Y] getNet]
  set driver_hold 0
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $hold_pattern [[$iterm getInst] getName]]} {
      set driver_hold 1
    }
  }
  if {!$driver_hold} {
    dict set roots [$in_net getName] $in_net
  }
}
set bypass_nets 0
set deleted_nets 0
dict for {root_name root} $roots {
  set group [list $root]
  for {set index 0} {$index < [llength $group]} {incr index} {
    set name [[lindex $group $index] getName]
    if {[dict exists $joined $name]} {
      lappend group {*}[dict get $joined $name]
    }
  }
  set bypass [odb::dbNet_create $block hold_bypass_$bypass_nets]
  incr bypass_nets
  $bypass setSigType [$root getSigType]
  foreach net $group {
    foreach iterm [$net getITerms] {
      if {[regexp $hold_pattern [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $bypass
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $bypass
    }
  }
  foreach net $group {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  foreach net $group {
    odb::dbNet_destroy $net
    incr deleted_nets
  }
}
set left [dict size [hold_buffer_masters $block]]
if {$left} {
  error "$left hold buffers left after the bypass"
}

for {set index 0} {$index < $bypass_nets} {incr index} {
  est::estimate_parasitic_net [get_nets hold_bypass_$index]
}
if {[unannotated_drivers] != $unannotated} {
  error "[unannotated_drivers] drivers without parasitics after the bypass, $unannotated before"
}

# the same paths without hold buffers
set clock_mismatch 0
dict for {key path} $paths {
  dict with path {
    set from [expr {$launch_pin eq "" ? $start : $launch_pin}]
    set path_end [lindex [find_timing_paths -from $from -to $end -path_delay min -group_path_count 1] 0]
    if {$path_end eq "" || [sta::PathEnd_is_unconstrained $path_end]} {
      error "no hold path from [get_full_name $from] to [get_full_name $end] without hold buffers"
    }
    dict set paths $key bare_slack [get_property $path_end slack]
    set bare_capture [time_ps [sta::PathEnd_target_clk_delay $path_end]]
    if {abs($bare_capture - $capture) > 0.01} {
      incr clock_mismatch
    }
  }
}
if {$clock_mismatch} {
  error "$clock_mismatch capture clock arrivals moved when the hold buffers were bypassed"
}

# table
proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $values $middle] \
    : ([lindex $values $middle] + [lindex $values [expr {$middle - 1}]]) / 2.0}]
  return [format "%.1f / %.1f / %.1f" [lindex $values 0] $median [lindex $values end]]
}

set class_names {
  shift "Scan shift"
  leaf "One leaf branch"
  ungated_gated "Ungated against gated"
  gate_gate "Gate against gate"
  cluster_cluster "Cluster against cluster"
  macro "Into a macro"
  port "From or to a port"
}
set shift_relations [dict create leaf 0 ungated_gated 0 gate_gate 0 cluster_cluster 0]
dict for {name key} $buffer_path {
  set path [dict get $paths $key]
  if {[dict get $path class] eq "shift"} {
    dict incr shift_relations [branch_relation [dict get $path launch_branch] [dict get $path capture_branch]]
  }
}

set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Path class" "     - Buffers" "     - Tree stage" "     - Global route" "     - Route repair" \
  "     - Paths" "     - Paths under 0 ps without buffers" "     - Slack without buffers, ps" "     - Slack with buffers, ps" "     - Clock skew, ps"
set all_classes [concat [dict keys $class_names] all]
foreach class $all_classes {
  set counts [dict create all 0 {*}[concat {*}[lmap stage $hold_stages {list $stage 0}]]]
  set class_paths {}
  dict for {name key} $buffer_path {
    if {$class ne "all" && [dict get $paths $key class] ne $class} continue
    dict incr counts all
    dict incr counts [dict get $added $name]
    dict set class_paths $key 1
  }
  set bare {}
  set kept {}
  set skews {}
  set failing 0
  foreach key [dict keys $class_paths] {
    lappend bare [dict get $paths $key bare_slack]
    if {[dict get $paths $key bare_slack] < 0} {
      incr failing
    }
    lappend kept [dict get $paths $key slack]
    lappend skews [expr {[dict get $paths $key capture] - [dict get $paths $key launch]}]
  }
  lappend lines "   * - [expr {$class eq "all" ? "All" : [dict get $class_names $class]}]"
  foreach value [list [dict get $counts all] {*}[lmap stage $hold_stages {dict get $counts $stage}] \
      [dict size $class_paths] $failing [spread $bare] [spread $kept] [spread $skews]] {
    lappend lines "     - $value"
  }
}

set text [list \
  "hold_classes on $::env(FINAL_DB) with $::env(FINAL_SPEF), FF corner, $::env(SDC_FILE)" \
  "hold buffers [dict size $added], of which [join [lmap stage [dict values $stages] {
    set count [llength [lsearch -all [dict values $added] $stage]]; string cat "$count $stage"}] {, }]" \
  "hold buffers in each stage database: [join [lmap stage [dict keys $stage_masters] {
    string cat "$stage [dict size [dict get $stage_masters $stage]]"}] {, }]" \
  "hold buffers of another cell than when added $resized" \
  "hold buffers driving only scan-in pins $scan_direct, and whose chain ends only on them $scan_chain" \
  "bypass nets $bypass_nets for $deleted_nets deleted nets" \
  "scan shift buffers by clock branches: [join [lmap relation [dict keys $shift_relations] {
    string cat "[string tolower [dict get $class_names $relation]] [dict get $shift_relations $relation]"}] {, }]" \
  "a path is the worst hold path at FF through one buffer, and slack and skew are min / median / max over a class's paths" \
  "slack with buffers is read on the extracted SPEF, and slack without buffers on the same SPEF for every net\
    but the bypass nets, which carry placement estimates" \
  "clock skew is the capture clock's late arrival less the launch clock's early arrival, a port taking the\
    arrival of the register that its delay refers to" \
  "" \
  {*}$lines \
  "" \
  [format "run time %d s" [expr {[clock seconds] - $started}]]]
set stream [open [file join [file dirname $report_file] hold_buffers.tsv] w]
puts $stream [join {buffer stage cell class startpoint endpoint slack_ps bare_slack_ps skew_ps} \t]
dict for {name key} $buffer_path {
  set path [dict get $paths $key]
  puts $stream [join [list $name [dict get $added $name] [dict get $final_masters $name] [dict get $path class] \
    {*}$key [format %.2f [dict get $path slack]] [format %.2f [dict get $path bare_slack]] \
    [format %.2f [expr {[dict get $path capture] - [dict get $path launch]}]]] \t]
}
close $stream

set stream [open $report_file w]
puts $stream [join $text \n]
close $stream
puts [join $text \n]
