kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "lane_clk_*"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0245]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.0306]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_data_*"
modes = ["func"]
input_ns = [0.150, 0.325]
against = "pin"

[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_cycles_per_word"
max = 4.0

[[goal]]
figure = "die_area_um2"
max = 202230.0
