create_clock -name lane_clk -period 813.8 [get_ports lane_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
