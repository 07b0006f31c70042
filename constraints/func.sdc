# times in ps, loads in fF

# the core clock's period is the level's: 941 ps for cooktown_frac and cooktown_frac_dual, 800 ps for
# the faster grade cooktown_frac_dual_1250, given as CORE_PERIOD_PS by the flow (from the level's
# design file) and by each level's sign-off configuration; without it the constraints do not read
set core_period $::env(CORE_PERIOD_PS)

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 8000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# test ports
# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# west: figure stream
set core_outside [at_mean_arrival clk_core]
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
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_di ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 3600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3600 [get_ports ring_do]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_do]

# south: scan chains
# the tester parks scan_in low in functional operation, and the layout gates each scan_out with
# scan_en, so the chains' ports are constant here and timed in shift mode only
set_case_analysis 0 [get_ports {scan_in[*]}]

# south: resets
# each reset enters only its cf_reset_sync, whose two flops release it into the domain, so the pin
# needs one period of its own clock to settle and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# core reset to the shot valid and the figure ready
# the synchronized core reset masks each shot valid and s_fig_tready as soon as it asserts, and when
# it releases the output valid register and the ready register are already empty (asserted in cf_out
# and cf_intake), so neither edge reaches a port in a clocked cycle and the path from the
# synchronizer needs no timing
set_false_path -from [get_cells {u_core_reset.second_stage*}] -to [get_ports {m_shot*_valid s_fig_tready}]

# crossings between clk_ring and clk_core
# requests into the core pass cf_sync, and the chain's write fields are held for the whole update
# handshake, so one core period bounds every ring-to-core path and keeps the bus skew well inside
# the synchronizer's two cycles
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the acknowledge passes cf_sync into the ring, and the status holding register stays still while
# the acknowledge is high, so the same bound serves the core-to-ring paths
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
