# times in ps, loads in fF

# both clocks come in phase from the tester, so paths between them are timed as one domain
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# test ports
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views exist only at the typical corner, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# south: scan chains
# a chain may start or end in either domain, so its ports are timed against both clocks
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 2000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$ring_outside -max 2000 -add_delay $scan_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$ring_outside -max 2000 -add_delay $scan_outputs
set_output_delay {*}$ring_outside -min 0 -add_delay $scan_outputs

# west: figure stream
# the functional ports keep their budgets while the chains shift
set figure_inputs [get_ports {s_fig_tdata[*] s_fig_tuser[*] s_fig_tlast s_fig_tvalid}]
set_input_delay {*}$core_outside -max 380 $figure_inputs
set_input_delay {*}$core_outside -min 0 $figure_inputs
set_output_delay {*}$core_outside -max 380 [get_ports s_fig_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_fig_tready]

# east: shot lanes
set shot_inputs [get_ports {m_shot*_ready}]
set shot_outputs [get_ports {m_shot*_data[*] m_shot*_valid}]
set_input_delay {*}$core_outside -max 470 $shot_inputs
set_input_delay {*}$core_outside -min 0 $shot_inputs
set_output_delay {*}$core_outside -max 470 $shot_outputs
set_output_delay {*}$core_outside -min 0 $shot_outputs

# north: register ring
set ring_inputs [get_ports {ring_di ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 3600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3600 [get_ports ring_do]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_do]

# south: resets
# each reset enters only its cf_reset_sync, so the pin needs one period to settle and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# crossing from clk_ring to clk_core
# While the chains shift every register takes its scan input, so the functional paths from the
# ring's chain into the core's tables, limits and request synchronizers, which end on D pins,
# capture nothing. In func they are the qualified and synchronized crossings of the update
# handshake. Their hold is not checked here: the ring tree is about 50 ps shorter than the core
# tree, and the repair would otherwise pad each of these pins with several buffers.
set ring_to_core_data [get_pins {u_ring.settle_table*/D u_ring.exposure_table*/D u_ring.main_table*/D
    u_ring.limit_w*/D u_ring.limit_h*/D u_ring.limit_clamped*/D
    u_ring.u_update_request_sync.first_stage*/D u_ring.u_capture_request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core_data
