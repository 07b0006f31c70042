source flow/common.tcl

read_libraries
read_db $results/5_scan_stitch.odb
read_constraints $env(SDC_FILE)
check_constraints $results/6_detail_place.constraints.txt
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
improve_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 6_detail_place
write_verilog $results/6_detail_place.v
save_stage 6_detail_place
