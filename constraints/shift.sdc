# core and host clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 300 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds scan_en high where it selects the scan input of every scan flop. The port itself stays free, because the timer passes no clock edge through a clock gate whose SE is held at 1, and a constant port would leave every gated register and macro unclocked.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# scan_en high holds both synchronized resets inactive whatever their synchronizers hold, so each second stage is held released here, with QN low.
set_case_analysis 0 [get_pins {{u_core_reset_sync.second_q$_DFF_PN0_/QN} {u_host_reset_sync.second_q$_DFF_PN0_/QN}}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports {desc_ready scan_out[*]}]
set_load 8.0 [get_ports {export_valid export_data[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their delays get the wider derate.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set host_reference [at_mean_arrival host_clk]

# descriptor interface, scan_en and chains 0 to 14 on clk
set core_inputs [get_ports {desc_valid desc_data[*] scan_en}]
set core_outputs [get_ports desc_ready]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# export interface and chain 15 on host_clk
set host_inputs [get_ports {export_ready scan_in[15]}]
set host_outputs [get_ports {export_valid export_data[*] scan_out[15]}]
set_input_delay {*}$host_reference -max 3000 $host_inputs
set_input_delay {*}$host_reference -min 0 $host_inputs
set_output_delay {*}$host_reference -max 3000 $host_outputs
set_output_delay {*}$host_reference -min 0 $host_outputs

# asynchronous resets
set reset_inputs [get_ports {rst_n host_rst_n}]

# The resets are asynchronous at the pins and are released through u_core_reset_sync and u_host_reset_sync. Assertion is bounded instead of being timed against either clock. This bound and the crossing bounds below are 830 ps in both speed grades and every mode, within the fast grade's ceiling of 0.83 ns.
set_max_delay 830 -ignore_clock_latency -from $reset_inputs
# Removal at the synchronizer clears is not checked because the second flop retimes the release.
set_false_path -hold -from $reset_inputs

# clock domain crossings
set core_to_host [get_pins {
    u_export_queue.u_write_pointer_sync.first_q*/D
    u_export_queue.u_core_reset_to_host.first_q*/D
    u_export_queue.u_core_stop_to_host.first_q*/D
}]
set host_to_core [get_pins {
    u_export_queue.u_read_pointer_sync.first_q*/D
    u_export_queue.u_host_reset_to_core.first_q*/D
    u_export_queue.u_host_stop_to_core.first_q*/D
}]

# The Gray write pointer, the core reset and the core stop flag enter host_clk through two-flop synchronizers. The bound keeps the pointer bits within one clk period of each other.
set_max_delay 830 -ignore_clock_latency -from [get_clocks clk] -to $core_to_host
# A first synchronizer stage samples asynchronously, so a hold check against host_clk has no meaning there.
set_false_path -hold -from [get_clocks clk] -to $core_to_host

# The Gray read pointer, the host reset and the host stop flag enter clk through two-flop synchronizers. The bound keeps the pointer bits well within one host_clk period of each other.
set_max_delay 830 -ignore_clock_latency -from [get_clocks host_clk] -to $host_to_core
# A first synchronizer stage samples asynchronously, so a hold check against clk has no meaning there.
set_false_path -hold -from [get_clocks host_clk] -to $host_to_core
