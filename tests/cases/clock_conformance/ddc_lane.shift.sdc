create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
