# LANE_CLK AND CORE_CLK: WORD ACKNOWLEDGE
# Timed flat, the acknowledge runs on from the lane's pin to the lane's own synchronizer, so the
# top's bound to the pin names no endpoint. The whole crossing gets one lane_clk period, the sum
# of the two levels' shares, and hold is not checked because the lane synchronizes it.
# replaces u_lane*/word_ack
foreach lane {0 1 2 3 4 5 6 7} {
  set_max_delay -ignore_clock_latency 813.8 -from [get_clocks core_clk] -through [get_pins u_lane$lane/word_ack]
  set_false_path -hold -from [get_clocks core_clk] -through [get_pins u_lane$lane/word_ack]
}
