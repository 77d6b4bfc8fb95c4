# Lane 3's clock with 700 ps of setup uncertainty in place of 24.5, which leaves about 114 ps of
# its 813.8 ps period. Every lane_clk_3 register path must then fail setup.
set_clock_uncertainty -setup 700 [get_clocks lane_clk_3]
