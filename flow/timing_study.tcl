set corner $::env(STUDY_CORNER)
if {$corner ni {SS FF}} {
  error "STUDY_CORNER is '$corner', not SS for setup or FF for hold"
}
read_db $::env(STUDY_DB)

# one kit corner per session
source checks/corner_libraries.tcl
define_corners $corner
read_corner_libraries $corner
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $::env(STUDY_SPEF)
read_constraints constraints/func.sdc

# The classes of the fast grade's plan, each a startpoint and an endpoint pin pattern. Every
# endpoint takes the class of its worst path, and one that no class claims is listed as other.
# The ingress's issue stage keeps its token payload, level 0's SRAM write data, in the flops of
# the top-level net trie_sram_write_data[0], which flattening numbers 1024 to 1151.
set classes {
  a {trie read stage, partial counts to the next level's SRAM address and enable}
    {^u_trie_level\[\d\]\.u_level\.(g_next\.(partial_q|base|base_less_one)\[\d+\]|descend_q)\$}
    {^u_trie_level\[\d\]\.u_level\.u_sram\.u_macro/(addr_in\[\d+\]|ce_in)$}
  b {ingress read pointer to the configuration write data}
    {^u_desc_ingress\.read_pointer(_header|_upper|_lower)?\$}
    {^(trie_sram_write_data\[(102[4-9]|10[3-9]\d|11[0-4]\d|115[01])\]|u_csr\.(write_high|drain_interval|time_prescale)\[\d+\])\$\S*/\w+$}
  c {table T2 bypass to entry}
    {^u_table\.t2_bypass\[\d\]\$}
    {^u_table\.entry\[\d+\]\$\S*/\w+$}
  d {drain walker state to the drain word}
    {^u_table\.u_walker\.(state|state_word|state_access|way)\[\d\]\$}
    {^drain_word\[\d+\]\$\S*/\w+$}
  e {descriptor input ports into the ingress entries}
    {^desc_(valid|data\[\d+\])$}
    {^u_desc_ingress\.entry\[\d+\]\$\S*/\w+$}
}

proc path_class {start end} {
  set found {}
  foreach {name description start_pattern end_pattern} $::classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      lappend found $name
    }
  }
  if {[llength $found] > 1} {
    error "$start -> $end falls in classes [join $found {, }]"
  }
  if {![llength $found]} {
    return other
  }
  return $found
}

# Paths are read from report_checks in full_clock_expanded format with input pins, and every line
# must be known. An arc between two pins of one instance is a cell delay and any other a wire
# delay. A port's own line is its driving cell, which counts with the input delay.
proc read_paths {text} {
  set number {(-?\d+\.\d+)}
  set paths {}
  set path {}
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    if {[regexp {^\s*$|^-+$|^\s*Delay\s+Time\s+Description$|^Corner: \S+$} $line]} {
      continue
    }
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      if {[dict size $path]} {
        error "line $line_number: a path starts before the slack of the last one"
      }
      set path [dict create start $start section launch instance "" launch_edge 0.0 launch "" \
        input 0.0 cell 0.0 wire 0.0 capture_edge "" capture_time "" uncertainty 0.0 crpr 0.0 check 0.0 \
        check_kind "" capture_clock ""]
      continue
    }
    if {![dict size $path]} {
      error "line $line_number: '$line' outside a path"
    }
    set section [dict get $path section]
    if {[regexp {^Endpoint: \S+} $line] || [regexp {^\s+\(.*\)$} $line]
        || [regexp {^Path Group: \S+$} $line]} {
      continue
    }
    if {[regexp {^Path Type: (max|min)$} $line -> side]} {
      dict set path side $side
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(\[v^\])\\s+(\\S+)\\s+\\((\[^)\]+)\\)$" $line -> delay time mark pin cell]} {
      set instance [expr {[string first / $pin] < 0 ? $pin : [string range $pin 0 [string last / $pin]-1]}]
      switch $section {
        launch {
          if {$instance eq [dict get $path start] && $cell eq "in"} {
            dict set path launch [expr {$time - $delay - [dict get $path launch_edge]}]
            dict set path input $delay
            dict set path section data
          } elseif {$instance eq [dict get $path start]} {
            dict set path launch [expr {$time - [dict get $path launch_edge]}]
            dict set path section data
          }
        }
        data {
          if {$cell eq "in"} {
            dict set path input [expr {[dict get $path input] + $delay}]
          } elseif {$instance eq [dict get $path instance]} {
            dict set path cell [expr {[dict get $path cell] + $delay}]
          } else {
            dict set path wire [expr {[dict get $path wire] + $delay}]
          }
          dict set path end $pin
        }
        capture {
          if {[dict get $path check_kind] ne ""} {
            error "line $line_number: a clock pin after the check: '$line'"
          }
          dict set path capture_time $time
        }
        default {
          error "line $line_number: a pin in the $section section: '$line'"
        }
      }
      dict set path instance $instance
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:\[v^\]\\s+)?(.+)$" $line -> delay time description]} {
      if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock]} {
        if {$section eq "launch"} {
          dict set path launch_edge $time
        } elseif {$section eq "capture"} {
          dict set path capture_edge $time
          dict set path capture_clock $clock
        } else {
          error "line $line_number: a clock edge in the $section section"
        }
      } elseif {$description in {"clock source latency" "clock network delay (propagated)"}} {
        if {$section eq "capture"} {
          dict set path capture_time $time
        }
      } elseif {$description eq "input external delay" && $section eq "launch"} {
        dict set path launch [expr {$time - $delay - [dict get $path launch_edge]}]
        dict set path input $delay
        dict set path section data
      } elseif {$description in {max_delay min_delay} && $section eq "capture"} {
        dict set path capture_edge $time
        dict set path capture_time $time
        dict set path capture_clock $description
      } elseif {$description eq "clock uncertainty" && $section eq "capture"} {
        dict set path uncertainty $delay
      } elseif {$description eq "clock reconvergence pessimism" && $section eq "capture"} {
        dict set path crpr $delay
      } elseif {[regexp {^(library (setup|hold|recovery|removal) time|output external delay)$} $description]
                && $section eq "capture" && [dict get $path check_kind] eq ""} {
        dict set path check $delay
        dict set path check_kind $description
      } else {
        error "line $line_number: '$description' in the $section section"
      }
    } elseif {[regexp "^\\s*$number\\s+data arrival time$" $line -> time] && $section eq "data"} {
      dict set path arrival $time
      dict set path section capture
    } elseif {[regexp "^\\s*$number\\s+data required time$" $line -> time] && $section eq "capture"} {
      dict set path required $time
      dict set path section summary
    } elseif {[regexp "^\\s*$number\\s+data (arrival|required) time$" $line] && $section eq "summary"} {
      continue
    } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack] && $section eq "summary"} {
      dict set path slack $slack
      lappend paths [path_parts $path $line_number]
      set path {}
    } else {
      error "line $line_number: cannot read '$line'"
    }
  }
  if {[dict size $path]} {
    error "the report ends inside the path from [dict get $path start]"
  }
  return $paths
}

# parts of one path and their check
proc path_parts {path line_number} {
  foreach key {side end launch capture_edge capture_time check_kind} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} {
      error "path ending at line $line_number has no $key"
    }
  }
  dict with path {
    set capture [expr {$capture_time - $capture_edge}]
    set period [expr {$capture_edge - $launch_edge}]
    set skew [expr {$capture - $launch}]
    set data_sum [expr {$launch_edge + $launch + $input + $cell + $wire}]
    set required_sum [expr {$capture_time + $uncertainty + $crpr + $check}]
    set slack_sum [expr {$side eq "max" ? $required_sum - $data_sum : $data_sum - $required_sum}]
  }
  foreach {name sum reported} [list arrival $data_sum [dict get $path arrival] required $required_sum \
      [dict get $path required] slack $slack_sum [dict get $path slack]] {
    if {abs($sum - $reported) > 0.05} {
      error [format "path ending at line %d: its parts give %s %.3f against %.3f" $line_number $name $sum $reported]
    }
  }
  dict set path capture $capture
  dict set path period $period
  dict set path skew $skew
  dict set path sum $slack_sum
  dict set path class [path_class [dict get $path start] [dict get $path end]]
  return $path
}

proc path_lines {path} {
  dict with path {
    set check_name [dict get {{library setup time} setup {library hold time} hold {library recovery time} recovery
      {library removal time} removal {output external delay} output} $check_kind]
    return [list [format "%-5s %7.1f  %s -> %s" $class $slack $start $end] \
      [format "      period %.1f uncertainty %.1f crpr %.1f launch %.1f capture %.1f skew %.1f input %.1f cell %.1f wire %.1f %s %.1f" \
        $period [expr {abs($uncertainty)}] [expr {abs($crpr)}] $launch $capture $skew $input $cell $wire $check_name \
        [expr {abs($check)}]] \
      [format "      check %s: %.3f = %.3f, within %.3f" \
        [expr {$side eq "max" ? "period - uncertainty + crpr + skew - input - cell - wire - setup"
                              : "input + cell + wire - period - skew - uncertainty + crpr - hold"}] \
        $slack $sum [expr {abs($sum - $slack)}]]]
  }
}

proc read_checks {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args -format full_clock_expanded -fields {input_pin} -digits 3} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  if {[string trim $text] eq "No paths found."} {
    return {}
  }
  return [read_paths $text]
}

proc by_slack {paths} {
  return [lsort -command {apply {{first second} {
    expr {[dict get $first slack] < [dict get $second slack] ? -1 : [dict get $first slack] > [dict get $second slack]}
  }}} $paths]
}

# report
set report [open $::env(STUDY_REPORT) a]
puts $report "timing_study func $corner on $::env(STUDY_DB) with $::env(STUDY_SPEF)"
puts $report [format "clk period %.1f ps in the %s grade, times in ps" [get_property [get_clocks clk] period] \
  $::env(SPEED_GRADE)]
# The first search warns in the log that clk and host_clk have no common period. Every search
# after it would say so again inside the reports that are read.
report_worst_slack -max -digits 1
suppress_message STA 1010

if {$corner eq "SS"} {
  # Setup endpoints of clk are read up to the window, so that each class has its worst paths
  # even where none is under the limit, and counted under the limit.
  set limit 10
  set window $::env(STUDY_WINDOW)
  set paths {}
  foreach path [read_checks -path_delay max -to [get_clocks clk] -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $window] {
    if {[dict get $path slack] >= $window} continue
    if {[dict get $path capture_clock] ni {clk max_delay}} {
      error "[dict get $path end] is checked against [dict get $path capture_clock], not clk"
    }
    lappend paths $path
  }
  set paths [by_slack $paths]
  set expected 0
  foreach path_end [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $window] {
    if {[get_property $path_end slack] < $window} {
      incr expected
    }
  }
  if {![llength $paths]} {
    error "no setup endpoint of clk under +$window ps"
  }
  if {[llength $paths] != $expected} {
    error "read [llength $paths] paths for the $expected endpoints under +$window ps"
  }
  set under 0
  foreach path $paths {
    if {[dict get $path slack] < $limit} {
      incr under
    }
  }

  set descriptions {}
  foreach {name description start_pattern end_pattern} $classes {
    dict set descriptions $name $description
  }
  dict set descriptions other "every other endpoint, listed below"
  set members [dict map {name description} $descriptions {list}]
  foreach path $paths {
    dict lappend members [dict get $path class] $path
  }

  # class table
  puts $report "\nsection setup at SS, $under endpoints of clk under +$limit ps, [llength $paths] under +$window ps read"
  set columns "%-5s %9s %9s %7s %7s %7s %7s %7s %7s %7s  %s"
  puts $report [format $columns class "under $limit" "under $window" worst launch capture skew cell wire setup description]
  dict for {name description} $descriptions {
    set class_paths [dict get $members $name]
    set worst [lindex $class_paths 0]
    if {![llength $worst]} {
      puts $report [format $columns $name 0 0 - - - - - - - $description]
      continue
    }
    set class_under [llength [lsearch -all -inline -not [lmap path $class_paths {expr {[dict get $path slack] < $limit}}] 0]]
    dict with worst {
      set figures [lmap value [list $slack $launch $capture $skew $cell $wire [expr {abs($check)}]] {format %.1f $value}]
    }
    puts $report [format $columns $name $class_under [llength $class_paths] {*}$figures $description]
  }
  puts $report "Launch to setup are the class's worst path, with the skew as capture minus launch."

  # five worst paths of each class
  puts $report "\nsection setup paths, the five worst of each class"
  dict for {name description} $descriptions {
    puts $report "class $name, $description"
    foreach path [lrange [dict get $members $name] 0 4] {
      puts $report [join [path_lines $path] "\n"]
    }
  }

  # other endpoints
  puts $report "\nsection other endpoints under +$limit ps by startpoint and endpoint with bus bits folded, count and worst slack"
  set group_counts {}
  set group_worst {}
  foreach path [dict get $members other] {
    if {[dict get $path slack] >= $limit} continue
    set key "[regsub -all {\[\d+\]} [dict get $path start] {[*]}] -> [regsub -all {\[\d+\]} [dict get $path end] {[*]}]"
    dict incr group_counts $key
    if {![dict exists $group_worst $key]} {
      dict set group_worst $key [dict get $path slack]
    }
  }
  dict for {key count} $group_counts {
    puts $report [format "%5d %7.1f  %s" $count [dict get $group_worst $key] $key]
  }
  puts $report "\nsection other endpoints under +$limit ps, slack, startpoint and endpoint"
  foreach path [dict get $members other] {
    if {[dict get $path slack] >= $limit} continue
    puts $report [format "%7.1f  %s -> %s" [dict get $path slack] [dict get $path start] [dict get $path end]]
  }

  # trie count stage, which forms the read stage's operands
  set count_ends [get_pins {u_trie_level*.u_level.g_next.partial_q*/D u_trie_level*.u_level.g_next.base*/D}]
  set count_paths [by_slack [read_checks -path_delay max -to $count_ends -group_path_count 5 -endpoint_path_count 1]]
  if {![llength $count_paths]} {
    error "no path into the count stage's partial counts or base"
  }
  puts $report "\nsection trie count stage at SS, the five worst of [llength $count_ends] partial count and base endpoints"
  foreach path $count_paths {
    puts $report [join [path_lines $path] "\n"]
  }
  foreach {name pattern} {{partial counts} partial_q* base base*} {
    set worst [find_timing_paths -path_delay max -to [get_pins u_trie_level*.u_level.g_next.$pattern/D]]
    puts $report [format "worst slack into the %s %.1f ps" $name [get_property $worst slack]]
  }
} else {
  # hold from the descriptor ports into the ingress entries
  set entry_paths {}
  set others 0
  foreach path [read_checks -path_delay min -from [get_ports {desc_valid desc_data*}] -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {[dict get $path class] eq "e"} {
      lappend entry_paths $path
    } else {
      incr others
    }
  }
  if {![llength $entry_paths]} {
    error "no hold path from the descriptor ports into the ingress entries"
  }
  set entry_paths [by_slack $entry_paths]
  puts $report "\nsection hold at FF, class e, descriptor input ports into the ingress entries"
  puts $report [format "%d endpoints, worst hold slack %.1f ps, the five worst below" [llength $entry_paths] \
    [dict get [lindex $entry_paths 0] slack]]
  foreach path [lrange $entry_paths 0 4] {
    puts $report [join [path_lines $path] "\n"]
  }
  puts $report "The descriptor ports reach $others other endpoints, which are no part of class e."
}
close $report
