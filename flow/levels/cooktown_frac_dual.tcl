# floorplan
# core width and height in um, frozen at RTL freeze from the first full pass (run 006)
set frozen_core {226.098 161.46}

# macros
set queue_west_share 0.30

# clock tree
# the far sinks lie about 390 um from the clock pin, so the trunk takes fewer and stronger buffers
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 150.0
# a side gate drives the clock pins of two banks, 25 fF each, which an ICGx4 reached at 171 ps of slew
set side_gate_cell ICGx8DC_ASAP7_75t_L
