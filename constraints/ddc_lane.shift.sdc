# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Scan shift: both clock muxes pass scan_clk, and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# VARIATION
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl

# SCAN_CLK: CHAIN PORTS
# A chain hops from one lane's last flop straight across the channel into the next lane, so
# each side takes half of the period, as the top's scan ports do.
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# SCAN_CLK: FUNCTIONAL PORTS
# The tester strobes the functional outputs on scan_clk while shifting, with the same budget as
# the chain ports. No functional input is sampled in this mode (every flop takes SI, see below),
# so the inputs count as asynchronous, bounded at half of the period with no hold check.
set functional_inputs [get_ports {lane_data* word_ack ring_in*}]
set functional_outputs [get_ports {word_data* word_req ring_out*}]
set_max_delay -ignore_clock_latency 5000 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_output_delay {*}$scan_edge -max 5000 $functional_outputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs

# RESETS
# The resets pass the bypassed reset synchronizers straight to the registers in this mode.
# They are asynchronous to the tester's strobe, bounded at half of the period, with no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {lane_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {lane_rst_n ring_rst_n}]

# SCAN FLOP DATA PINS
# With scan_en held at 1 every scan flop takes SI, so its D pin is not sampled in this mode and
# its hold check is false. The scan shift test shows it: the functional inputs change on every
# cycle, and every D cone with them, while each chain delivers its pattern bit for bit. A netlist
# from before scan insertion (an early sign-off of the top) has no scan flop yet.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# The first stage of each synchronizer is the one flop kept without a scan twin, and it feeds
# only the second stage, whose D is not sampled in this mode, so its own hold check is false as
# well.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFHQN*"] -filter "name == D"]
