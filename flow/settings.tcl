# floorplan
set core_utilization 0.53
set core_aspect_ratio 1.4
set core_margin 1.62
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# scan swap and stitch
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_R

# macros
set macro_halo 1.08
set macro_pin_keepout 4.32
set macro_pin_keepout_density 30
set figure_buffer_gap 2.16
set queue_channel 16.2
set queue_row_gap 2.16
set coefficient_gap 6.48
set channel_mouth_depth 8.1

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.192
set corner_pin_pitch 0.48
set corner_pin_offset 1.2
set corner_pin_reach 5.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.128 10.8 1.08}
set m8_strap {1.6 1.0 21.6 2.16}
set m9_strap {1.6 1.0 21.6 2.16}
# M5 straps of the figure buffers' own grid, width, spacing, pitch and offset from the macro's edge;
# empty: the buffers take the block's M5 straps like every macro (the 941 ps levels)
set figure_buffer_m5_strap {}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set max_fanout 24

# clock tree
set clock_wire_layer M5
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 50.0
set trunk_layers M6-M7
set trunk_rule_width 2
set trunk_rule_spacing 2
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_cluster_size 24
set sink_cluster_size 24
set clock_max_skew 40
set clock_max_sink_slew 65
set side_gate_cell ICGx4_ASAP7_75t_L
# a hold buffer before a tap adds about 16 ps at SS as estimated at placement (about 25 ps for a
# BUFx4, in the first trials at both levels), so a tap's median is matched to the latest tap's
# within half that
set tap_hold_buffer BUFx12f_ASAP7_75t_L
set tap_balance_tolerance 8
set tap_balance_rounds 8
set port_buffer BUFx2_ASAP7_75t_R
set hold_margin 15
set routed_hold_margin 5

# fill, in each flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells DECAPx*_ASAP7_75t_$flavour FILLER*_ASAP7_75t_$flavour
}

# leakage recovery
set recovery_thresholds {150 100 70 50 35}
set recovery_setup_margin 20
