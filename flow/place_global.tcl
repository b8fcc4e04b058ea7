set_thread_count $::env(THREADS)
read_db $::env(SCAN_DB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_constraints $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $::env(PLACE_GLOBAL_DB)
