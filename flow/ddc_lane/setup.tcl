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

# GLOBAL ROUTE AND FILL
set layer_adjustment 0.2
set layer_adjustments {}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# REPAIR AFTER GLOBAL ROUTE
# Hold keeps 10 ps in hand, because flat timing reads a block's hold 4 to 6 ps worse than the
# block alone.
set route_setup_margin 5
set route_hold_margin 10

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
set case_ports {scan_en test_mode}
set port_buffer BUFx4_ASAP7_75t_R
set placement_density 0.62
