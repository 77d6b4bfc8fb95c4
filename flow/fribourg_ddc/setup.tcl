# CONSTRAINTS
set sdc_file constraints/fribourg_ddc.func.sdc

# CELLS
# The lane comes as the abstract and timing view of its own layout.
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/ddc_lane/views"}]
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $lane_views/ddc_lane.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $lane_views/ddc_lane_SS.lib]
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set tap_cell TAPCELL_ASAP7_75t_R

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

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
set scan_head u_lane7
set scan_toward west
set scan_anchor 1
set scan_groups {
  {u_core_clk_mux* *}
  {u_ring_clk_mux* *}
}

# PLACEMENT
set case_ports {scan_en test_mode}
set port_buffer BUFx4_ASAP7_75t_R
set placement_density 0.6
