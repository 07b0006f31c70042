source flow/common.tcl

read_libraries
read_db $results/3_scan_swap.odb
read_constraints $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)

global_placement -timing_driven -routability_driven -density $place_density -skip_io

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
