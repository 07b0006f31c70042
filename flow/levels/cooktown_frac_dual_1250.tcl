# the faster speed grade of the two-lane level: the same RTL at 800 ps in the two-lane level's
# frozen outline, with its macro places and pin sides; every setting that the two grades share
# stands here as in flow/levels/cooktown_frac_dual.tcl

# floorplan
# core width and height in um, the two-lane level's frozen outline (run 006)
set frozen_core {226.098 161.46}

# macros
set queue_west_share 0.30

# clock tree
# the far sinks lie about 390 um from the clock pin, so the trunk takes fewer and stronger buffers
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 150.0
# a side gate drives the clock pins of two banks, 25 fF each, which an ICGx4 reached at 171 ps of slew
set side_gate_cell ICGx8DC_ASAP7_75t_L

# power grid
# the figure buffers' supply joins carried most of the first routed database's drop at 800 ps
# (15.1 mV at the upper buffer against at most 8.3 mV at the cells beside it, run 008 A), so
# their M5 straps come five times as dense as the block's
set figure_buffer_m5_strap {0.12 0.072 1.08 0.3}
