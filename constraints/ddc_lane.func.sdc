# CLOCKS
create_clock -name lane_clk -period 813.8 [get_ports lane_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Functional mode: the clock muxes pass lane_clk and ring_clk, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# VARIATION
set_clock_uncertainty -setup 24.5 [get_clocks lane_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK TREE
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl

# LANE_CLK: SERDES INPUT
# The top holds lane_data within 15 ps of lane_clk from its pins to ours, so the lane sees the
# SerDes window widened by 15 ps at each end: valid 340 ps after the edge, held 135 ps past
# the next one.
set serdes_max 340
set serdes_min 135

# Until the tree is built, the clock is ideal at the registers' designed mean of 570 ps behind
# the pin. The window moves back by that much, and the capture registers get their offset.
set capture_pins [get_pins -of_objects [get_cells -of_objects [get_fanout -flat -endpoints_only -from [get_ports lane_data*]] -filter "is_hierarchical == false"] -filter "is_clock"]
if {!$tree_built} {
  set serdes_max [expr {$serdes_max - 570}]
  set serdes_min [expr {$serdes_min - 570}]
  set_clock_latency 305 $capture_pins
}
set_input_delay -clock lane_clk -max $serdes_max [get_ports lane_data*]
set_input_delay -clock lane_clk -min $serdes_min [get_ports lane_data*]

# lane_data is captured on the edge that launched it, by registers clocked late on purpose,
# so setup is checked on the same edge and hold on the one before. With L the capture arrival
# from the lane pin, d the pin-to-D delay and 5% derate on the whole clock path, the lane's
# window (valid 340 ps after the edge, held until 813.8 + 135 = 948.8 ps) gives
#   FF setup  0.95 L_FF >= 340 + 24.5 + t_setup + 1.05 d_FF
#   SS hold   1.05 L_SS + t_hold + 8 <= 948.8 + 0.95 d_SS
# With the plan's first figures (t_setup 20 ps and d_FF 30 ps, t_hold 5 ps and d_SS 60 ps)
# that is L_FF >= 438 ps and L_SS <= 946 ps. The designed arrival of 570 + 305 = 875 ps at SS,
# with LVT clock buffers (FF to SS delay ratio 0.54 to 0.64), meets both.
set_multicycle_path 0 -setup -from [get_ports lane_data*]

# LANE_CLK TO CORE_CLK: WORD PORT
# The top bounds the word crossing at one core_clk period (1017.2 ps) from the lane's word
# register to its own capture register, and the acknowledge at one lane_clk period (813.8 ps).
# The lane takes 250 ps of the first to its north pins and 300 ps of the second to the first
# synchronizer stage. Both ends of the handshake are synchronized, so hold is not checked.
set_max_delay -ignore_clock_latency 250 -to [get_ports {word_data* word_req}]
set_false_path -hold -to [get_ports {word_data* word_req}]
set_max_delay -ignore_clock_latency 300 -from [get_ports word_ack]
set_false_path -hold -from [get_ports word_ack]

# RING_CLK: RING PORTS
# A ring hop runs from one lane's last ring register straight across the channel into the next
# lane, so each side takes half of the period, as the top's own ring ports do.
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# RING_CLK AND LANE_CLK
# Configuration reaches lane_clk over the four-phase apply handshake, and status returns over
# request and acknowledge. Every path between the clocks ends on a synchronizer or on data held
# open by a synchronized request, so one lane_clk period bounds them and hold is not checked.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks lane_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks ring_clk]

# RESETS
# Both resets are asserted asynchronously and released through reset_sync, so they end on
# asynchronous pins of the synchronizers. One lane_clk period bounds them and hold is not checked.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports {lane_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {lane_rst_n ring_rst_n}]

# SCAN PORTS
# scan_en is held at 0 in this mode, so the chain ports carry nothing. They keep the shift
# mode's budget as a bound, with no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
