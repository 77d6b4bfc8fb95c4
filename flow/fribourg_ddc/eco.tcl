# CORNERS
set eco_corners {SS FF}

# REACH
# Hold is mended on the SRAM address, data and enable pins, which the early macro clock leaves
# short at the fast corner, and on the top's own shift paths. The lanes are hardened and are
# reached only at their pins.
set eco_endpoints {
  u_jitter_buffer/u_sram*/u_macro/*
  */SI
}
set eco_frozen {u_lane* u_core_clk_mux/root_delay_* clkbuf_* clkload*}

# HOLD
# The fakeram inputs need about 50 ps of hold at every corner, so up to five buffers an input
# may stand in front of them.
set eco_hold_margin 6
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_stages_max 5
set eco_setup_margin 0
