yosys -import

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)

# libraries, without SLVT
set liberty_files {}
foreach vt $::env(SYNTH_MAP_VT) {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
set flop_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_MAP_VT) 0]_SS_nldm_*.lib]
set macro_liberty {}
foreach macro $::env(MACRO_NAMES) {
  lappend macro_liberty $platform/lib/NLDM/$macro.lib
}

foreach file [concat $liberty_files $macro_liberty] {
  read_liberty -lib $file
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# elaboration
set include_args {}
foreach dir $::env(RTL_INCLUDES) {
  lappend include_args -I $dir
}
read_slang -D SYNTHESIS --threads $::env(THREADS) --top $top {*}$include_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -run :fine
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# flop names follow the register for the equivalence check
splitnets
yosys rename -wire t:*DFF*

# flop mapping
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero

# logic mapping
set constraints $flow_dir/1_synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD_PS) \
  -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)

# cell count
set lib_args {}
foreach file [concat $liberty_files $macro_liberty] {
  lappend lib_args -liberty $file
}
tee -q -o $flow_dir/1_synth.stat.txt stat {*}$lib_args

proc count_cells {pattern} {
  set listing [tee -q -s result.string select -list t:$pattern]
  return [llength [lsearch -all -inline [split $listing "\n"] */*]]
}

set total [count_cells *]
set macros 0
foreach macro $::env(MACRO_NAMES) {
  incr macros [count_cells $macro]
}
set buffers [count_cells BUF*]
set ties [count_cells TIE*]
set flops [expr {[count_cells DFF*] + [count_cells SDF*]}]
set gates [count_cells ICG*]
set standard [expr {$total - $macros}]

set report [open $::env(SYNTH_REPORT) w]
puts $report "cells $standard"
puts $report "logic_cells [expr {$standard - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macros"
foreach vt $::env(SYNTH_VT) {
  set suffix [dict get {RVT R LVT L SLVT SL} $vt]
  puts $report "cells_$vt [count_cells *_ASAP7_75t_$suffix]"
}
close $report
