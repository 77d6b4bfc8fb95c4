kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0245]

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

[[goal]]
figure = "bench_cycles_per_word"
max = 40.0

[[goal]]
figure = "die_area_um2"
max = 11214.0
