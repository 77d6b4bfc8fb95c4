# CORNERS
set eco_corners {SS FF}

# MODE
# The ECO is timed in shift mode, with the lane's shift views, because the chain hops from the
# last lane into the top's own segment are seen only there: the lane's func view carries no
# scan_clk arc, so the tree, route and sign-off of the top in func mode never time them. Flat
# timing of the routed hierarchy found the hop from u_lane7 into u_receiver7/word[112]/SI short
# of hold by 2.89 ps at FF (flat-1).
set eco_sdc constraints/fribourg_ddc.shift.sdc
set eco_macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $lane_views/ddc_lane_shift_SS.lib]

# REACH
# Hold is mended on the scan data pins of the top's own flops, where every hop into the top's
# segment ends, and on the first lane's scan inputs, where the chains enter from the top's
# scan_in ports. The scan_in ports' budgets count from the mean scan_clk arrival at the top's
# own flops, and lane 0's chain heads are clocked later than that: flat timing read their hold
# at -61.65 ps at SS and -9.14 ps at FF (flat-2), and this stage's targets, with the lane's
# shift views, at -61.97 ps at SS and -5.07 ps at FF (eco-2). Buffers go in front of the lane
# pins; the lanes themselves are not touched.
set eco_endpoints {
  */SI
  u_lane0/scan_in*
}
set eco_frozen {u_core_clk_mux/root_delay_* clkbuf_* clkload*}

# HOLD
# 10 ps stay in hand, as at the route stage's repair, because flat timing reads hold 4 to 6 ps
# worse than a level alone.
set eco_hold_margin 10
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_stages_max 5
set eco_setup_margin 0
