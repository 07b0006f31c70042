source flow/common.tcl
source flow/corners.tcl

read_db $results/8_route.odb
set ::clock_tree_built 1
read_modes
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The pin-side keep-outs and the channel mouths served placement and repair only. Fill left them
# empty, so that in a channel between two banks the rows between the two keep-outs lost their
# wells' join to the taps beside the halos. They go before the fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# every free site gets decap or filler; the taps stay
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
set violations [detailed_route -check_only -output_drc $results/9_finish.drc.rpt]

# database, layout and netlist are written before extraction, which drops the router's patches
write_verilog $results/9_finish.v
save_stage 9_finish

extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 9_finish
set report $results/9_finish.clock.txt
tee -file $report -quiet { report_clock_skew -digits 1 }
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }
tee -file $report -append -quiet { report_worst_slack -min -digits 1 }
tee -file $report -append -quiet { report_tns -min -digits 1 }
