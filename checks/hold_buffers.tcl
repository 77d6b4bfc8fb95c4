source [file join [file dirname [info script]] layout_load.tcl]

# LIMITS
# Hold-buffer area must stay under this share of the level's own standard-cell area.
set limits {ddc_lane 8 fribourg_ddc 10}

# HOLD BUFFERS
# A hold buffer is a standard cell whose own name (after the last /) is hold<N>, as the router's
# hold repair names them, or eco_hold<N>, as the ECO stage names them. Fill, decap and tap cells
# count neither way, and a partition's buffers count at its own level.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell"} {
    continue
  }
  set area [area_um2 $inst]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(eco_)?hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [[$inst getMaster] getName]
  }
}
if {$cell_area == 0} {
  error "hold_buffers: $database holds no standard cells"
}

# VERDICT
set limit [dict get $limits $design]
set share [expr {100 * $hold_area / $cell_area}]
dict for {master count} $masters {
  puts "  $master $count"
}
puts [format "hold_buffers: %s %s %d hold buffers of %.2f um2, %.2f%% of %.1f um2 of standard cells, limit under %d%%" \
  $design [expr {$share < $limit ? "PASS" : "FAIL"}] $hold_count $hold_area $share $cell_area $limit]
exit [expr {$share >= $limit}]
