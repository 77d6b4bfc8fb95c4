# CONSTRAINTS
set sdc_file constraints/ddc_lane.func.sdc

# CELLS
set macro_lefs {}
set macro_libs {}
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set tap_cell TAPCELL_ASAP7_75t_R

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# SCAN
set scan_chains 4
set scan_unscanned {*sync*u_stage1}
set scan_head ""
set scan_toward east
set scan_anchor 0
# Chain order by clock arrival, earliest first: the ring_clk tree, the SerDes capture
# registers at the end of the late branch, then the rest of the lane_clk tree.
set scan_groups {
  {u_ring_clk_mux* *}
  {u_lane_clk_mux* fed:lane_data*}
  {u_lane_clk_mux* *}
}

# PLACEMENT
set placement_density 0.62
