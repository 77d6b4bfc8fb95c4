# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, each on sign-off's extraction
# of the routed layout, read at that corner.
set eco_corners {SS FF}

# REACH
# Hold is mended on the SerDes capture paths and on the scan shift paths, where the late
# capture branch and the lockup latches leave the least margin. The clock tree, the root delay
# and the late branch stay as built.
set eco_endpoints {
  u_frontend/u_capture/capture_word*/D
  */SI
}
set eco_frozen {u_lane_clk_mux/root_delay_* late_* clkbuf_* clkload*}

# HOLD
set eco_hold_margin 6
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_stages_max 5
set eco_setup_margin 0
