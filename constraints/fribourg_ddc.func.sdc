# CLOCKS
set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
  create_clock -name lane_clk_$lane -period 813.8 [get_ports lane_clk_$lane]
}
create_clock -name core_clk -period 1017.2 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Functional mode: the clock muxes pass core_clk and ring_clk, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# VARIATION
foreach lane $lanes {
  set_clock_uncertainty -setup 24.5 [get_clocks lane_clk_$lane]
}
set_clock_uncertainty -setup 30.6 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical timing view only, so its own delays are derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl

# LANE_CLK: SERDES INPUTS
# Data is valid 325 ps after lane_clk at the pin and held 150 ps past the next edge.
foreach lane $lanes {
  set_input_delay -clock lane_clk_$lane -max 325 [get_ports lane_data_${lane}*]
  set_input_delay -clock lane_clk_$lane -min 150 [get_ports lane_data_${lane}*]
}

# Each lane captures lane_data on the edge that launched it, by registers clocked late on
# purpose, so setup is checked on the same edge and hold on the one before. With L the capture
# arrival from the pin, d the pin-to-D delay and 5% derate on the whole clock path, the window is
#   FF setup  0.95 L_FF >= 325 + 24.5 + t_setup + 1.05 d_FF
#   SS hold   1.05 L_SS + t_hold + 8 <= 963.8 + 0.95 d_SS
# which gives L_FF >= 422 ps and L_SS <= 960 ps, met by a capture arrival near 900 ps at SS.
set_multicycle_path 0 -setup -from [get_ports lane_data_*]

# CORE_CLK: BASEBAND STREAM
set core_edge [at_mean_arrival core_clk]
set stream_outputs [get_ports {bb_data* bb_lane* bb_valid}]
set stream_inputs [get_ports {bb_ready bb_frame}]
set_output_delay {*}$core_edge -max 510 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs
set_input_delay {*}$core_edge -max 510 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs

# RING_CLK: RING PORTS
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# LANE_CLK AND CORE_CLK: WORD HANDSHAKES
# The word is held from word_req rising until word_ack is seen, and the receiver takes it two
# core_clk edges after its synchronized request at the earliest. One core_clk period from
# the lane's word register to the receiver's capture register leaves a whole period for the
# synchronizer. The acknowledge gets one lane_clk period into the lane's synchronizer, of which
# the lane takes 300 ps from its pin, so the top's share ends at the lane's pin. Both ends are
# synchronized, so hold is not checked.
foreach lane $lanes {
  set word_pins [get_pins "u_lane$lane/word_data* u_lane$lane/word_req"]
  set_max_delay -ignore_clock_latency 1017.2 -through $word_pins -to [get_clocks core_clk]
  set_false_path -hold -through $word_pins -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 513.8 -from [get_clocks core_clk] -to [get_pins u_lane$lane/word_ack]
  set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_lane$lane/word_ack]
}

# CORE_CLK AND RING_CLK
# Settings reach core_clk over a synchronized apply request and status returns over request and
# acknowledge, so every path between the clocks ends on a synchronizer or on data held open by
# a synchronized request. One core_clk period bounds them and hold is not checked.
set_max_delay -ignore_clock_latency 1017.2 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1017.2 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RESETS
# Every reset is asserted asynchronously and released through reset_sync, here and in the
# lanes, so it ends on asynchronous pins of the synchronizers, with no hold check. A lane's
# reset and core_rst_n stay local and are bounded at one lane_clk period. ring_rst_n runs
# across the die to all eight lanes and is bounded at half of the ring_clk period, as the
# ring ports are.
set local_resets [get_ports {core_rst_n lane_rst_n_*}]
set_max_delay -ignore_clock_latency 813.8 -from $local_resets
set_false_path -hold -from $local_resets
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# SCAN PORTS
# scan_en is held at 0 in this mode, so the chains carry nothing from lane to lane or to the
# ports. They keep the shift mode's budget as a bound, with no hold check.
set chain_pins [get_pins {u_lane*/scan_in* u_lane*/scan_out*}]
set_max_delay -ignore_clock_latency 5000 -through $chain_pins
set_false_path -hold -through $chain_pins
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
