source flow/common.tcl
source flow/scan_enable.tcl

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

# Case analysis holds scan_en constant, so the repair above leaves its tree alone, yet sign-off
# checks the tree's slew. The top nets of the tree span half the die and broke the limit there, so
# the tree is repaired once more with scan_en free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement

set held [hold_scan_enable_tree]
estimate_parasitics -placement
report_stage 6_detail_place.before_repair
puts "failing endpoints before the setup repair: [report_failing_paths $results/6_detail_place.before_repair.paths.tsv 100000]"
repair_timing -setup -setup_margin 0
release_scan_enable_tree $held
detailed_placement
improve_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 6_detail_place
write_verilog $results/6_detail_place.v
save_stage 6_detail_place
