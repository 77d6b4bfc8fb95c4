# WIRES
set_wire_rc -clock -layer M5

# TREE
set clock_name core_clk
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 80
set clock_ndr none
set clock_tree_options {}
set tree_pin_latencies {}

# TRUNK
# core_clk's trunk is drawn by its own script, and the builder makes only the leaf trees.
set clock_trunk trunk.tcl

# ROOT CELLS
# The core_clk mux stands under its pin at the north centre. Each SRAM's gate stands in the
# row just west of the SRAM's clock pin, outside the macro halo, so that it drives a short
# wire into the macro.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set spine_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 / $scale}]
set core_top [expr {[[$block getCoreArea] yMax] / $scale - 2.16}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $scale}]
set root_cells [list u_core_clk_mux/u_out [list $spine_x $core_top]]
for {set column 0} {$column < 8} {incr column} {
  set pin [$block findITerm u_jitter_buffer/u_sram$column/u_macro/clk]
  set pin_x [expr {[[$pin getBBox] xMin] / $scale}]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 / $scale}]
  set gate_x [expr {0.054 * floor(($pin_x - 2.16 - 2.0) / 0.054)}]
  set gate_y [expr {$core_bottom + 0.27 * floor(($pin_y - $core_bottom) / 0.27)}]
  lappend root_cells u_jitter_buffer/u_sram_gate$column/u_icg [list $gate_x $gate_y]
}

# ROOT DELAY
# Only pads the tree if it comes in under the specification's insertion.
set root_delay_port core_clk
set root_delay_pin u_core_clk_mux/u_gate0/A
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_target 350

# SKEW SCHEDULE
# The SRAM clock pins come from the committed schedule. Each is fed through its gate from higher
# up the tree and padded with these buffers.
set late_buffer BUFx4_ASAP7_75t_L
# The SRAM pins are aimed 18 ps after their schedule here, because after routing, with
# sign-off's extraction, they arrive 13 to 25 ps earlier against the registers' mean than the
# placement estimate gives (18.5 ps on average in top-route-6): their arms are wide trunk wire,
# while the registers sit behind the builder's leaf trees.
set early_aim 18
# One stage of late_buffer added more than 27 ps at an SRAM gate, so a pin 13 ps short of its aim
# stayed without one (top-route-6). The padding takes whichever of these lands nearest.
set early_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# BALANCED NETS
# scan_clk is no clock in the functional constraints that the tree builder reads, so it gets a
# tree of equal depth to every lane and to the top's clock muxes.
set balanced_ports {scan_clk}
set balanced_buffer BUFx12_ASAP7_75t_L

# REPAIR
set setup_margin 0
set hold_margin 6
