# WIRES
set_wire_rc -clock -layer M5

# TREE
set clock_name core_clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_max_skew 80
set clock_ndr none

# ROOT CELLS
# The core_clk mux stands under its pin at the north centre, and each SRAM column's gate on the
# spine at the height of the SRAM clock pins, so that the gates add no wire ahead of the macros.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set spine_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 / $scale}]
set core_top [expr {[[$block getCoreArea] yMax] / $scale - 2.16}]
set root_cells [list u_core_clk_mux/u_out [list $spine_x $core_top]]
for {set column 0} {$column < 8} {incr column} {
  set pin [$block findITerm u_jitter_buffer/u_sram$column/u_macro/clk]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 / $scale}]
  lappend root_cells u_jitter_buffer/u_sram_gate$column/u_icg [list $spine_x $pin_y]
}

# ROOT DELAY
# Only pads the tree if it comes in under the specification's insertion.
set root_delay_port core_clk
set root_delay_pin u_core_clk_mux/u_gate0/A
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_target 350

# SKEW SCHEDULE
# The column gates are fed from the tree net nearest 80 ps ahead of the registers. The gate and
# its wire to the SRAM lie behind that point, so the SRAM pins land later by their delay, which
# the first tree of the top measures.
set late_groups {}
set late_buffer BUFx4_ASAP7_75t_L
set early_groups {u_jitter_buffer/u_sram_gate*/u_icg/CLK -80}

# REPAIR
set setup_margin 0
set hold_margin 6
