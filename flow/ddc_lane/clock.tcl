# WIRES
# Clock wires are estimated on M5, whose 19 ohm/um is far below the platform's default.
set_wire_rc -clock -layer M5

# TREE
set clock_name lane_clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_max_skew 100
set clock_ndr none
set clock_tree_options {}
set tree_pin_latencies {}
set root_cells {}

# ROOT DELAY
# The tree is timed from the lane's pin, and the top's buffered path from its south pin adds
# about 37 ps (run top-route-2), so the specification's 595 ps from the top pin is 558 ps here.
# Extracted wires read the tree 23 ps earlier than the placement estimate that this stage times
# by (541 against 564 ps in run signoff-lane-2), so the stage aims at 581 ps. The chain sits ahead of the clock mux, so
# scan_clk reaches the lane registers without it, as it reaches the ring registers.
set root_delay_port lane_clk
set root_delay_pin u_lane_clk_mux/u_gate0/A
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_target 581

# SKEW SCHEDULE
# The groups and offsets come from the committed schedule; the late branches are grown from
# these buffers.
set late_buffer BUFx4_ASAP7_75t_L

# BALANCED NETS
set balanced_ports {}
set balanced_buffer BUFx12_ASAP7_75t_L

# REPAIR
set setup_margin 0
set hold_margin 6
