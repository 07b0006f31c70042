source flow/common.tcl
source flow/corners.tcl

read_db $results/7_cts.odb
set ::clock_tree_built 1
read_modes
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)

# global route; an overflow stops the flow here, with the congestion map beside the log
global_route -congestion_report_file $results/8_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_route.global

# detailed route, signals on M2 to M7; M1 holds the pins and rails, and M8 and M9 only the grid
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/8_route.drc.rpt

# hold on extracted wires, which read some ends a few ps worse than the estimates that the tree stage
# repaired against; the router then runs once more, since extraction drops its patches
set extraction "-ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules"
repair_extracted_timing 0 $routed_hold_margin $extraction
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/8_route.drc.rpt
check_supplies

save_stage 8_route
