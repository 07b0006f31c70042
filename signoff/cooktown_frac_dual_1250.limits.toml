kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.53
macro_mw.fakeram7_64x256 = 4.12
macro_mw.fakeregfile_128x64 = 2.36

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_fig_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_shot*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_lanes"
min = 2

[[goal]]
figure = "shot_rate_per_lane"
value = "bench_shots_per_kcycle / bench_lanes"
min = 1000

[[goal]]
figure = "bench_drain_cycles"
max = 256

[[goal]]
figure = "die_area_um2"
max = 37772
